// OCC pulse and phase test

module occ_tb;

  localparam real PHY_PERIOD = 1.280;
  localparam real SCAN_PERIOD = 10.000;

  localparam logic [1:0] SOURCE_FUNC = 2'd1;
  localparam logic [1:0] SOURCE_SCAN = 2'd2;
  localparam logic [1:0] SOURCE_ANY = 2'd3;

  logic       core_clk = 1'b0;
  logic       phy_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [1:0] test_pulses_core = 2'd0;
  logic [1:0] test_pulses_phy = 2'd0;
  logic       core_out;
  logic       phy_out;

  real  core_rise = -1.0;
  real  phy_rise = -1.0;
  real  scan_rise = -1.0;
  logic scan_running = 1'b0;
  logic checking = 1'b0;
  logic [1:0] expect_core = SOURCE_ANY;
  logic [1:0] expect_phy = SOURCE_ANY;
  int   failures = 0;
  int   windows = 0;
  bit   fault_three_pulses;

  // core_clk's period in ns, 1.000 unless +core_period_ns names a speed grade's
  real  core_period = 1.000;
  initial begin
    if ($value$plusargs("core_period_ns=%f", core_period))
      $display("occ: core_clk period %.3f ns", core_period);
  end

  occ_dut dut (
    .core_clk(core_clk),
    .phy_clk(phy_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_pulses_core(test_pulses_core),
    .test_pulses_phy(test_pulses_phy),
    .core_out(core_out),
    .phy_out(phy_out)
  );

  occ_monitor #(
    .NAME("core"),
    .SCAN_PERIOD(SCAN_PERIOD)
  ) u_core_monitor (
    .clk_out(core_out),
    .func_period(core_period),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .checking(checking),
    .expect_source(expect_core),
    .func_rise(core_rise),
    .scan_rise(scan_rise)
  );

  occ_monitor #(
    .NAME("phy"),
    .SCAN_PERIOD(SCAN_PERIOD)
  ) u_phy_monitor (
    .clk_out(phy_out),
    .func_period(PHY_PERIOD),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .checking(checking),
    .expect_source(expect_phy),
    .func_rise(phy_rise),
    .scan_rise(scan_rise)
  );

  // Clocks
  // Each generator records a rising edge before it makes it, so that the
  // monitors can tell which clock an output edge came from.
  initial begin
    #0.231;
    forever begin
      #(core_period / 2.0);
      core_rise = $realtime;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.517;
    forever begin
      #(PHY_PERIOD / 2.0);
      phy_rise = $realtime;
      phy_clk = 1'b1;
      #(PHY_PERIOD / 2.0);
      phy_clk = 1'b0;
    end
  end

  // The tester clock keeps its grid and is held low while scan_running is low
  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_running) begin
        scan_rise = $realtime;
        scan_clk = 1'b1;
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  end

  task automatic expect_both(logic [1:0] source);
    expect_core = source;
    expect_phy = source;
  endtask

  // Step to the start of the next tester period, where scan_clk falls
  task automatic to_period_start();
    real now;
    real next;
    now = $realtime;
    next = $ceil(now / SCAN_PERIOD + 1.0e-9) * SCAN_PERIOD;
    #(next - now);
  endtask

  task automatic check_count(string name, int seen, int stray, int scan, int expected);
    if (seen != expected || stray != 0 || scan != 0) begin
      failures++;
      $display("occ %s: FAIL window %0d gave %0d functional pulses, %0d scan and %0d other edges, expected %0d",
               name, windows, seen, scan, stray, expected);
    end else begin
      $display("occ %s: window %0d gave %0d functional pulses", name, windows, seen);
    end
  endtask

  // One capture window
  // The tester changes scan_en in a low phase of scan_clk. With scan_clk
  // held, it stops one period before the window and starts one after.
  task automatic capture(logic [1:0] core_pulses, logic [1:0] phy_pulses, bit held, real offset);
    int core_expected;
    int phy_expected;

    core_expected = core_pulses;
    phy_expected = phy_pulses;
    if (fault_three_pulses) begin
      if (core_pulses == 2'd2) core_pulses = 2'd3;
      if (phy_pulses == 2'd2) phy_pulses = 2'd3;
    end
    test_pulses_core = core_pulses;
    test_pulses_phy = phy_pulses;

    to_period_start();
    if (held) begin
      scan_running = 1'b0;
      #(SCAN_PERIOD);
    end
    #(1.0 + offset);

    // open the window
    u_core_monitor.clear_counts();
    u_phy_monitor.clear_counts();
    expect_both(SOURCE_FUNC);
    scan_en = 1'b0;
    #(3.0 * SCAN_PERIOD);
    scan_en = 1'b1;
    windows++;
    check_count("core", u_core_monitor.func_pulses, u_core_monitor.stray_pulses,
                u_core_monitor.scan_pulses, core_expected);
    check_count("phy", u_phy_monitor.func_pulses, u_phy_monitor.stray_pulses,
                u_phy_monitor.scan_pulses, phy_expected);

    // back to shift
    expect_both(SOURCE_SCAN);
    if (held) begin
      to_period_start();
      #(SCAN_PERIOD);
      to_period_start();
      scan_running = 1'b1;
    end
  endtask

  task automatic shift(int cycles);
    repeat (cycles) @(negedge scan_clk);
  endtask

  // One pass through func, shift and capture and back to func
  task automatic sequence_pass(bit held);
    real offset;

    $display("occ: pass with scan_clk %s in capture", held ? "held low" : "running");

    // functional
    expect_both(SOURCE_FUNC);
    #(20.0);

    // func to shift with scan_clk held low
    to_period_start();
    scan_running = 1'b0;
    #(2.0);
    expect_both(SOURCE_ANY);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(2.0 * SCAN_PERIOD);
    expect_both(SOURCE_SCAN);
    to_period_start();
    scan_running = 1'b1;
    shift(4);

    // capture windows, one domain a pattern
    offset = 0.0;
    for (int round = 0; round < 3; round++) begin
      capture(2'd1, 2'd0, held, offset);
      shift(2);
      offset += 0.377;
      capture(2'd2, 2'd0, held, offset);
      shift(2);
      offset += 0.377;
      capture(2'd0, 2'd1, held, offset);
      shift(2);
      offset += 0.377;
      capture(2'd0, 2'd2, held, offset);
      shift(2);
      offset += 0.377;
      if (offset > 3.0) offset -= 3.0;
    end

    // shift to func with scan_clk held low
    to_period_start();
    scan_running = 1'b0;
    #(SCAN_PERIOD + 1.3);
    expect_both(SOURCE_ANY);
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_pulses_core = 2'd0;
    test_pulses_phy = 2'd0;
    #(10.0);
    expect_both(SOURCE_FUNC);
    #(20.0);
  endtask

  initial begin
    fault_three_pulses = $test$plusargs("fault=three_pulses");
    if (fault_three_pulses) begin
      $display("occ: fault three_pulses programs 3 pulses where 2 are expected");
    end

    // settle the mode mux before the checks start
    #(12.0);
    checking = 1'b1;

    sequence_pass(1'b1);
    sequence_pass(1'b0);

    failures += u_core_monitor.errors + u_phy_monitor.errors;
    $display("occ core: %0d phases, shortest %.1f%% of its period at %.3f ns",
             u_core_monitor.phases, 100.0 * u_core_monitor.worst_ratio, u_core_monitor.worst_time);
    $display("occ phy: %0d phases, shortest %.1f%% of its period at %.3f ns",
             u_phy_monitor.phases, 100.0 * u_phy_monitor.worst_ratio, u_phy_monitor.worst_time);
    if (failures == 0 && windows == 24) begin
      $display("OCC PASS");
      $finish;
    end
    $display("OCC FAIL (%0d errors in %0d windows)", failures, windows);
    $fatal(1, "occ check failed");
  end

  // Stop a run that hangs
  initial begin
    #(5000.0);
    $display("OCC FAIL (watchdog)");
    $fatal(1, "occ watchdog");
  end

endmodule

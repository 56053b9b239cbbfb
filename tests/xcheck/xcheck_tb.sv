// Four-state reset test

module xcheck_tb;

  localparam real CORE_PERIOD = 1.000;
  localparam real PHY_PERIOD = 1.280;
  localparam real HCLK_PERIOD = 4.000;
  localparam int  OUTPUTS = 6;

  logic         core_clk = 1'b0;
  logic         phy_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n;
  logic         phy_rst_n;
  logic         hresetn;

  logic [527:0] phy_rx_data = 'x;
  logic         phy_rx_valid = 1'b0;
  logic [527:0] cli_data;
  logic [55:0]  cli_tag;
  logic [7:0]   cli_cal;
  logic         cli_valid;
  logic         cli_ready = 1'b1;
  logic         ahb_sel = 1'b0;
  logic [15:0]  ahb_addr = 'x;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'bx;
  logic [2:0]   ahb_size = 'x;
  logic [31:0]  ahb_wdata = 'x;
  logic         ahb_ready = 1'b1;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic         ahb_irq;
  logic [31:0]  scan_out;

  // Inputs that functional mode ignores stay unknown
  caph_fxs dut (
    .core_clk(core_clk),
    .phy_clk(phy_clk),
    .hclk(hclk),
    .scan_clk(1'bx),
    .core_rst_n(core_rst_n),
    .phy_rst_n(phy_rst_n),
    .hresetn(hresetn),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .cli_data(cli_data),
    .cli_tag(cli_tag),
    .cli_cal(cli_cal),
    .cli_valid(cli_valid),
    .cli_ready(cli_ready),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .ahb_irq(ahb_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .test_pulses_core(2'bxx),
    .test_pulses_phy(2'bxx),
    .scan_in('x),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    #0.113;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.291;
    forever #(PHY_PERIOD / 2.0) phy_clk = ~phy_clk;
  end

  initial begin
    #0.377;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Control outputs, their clocks and the edges counted on each
  string names [OUTPUTS] = '{"cli_valid", "ahb_readyout", "ahb_resp", "ahb_irq", "scan_out", "ahb_rdata"};
  string clock_names [OUTPUTS] = '{"core_clk", "hclk", "hclk", "hclk", "core_clk", "hclk"};
  logic  [OUTPUTS-1:0] unknown;
  int    edges [OUTPUTS];
  int    known_from [OUTPUTS];
  logic  [OUTPUTS-1:0] required;
  int    errors = 0;
  int    core_edges = 0;
  int    h_edges = 0;

  assign unknown = {$isunknown(ahb_rdata), $isunknown(scan_out), $isunknown(ahb_irq), $isunknown(ahb_resp),
                    $isunknown(ahb_readyout), $isunknown(cli_valid)};

  always @(posedge core_clk) core_edges++;
  always @(posedge hclk) h_edges++;

  function automatic int edge_count(int index);
    return (clock_names[index] == "hclk") ? h_edges : core_edges;
  endfunction

  // Record when each output became known, and flag any required output that is not
  always @(unknown or required) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!unknown[index] && known_from[index] < 0) begin
        known_from[index] = edge_count(index);
      end
      if (unknown[index]) begin
        known_from[index] = -1;
        if (required[index]) begin
          errors++;
          if (errors <= 10) begin
            $display("xcheck: FAIL %s unknown at %0.3f ns", names[index], $realtime);
          end
        end
      end
    end
  end

  // Start counting edges from a reset port's fall
  task automatic mark_start();
    core_edges = 0;
    h_edges = 0;
  endtask

  task automatic report(string phase);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        $display("xcheck: %s: %s unknown", phase, names[index]);
      end else begin
        $display("xcheck: %s: %s known after %0d %s edges", phase, names[index],
                 known_from[index], clock_names[index]);
      end
    end
  endtask

  // Require the outputs of the named domains from now on
  task automatic require(bit core, bit h);
    logic [OUTPUTS-1:0] wanted;
    wanted = {h, core, h, h, h, core};
    for (int index = 0; index < OUTPUTS; index++) begin
      if (wanted[index] && unknown[index]) begin
        errors++;
        $display("xcheck: FAIL %s still unknown at %.3f ns", names[index], $realtime);
      end
    end
    required = required | wanted;
  endtask

  // One AHB-Lite transfer, address phase then data phase
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] data);
    @(posedge hclk);
    #0.2;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'b010;
    @(posedge hclk);
    #0.2;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = 'x;
    ahb_write = 1'bx;
    ahb_size = 'x;
    ahb_wdata = write ? data : 'x;

    // hold the data phase until an edge samples ahb_readyout high
    do begin
      @(posedge hclk);
    end while (ahb_readyout !== 1'b1);
    #0.2;
    ahb_wdata = 'x;
    $display("xcheck: AHB %s 0x%03h resp %b at %.3f ns", write ? "write" : "read ", address,
             ahb_resp, $realtime);
  endtask

  task automatic some_transfers();
    ahb_transfer(1'b0, 16'h000, '0);
    ahb_transfer(1'b1, 16'h048, 32'h0000_0001);
    ahb_transfer(1'b0, 16'h040, '0);
    ahb_transfer(1'b0, 16'h080, '0);
  endtask

  // Hold one reset port low for a number of its own clock edges
  task automatic pulse_reset(string which, int cycles);
    $display("xcheck: %s low for %0d cycles at %.3f ns", which, cycles, $realtime);
    case (which)
      "core_rst_n": begin
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #0.3 core_rst_n = 1'b1;
      end
      "phy_rst_n": begin
        phy_rst_n = 1'b0;
        repeat (cycles) @(posedge phy_clk);
        #0.3 phy_rst_n = 1'b1;
      end
      default: begin
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #0.3 hresetn = 1'b1;
      end
    endcase
  endtask

  initial begin
    string first;

    for (int index = 0; index < OUTPUTS; index++) begin
      known_from[index] = -1;
    end
    required = '0;
    if (!$value$plusargs("first=%s", first)) begin
      first = "all";
    end

    // Power up from X with the resets as the sequence names them
    mark_start();
    if (first == "all") begin
      $display("xcheck: every reset port low together from power-up");
      core_rst_n = 1'b0;
      phy_rst_n = 1'b0;
      hresetn = 1'b0;
      #(16 * HCLK_PERIOD);
      report("in reset");
      require(1'b1, 1'b1);
      core_rst_n = 1'b1;
      phy_rst_n = 1'b1;
      hresetn = 1'b1;
    end else begin
      // The other domains' ports are high, so their logic stays unknown
      $display("xcheck: %s low alone from power-up, the other ports high", first);
      core_rst_n = first != "core_rst_n";
      phy_rst_n = first != "phy_rst_n";
      hresetn = first != "hresetn";
      #(16 * HCLK_PERIOD);
      report("alone");
      require(first == "core_rst_n", first == "hresetn");
      core_rst_n = 1'b1;
      phy_rst_n = 1'b1;
      hresetn = 1'b1;
      #(10 * HCLK_PERIOD);

      // Then the other two together
      $display("xcheck: the other reset ports low together");
      mark_start();
      if (first != "core_rst_n") core_rst_n = 1'b0;
      if (first != "phy_rst_n") phy_rst_n = 1'b0;
      if (first != "hresetn") hresetn = 1'b0;
      #(16 * HCLK_PERIOD);
      report("in reset");
      require(1'b1, 1'b1);
      core_rst_n = 1'b1;
      phy_rst_n = 1'b1;
      hresetn = 1'b1;
    end

    // Run after release, with register accesses
    #(10 * HCLK_PERIOD);
    some_transfers();

    // Each domain's reset alone, long and short
    pulse_reset("core_rst_n", 12);
    #(10 * HCLK_PERIOD);
    some_transfers();
    pulse_reset("phy_rst_n", 12);
    #(10 * HCLK_PERIOD);
    some_transfers();
    pulse_reset("hresetn", 6);
    #(10 * HCLK_PERIOD);
    some_transfers();
    pulse_reset("core_rst_n", 1);
    pulse_reset("phy_rst_n", 1);
    pulse_reset("hresetn", 1);
    #(20 * HCLK_PERIOD);
    some_transfers();
    report("end");

    if (errors == 0) begin
      $display("XCHECK PASS (resets from %s)", first);
      $finish;
    end
    $display("XCHECK FAIL (%0d unknown control outputs, resets from %s)", errors, first);
    $fatal(1, "xcheck failed");
  end

  // Stop a run that hangs
  initial begin
    #(20000.0);
    $display("XCHECK FAIL (watchdog)");
    $fatal(1, "xcheck watchdog");
  end

endmodule

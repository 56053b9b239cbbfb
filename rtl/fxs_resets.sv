// Reset synchronizers

module fxs_resets (
  input  logic clk_core,
  input  logic clk_phy,
  input  logic clk_h,
  input  logic core_rst_n,
  input  logic phy_rst_n,
  input  logic hresetn,
  input  logic test_mode,
  input  logic phy_allow,
  output logic rst_core_n,
  output logic rst_phy_n,
  output logic rst_h_n,
  output logic core_port_en,
  output logic h_port_en,
  output logic ptr_rst_core_n,
  output logic ptr_rst_phy_n,
  output logic core_in_reset_h,
  output logic phy_in_reset_h
);

  // AHB domain reset
  // The AHB fabric releases hresetn just after an hclk edge, so the release is
  // taken straight from the port and timed as an input, and the logic runs from
  // the first edge after it. The assertion goes through rst_sync and two more
  // stages, so the logic never samples the port's asynchronous fall.

  logic       h_seen_n;
  logic [1:0] h_retime;
  logic       h_release;
  logic       h_fresh;
  logic       h_run;
  logic [2:0] h_held;
  logic       h_logic_n;
  logic       h_port_en_q;

  rst_sync u_h_sync (
    .clk(clk_h),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_out_n(h_seen_n)
  );

  // Release once the logic has been held for three edges
  assign h_release = hresetn & ~h_run & h_held[2];
  assign h_logic_n = h_run | h_release;

  // Ignore the synchronizer's old low level for two edges after a release,
  // because it still shows the reset that has just ended. A fall in that time
  // keeps it low for longer and is seen after them.
  always_ff @(posedge clk_h) begin
    if (h_release || h_fresh) begin
      h_retime <= 2'b11;
    end else begin
      h_retime <= {h_retime[0], h_seen_n};
    end
  end

  always_ff @(posedge clk_h) begin
    h_fresh <= h_release;
    h_run <= h_logic_n & (h_retime[1] | h_release);
  end

  // count the edges in reset
  always_ff @(posedge clk_h) begin
    if (h_logic_n) begin
      h_held <= 3'b000;
    end else begin
      h_held <= {h_held[1:0], 1'b1};
    end
  end

  // drive the ports from a register, one edge ahead of the logic's reset
  always_ff @(posedge clk_h) begin
    h_port_en_q <= h_logic_n & (h_retime[1] | h_release);
  end

  assign rst_h_n = test_mode ? hresetn : h_logic_n;
  assign h_port_en = h_port_en_q;

  // Core and PHY domain resets
  // hresetn resets the whole block. The PHY domain also waits for the
  // register block, which holds it until no configuration write is pending.

  logic       core_raw_n;
  logic       phy_raw_n;
  logic       core_sync_n;
  logic       phy_sync_n;
  logic [1:0] core_pipe;
  logic [1:0] phy_pipe;

  assign core_raw_n = core_rst_n & (test_mode | h_run);
  assign phy_raw_n = phy_rst_n & (test_mode | (h_run & phy_allow));

  rst_sync u_core_sync (
    .clk(clk_core),
    .rst_in_n(core_raw_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_n)
  );

  rst_sync u_phy_sync (
    .clk(clk_phy),
    .rst_in_n(phy_raw_n),
    .test_mode(test_mode),
    .rst_out_n(phy_sync_n)
  );

  // Retime the asynchronous assertion, because the units use rst_n as a
  // synchronous input.
  always_ff @(posedge clk_core) begin
    core_pipe <= {core_pipe[0], core_sync_n};
  end

  always_ff @(posedge clk_phy) begin
    phy_pipe <= {phy_pipe[0], phy_sync_n};
  end

  // drive the ports directly in test mode
  assign rst_core_n = test_mode ? core_rst_n : core_pipe[1];
  assign rst_phy_n = test_mode ? phy_rst_n : phy_pipe[1];

  // Port enables
  // The output ports are gated by the retimed reset alone, without the test
  // bypass, so no path runs from a reset port to an output port.
  assign core_port_en = core_pipe[1];

  // Combined row-buffer pointer reset

  logic       ptr_raw_n;
  // The synchronized pointer reset clears the flags below at once and also
  // gates the release logic on its own clock.
  /* verilator lint_off SYNCASYNCNET */
  logic       ptr_core_sync_n;
  logic       ptr_phy_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic       core_applied;
  logic       phy_applied;
  logic       phy_applied_core;
  logic       core_applied_phy;
  logic       core_release;
  logic       phy_release;
  logic [1:0] ptr_core_pipe;
  logic [1:0] ptr_phy_pipe;

  assign ptr_raw_n = core_rst_n & phy_rst_n & (test_mode | h_run);

  rst_sync u_ptr_core_sync (
    .clk(clk_core),
    .rst_in_n(ptr_raw_n),
    .test_mode(test_mode),
    .rst_out_n(ptr_core_sync_n)
  );

  rst_sync u_ptr_phy_sync (
    .clk(clk_phy),
    .rst_in_n(ptr_raw_n),
    .test_mode(test_mode),
    .rst_out_n(ptr_phy_sync_n)
  );

  // Flag that this side's pointers have been cleared in this reset. The
  // flag is cleared at once by the synchronizer, so no flag from an earlier
  // reset can reach the other side.
  always_ff @(posedge clk_core or negedge ptr_core_sync_n) begin
    if (!ptr_core_sync_n) begin
      core_applied <= 1'b0;
    end else if (!ptr_core_pipe[1]) begin
      core_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk_phy or negedge ptr_phy_sync_n) begin
    if (!ptr_phy_sync_n) begin
      phy_applied <= 1'b0;
    end else if (!ptr_phy_pipe[1]) begin
      phy_applied <= 1'b1;
    end
  end

  // see the other side's flag
  sync_bit #(
    .STAGES(2)
  ) u_phy_applied_sync (
    .clk(clk_core),
    .rst_n(ptr_core_sync_n),
    .d(phy_applied),
    .q(phy_applied_core)
  );

  sync_bit #(
    .STAGES(2)
  ) u_core_applied_sync (
    .clk(clk_phy),
    .rst_n(ptr_phy_sync_n),
    .d(core_applied),
    .q(core_applied_phy)
  );

  // release once both sides are cleared
  assign core_release = ptr_core_sync_n & phy_applied_core;
  assign phy_release = ptr_phy_sync_n & core_applied_phy;

  always_ff @(posedge clk_core) begin
    ptr_core_pipe <= {ptr_core_pipe[0], core_release};
  end

  always_ff @(posedge clk_phy) begin
    ptr_phy_pipe <= {ptr_phy_pipe[0], phy_release};
  end

  assign ptr_rst_core_n = test_mode ? ptr_raw_n : ptr_core_pipe[1];
  assign ptr_rst_phy_n = test_mode ? ptr_raw_n : ptr_phy_pipe[1];

  // Domain reset status for the register block

  logic       core_stat_sync_n;
  logic       phy_stat_sync_n;
  logic [1:0] core_stat_pipe;
  logic [1:0] phy_stat_pipe;

  rst_sync u_core_stat_sync (
    .clk(clk_h),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_stat_sync_n)
  );

  rst_sync u_phy_stat_sync (
    .clk(clk_h),
    .rst_in_n(phy_rst_n),
    .test_mode(test_mode),
    .rst_out_n(phy_stat_sync_n)
  );

  always_ff @(posedge clk_h) begin
    core_stat_pipe <= {core_stat_pipe[0], core_stat_sync_n};
    phy_stat_pipe <= {phy_stat_pipe[0], phy_stat_sync_n};
  end

  assign core_in_reset_h = ~core_stat_pipe[1];
  assign phy_in_reset_h = ~phy_stat_pipe[1];

endmodule

// Read-back top of the hand-off views

module views_top (
  core_clk, phy_clk, hclk, scan_clk, core_rst_n, phy_rst_n, hresetn,
  phy_rx_data, phy_rx_valid,
  cli_data, cli_tag, cli_cal, cli_valid, cli_ready,
  ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_wdata, ahb_ready,
  ahb_readyout, ahb_resp, ahb_rdata, ahb_irq,
  test_mode, scan_en, test_pulses_core, test_pulses_phy, scan_in, scan_out
);
  input core_clk;
  input phy_clk;
  input hclk;
  input scan_clk;
  input core_rst_n;
  input phy_rst_n;
  input hresetn;
  input [527:0] phy_rx_data;
  input phy_rx_valid;
  output [527:0] cli_data;
  output [55:0] cli_tag;
  output [7:0] cli_cal;
  output cli_valid;
  input cli_ready;
  input ahb_sel;
  input [15:0] ahb_addr;
  input [1:0] ahb_trans;
  input ahb_write;
  input [2:0] ahb_size;
  input [31:0] ahb_wdata;
  input ahb_ready;
  output ahb_readyout;
  output ahb_resp;
  output [31:0] ahb_rdata;
  output ahb_irq;
  input test_mode;
  input scan_en;
  input [1:0] test_pulses_core;
  input [1:0] test_pulses_phy;
  input [31:0] scan_in;
  output [31:0] scan_out;

  wire block_rx_valid;
  wire block_cli_valid;
  wire block_readyout;

  // Register a few ports in the top, as a neighbour would
  DFFHQNx1_ASAP7_75t_R rx_valid_flop (.CLK(phy_clk), .D(phy_rx_valid), .QN(block_rx_valid));
  DFFHQNx1_ASAP7_75t_R cli_valid_flop (.CLK(core_clk), .D(block_cli_valid), .QN(cli_valid));
  DFFHQNx1_ASAP7_75t_R readyout_flop (.CLK(hclk), .D(block_readyout), .QN(ahb_readyout));

  caph_fxs u_block (
    .core_clk(core_clk), .phy_clk(phy_clk), .hclk(hclk), .scan_clk(scan_clk),
    .core_rst_n(core_rst_n), .phy_rst_n(phy_rst_n), .hresetn(hresetn),
    .phy_rx_data(phy_rx_data), .phy_rx_valid(block_rx_valid),
    .cli_data(cli_data), .cli_tag(cli_tag), .cli_cal(cli_cal), .cli_valid(block_cli_valid),
    .cli_ready(cli_ready),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write),
    .ahb_size(ahb_size), .ahb_wdata(ahb_wdata), .ahb_ready(ahb_ready),
    .ahb_readyout(block_readyout), .ahb_resp(ahb_resp), .ahb_rdata(ahb_rdata), .ahb_irq(ahb_irq),
    .test_mode(test_mode), .scan_en(scan_en), .test_pulses_core(test_pulses_core),
    .test_pulses_phy(test_pulses_phy), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule

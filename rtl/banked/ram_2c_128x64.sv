// Two-clock 128x64 RAM wrapper of two 64-word banks

module ram_2c_128x64 (
  input  logic        clk_w,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        clk_r,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        scan_en
);

  logic [63:0] bank_data [2];
  logic        rd_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic wr_access;
    logic rd_access;
    logic wclk;
    logic rclk;

    assign wr_access = wr_en & (wr_addr[6] == bank[0]);
    assign rd_access = rd_en & (rd_addr[6] == bank[0]);

    // Clock each bank only on its own accesses, and open both gates in shift so that
    // the macro clock pins see the scan clock like every register.
    clk_gate u_wr_gate (
      .clk(clk_w),
      .en(wr_access),
      .test_en(scan_en),
      .clk_out(wclk)
    );

    clk_gate u_rd_gate (
      .clk(clk_r),
      .en(rd_access),
      .test_en(scan_en),
      .clk_out(rclk)
    );

    // hold the macro idle during scan shift
    fakeregfile_64x64 u_macro (
      .wclk(wclk),
      .wen_in(wr_access & ~scan_en),
      .waddr_in(wr_addr[5:0]),
      .wdata_in(wr_data),
      .wmask_in({64{1'b1}}),
      .rclk(rclk),
      .ren_in(rd_access & ~scan_en),
      .raddr_in(rd_addr[5:0]),
      .rdata_out(bank_data[bank])
    );
  end

  // The bank bit has no reset, like the macro outputs that it selects, so a row read
  // just before a reset of either domain still comes from its own bank.
  always_ff @(posedge clk_r) begin
    if (rd_en) begin
      rd_bank <= rd_addr[6];
    end
  end

  assign rd_data = rd_bank ? bank_data[1] : bank_data[0];

endmodule

// Caph-FXS receive adaptation unit

module caph_fxs
  import fxs_pkg::*;
#(
  parameter int ACC_DEPTH = 23
) (
  input  logic         core_clk,
  input  logic         phy_clk,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         phy_rst_n,
  input  logic         hresetn,

  input  logic [527:0] phy_rx_data,
  input  logic         phy_rx_valid,

  output logic [527:0] cli_data,
  output logic [55:0]  cli_tag,
  output logic [7:0]   cli_cal,
  output logic         cli_valid,
  input  logic         cli_ready,

  input  logic         ahb_sel,
  input  logic [15:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   test_pulses_core,
  input  logic [1:0]   test_pulses_phy,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Clocks

  logic clk_core;
  logic clk_phy;
  logic clk_h;

  fxs_occ u_occ_core (
    .clk_func(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_pulses(test_pulses_core),
    .clk_out(clk_core)
  );

  fxs_occ u_occ_phy (
    .clk_func(phy_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_pulses(test_pulses_phy),
    .clk_out(clk_phy)
  );

  fxs_hclk_mux u_hclk_mux (
    .hclk(hclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_h)
  );

  // Resets

  logic rst_core_n;
  logic rst_phy_n;
  logic rst_h_n;
  logic core_port_en;
  logic h_port_en;
  logic ptr_rst_core_n;
  logic ptr_rst_phy_n;
  logic core_in_reset_h;
  logic phy_in_reset_h;
  logic phy_allow;

  fxs_resets u_resets (
    .clk_core(clk_core),
    .clk_phy(clk_phy),
    .clk_h(clk_h),
    .core_rst_n(core_rst_n),
    .phy_rst_n(phy_rst_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .rst_core_n(rst_core_n),
    .rst_phy_n(rst_phy_n),
    .rst_h_n(rst_h_n),
    .core_port_en(core_port_en),
    .h_port_en(h_port_en),
    .ptr_rst_core_n(ptr_rst_core_n),
    .ptr_rst_phy_n(ptr_rst_phy_n),
    .core_in_reset_h(core_in_reset_h),
    .phy_in_reset_h(phy_in_reset_h),
    .phy_allow(phy_allow)
  );

  // Configuration from the registers

  logic         cfg_member_mode;
  logic         cfg_auto_fail;
  logic [3:0]   cfg_in_service;
  logic [3:0]   cfg_force_fail;
  logic [9:0]   cfg_oh_period;
  logic [19:0]  cfg_group_id;
  logic [31:0]  cfg_inst_id;
  logic [255:0] cfg_phy_map;

  // PHY port and overhead unit

  logic                   oh_valid;
  logic                   oh_first;
  logic [4*BLOCK_BITS-1:0] oh_blocks;
  logic                   realign;
  logic                   row_wr;
  logic [ROW_BITS-1:0]    row_data;
  logic [3:0]             sts_locked;
  logic                   sts_aligned;
  logic                   sts_cal_active;
  logic [1:0]             sts_rotation;
  logic [3:0]             sts_failed;
  logic [3:0]             alm_lock_lost;
  logic [3:0]             alm_crc;
  logic [3:0]             alm_group;
  logic [3:0]             alm_inst;
  logic [3:0]             alm_map;
  logic [3:0]             alm_misalign;
  logic                   alm_cal_switch;
  logic                   ev_oh_group;
  logic [1:0]             ev_pad_group;

  fxs_phy_port u_phy_port (
    .clk(clk_phy),
    .rst_n(rst_phy_n),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .cfg_member_mode(cfg_member_mode),
    .cfg_oh_period(cfg_oh_period),
    .realign(realign),
    .row_cal(sts_cal_active),
    .row_fail(sts_failed),
    .oh_valid(oh_valid),
    .oh_first(oh_first),
    .oh_blocks(oh_blocks),
    .row_wr(row_wr),
    .row_data(row_data),
    .sts_aligned(sts_aligned),
    .sts_rotation(sts_rotation),
    .alm_misalign(alm_misalign),
    .ev_oh_group(ev_oh_group),
    .ev_pad_group(ev_pad_group)
  );

  fxs_overhead u_ovh (
    .clk(clk_phy),
    .rst_n(rst_phy_n),
    .cfg_auto_fail(cfg_auto_fail),
    .cfg_in_service(cfg_in_service),
    .cfg_force_fail(cfg_force_fail),
    .cfg_group_id(cfg_group_id),
    .cfg_inst_id(cfg_inst_id),
    .cfg_phy_map(cfg_phy_map),
    .oh_valid(oh_valid),
    .oh_first(oh_first),
    .oh_blocks(oh_blocks),
    .realign(realign),
    .sts_locked(sts_locked),
    .sts_cal_active(sts_cal_active),
    .sts_failed(sts_failed),
    .alm_lock_lost(alm_lock_lost),
    .alm_crc(alm_crc),
    .alm_group(alm_group),
    .alm_inst(alm_inst),
    .alm_map(alm_map),
    .alm_cal_switch(alm_cal_switch)
  );

  // Row buffer

  logic                pipe_en;
  logic                rd_valid;
  logic [ROW_BITS-1:0] rd_row;
  logic                ev_row_written;
  logic                ev_row_dropped;
  logic                ev_overflow;

  fxs_row_buffer u_row_buffer (
    .clk_phy(clk_phy),
    .rst_phy_n(ptr_rst_phy_n),
    .clk_core(clk_core),
    .rst_core_n(ptr_rst_core_n),
    .rst_pipe_n(rst_core_n),
    .scan_en(scan_en),
    .wr_en(row_wr),
    .wr_row(row_data),
    .ev_row_written(ev_row_written),
    .ev_row_dropped(ev_row_dropped),
    .ev_overflow(ev_overflow),
    .pipe_en(pipe_en),
    .rd_valid(rd_valid),
    .rd_row(rd_row)
  );

  // Slot masks

  logic                 dp_rd;
  logic                 dp_cal;
  logic [5:0]           dp_addr;
  logic [MASK_BITS-1:0] dp_word;
  logic                 dp_perr;
  logic                 sw_req;
  logic                 sw_cal;
  logic [5:0]           sw_addr;
  logic                 sw_write;
  logic [MASK_BITS-1:0] sw_wdata;
  logic                 sw_ack;
  logic [MASK_BITS-1:0] sw_rdata;

  fxs_slot_masks u_slot_masks (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .dp_rd(dp_rd),
    .dp_cal(dp_cal),
    .dp_addr(dp_addr),
    .dp_word(dp_word),
    .dp_perr(dp_perr),
    .sw_req(sw_req),
    .sw_cal(sw_cal),
    .sw_addr(sw_addr),
    .sw_write(sw_write),
    .sw_wdata(sw_wdata),
    .sw_ack(sw_ack),
    .sw_rdata(sw_rdata)
  );

  // Compactor and client port

  logic                         emit_valid;
  logic [ROW_DATA_BITS-1:0]     emit_data;
  logic [LANES*TAG_BITS-1:0]    emit_tag;
  logic [LANES-1:0]             emit_cal;
  logic                         ev_row_read;
  logic [3:0]                   ev_kept;
  logic [3:0]                   ev_replaced;
  logic                         ev_flush;
  logic                         ev_parity;
  logic                         ev_gap;
  logic                         ev_row_out;

  fxs_compactor #(
    .ACC_DEPTH(ACC_DEPTH)
  ) u_compactor (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_en(scan_en),
    .pipe_en(pipe_en),
    .rd_valid(rd_valid),
    .rd_row(rd_row),
    .dp_rd(dp_rd),
    .dp_cal(dp_cal),
    .dp_addr(dp_addr),
    .dp_word(dp_word),
    .dp_perr(dp_perr),
    .emit_valid(emit_valid),
    .emit_data(emit_data),
    .emit_tag(emit_tag),
    .emit_cal(emit_cal),
    .ev_row_read(ev_row_read),
    .ev_kept(ev_kept),
    .ev_replaced(ev_replaced),
    .ev_flush(ev_flush),
    .ev_parity(ev_parity),
    .ev_gap(ev_gap)
  );

  fxs_client_port u_client_port (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .port_en(core_port_en),
    .test_en(scan_en),
    .emit_valid(emit_valid),
    .emit_data(emit_data),
    .emit_tag(emit_tag),
    .emit_cal(emit_cal),
    .pipe_en(pipe_en),
    .cli_data(cli_data),
    .cli_tag(cli_tag),
    .cli_cal(cli_cal),
    .cli_valid(cli_valid),
    .cli_ready(cli_ready),
    .ev_row_out(ev_row_out)
  );

  // Counters, alarms and the mask bridge

  logic [11:0]  phy_status;
  logic         phy_req;
  logic         phy_snap;
  logic         phy_ack;
  logic         phy_idle;
  logic [25:0]  phy_alarm;
  logic [127:0] phy_counters;
  logic         core_req;
  logic         core_snap;
  logic         core_ack;
  logic         core_idle;
  logic         core_alarm;
  logic [223:0] core_counters;
  logic         mask_req;
  logic         mask_cal;
  logic [5:0]   mask_index;
  logic         mask_write;
  logic [27:0]  mask_wdata;
  logic         mask_ack;
  logic         mask_idle;
  logic [27:0]  mask_rdata;

  fxs_phy_stat u_phy_stat (
    .clk(clk_phy),
    .rst_n(rst_phy_n),
    .ev_row_written(ev_row_written),
    .ev_row_dropped(ev_row_dropped),
    .ev_oh_group(ev_oh_group),
    .ev_pad_group(ev_pad_group),
    .alm_lock_lost(alm_lock_lost),
    .alm_crc(alm_crc),
    .alm_group(alm_group),
    .alm_inst(alm_inst),
    .alm_map(alm_map),
    .alm_misalign(alm_misalign),
    .alm_cal_switch(alm_cal_switch),
    .ev_overflow(ev_overflow),
    .sts_locked(sts_locked),
    .sts_aligned(sts_aligned),
    .sts_cal_active(sts_cal_active),
    .sts_rotation(sts_rotation),
    .sts_failed(sts_failed),
    .phy_status(phy_status),
    .phy_req(phy_req),
    .phy_snap(phy_snap),
    .phy_ack(phy_ack),
    .phy_idle(phy_idle),
    .phy_alarm(phy_alarm),
    .phy_counters(phy_counters)
  );

  fxs_core_stat u_core_stat (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .ev_row_read(ev_row_read),
    .ev_kept(ev_kept),
    .ev_replaced(ev_replaced),
    .ev_flush(ev_flush),
    .ev_parity(ev_parity),
    .ev_gap(ev_gap),
    .ev_row_out(ev_row_out),
    .core_req(core_req),
    .core_snap(core_snap),
    .core_ack(core_ack),
    .core_idle(core_idle),
    .core_alarm(core_alarm),
    .core_counters(core_counters),
    .mask_req(mask_req),
    .mask_cal(mask_cal),
    .mask_index(mask_index),
    .mask_write(mask_write),
    .mask_wdata(mask_wdata),
    .mask_ack(mask_ack),
    .mask_idle(mask_idle),
    .mask_rdata(mask_rdata),
    .sw_req(sw_req),
    .sw_cal(sw_cal),
    .sw_addr(sw_addr),
    .sw_write(sw_write),
    .sw_wdata(sw_wdata),
    .sw_ack(sw_ack),
    .sw_rdata(sw_rdata)
  );

  // AHB-Lite registers

  fxs_regs u_regs (
    .clk(clk_h),
    .rst_n(rst_h_n),
    .port_en(h_port_en),
    .phy_in_reset(phy_in_reset_h),
    .core_in_reset(core_in_reset_h),
    .phy_allow(phy_allow),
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
    .cfg_member_mode(cfg_member_mode),
    .cfg_auto_fail(cfg_auto_fail),
    .cfg_in_service(cfg_in_service),
    .cfg_force_fail(cfg_force_fail),
    .cfg_oh_period(cfg_oh_period),
    .cfg_group_id(cfg_group_id),
    .cfg_inst_id(cfg_inst_id),
    .cfg_phy_map(cfg_phy_map),
    .phy_status(phy_status),
    .phy_req(phy_req),
    .phy_snap(phy_snap),
    .phy_ack(phy_ack),
    .phy_idle(phy_idle),
    .phy_alarm(phy_alarm),
    .phy_counters(phy_counters),
    .core_req(core_req),
    .core_snap(core_snap),
    .core_ack(core_ack),
    .core_idle(core_idle),
    .core_alarm(core_alarm),
    .core_counters(core_counters),
    .mask_req(mask_req),
    .mask_cal(mask_cal),
    .mask_index(mask_index),
    .mask_write(mask_write),
    .mask_wdata(mask_wdata),
    .mask_ack(mask_ack),
    .mask_idle(mask_idle),
    .mask_rdata(mask_rdata)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule

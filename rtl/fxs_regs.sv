// Register block

module fxs_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_en,
  input  logic         phy_in_reset,
  input  logic         core_in_reset,
  output logic         phy_allow,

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

  output logic         cfg_member_mode,
  output logic         cfg_auto_fail,
  output logic [3:0]   cfg_in_service,
  output logic [3:0]   cfg_force_fail,
  output logic [9:0]   cfg_oh_period,
  output logic [19:0]  cfg_group_id,
  output logic [31:0]  cfg_inst_id,
  output logic [255:0] cfg_phy_map,

  input  logic [11:0]  phy_status,
  output logic         phy_req,
  output logic         phy_snap,
  input  logic         phy_ack,
  input  logic         phy_idle,
  input  logic [25:0]  phy_alarm,
  input  logic [127:0] phy_counters,

  output logic         core_req,
  output logic         core_snap,
  input  logic         core_ack,
  input  logic         core_idle,
  input  logic         core_alarm,
  input  logic [223:0] core_counters,

  output logic         mask_req,
  output logic         mask_cal,
  output logic [5:0]   mask_index,
  output logic         mask_write,
  output logic [27:0]  mask_wdata,
  input  logic         mask_ack,
  input  logic         mask_idle,
  input  logic [27:0]  mask_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4658_5301;
  localparam int ALARM_BITS = 27;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // word addresses
  localparam logic [13:0] WORD_ID = 14'h000;
  localparam logic [13:0] WORD_CTRL = 14'h001;
  localparam logic [13:0] WORD_OH_PERIOD = 14'h002;
  localparam logic [13:0] WORD_GROUP_ID = 14'h003;
  localparam logic [13:0] WORD_INST_ID = 14'h004;
  localparam logic [13:0] WORD_STATUS = 14'h010;
  localparam logic [13:0] WORD_ALARM = 14'h011;
  localparam logic [13:0] WORD_IRQ_ENABLE = 14'h012;
  localparam logic [13:0] WORD_SNAPSHOT = 14'h014;

  // Synchronizers

  logic [11:0] status;

  for (genvar index = 0; index < 12; index++) begin : g_status
    sync_bit #(
      .STAGES(2)
    ) u_status_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(phy_status[index]),
      .q(status[index])
    );
  end

  logic phy_ack_sync;
  logic phy_idle_sync;
  logic core_ack_sync;
  logic core_idle_sync;
  logic mask_ack_sync;
  logic mask_idle_sync;

  sync_bit #(
    .STAGES(2)
  ) u_phy_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(phy_ack),
    .q(phy_ack_sync)
  );

  sync_bit #(
    .STAGES(2)
  ) u_phy_idle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(phy_idle),
    .q(phy_idle_sync)
  );

  sync_bit #(
    .STAGES(2)
  ) u_core_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ack),
    .q(core_ack_sync)
  );

  sync_bit #(
    .STAGES(2)
  ) u_core_idle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_idle),
    .q(core_idle_sync)
  );

  sync_bit #(
    .STAGES(2)
  ) u_mask_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mask_ack),
    .q(mask_ack_sync)
  );

  sync_bit #(
    .STAGES(2)
  ) u_mask_idle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mask_idle),
    .q(mask_idle_sync)
  );

  // Domain availability
  // The reset views above follow the reset ports. A domain that hresetn has
  // reset, or that waits for phy_allow, is also taken as in reset until it has
  // had time to leave it.

  logic       phy_down;
  logic       core_down;
  logic [1:0] phy_up;
  logic [1:0] core_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_up <= 2'b00;
      core_up <= 2'b00;
    end else begin
      phy_up <= {phy_up[0], phy_allow};
      core_up <= {core_up[0], 1'b1};
    end
  end

  assign phy_down = phy_in_reset | ~phy_up[1];
  assign core_down = core_in_reset | ~core_up[1];

  // Address phase decode

  logic [13:0] word;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_oh_period;
  logic        hit_group_id;
  logic        hit_inst_id;
  logic        hit_phy_map;
  logic        hit_status;
  logic        hit_alarm;
  logic        hit_irq_enable;
  logic        hit_snapshot;
  logic        hit_phy_count;
  logic        hit_core_count;
  logic        hit_mask;
  logic        mapped;
  logic        size_ok;
  logic        phy_resource;
  logic        core_resource;
  logic        static_write;
  logic        bad_access;

  assign word = ahb_addr[15:2];

  assign hit_id = word == WORD_ID;
  assign hit_ctrl = word == WORD_CTRL;
  assign hit_oh_period = word == WORD_OH_PERIOD;
  assign hit_group_id = word == WORD_GROUP_ID;
  assign hit_inst_id = word == WORD_INST_ID;
  assign hit_phy_map = word[13:3] == 11'h001;
  assign hit_status = word == WORD_STATUS;
  assign hit_alarm = word == WORD_ALARM;
  assign hit_irq_enable = word == WORD_IRQ_ENABLE;
  assign hit_snapshot = word == WORD_SNAPSHOT;
  assign hit_phy_count = word[13:2] == 12'h006;
  assign hit_core_count = (word[13:3] == 11'h004) & (word[2:0] != 3'd7);

  // Pad the core counters to eight words for the word select
  logic [7:0][31:0] core_words;
  assign core_words = {32'b0, core_counters};
  assign hit_mask = word[13:7] == 7'h08;

  assign mapped = hit_id | hit_ctrl | hit_oh_period | hit_group_id | hit_inst_id | hit_phy_map
                | hit_status | hit_alarm | hit_irq_enable | hit_snapshot | hit_phy_count
                | hit_core_count | hit_mask;
  assign size_ok = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);

  // classify the access
  assign phy_resource = hit_status | hit_phy_count | hit_snapshot;
  assign core_resource = hit_core_count | hit_mask | hit_snapshot;
  // OH_PERIOD, GROUP_ID, INST_ID and PHY_MAP reach the PHY domain without a
  // synchronizer, so they are written only while phy_rst_n holds it in reset.
  assign static_write = ahb_write & (hit_oh_period | hit_group_id | hit_inst_id | hit_phy_map);
  assign bad_access = ~size_ok | ~mapped | (phy_resource & phy_down) | (core_resource & core_down)
                    | (static_write & ~phy_in_reset);

  // Data phase state

  typedef enum logic [2:0] {
    DATA_IDLE,
    DATA_ERROR,
    DATA_ERROR_LAST,
    DATA_MASK,
    DATA_SNAPSHOT,
    DATA_DONE
  } data_state_t;

  data_state_t state;
  data_state_t state_next;
  logic        data_ready;
  logic        access;

  assign data_ready = (state == DATA_IDLE) | (state == DATA_ERROR_LAST) | (state == DATA_DONE);
  assign access = ahb_sel & ((ahb_trans == TRANS_NONSEQ) | (ahb_trans == TRANS_SEQ)) & ahb_ready & data_ready;

  // Register writes, performed at the end of the one-cycle data phase

  logic       write_ctrl;
  logic       write_member_mode;
  logic       write_oh_period;
  logic       write_group_id;
  logic       write_inst_id;
  logic       write_phy_map;
  logic [2:0] write_map_index;
  logic       write_alarm;
  logic       write_irq_enable;
  logic       good_write;

  assign good_write = access & ahb_write & ~bad_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl <= 1'b0;
      write_member_mode <= 1'b0;
      write_oh_period <= 1'b0;
      write_group_id <= 1'b0;
      write_inst_id <= 1'b0;
      write_phy_map <= 1'b0;
      write_map_index <= '0;
      write_alarm <= 1'b0;
      write_irq_enable <= 1'b0;
    end else begin
      write_ctrl <= good_write & hit_ctrl;
      write_member_mode <= good_write & hit_ctrl & phy_in_reset;
      write_oh_period <= good_write & hit_oh_period;
      write_group_id <= good_write & hit_group_id;
      write_inst_id <= good_write & hit_inst_id;
      write_phy_map <= good_write & hit_phy_map;
      write_map_index <= word[2:0];
      write_alarm <= good_write & hit_alarm;
      write_irq_enable <= good_write & hit_irq_enable;
    end
  end

  // Configuration registers

  logic             member_mode_q;
  logic             auto_fail_q;
  logic [3:0]       in_service_q;
  logic [3:0]       force_fail_q;
  logic [9:0]       oh_period_q;
  logic [19:0]      group_id_q;
  logic [31:0]      inst_id_q;
  logic [7:0][31:0] phy_map_q;
  logic             member_mode_next;
  logic             auto_fail_next;
  logic [3:0]       in_service_next;
  logic [3:0]       force_fail_next;
  logic [9:0]       oh_period_next;
  logic [19:0]      group_id_next;
  logic [31:0]      inst_id_next;
  logic [7:0][31:0] phy_map_next;

  always_comb begin
    member_mode_next = member_mode_q;
    auto_fail_next = auto_fail_q;
    in_service_next = in_service_q;
    force_fail_next = force_fail_q;
    oh_period_next = oh_period_q;
    group_id_next = group_id_q;
    inst_id_next = inst_id_q;
    phy_map_next = phy_map_q;

    // MEMBER_MODE keeps its value when CTRL is written in traffic
    if (write_member_mode) begin
      member_mode_next = ahb_wdata[0];
    end

    if (write_ctrl) begin
      auto_fail_next = ahb_wdata[1];
      in_service_next = ahb_wdata[7:4];
      force_fail_next = ahb_wdata[11:8];
    end

    if (write_oh_period) begin
      oh_period_next = ahb_wdata[9:0];
    end

    if (write_group_id) begin
      group_id_next = ahb_wdata[19:0];
    end

    if (write_inst_id) begin
      inst_id_next = ahb_wdata;
    end

    if (write_phy_map) begin
      phy_map_next[write_map_index] = ahb_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_fail_q <= 1'b0;
      in_service_q <= 4'hF;
      force_fail_q <= 4'h0;
    end else begin
      auto_fail_q <= auto_fail_next;
      in_service_q <= in_service_next;
      force_fail_q <= force_fail_next;
    end
  end

  // Reset the static configuration one edge after the rest. The reset unit
  // drops the PHY domain's reset input with the hclk logic's, and the PHY
  // logic is in reset within three phy_clk edges, before these change.
  logic rst_q_n;
  logic static_clear;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  assign static_clear = ~rst_n & ~rst_q_n;

  always_ff @(posedge clk) begin
    if (static_clear) begin
      member_mode_q <= 1'b0;
      oh_period_q <= 10'd1023;
      group_id_q <= '0;
      inst_id_q <= 32'h0302_0100;
      phy_map_q <= '0;
    end else begin
      member_mode_q <= member_mode_next;
      oh_period_q <= oh_period_next;
      group_id_q <= group_id_next;
      inst_id_q <= inst_id_next;
      phy_map_q <= phy_map_next;
    end
  end

  // Release the PHY domain once the reset port is high and no write to the
  // static configuration is in its data phase, so that a write accepted in
  // reset has landed before the PHY logic runs.
  logic static_busy;

  assign static_busy = write_member_mode | write_oh_period | write_group_id | write_inst_id | write_phy_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_allow <= 1'b0;
    end else begin
      phy_allow <= ~phy_in_reset & ~static_busy;
    end
  end

  assign cfg_member_mode = member_mode_q;
  assign cfg_auto_fail = auto_fail_q;
  assign cfg_in_service = in_service_q;
  assign cfg_force_fail = force_fail_q;
  assign cfg_oh_period = oh_period_q;
  assign cfg_group_id = group_id_q;
  assign cfg_inst_id = inst_id_q;
  assign cfg_phy_map = phy_map_q;

  // PHY status channel

  logic phy_issue;
  logic phy_done;
  logic phy_snap_wanted;
  logic phy_counts_valid;

  // poll whenever the PHY side is idle
  assign phy_issue = ~phy_req & phy_idle_sync;
  assign phy_done = phy_req & phy_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_req <= 1'b0;
      phy_snap <= 1'b0;
    end else if (phy_down) begin
      phy_req <= 1'b0;
    end else if (phy_issue) begin
      phy_req <= 1'b1;
      phy_snap <= phy_snap_wanted;
    end else if (phy_done) begin
      phy_req <= 1'b0;
    end
  end

  // Core status channel

  logic core_issue;
  logic core_done;
  logic core_snap_wanted;
  logic core_counts_valid;

  assign core_issue = ~core_req & core_idle_sync;
  assign core_done = core_req & core_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      core_snap <= 1'b0;
    end else if (core_down) begin
      core_req <= 1'b0;
    end else if (core_issue) begin
      core_req <= 1'b1;
      core_snap <= core_snap_wanted;
    end else if (core_done) begin
      core_req <= 1'b0;
    end
  end

  // Snapshot

  logic snapshot_start;
  logic snapshot_failed;
  logic snapshot_finished;

  assign snapshot_start = access & ~bad_access & hit_snapshot & ahb_write;
  assign snapshot_finished = ~phy_snap_wanted & ~core_snap_wanted;

  // A domain reset during the snapshot ends it with ERROR once the other
  // domain has copied, so that no copy is still under way when the write
  // completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_snap_wanted <= 1'b0;
      core_snap_wanted <= 1'b0;
      snapshot_failed <= 1'b0;
    end else if (snapshot_start) begin
      phy_snap_wanted <= 1'b1;
      core_snap_wanted <= 1'b1;
      snapshot_failed <= 1'b0;
    end else begin
      if (phy_down || (phy_done && phy_snap)) begin
        phy_snap_wanted <= 1'b0;
      end
      if (core_down || (core_done && core_snap)) begin
        core_snap_wanted <= 1'b0;
      end
      if (state == DATA_SNAPSHOT && (phy_down || core_down)) begin
        snapshot_failed <= 1'b1;
      end
    end
  end

  // The counter words read as zero from a domain reset until the next
  // snapshot, because the snapshot registers themselves keep their value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_counts_valid <= 1'b0;
      core_counts_valid <= 1'b0;
    end else begin
      if (phy_down) begin
        phy_counts_valid <= 1'b0;
      end else if (phy_done && phy_snap) begin
        phy_counts_valid <= 1'b1;
      end
      if (core_down) begin
        core_counts_valid <= 1'b0;
      end else if (core_done && core_snap) begin
        core_counts_valid <= 1'b1;
      end
    end
  end

  // Mask bridge

  logic       data_cal;
  logic [5:0] data_index;
  logic       data_write;
  logic       mask_issue;
  logic       mask_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_cal <= 1'b0;
      data_index <= '0;
      data_write <= 1'b0;
    end else if (access) begin
      data_cal <= word[6];
      data_index <= word[5:0];
      data_write <= ahb_write;
    end
  end

  // A new request waits for the idle level, which also covers a request left
  // over from before hresetn. The core side raises idle in the cycle that it
  // drops its reply, and two synchronizers differ by one cycle at most, so
  // the old reply is gone before a new one is looked for.
  assign mask_issue = (state == DATA_MASK) & ~mask_req & mask_idle_sync;
  assign mask_done = mask_req & mask_ack_sync & ~core_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_req <= 1'b0;
    end else if (core_down) begin
      mask_req <= 1'b0;
    end else if (mask_issue) begin
      mask_req <= 1'b1;
    end else if (mask_done) begin
      mask_req <= 1'b0;
    end
  end

  // hold the request fields until the next request
  always_ff @(posedge clk) begin
    if (mask_issue) begin
      mask_cal <= data_cal;
      mask_index <= data_index;
      mask_write <= data_write;
      mask_wdata <= ahb_wdata[27:0];
    end
  end

  // Alarms and interrupt

  logic [ALARM_BITS-1:0] alarm_q;
  logic [ALARM_BITS-1:0] irq_enable_q;
  logic [ALARM_BITS-1:0] alarm_set;
  logic [ALARM_BITS-1:0] alarm_clear;
  logic [ALARM_BITS-1:0] alarm_next;
  logic [ALARM_BITS-1:0] irq_enable_next;

  // a set in the cycle of a clear wins
  assign alarm_set = ({ALARM_BITS{phy_done}} & {1'b0, phy_alarm}) | ({ALARM_BITS{core_done}} & {core_alarm, 26'b0});
  assign alarm_clear = {ALARM_BITS{write_alarm}} & ahb_wdata[ALARM_BITS-1:0];
  assign alarm_next = (alarm_q & ~alarm_clear) | alarm_set;
  assign irq_enable_next = write_irq_enable ? ahb_wdata[ALARM_BITS-1:0] : irq_enable_q;

  logic irq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      alarm_q <= alarm_next;
      irq_enable_q <= irq_enable_next;
      irq_q <= |(alarm_next & irq_enable_next);
    end
  end

  // Read data

  // Reads return the value that the register holds after a write in the
  // current data phase, so a read right behind a write sees the new value.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_ctrl) begin
      read_value = {20'b0, force_fail_next, in_service_next, 2'b0, auto_fail_next, member_mode_next};
    end else if (hit_oh_period) begin
      read_value = {22'b0, oh_period_next};
    end else if (hit_group_id) begin
      read_value = {12'b0, group_id_next};
    end else if (hit_inst_id) begin
      read_value = inst_id_next;
    end else if (hit_phy_map) begin
      read_value = phy_map_next[word[2:0]];
    end else if (hit_status) begin
      read_value = {20'b0, status};
    end else if (hit_alarm) begin
      read_value = {5'b0, alarm_next};
    end else if (hit_irq_enable) begin
      read_value = {5'b0, irq_enable_next};
    end else if (hit_phy_count) begin
      read_value = {32{phy_counts_valid}} & phy_counters[32*word[1:0] +: 32];
    end else if (hit_core_count) begin
      read_value = {32{core_counts_valid}} & core_words[word[2:0]];
    end
  end

  // Data phase sequence

  always_comb begin
    state_next = state;
    case (state)
      DATA_IDLE,
      DATA_ERROR_LAST,
      DATA_DONE: begin
        if (!access) begin
          state_next = DATA_IDLE;
        end else if (bad_access) begin
          state_next = DATA_ERROR;
        end else if (hit_mask) begin
          state_next = DATA_MASK;
        end else if (hit_snapshot && ahb_write) begin
          state_next = DATA_SNAPSHOT;
        end else begin
          state_next = DATA_IDLE;
        end
      end
      DATA_ERROR: begin
        state_next = DATA_ERROR_LAST;
      end
      DATA_MASK: begin
        if (core_down) begin
          state_next = DATA_ERROR;
        end else if (mask_done) begin
          state_next = DATA_DONE;
        end
      end
      DATA_SNAPSHOT: begin
        if (snapshot_finished) begin
          state_next = snapshot_failed ? DATA_ERROR : DATA_DONE;
        end
      end
      default: begin
        state_next = DATA_IDLE;
      end
    endcase
  end

  logic        readyout_q;
  logic        resp_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DATA_IDLE;
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      state <= state_next;
      readyout_q <= (state_next == DATA_IDLE) | (state_next == DATA_ERROR_LAST) | (state_next == DATA_DONE);
      resp_q <= (state_next == DATA_ERROR) | (state_next == DATA_ERROR_LAST);
      if (access && !ahb_write && !bad_access && !hit_mask) begin
        rdata_q <= read_value;
      end else if (mask_done && !data_write) begin
        rdata_q <= {4'b0, mask_rdata};
      end else begin
        rdata_q <= '0;
      end
    end
  end

  // Answer OKAY with no wait and drop the interrupt from the cycle that reset
  // is applied, as the bus expects of a slave in reset.
  assign ahb_readyout = readyout_q | !port_en;
  assign ahb_resp = resp_q & port_en;
  assign ahb_irq = irq_q & port_en;
  assign ahb_rdata = rdata_q;

  // Checks

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !mask_req || state == DATA_MASK);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) readyout_q || !access);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) readyout_q == data_ready);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) resp_q == ((state == DATA_ERROR) || (state == DATA_ERROR_LAST)));

endmodule

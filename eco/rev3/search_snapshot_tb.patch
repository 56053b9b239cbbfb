--- a/tb/caph_fxs_tb.sv
+++ b/tb/caph_fxs_tb.sv
@@ -234,12 +234,98 @@
       core.predict_alt(row, change_word, row.fail, change_key);
   endfunction
 
-  function void feed_half();
-    fxs_half_row half;
+  // The unit cuts the block stream into half rows at its own offset, which differs from the
+  // generator's after a slip or an alignment on a look-alike. Blocks wait here until they can be cut
+  // as the unit cuts them.
+  localparam int LOOKALIKE_NONE = 0;
+  localparam int LOOKALIKE_AHEAD = 1;
+  localparam int LOOKALIKE_AFTER = 2;
+  block_t cut_queue[$];
+  int slip_blocks;
+  int lookalike_at;
+  int alternate_start_instance;
+  int blocks_sent;
+
+  function bit unit_searching();
+    return !member_mode && !model.aligned && model.drain_rows == 0 && model.drain_halves == 0;
+  endfunction
+
+  // A frame-start look-alike with random fields, whose group number holds only bits of GROUP_ID
+  function block_t lookalike_block();
+    logic [63:0] payload;
+    logic [19:0] group;
+    payload = {$urandom(), $urandom()};
+    payload[7:0] = TYPE_ORDERED_SET;
+    payload[35:32] = OCODE_OVERHEAD;
+    group = model.group_id & 20'($urandom());
+    if (group == model.group_id)
+      group = group & (group - 20'h1);
+    payload[31:12] = group;
+    return make_block(SYNC_CONTROL, payload);
+  endfunction
+
+  // True while the queue, from its head, could still be a run of four frame starts
+  function bit run_at_head();
+    for (int k = 0; k < 4 && k < cut_queue.size(); k++)
+      if (!is_frame_start(cut_queue[k]))
+        return 0;
+    return 1;
+  endfunction
+
+  function void take_half(fxs_half_row half);
     fxs_row row;
     bit completes;
+    bit was_aligned;
+    int pads_before;
     int first;
-    if (pause_request && gen.at_row_boundary() && model.current == null) begin
+    was_aligned = model.aligned;
+    pads_before = model.pad_groups;
+    row = model.take(half, completes, first);
+    if (!member_mode && model.aligned && !was_aligned)
+      rotation = (blocks_sent + driver.blocks_queued()) % 4;
+    driver.push_half(half, row, first, model.pad_groups != pads_before, model.pad_in_flight);
+    if (model.lost_now) begin
+      driver.mark_loss();
+      model.lost_now = 0;
+    end
+    if (completes)
+      if (!row.candidate)
+        expect_row(row);
+  endfunction
+
+  function void cut_half_rows(fxs_half_row half);
+    fxs_half_row cut;
+    int first;
+
+    // lose or gain blocks ahead of a data half row
+    first = 0;
+    if (half.kind == HALF_DATA) begin
+      for (int k = 0; k < -slip_blocks; k++)
+        cut_queue.push_back(random_block());
+      first = slip_blocks > 0 ? slip_blocks : 0;
+      slip_blocks = 0;
+    end
+    for (int k = first; k < 4; k++)
+      cut_queue.push_back(half.blocks[k]);
+
+    forever begin
+      // SEARCH passes over every block that cannot start a run of four frame starts
+      if (unit_searching())
+        while (cut_queue.size() > 0 && !run_at_head())
+          driver.push_block(cut_queue.pop_front(), null, -1, 1);
+      if (cut_queue.size() < 4)
+        return;
+      cut = new();
+      foreach (cut.blocks[k])
+        cut.blocks[k] = cut_queue.pop_front();
+      cut.kind = model.all_pads(cut) ? HALF_PAD : HALF_DATA;
+      take_half(cut);
+    end
+  endfunction
+
+  function void feed_half();
+    fxs_half_row half;
+    if (pause_request && gen.at_row_boundary() && model.current == null && cut_queue.size() == 0) begin
       pause_request = 0;
       pausing = 1;
     end
@@ -249,15 +335,29 @@
     if ((phy_rst_n !== 1'b1 || h_blind || $realtime < phy_blind_until) && half.kind == HALF_OVERHEAD
         && half.frame_pos == 0)
       fail("test timing: a frame start arrived while the PHY logic could be in reset");
-    row = model.take(half, completes, first);
-    driver.push_half(half, row, first);
-    if (model.lost_now) begin
-      driver.mark_loss();
-      model.lost_now = 0;
-    end
-    if (completes)
-      if (!row.candidate)
-        expect_row(row);
+
+    // place a look-alike as the last data block before a frame start group or the first after it
+    if (half.kind == HALF_DATA && lookalike_at == LOOKALIKE_AHEAD && gen.data_left == 0 && gen.frame_pos == 0) begin
+      half.blocks[3] = lookalike_block();
+      lookalike_at = LOOKALIKE_NONE;
+    end
+    if (half.kind == HALF_DATA && lookalike_at == LOOKALIKE_AFTER && gen.last_group == 0
+        && gen.data_left == 20 * (gen.oh_period == 0 ? 1 : gen.oh_period) - 1) begin
+      half.blocks[0] = lookalike_block();
+      lookalike_at = LOOKALIKE_NONE;
+    end
+
+    // leave out every other frame start of one instance
+    if (alternate_start_instance >= 0 && half.kind == HALF_OVERHEAD && half.frame_pos == 0
+        && is_frame_start(half.blocks[alternate_start_instance]))
+      gen.missing_starts[alternate_start_instance] = 1;
+
+    // The generator's half rows go straight on while the unit cuts the stream where they begin
+    if (member_mode || (cut_queue.size() == 0 && !(slip_blocks != 0 && half.kind == HALF_DATA)
+                        && !(unit_searching() && is_frame_start(half.blocks[3]) && !model.all_frame_starts(half))))
+      take_half(half);
+    else
+      cut_half_rows(half);
   endfunction
 
   function void expect_row(fxs_row row);
@@ -266,8 +366,24 @@
     sb.add(row);
   endfunction
 
-  // Keep the rows that complete in the two cycles after the group that loses alignment
+  // pad groups counted after a loss
+  int pads_after_loss;
+  realtime pad_delay_after_loss;
+
+  // Keep the rows and count the pad groups that complete in the two cycles after the group that
+  // loses alignment
   function void settle_candidates();
+    while (driver.finished_pads.size() > 0) begin
+      realtime taken;
+      taken = driver.finished_pads.pop_front();
+      if (taken - driver.loss_time <= 2.0 * PHY_PERIOD + 0.01) begin
+        $display("[%0t] pad group completes %0.2f ns after alignment was lost and is counted", $time,
+                 taken - driver.loss_time);
+        model.pad_groups++;
+        pads_after_loss++;
+        pad_delay_after_loss = taken - driver.loss_time;
+      end
+    end
     while (driver.finished_candidates.size() > 0) begin
       fxs_row row;
       row = driver.finished_candidates.pop_front();
@@ -296,6 +412,7 @@
     end
     if (send) begin
       phy_rx_data = driver.pop_cycle($realtime + PHY_PERIOD / 2.0);
+      blocks_sent += 8;
       phy_rx_valid = 1'b1;
       settle_candidates();
     end else if (capture_pads) begin
@@ -902,6 +1019,7 @@
   endfunction
 
   task automatic write_ctrl();
+    model.member_mode = member_mode;
     reg_write(REG_CTRL, ctrl_value());
   endtask
 
@@ -998,6 +1116,9 @@
   task automatic start_stream(input int offset_blocks, input int period);
     gen = new(period);
     driver = new(member_mode);
+    blocks_sent = 0;
+    cut_queue.delete();
+    slip_blocks = 0;
     driver.push_junk(offset_blocks);
     rotation = member_mode ? 0 : offset_blocks % 4;
     model.oh_period = period;
@@ -1880,6 +2001,56 @@
     if (!model.cal_active)
       fail("model did not switch to B past the invalid frames");
     check_phase("calswitch instance errors");
+
+    calswitch_copies();
+  endtask
+
+  // Each instance in turn sends one copy of its C bit against the other two, at every copy and both
+  // ways round, while the other instances vote for a switch in every frame. The majority of the
+  // instance under test then decides each frame, and the calendar must follow it.
+  task automatic calswitch_copies();
+    string phase;
+    string step;
+    int groups;
+    if (model.locked_bits() != 4'hF)
+      fail("test timing: calswitch copies starts with an instance unlocked");
+    for (int i = 0; i < 4; i++) begin
+      phase = $sformatf("calswitch copies of instance %0d", i);
+      $display("[%0t] %s", $time, phase);
+      resume();
+      wait_group(2);
+      for (int copy = 0; copy < 3; copy++)
+        for (int n = 0; n < 2; n++) begin
+          bit lone;
+          bit old_calendar;
+
+          // set up the next frame
+          lone = (copy + n) % 2;
+          old_calendar = model.cal_active;
+          for (int other = 0; other < 4; other++)
+            gen.cal_tx[other] = !old_calendar;
+          gen.cal_tx[i] = !lone;
+          gen.flip_copy[i] = copy;
+          step = $sformatf("%s, copy j = %0d alone at %0d", phase, copy, lone);
+
+          // check the vote of that frame
+          wait_group(2);
+          groups = gen.groups_emitted;
+          $display("[%0t] %s: calendar %s %s", $time, step,
+                   model.cal_active == old_calendar ? "stays at" : "switches to", model.cal_active ? "B" : "A");
+          if (model.cal_active != !lone)
+            fail($sformatf("%s: model calendar %0d against a majority of %0d", step, model.cal_active, !lone));
+          phy_wait(30);
+          reg_expect(REG_STATUS, expected_status(), {step, " STATUS"});
+          reg_expect(REG_ALARM, expected_alarms(), {step, " ALARM"});
+          reg_write(REG_ALARM, 32'(1) << ALARM_CAL_SWITCH);
+          clear_alarms(32'(1) << ALARM_CAL_SWITCH);
+          if (gen.groups_emitted - groups >= 8)
+            fail($sformatf("test timing: %s: the next vote came before the registers were read", step));
+        end
+      pause_and_drain(phase);
+      check_phase(phase);
+    end
   endtask
 
   // Software reads and writes the mask macro in use while the client stalls at random
@@ -2757,13 +2928,15 @@
     pause_and_drain("400G swaps on a locked instance");
     check_phase("400G swaps on a locked instance");
 
-    // Instance 2 sends no frame start, so it stays unlocked while the others keep the stream aligned
+    // Instance 2 loses lock, which also takes the unit through SEARCH, and then sends a frame start
+    // in every other frame only, so it stays unlocked while the stream stays aligned
     $display("[%0t] out_of_service: 400G swaps of fail causes on an unlocked instance", $time);
     resume();
-    gen.missing_starts[2] = 1000;
-    wait_frames(4);
-    if (model.locked[2])
-      fail("test timing: instance 2 is still locked");
+    gen.missing_starts[2] = 3;
+    alternate_start_instance = 2;
+    wait_frames(5);
+    if (model.locked[2] || !model.aligned)
+      fail("test timing: instance 2 is still locked or the stream is not aligned");
     control_write(0, 4'b1011, 4'b0000, "400G instance 2 out without lock");
     phy_wait(30);
     control_write(1, 4'b1111, 4'b0000, "400G instance 2 back as AUTO_FAIL sets");
@@ -2773,6 +2946,7 @@
     status_in_traffic("400G instance 2 out as AUTO_FAIL clears");
     phy_wait(30);
     control_write(0, 4'b1111, 4'b0000, "400G instance 2 back without lock");
+    alternate_start_instance = -1;
     gen.missing_starts[2] = 0;
     wait_frames(3);
     if (!model.locked[2])
@@ -2949,6 +3123,337 @@
     reg_expect(REG_CTRL, 32'h0000_00D0, "CTRL after the last hresetn");
   endtask
 
+  // Search and offset recovery
+
+  // Half rows until the generator's next frame start group, with no pad group on the way
+  function int halves_to_frame_start();
+    int period_halves;
+    period_halves = 20 * (gen.oh_period == 0 ? 1 : gen.oh_period);
+    if (gen.frame_pos == 0)
+      return gen.data_left;
+    return gen.data_left + (8 - gen.frame_pos) * (1 + period_halves);
+  endfunction
+
+  // The unit must be back on the real groups, with every instance locked and rows formed from them,
+  // once the frame start group five frames after the one in which its offset went wrong has passed
+  task automatic check_recovery(input string phase, input int wrong_frame, input int right_rotation);
+    while (gen.frames_started < wrong_frame + 5)
+      @(posedge phy_clk);
+    phy_wait(40);
+    $display("[%0t] %s: rotation %0d, %0d frames after the offset went wrong", $time, phase, rotation,
+             gen.frames_started - wrong_frame);
+    if (!model.aligned || cut_queue.size() != 0 || model.locked_bits() != 4'hF || rotation != right_rotation)
+      fail($sformatf("%s: the model is not aligned on the real groups with every instance locked and rotation %0d",
+                     phase, right_rotation));
+    reg_expect(REG_STATUS, expected_status(), {phase, " STATUS at the bound"});
+  endtask
+
+  // Restart the search, with the next frame start group placed at a given offset of the input cycle
+  task automatic search_again(input int offset);
+    int next_group;
+    @(negedge phy_clk);
+    phy_rst_n = 0;
+    model.reset();
+    phy_dropped = 0;
+    next_group = blocks_sent + driver.blocks_queued() + 4 * halves_to_frame_start();
+    driver.push_junk(((offset - next_group) % 8 + 8) % 8);
+    hclk_wait(4);
+    release_phy();
+  endtask
+
+  // Five frame-start blocks in a row while the unit searches, starting at each offset of the input
+  // cycle. A look-alike after the group passes as data. The unit aligns on a look-alike ahead of the
+  // group, checks it as instance 0's frame start and finds the real groups again by the loss rule.
+  task automatic test_search();
+    string phase;
+    logic [31:0] alarm;
+    int wrong_frame;
+    int group_offset;
+    member_mode = 0;
+    model.group_id = 20'h5A3C6;
+    common_setup(1, 0);
+    release_phy();
+    start_stream(0, 1);
+    for (int i = 0; i < 4; i++)
+      gen.group_tx[i] = model.group_id;
+    sb.check_latency = 1;
+    wait_aligned();
+    wait_frames(1);
+    pause_and_drain("search clean");
+    check_phase("search clean");
+
+    for (int offset = 0; offset < 8; offset++)
+      for (int kind = LOOKALIKE_AHEAD; kind <= LOOKALIKE_AFTER; kind++) begin
+        phase = $sformatf("search offset %0d look-alike %s", offset, kind == LOOKALIKE_AHEAD ? "ahead" : "after");
+        $display("[%0t] %s: five frame starts in a row from offset %0d", $time, phase, offset);
+        group_offset = kind == LOOKALIKE_AHEAD ? offset + 1 : offset;
+        search_again(group_offset);
+        lookalike_at = kind;
+        resume();
+        wait_aligned();
+        wrong_frame = gen.frames_started;
+        if (rotation != offset % 4)
+          fail($sformatf("test timing: %s: the run of five starts at rotation %0d", phase, rotation));
+
+        // check the group taken before the next frame start
+        wait_group(2);
+        phy_wait(30);
+        reg_expect(REG_STATUS, expected_status(), {phase, " STATUS after the checks of the first frame"});
+        reg_read(REG_ALARM, alarm);
+        $display("[%0t] %s: ALARM %h after the checks of the first frame", $time, phase, alarm);
+        if (alarm !== expected_alarms())
+          fail($sformatf("%s: ALARM reads %h after the checks of the first frame, expected %h", phase, alarm,
+                         expected_alarms()));
+
+        check_recovery(phase, wrong_frame, group_offset % 4);
+        pause_and_drain(phase);
+        check_phase(phase);
+      end
+  endtask
+
+  // Frame starts of one instance stop for three frames, and a pad group follows the frame start group
+  // that loses alignment. The unit is still aligned when the pad group comes, so it must count it.
+  // half gives the half of the input cycle that holds the last block of the deciding group.
+  task automatic pad_after_loss(input int instance_index, input int half);
+    string phase;
+    int next_group;
+    int stop_frame;
+    phase = $sformatf("offset pad group after the loss, deciding group in half %0d", half);
+    $display("[%0t] %s", $time, phase);
+    resume();
+    gap_percent = 0;
+    wait_frames(1);
+    gen.missing_starts[instance_index] = 3;
+    while (gen.missing_starts[instance_index] > 1)
+      @(posedge phy_clk);
+    stop_frame = gen.frames_started;
+
+    // move the deciding group into the given half with a pad group ahead of it
+    wait_group(7);
+    next_group = blocks_sent + driver.blocks_queued() + 4 * halves_to_frame_start();
+    if ((next_group + 3) % 8 / 4 != half)
+      gen.pad_force = 1;
+    gen.pad_after_start = 1;
+    pads_after_loss = 0;
+
+    // wait for the loss and the search
+    while (model.aligned)
+      @(posedge phy_clk);
+    if (gen.frames_started != stop_frame + 1)
+      fail($sformatf("test timing: %s: alignment was lost in frame %0d", phase, gen.frames_started - stop_frame));
+    wait_frames(3);
+    gap_percent = 5;
+    if (pads_after_loss != 1 || pad_delay_after_loss > half * PHY_PERIOD + 0.01
+        || pad_delay_after_loss < half * PHY_PERIOD - 0.01)
+      fail($sformatf("test timing: %s: %0d pad groups in the cycles after the loss, the last %0.2f ns after it",
+                     phase, pads_after_loss, pad_delay_after_loss));
+    if (!model.aligned || model.locked_bits() != 4'hF)
+      fail($sformatf("test timing: %s: the model is not aligned with every instance locked", phase));
+    pause_and_drain(phase);
+    check_phase(phase);
+  endtask
+
+  // A look-alike ahead of the first group while searching, then one to three blocks lost or gained
+  // while aligned
+  task automatic test_offset_recovery();
+    int slips[6];
+    int wrong_frame;
+    int right_rotation;
+    string phase;
+    member_mode = 0;
+    model.group_id = 20'hC35A1;
+    common_setup(1, 3);
+    release_phy();
+    start_stream(1, 1);
+    for (int i = 0; i < 4; i++)
+      gen.group_tx[i] = model.group_id;
+    gap_percent = 5;
+    sb.check_latency = 1;
+
+    phase = "offset look-alike ahead of the first group";
+    $display("[%0t] %s", $time, phase);
+    lookalike_at = LOOKALIKE_AHEAD;
+    wait_aligned();
+    wrong_frame = gen.frames_started;
+    check_recovery(phase, wrong_frame, (rotation + 1) % 4);
+    pause_and_drain(phase);
+    check_phase(phase);
+
+    slips = '{1, -1, 2, -2, 3, -3};
+    foreach (slips[n]) begin
+      if (slips[n] > 0)
+        phase = $sformatf("offset %0d blocks lost", slips[n]);
+      else
+        phase = $sformatf("offset %0d blocks gained", -slips[n]);
+      $display("[%0t] %s after an overhead group j = 1", $time, phase);
+      resume();
+      wait_frames(1);
+      wait_group(1);
+      right_rotation = ((rotation - slips[n]) % 4 + 4) % 4;
+      slip_blocks = slips[n];
+      while (slip_blocks != 0)
+        @(posedge phy_clk);
+      wrong_frame = gen.frames_started;
+      check_recovery(phase, wrong_frame, right_rotation);
+      pause_and_drain(phase);
+      check_phase(phase);
+    end
+
+    pad_after_loss(1, 0);
+    pad_after_loss(2, 1);
+  endtask
+
+  // SNAPSHOT and a domain reset
+
+  // One SNAPSHOT write, with the reset port pulsed low at a time from the hclk edge that samples its
+  // address phase. Returns the response and the hclk edge after the fall at which the write ended.
+  task automatic snapshot_race(input int port, input real width, input real delay, output bit error,
+                               output int end_edge);
+    int fall_count;
+    int waits;
+    @(negedge hclk);
+    fall_count = -1;
+    fork
+      begin
+        // address phase sampled three edges on
+        repeat (2)
+          @(negedge hclk);
+        ahb_sel = 1'b1;
+        ahb_trans = 2'b10;
+        ahb_addr = REG_SNAPSHOT;
+        ahb_write = 1'b1;
+        ahb_size = 3'b010;
+        @(negedge hclk);
+        ahb_sel = 1'b0;
+        ahb_trans = 2'b00;
+        ahb_wdata = 32'h1;
+        waits = 0;
+        while (ahb_readyout !== 1'b1 && waits < 400) begin
+          @(negedge hclk);
+          waits++;
+        end
+        error = ahb_resp === 1'b1;
+        end_edge = hclk_count + 1;
+      end
+      begin
+        #(3.0 * HCLK_PERIOD - HCLK_PERIOD / 2.0 + delay);
+        fall_count = hclk_count;
+        if (port == PORT_CORE) begin
+          core_rst_n = 0;
+          #(width);
+          core_rst_n = 1;
+        end else begin
+          phy_rst_n = 0;
+          model.reset();
+          phy_dropped = 0;
+
+          // pad groups still queued were counted before the reset and no longer are
+          foreach (driver.pad_end[k])
+            driver.pad_end[k] = 0;
+          #(width);
+          phy_rst_n = 1;
+        end
+      end
+    join
+    end_edge -= fall_count;
+    if (waits >= 400)
+      fail($sformatf("SNAPSHOT with a reset %0.2f ns from its address phase never completes", delay));
+  endtask
+
+  // Sweep the fall over the whole wait of the write, from two hclk edges before its address phase
+  task automatic snapshot_sweep(input int port, input real width, input real wait_ns);
+    string name;
+    int oks;
+    int refusals;
+    int latest_ok;
+    int points;
+    bit error;
+    int end_edge;
+    logic [15:0] own_word;
+    logic [15:0] other_word;
+    if (port == PORT_CORE)
+      name = $sformatf("core_rst_n pulse of %0.1f ns", width);
+    else
+      name = $sformatf("phy_rst_n pulse of %0.1f ns", width);
+    own_word = port == PORT_CORE ? REG_ROWS_OUT : REG_ROWS_WRITTEN;
+    other_word = port == PORT_CORE ? REG_ROWS_WRITTEN : REG_ROWS_OUT;
+    $display("[%0t] snapshot_reset: %s from %0.2f to %0.2f ns after the address phase", $time, name,
+             -2.0 * HCLK_PERIOD + 0.15, wait_ns);
+    oks = 0;
+    refusals = 0;
+    latest_ok = -100;
+    points = 0;
+    for (real delay = -2.0 * HCLK_PERIOD + 0.15; delay < wait_ns; delay += 0.4) begin
+      snapshot_race(port, width, delay, error, end_edge);
+      points++;
+      if (error)
+        refusals++;
+      else begin
+        oks++;
+        if (end_edge > latest_ok)
+          latest_ok = end_edge;
+      end
+      if (!error && end_edge >= 4)
+        fail($sformatf("%s %0.2f ns after the address phase: SNAPSHOT ended with OKAY at hclk edge %0d after the fall",
+                       name, delay, end_edge));
+
+      // The reset clears its own snapshots, so the write must be repeated, and leaves the others
+      #(0.1);
+      while (hclk_edges_since(port) < (port == PORT_CORE ? 6 : 9))
+        @(negedge hclk);
+      reg_expect(own_word, 32'h0, $sformatf("%s %0.2f ns: own counter", name, delay));
+      reg_expect(other_word, port == PORT_CORE ? 32'(model.rows_written - phy_dropped) : 32'(sb.transfers),
+                 $sformatf("%s %0.2f ns: other counter", name, delay));
+    end
+    $display("[%0t] snapshot_reset: %s at %0d points, %0d ERROR, %0d OKAY, latest OKAY at hclk edge %0d after the fall",
+             $time, name, points, refusals, oks, latest_ok);
+    snapshot();
+    check_counters(name);
+  endtask
+
+  // Traffic between the sweeps gives each domain counts that a reset visibly clears
+  task automatic snapshot_traffic(input string phase);
+    resume();
+    wait_aligned();
+    wait_frames(1);
+    pause_and_drain(phase);
+    check_phase(phase);
+  endtask
+
+  task automatic test_snapshot_reset();
+    int longest;
+    member_mode = 0;
+    common_setup(2, 0);
+    release_phy();
+    start_stream(2, 2);
+    gen.pad_percent = 2;
+    sb.check_latency = 1;
+    snapshot_traffic("snapshot traffic");
+
+    // longest wait of a SNAPSHOT write without a reset
+    longest = 0;
+    for (int n = 0; n < 8; n++) begin
+      logic [31:0] data;
+      bit error;
+      int waits;
+      hclk_wait(n % 3);
+      ahb_access(1, REG_SNAPSHOT, 32'h1, 3'b010, data, error, waits);
+      if (error)
+        fail("SNAPSHOT returned ERROR without a reset");
+      if (waits > longest)
+        longest = waits;
+    end
+    $display("[%0t] snapshot_reset: SNAPSHOT waits up to %0d hclk cycles", $time, longest);
+
+    snapshot_sweep(PORT_CORE, 2.3, HCLK_PERIOD * (longest + 1));
+    snapshot_traffic("snapshot traffic after core_rst_n");
+    snapshot_sweep(PORT_CORE, 10.7, HCLK_PERIOD * (longest + 1));
+    snapshot_traffic("snapshot traffic before phy_rst_n");
+    snapshot_sweep(PORT_PHY, 2.3, HCLK_PERIOD * (longest + 1));
+    snapshot_traffic("snapshot traffic after phy_rst_n");
+    snapshot_sweep(PORT_PHY, 10.7, HCLK_PERIOD * (longest + 1));
+  endtask
+
   // Run
 
   // Put the ports, the models and the bench's own state back to their values at time zero. The
@@ -2991,6 +3496,13 @@
     stall_from = 0;
     stall_length = 0;
     check_exact = 0;
+    cut_queue.delete();
+    slip_blocks = 0;
+    lookalike_at = LOOKALIKE_NONE;
+    alternate_start_instance = -1;
+    blocks_sent = 0;
+    pads_after_loss = 0;
+    pad_delay_after_loss = 0;
     irq_enable = 32'h0000_0000;
     seen_enabled = '{2{27'h0}};
     seen_masked = '{2{27'h0}};
@@ -3021,6 +3533,9 @@
       "registers": test_registers();
       "out_of_service": test_out_of_service();
       "status_reset": test_status_reset();
+      "search": test_search();
+      "offset_recovery": test_offset_recovery();
+      "snapshot_reset": test_snapshot_reset();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/fxs_model_pkg.sv
+++ b/tb/fxs_model_pkg.sv
@@ -314,6 +314,7 @@
     int flip_copy[4];
     int misalign_instance;
     int pad_force;
+    bit pad_after_start;
     int pads_at_overhead;
     int pads_at_overhead_sent;
     bit overhead_deferred;
@@ -329,6 +330,7 @@
       data_left = 6;
       misalign_instance = -1;
       pad_force = 0;
+      pad_after_start = 0;
       pads_at_overhead = 0;
       pads_at_overhead_sent = 0;
       overhead_deferred = 0;
@@ -442,6 +444,12 @@
             build_frame(i);
           pads_on = 1;
           frames_started++;
+
+          // follow this frame start group with a pad group
+          if (pad_after_start) begin
+            pad_after_start = 0;
+            pad_force++;
+          end
         end
         for (int i = 0; i < 4; i++)
           half.blocks[i] = frame_block[i][frame_pos];
@@ -484,6 +492,7 @@
   // PHY port and overhead unit as seen at the ports
   class fxs_phy_model;
     // configuration
+    bit member_mode;
     int oh_period;
     bit out_of_service_fail;
     bit auto_fail;
@@ -498,6 +507,8 @@
     int data_count;
     int missed_groups;
     int drain_rows;
+    int drain_halves;
+    bit pad_in_flight;
     bit lost_now;
     int r;
     bit cal_active;
@@ -534,6 +545,7 @@
 
     // Register reset values, which hresetn restores
     function void reset_config();
+      member_mode = 0;
       oh_period = 1023;
       auto_fail = 0;
       in_service = 4'hF;
@@ -549,6 +561,8 @@
       data_count = 0;
       missed_groups = 0;
       drain_rows = 0;
+      drain_halves = 0;
+      pad_in_flight = 0;
       lost_now = 0;
       r = 0;
       cal_active = 0;
@@ -593,8 +607,10 @@
     // Frame start group, j = 0
     function void frame_start(fxs_half_row half);
       bit any_start;
+      bit all_start;
       bit omf;
       any_start = 0;
+      all_start = 1;
       for (int i = 0; i < 4; i++) begin
         start_seen[i] = is_frame_start(half.blocks[i]);
         captured[i][0] = half.blocks[i];
@@ -606,33 +622,43 @@
           hits[i]++;
           if (hits[i] >= 2)
             locked[i] = 1;
+
+          // An OMF that disagrees loses the position, as after frames skipped in SEARCH
           omf = half.blocks[i][11];
           if (omf_seen[i] && !prev_omf[i] && omf) begin
             mf_known[i] = 1;
             mf_index[i] = 0;
+          end else if (mf_known[i] && omf != (mf_index[i] < 16)) begin
+            mf_known[i] = 0;
           end
           prev_omf[i] = omf;
           omf_seen[i] = 1;
         end else begin
+          all_start = 0;
           hits[i] = 0;
           misses[i]++;
           omf_seen[i] = 0;
+          mf_known[i] = 0;
           if (misses[i] >= 3 && locked[i]) begin
             locked[i] = 0;
             alarms[ALARM_LOCK_LOST + i] = 1;
           end
         end
       end
-      if (any_start)
+      // In 400G mode a group that lacks any of its four frame starts counts towards the loss, in
+      // member mode only a group without any
+      if (member_mode ? any_start : all_start)
         missed_groups = 0;
       else
         missed_groups++;
-      // The rows behind the deciding group are formed as candidates, because only the input
-      // timing tells which of them are still written.
+      // The rows and pad groups behind the deciding group are taken as candidates, because only
+      // the input timing tells which of them the unit still takes. The rest of the deciding
+      // group's cycle and the two cycles after it hold up to five half rows.
       if (missed_groups >= 3) begin
         aligned = 0;
         current = null;
         drain_rows = 2;
+        drain_halves = 5;
         lost_now = 1;
       end
     endfunction
@@ -727,8 +753,9 @@
       completes = 0;
       first_position = -1;
       period = 20 * (oh_period == 0 ? 1 : oh_period);
+      pad_in_flight = 0;
 
-      if (!aligned && drain_rows == 0) begin
+      if (!aligned && drain_rows == 0 && drain_halves == 0) begin
         if (all_frame_starts(half)) begin
           aligned = 1;
           missed_groups = 0;
@@ -742,9 +769,15 @@
         return null;
       end
 
-      // rows in flight as alignment is lost
+      // rows and pad groups in flight as alignment is lost
       if (!aligned) begin
-        if (all_pads(half))
+        if (drain_halves > 0)
+          drain_halves--;
+        if (all_pads(half)) begin
+          pad_in_flight = 1;
+          return null;
+        end
+        if (drain_rows == 0)
           return null;
         take = form_row(half, 1, completes, first_position);
         if (completes)
@@ -1285,9 +1318,11 @@
     bit removed[$];
     bit pad_end[$];
     bit is_pad[$];
+    bit pad_candidate[$];
     bit loss_mark[$];
     realtime loss_time;
     fxs_row finished_candidates[$];
+    realtime finished_pads[$];
     int window_removed;
     bit window;
 
@@ -1305,13 +1340,14 @@
     endfunction
 
     function void push_block(block_t block, fxs_row row, int position, bit is_removed, bit pad = 0,
-                             bit last = 0);
+                             bit last = 0, bit counted = 1, bit candidate = 0);
       queue.push_back(block);
       owner.push_back(row);
       owner_position.push_back(position);
       removed.push_back(is_removed);
       is_pad.push_back(pad);
-      pad_end.push_back(pad && last);
+      pad_end.push_back(pad && last && counted);
+      pad_candidate.push_back(pad && last && candidate);
       loss_mark.push_back(0);
     endfunction
 
@@ -1320,10 +1356,11 @@
       loss_mark[loss_mark.size() - 1] = 1;
     endfunction
 
-    function void push_half(fxs_half_row half, fxs_row row, int first_position);
+    function void push_half(fxs_half_row half, fxs_row row, int first_position, bit counted = 1,
+                            bit candidate = 0);
       for (int i = 0; i < 4; i++)
         push_block(half.blocks[i], row, row == null ? -1 : first_position + i, half.kind != HALF_DATA || row == null,
-                   half.kind == HALF_PAD, i == 3);
+                   half.kind == HALF_PAD, i == 3, counted, candidate);
     endfunction
 
     // Pad groups that the model has counted but the port has not yet taken whole
@@ -1368,6 +1405,8 @@
         void'(pad_end.pop_front());
         if (loss_mark.pop_front())
           loss_time = taken;
+        if (pad_candidate.pop_front())
+          finished_pads.push_back(taken);
         if (rows[k] != null && positions[k] >= 0) begin
           rows[k].in_time = taken;
           rows[k].sent[positions[k]] = 1;

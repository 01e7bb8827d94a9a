diff --git a/tb/cfm_tb.sv b/tb/cfm_tb.sv
index 5578b54..bfb9150 100644
--- a/tb/cfm_tb.sv
+++ b/tb/cfm_tb.sv
@@ -16,6 +16,8 @@ module cfm_tb;
   localparam bit [11:0] REG_DROP        = 12'h140;
   localparam bit [11:0] REG_SKIP        = 12'h180;
 
+  localparam bit [31:0] FULL_SEEN = 32'h0000_0040;
+
   localparam int UP_LOW    = 0;
   localparam int UP_HIGH   = 1;
   localparam int UP_RANDOM = 2;
@@ -561,6 +563,30 @@ module cfm_tb;
       error($sformatf("%s: read %h at %h, expected %h", what, value, addr, expected & compared));
   endtask
 
+  // bit 6 against the model, which must know it when required is set. a read that
+  // shows the FIFO full may come a cycle before the flag is set.
+  task automatic check_full_seen(bit [31:0] status, bit required, string what);
+    if (required && !model.full_known)
+      error($sformatf("%s: the model cannot tell FIFO_FULL_SEEN", what));
+    else if (model.full_known && status[6] != model.full_seen && !(status[5] && !model.full_seen))
+      error($sformatf("%s: STATUS %h, FIFO_FULL_SEEN expected %0b", what, status, model.full_seen));
+    model.status_read(status);
+  endtask
+
+  task automatic read_status(output bit [31:0] value, input string what);
+    read(REG_STATUS, value);
+    check_full_seen(value, 1'b0, what);
+  endtask
+
+  // bit 6 is taken from the model, not from expected
+  task automatic expect_status(bit [31:0] expected, bit [31:0] compared, string what);
+    bit [31:0] value;
+    read(REG_STATUS, value);
+    if (((value ^ expected) & compared & ~FULL_SEEN) != 0)
+      error($sformatf("%s: read %h at %h, expected %h", what, value, REG_STATUS, expected & compared & ~FULL_SEEN));
+    check_full_seen(value, compared[6], what);
+  endtask
+
   task automatic cycles(int count);
     repeat (count) @(tick);
   endtask
@@ -780,7 +806,7 @@ module cfm_tb;
     if (missing > 0)
       error($sformatf("%s: %0d records never arrived; %s", what, missing, first));
     model.record_discards();
-    expect_read(REG_STATUS, 32'h0, 32'h0000_003F, {what, ": STATUS after the drain"});
+    expect_status(32'h0, 32'h0000_003F, {what, ": STATUS after the drain"});
   endtask
 
   // runs
@@ -963,7 +989,7 @@ module cfm_tb;
     check_held_records(3, "all_fail");
     stream_on = 1'b0;
     cycles(12);
-    expect_read(REG_STATUS, 32'h21, 32'h3F, "all_fail: STATUS with partition 0 holding records");
+    expect_status(32'h21, 32'h3F, "all_fail: STATUS with partition 0 holding records");
     model.hold_checked[3] = 1'b1;
     cycles(20);
 
@@ -1008,7 +1034,7 @@ module cfm_tb;
     // bank writes are counted once the FIFO is full and the drain has stopped, until a ring fills
     status = '0;
     while (!status[5] && cycle < 3000)
-      read(REG_STATUS, status);
+      read_status(status, "workload");
     if (!status[5])
       error("workload: STATUS never showed the upload FIFO full");
     cycles(16);
@@ -1127,8 +1153,8 @@ module cfm_tb;
     for (int q = 0; q < NUM_QUAD; q++) begin
       set_enable(~(16'hF << (QUAD_DEV * q)));
       cycles(40);
-      expect_read(REG_STATUS, 32'hF & ~(32'h1 << q), 32'h0000_000F,
-                  $sformatf("region: STATUS with partition %0d disabled in a running stream", q));
+      expect_status(32'hF & ~(32'h1 << q), 32'h0000_000F,
+                    $sformatf("region: STATUS with partition %0d disabled in a running stream", q));
     end
     set_enable(16'hFFFF);
     stream_on = 1'b0;
@@ -1158,7 +1184,7 @@ module cfm_tb;
           trace = "";
           edges = 0;
           repeat (14) begin
-            read(REG_STATUS, status);
+            read_status(status, "region");
             trace = {trace, status[0] ? "1" : "0"};
           end
         end
@@ -1514,7 +1540,7 @@ module cfm_tb;
     up_mode = UP_LOW;
     status = '0;
     while (!status[5] && cycle < 60000)
-      read(REG_STATUS, status);
+      read_status(status, "reset_up");
     if (!status[5])
       error("reset_up: STATUS never showed the upload FIFO full");
 
@@ -1590,16 +1616,16 @@ module cfm_tb;
     bit [11:0] unmapped [5] = '{12'h01C, 12'h0FC, 12'h1C0, 12'h400, 12'hFFC};
     bit [11:0] pattern_regs [3] = '{REG_FAIL, REG_DROP, REG_SKIP};
     bit [11:0] read_addresses [2] = '{REG_ID, REG_DEV_ENABLE};
-    bit [31:0] read_values [2] = '{ID_VALUE, 32'h0000_FFFF};
+    bit [31:0] read_values [2] = '{ID_REVISION, 32'h0000_FFFF};
     int        reads_sent;
     int        reads_done;
     bit        held_valid;
     bit [31:0] held_data;
 
     // identification, address bits 1..0 ignored
-    expect_read(REG_ID, ID_VALUE, '1, "axil: ID");
-    expect_read(12'h003, ID_VALUE, '1, "axil: ID at 0x003");
-    expect_read(REG_STATUS, 32'h0, 32'h0000_003F, "axil: STATUS at idle");
+    expect_read(REG_ID, ID_REVISION, '1, "axil: ID");
+    expect_read(12'h003, ID_REVISION, '1, "axil: ID at 0x003");
+    expect_status(32'h0, 32'h0000_007F, "axil: STATUS at idle");
 
     // unmapped and read-only addresses
     foreach (unmapped[i]) begin
@@ -1607,7 +1633,7 @@ module cfm_tb;
       expect_read(unmapped[i], 32'h0, '1, "axil: unmapped address");
     end
     write(REG_ID, 32'h0);
-    expect_read(REG_ID, ID_VALUE, '1, "axil: ID after a write");
+    expect_read(REG_ID, ID_REVISION, '1, "axil: ID after a write");
 
     // every counter bit written both ways
     for (int d = 0; d < NUM_DEV; d++) begin
@@ -1641,7 +1667,8 @@ module cfm_tb;
     expect_read(REG_DROP + 12'h00C, 32'd9, '1, "axil: DROP_COUNT[3]");
     model.drop_count[3] = 9;
     write(REG_DROP_STICKY, 32'hFFFF_FFFF);
-    expect_read(REG_DROP_STICKY, 32'h0, 32'h0000_FFFF, "axil: DROP_STICKY after writing ones");
+    model.write_sticky(32'hFFFF_FFFF, 4'hF);
+    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF, "axil: DROP_STICKY after writing ones");
 
     // HOLD_REACT with every device disabled
     set_enable('0);
@@ -1858,7 +1885,7 @@ module cfm_tb;
     stream_on = 1'b0;
     fail_pct[DROPPER] = 0;
     cycles(12);
-    expect_read(REG_STATUS, 32'h20 | (32'h1 << (DROPPER / QUAD_DEV)), 32'h3F, "drop_phase: STATUS with the upload stopped");
+    expect_status(32'h20 | (32'h1 << (DROPPER / QUAD_DEV)), 32'h3F, "drop_phase: STATUS with the upload stopped");
     check_counters("drop_phase with a full skid");
     free_skid(DROPPER, 6);
 
@@ -1938,6 +1965,335 @@ module cfm_tb;
     check_counters("drop_phase");
   endtask
 
+  // one dropped word of device d, on the drop_phase schedule with the word lead in the middle of its window
+  task automatic drop_once(int d, string what);
+    int     react_latency;
+    int     fall_latency;
+    int     first_word;
+    int     drops;
+    longint limit;
+    longint start_tick;
+    longint accepted;
+    longint responded;
+
+    set_react(0);
+    up_mode = UP_LOW;
+    set_traffic(100, 0);
+    fail_pct[d] = 100;
+    model.stall(d);
+    stream_on = 1'b1;
+    limit = cycle + 4000;
+    while (!model.skid_known[d] && cycle < limit)
+      @(tick);
+    if (!model.skid_known[d])
+      error($sformatf("%s: device %0d was never held behind the stopped upload", what, d));
+    check_held_records(d, what);
+    model.hold_checked[d] = 1'b1;
+    cycles(40);
+    stream_on = 1'b0;
+    fail_pct[d] = 0;
+    cycles(12);
+    free_skid(d, 6);
+
+    model.hold_checked[d] = 1'b0;
+    react_response(HOLD_REACT_MAX, d, react_latency);
+    react_response(0, d, fall_latency);
+    model.hold_checked[d] = 1'b1;
+    first_word = react_latency - 5;
+    if (react_latency < 0 || first_word < 0) begin
+      error($sformatf("%s: no schedule drops a word of device %0d", what, d));
+      return;
+    end
+
+    align_cfg();
+    start_tick = cycle;
+    drops      = model.drop_count[d];
+    model.set_react(HOLD_REACT_MAX, start_tick + react_latency);
+    model.drop_allowed[d] = 1'b1;
+    disobey[d] = 1'b1;
+    fork
+      axi_write(REG_HOLD_REACT, 32'(HOLD_REACT_MAX), 4'hF, 0, 0, 1'b0, accepted, responded);
+      begin
+        cycles(first_word);
+        repeat (7) begin
+          fail_once[d] = 1'b1;
+          @(tick);
+        end
+      end
+    join
+    cycles(20);
+    disobey[d] = 1'b0;
+    model.drop_allowed[d] = 1'b0;
+    if (model.drop_count[d] != drops + 1)
+      error($sformatf("%s: the model expects %0d drops of device %0d from the schedule, not one",
+                      what, model.drop_count[d] - drops, d));
+    expect_read(REG_DROP + 12'(4 * d), model.drop_count[d], '1, {what, ": DROP_COUNT"});
+    model.unstall(d);
+    drain(what);
+  endtask
+
+  task automatic write_sticky(bit [31:0] data, bit [3:0] strb, string what);
+    longint accepted;
+    longint responded;
+    axi_write(REG_DROP_STICKY, data, strb, 0, 0, 1'b0, accepted, responded);
+    model.write_sticky(data, strb);
+    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF,
+                $sformatf("sticky_rw1c: DROP_STICKY after %s (%h, strobes %b)", what, data, strb));
+  endtask
+
+  task automatic run_sticky_rw1c();
+    drop_once(9, "sticky_rw1c");
+    drop_once(2, "sticky_rw1c");
+    if (model.drop_sticky != 16'h0204)
+      error($sformatf("sticky_rw1c: the model holds DROP_STICKY %h after drops of devices 2 and 9", model.drop_sticky));
+    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF, "sticky_rw1c: DROP_STICKY after the drops");
+
+    write_sticky(32'h0000_0004, 4'hF, "a write of bit 2");
+    write_sticky(32'h0000_0000, 4'hF, "a write of 0");
+    write_sticky(32'hFFFF_FDFF, 4'hF, "a write of 1 to every other bit");
+    write_sticky(32'hFFFF_FFFF, 4'hD, "a write of ones with byte 1 not strobed");
+    write_sticky(32'h0000_0200, 4'h2, "a write of bit 9");
+    if (model.drop_sticky != '0)
+      error($sformatf("sticky_rw1c: the model holds DROP_STICKY %h after both bits were written 1", model.drop_sticky));
+    check_counters("sticky_rw1c");
+  endtask
+
+  // partition 1 idle and the others failing behind a stalled upload until STATUS shows the FIFO full
+  task automatic fill_fifo(string what);
+    bit [31:0] status;
+    longint    limit;
+    up_mode = UP_LOW;
+    set_traffic(100, 50);
+    for (int d = QUAD_DEV; d < 2 * QUAD_DEV; d++)
+      fail_pct[d] = 0;
+    stream_on = 1'b1;
+    limit  = cycle + 3000;
+    status = '0;
+    while (!status[5] && cycle < limit)
+      read_status(status, what);
+    stream_on = 1'b0;
+    if (!status[5])
+      error($sformatf("%s: STATUS never showed the upload FIFO full", what));
+    cycles(12);
+  endtask
+
+  // a write to STATUS changes no bit but FIFO_FULL_SEEN
+  task automatic write_status(bit [31:0] data, bit [3:0] strb, string what);
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    longint    accepted;
+    longint    responded;
+    read(REG_STATUS, old_value);
+    axi_write(REG_STATUS, data, strb, 0, 0, 1'b0, accepted, responded);
+    model.write_status(data, strb);
+    read(REG_STATUS, new_value);
+    if (((old_value ^ new_value) & ~FULL_SEEN) != 0)
+      error($sformatf("full_seen: STATUS went from %h to %h across %s (%h, strobes %b)",
+                      old_value, new_value, what, data, strb));
+    check_full_seen(new_value, 1'b1, $sformatf("full_seen: after %s (%h, strobes %b)", what, data, strb));
+  endtask
+
+  task automatic cfg_reset(int length);
+    @(cfg_drive);
+    rst_cfg_n = 1'b0;
+    model.set_enable('0);
+    model.set_react(HOLD_REACT_MAX, cycle + 1);
+    repeat (length) @(cfg_drive);
+    rst_cfg_n = 1'b1;
+  endtask
+
+  task automatic up_reset(int length);
+    @(up_drive);
+    rst_up_n = 1'b0;
+    model.up_reset();
+    repeat (length) @(up_drive);
+    rst_up_n = 1'b1;
+  endtask
+
+  task automatic run_full_seen();
+    localparam bit [31:0] FILLED = 32'h2D;
+    bit [31:0] status;
+    longint    limit;
+
+    expect_read(REG_ID, ID_REVISION, '1, "full_seen: ID");
+    expect_status(32'h0, 32'h0000_003F, "full_seen: STATUS at the start");
+
+    // set while the FIFO is full
+    fill_fifo("full_seen");
+    expect_status(FILLED, 32'hFFFF_FFFF, "full_seen: STATUS with the FIFO full and partitions 0, 2 and 3 busy");
+    write_status(32'h0000_0000, 4'hF, "a write of 0");
+    write_status(FULL_SEEN, 4'hE, "a write of bit 6 with byte 0 not strobed");
+    write_status(~FULL_SEEN, 4'hF, "a write of 1 to every other bit");
+    write_status(FULL_SEEN, 4'h1, "a write of bit 6 with the FIFO full");
+    write_status(32'hFFFF_FFFF, 4'hF, "a write of ones with the FIFO full");
+
+    // kept after the drain, cleared by a write of 1
+    drain("full_seen");
+    expect_status(32'h0, 32'hFFFF_FFFF, "full_seen: STATUS after the drain");
+    write_status(32'h0000_0000, 4'hF, "a write of 0 after the drain");
+    write_status(FULL_SEEN, 4'hE, "a write of bit 6 with byte 0 not strobed after the drain");
+    write_status(~FULL_SEEN, 4'hF, "a write of 1 to every other bit after the drain");
+    write_status(FULL_SEEN, 4'h1, "a write of bit 6 after the drain");
+    if (model.full_seen)
+      error("full_seen: the model kept FIFO_FULL_SEEN after a write of 1 with the FIFO empty");
+    expect_status(32'h0, 32'hFFFF_FFFF, "full_seen: STATUS after the clear");
+
+    // rst_cfg_n and rst_up_n alone keep it
+    fill_fifo("full_seen");
+    cfg_reset(4);
+    expect_status(FILLED, 32'hFFFF_FFFF, "full_seen: STATUS after rst_cfg_n");
+    set_enable('1);
+    up_reset(6);
+    expect_status(32'h0, 32'h0000_0040, "full_seen: STATUS after rst_up_n");
+    drain("full_seen after rst_up_n");
+    write_status(FULL_SEEN, 4'hF, "a write of bit 6 after rst_up_n");
+
+    // no restart of a FIFO that is not full sets it
+    up_mode = UP_LOW;
+    set_traffic(100, 50);
+    stream_on = 1'b1;
+    limit = cycle + 1000;
+    while (model.outstanding() < 300 && cycle < limit)
+      @(tick);
+    stream_on = 1'b0;
+    cycles(40);
+    if (model.full_seen || !model.full_known)
+      error("full_seen: the model cannot tell FIFO_FULL_SEEN before the upload reset");
+    up_reset(6);
+    repeat (8)
+      expect_status(32'h0, 32'h0000_0040, "full_seen: STATUS in the restart after rst_up_n");
+    drain("full_seen after a restart");
+
+    // rst_core_n clears it, and the restart that follows does not set it again
+    fill_fifo("full_seen");
+    limit = cycle + 400;
+    while (!offer_pending && cycle < limit)
+      @(tick);
+    if (!offer_pending)
+      error("full_seen: no record offered before the core reset");
+    expect_status(FILLED, 32'hFFFF_FFFF, "full_seen: STATUS before the core reset");
+    core_reset(10);
+    repeat (8)
+      expect_status(32'h10, 32'h0000_0050, "full_seen: STATUS in the restart after rst_core_n");
+    take_records(1);
+    status = 32'h10;
+    limit  = cycle + 200;
+    while (status[4] && cycle < limit)
+      read_status(status, "full_seen: STATUS after the restart");
+    if (status[4])
+      error("full_seen: the FIFO restart did not end once the offered record was taken");
+    expect_status(32'h0, 32'h0000_007F, "full_seen: STATUS after the core reset");
+    up_mode = UP_RANDOM;
+    set_traffic(80, 20);
+    stream_on = 1'b1;
+    cycles(300);
+    drain("full_seen after the core reset");
+    check_counters("full_seen");
+  endtask
+
+  // rst_cfg_n is applied delay clk_cfg cycles after the response appears. at delay 0
+  // it falls ahead of the clk_core edge that follows the clk_cfg edge raising bvalid.
+  task automatic write_into_reset(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int delay, string what);
+    bit aw_done;
+    bit w_done;
+    bit ready_seen;
+    int step;
+    aw_done = 1'b0;
+    w_done  = 1'b0;
+    @(cfg_drive);
+    axil_bready  = 1'b0;
+    axil_awaddr  = addr;
+    axil_wdata   = data;
+    axil_wstrb   = strb;
+    axil_awvalid = 1'b1;
+    axil_wvalid  = 1'b1;
+    for (step = 0; step < 40; step++) begin
+      @(cfg_sample);
+      if (axil_awvalid && axil_awready === 1'b1)
+        aw_done = 1'b1;
+      if (axil_wvalid && axil_wready === 1'b1)
+        w_done = 1'b1;
+      @(cfg_drive);
+      axil_awvalid = !aw_done;
+      axil_wvalid  = !w_done;
+      if (axil_bvalid === 1'b1)
+        break;
+    end
+    if (axil_bvalid !== 1'b1)
+      error($sformatf("%s: write to %h got no response", what, addr));
+    repeat (delay) begin
+      @(cfg_sample);
+      @(cfg_drive);
+      if (axil_bvalid !== 1'b1)
+        error($sformatf("%s: write response at %h withdrawn before bready", what, addr));
+    end
+
+    rst_cfg_n = 1'b0;
+    model.set_enable('0);
+    model.set_react(HOLD_REACT_MAX, cycle + 1);
+    ready_seen = 1'b0;
+    repeat (4) begin
+      @(cfg_sample);
+      ready_seen |= axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1;
+      if (axil_bvalid !== 1'b0)
+        error($sformatf("%s: the write response at %h stayed valid in rst_cfg_n", what, addr));
+    end
+    if (ready_seen)
+      error($sformatf("%s: an AXI ready was 1 while rst_cfg_n was applied", what));
+    @(cfg_drive);
+    rst_cfg_n   = 1'b1;
+    axil_bready = 1'b1;
+    repeat (10) begin
+      @(cfg_sample);
+      if (axil_bvalid === 1'b1)
+        error($sformatf("%s: a response came for the write to %h abandoned by rst_cfg_n", what, addr));
+    end
+    set_enable('1);
+  endtask
+
+  task automatic run_cfg_reset_pending();
+    localparam int DROPPER = 11;
+
+    // a DROP_STICKY bit and FIFO_FULL_SEEN set, the FIFO drained
+    drop_once(DROPPER, "cfg_reset_pending");
+    fill_fifo("cfg_reset_pending");
+    drain("cfg_reset_pending");
+    expect_status(32'h0, 32'h0000_007F, "cfg_reset_pending: STATUS before the writes");
+    if (!model.full_seen || model.drop_sticky != 16'(1) << DROPPER)
+      error("cfg_reset_pending: the model did not set FIFO_FULL_SEEN and one DROP_STICKY bit");
+
+    // each write reaches its clk_core register although its response is lost
+    write_into_reset(REG_STATUS, FULL_SEEN, 4'h1, 0, "cfg_reset_pending");
+    model.write_status(FULL_SEEN, 4'h1);
+    expect_status(32'h0, 32'h0000_007F, "cfg_reset_pending: STATUS after a clear held in rst_cfg_n");
+    write_into_reset(REG_DROP_STICKY, 32'(1) << DROPPER, 4'hF, 0, "cfg_reset_pending");
+    model.write_sticky(32'(1) << DROPPER, 4'hF);
+    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF,
+                "cfg_reset_pending: DROP_STICKY after a clear held in rst_cfg_n");
+    write_into_reset(REG_FAIL + 12'h00C, 32'h1234_5678, 4'hF, 0, "cfg_reset_pending");
+    model.fail_count[3] = 32'h1234_5678;
+    expect_read(REG_FAIL + 12'h00C, model.fail_count[3], '1, "cfg_reset_pending: FAIL_COUNT[3] written into rst_cfg_n");
+    write_into_reset(REG_DISCARD, 32'h0000_0D0D, 4'hF, 1, "cfg_reset_pending");
+    model.discard_count = 32'h0000_0D0D;
+    expect_read(REG_DISCARD, model.discard_count, '1, "cfg_reset_pending: DISCARD_COUNT written a cycle before rst_cfg_n");
+    expect_read(REG_HOLD_REACT, 32'(HOLD_REACT_MAX), 32'h0000_000F, "cfg_reset_pending: HOLD_REACT after rst_cfg_n");
+
+    up_mode = UP_RANDOM;
+    set_traffic(80, 20);
+    stream_on = 1'b1;
+    cycles(300);
+    drain("cfg_reset_pending");
+    check_counters("cfg_reset_pending");
+  endtask
+
+  // the released axil run and the revision 2 register runs, in one run
+  task automatic run_registers_rev2();
+    run_axil();
+    run_sticky_rw1c();
+    run_full_seen();
+    run_cfg_reset_pending();
+  endtask
+
   // watchdog
   initial begin
     #(2_000_000.0);
@@ -1956,18 +2312,22 @@ module cfm_tb;
     #(0.5);
     start();
     case (test_name)
-      "records":    run_records();
-      "hotspot":    run_hotspot();
-      "all_fail":   run_all_fail();
-      "workload":   run_workload();
-      "hold_mid":   run_hold_mid();
-      "region":     run_region();
-      "reset_core": run_reset_core();
-      "reset_cfg":  run_reset_cfg();
-      "reset_up":   run_reset_up();
-      "axil":       run_axil();
-      "drop_phase": run_drop_phase();
-      default:      error({"unknown test ", test_name});
+      "records":           run_records();
+      "hotspot":           run_hotspot();
+      "all_fail":          run_all_fail();
+      "workload":          run_workload();
+      "hold_mid":          run_hold_mid();
+      "region":            run_region();
+      "reset_core":        run_reset_core();
+      "reset_cfg":         run_reset_cfg();
+      "reset_up":          run_reset_up();
+      "axil":              run_axil();
+      "drop_phase":        run_drop_phase();
+      "sticky_rw1c":       run_sticky_rw1c();
+      "full_seen":         run_full_seen();
+      "cfg_reset_pending": run_cfg_reset_pending();
+      "registers_rev2":    run_registers_rev2();
+      default:             error({"unknown test ", test_name});
     endcase
     $display("%s: %0d records checked, %0d clk_core cycles", test_name, model.taken_total, cycle);
     if (errors == 0)

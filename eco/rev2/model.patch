diff --git a/model/cfm_ref_model.sv b/model/cfm_ref_model.sv
index e6b7b86..dab3996 100644
--- a/model/cfm_ref_model.sv
+++ b/model/cfm_ref_model.sv
@@ -4,6 +4,13 @@ package cfm_ref_model_pkg;
 
   typedef bit [UP_W-1:0] record_t;
 
+  localparam bit [31:0] ID_REVISION = 32'h4346_4D02;
+
+  // records that the FIFO holds when full, and those taken at the port that
+  // its write side may not have seen yet
+  localparam int FIFO_RECORDS = 1 << FIFO_AW;
+  localparam int FIFO_SLACK   = 16;
+
   class cfm_ref_model;
 
     // register state, HOLD_REACT changing at react_edge
@@ -13,6 +20,13 @@ package cfm_ref_model_pkg;
     bit [NUM_DEV-1:0] enabled;
     bit [NUM_DEV-1:0] drop_sticky;
 
+    // FIFO_FULL_SEEN is full_seen while full_known is set. full_held marks a FIFO
+    // seen full from which nothing has been taken since.
+    bit               full_seen;
+    bit               full_known;
+    bit               full_held;
+    longint           full_taken;
+
     // hold history, entry 0 is the flag of the previous cycle
     bit [NUM_DEV-1:0] history [$];
 
@@ -72,6 +86,10 @@ package cfm_ref_model_pkg;
       react_edge    = 0;
       enabled       = '0;
       drop_sticky   = '0;
+      full_seen     = 1'b0;
+      full_known    = 1'b1;
+      full_held     = 1'b0;
+      full_taken    = 0;
       stalled       = '0;
       skid_known    = '0;
       hold_checked  = '0;
@@ -151,6 +169,45 @@ package cfm_ref_model_pkg;
       drop_sticky &= ~bits;
     endfunction
 
+    function bit [31:0] byte_mask(bit [3:0] strb);
+      bit [31:0] mask;
+      for (int b = 0; b < 4; b++)
+        mask[8*b +: 8] = {8{strb[b]}};
+      return mask;
+    endfunction
+
+    // a write to DROP_STICKY clears the bits written 1 in the bytes strobed
+    function void write_sticky(bit [31:0] data, bit [3:0] strb);
+      clear_sticky(NUM_DEV'(data & byte_mask(strb)));
+    endfunction
+
+    // the FIFO can only have filled once enough records were owed
+    function bit could_fill();
+      return outstanding() + FIFO_SLACK >= FIFO_RECORDS;
+    endfunction
+
+    function bit fifo_full();
+      return full_held && taken_total == full_taken;
+    endfunction
+
+    // a STATUS value read by the bench; bit 5 shows the FIFO full
+    function void status_read(bit [31:0] value);
+      if (value[5]) begin
+        full_seen  = 1'b1;
+        full_known = 1'b1;
+        full_held  = 1'b1;
+        full_taken = taken_total;
+      end
+    endfunction
+
+    // a write of 1 to bit 6 clears FIFO_FULL_SEEN unless the FIFO is full
+    function void write_status(bit [31:0] data, bit [3:0] strb);
+      if (!strb[0] || !data[6] || fifo_full())
+        return;
+      full_seen  = 1'b0;
+      full_known = !could_fill();
+    endfunction
+
     function void set_enable(bit [NUM_DEV-1:0] value);
       enabled = value;
     endfunction
@@ -235,6 +292,8 @@ package cfm_ref_model_pkg;
         made_now++;
         made_total++;
       end
+      if (full_known && !full_seen && could_fill())
+        full_known = 1'b0;
     endfunction
 
     // core reset applied: the partitions and the FIFO lose what they hold
@@ -252,6 +311,9 @@ package cfm_ref_model_pkg;
         gap_open[d]   = 1'b0;
       end
       drop_sticky   = '0;
+      full_seen     = 1'b0;
+      full_known    = 1'b1;
+      full_held     = 1'b0;
       skid_known    = '0;
       upload_count  = 0;
       upload_slack  = 0;
@@ -268,6 +330,7 @@ package cfm_ref_model_pkg;
 
     // rst_up_n applied: FIFO contents are discarded, partitions keep theirs
     function void up_reset();
+      full_held = 1'b0;
       for (int d = 0; d < NUM_DEV; d++)
         gap_open[d] = 1'b1;
       stale_offer = 1'b0;

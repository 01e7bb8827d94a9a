diff --git a/rtl/cfm_counters.sv b/rtl/cfm_counters.sv
index 0399d39..a582911 100644
--- a/rtl/cfm_counters.sv
+++ b/rtl/cfm_counters.sv
@@ -31,10 +31,12 @@ module cfm_counters
   output logic [31:0]                upload_count,
   output logic [31:0]                discard_count,
   output logic [NUM_DEV-1:0]         drop_sticky,
-  output logic [NUM_QUAD+1:0]        status
+  output logic [NUM_QUAD+1:0]        status,
+  output logic                       fifo_full_seen
 );
 
   localparam logic [REG_AW-3:0] STICKY_WORD  = 10'h003;
+  localparam logic [REG_AW-3:0] STATUS_WORD  = 10'h004;
   localparam logic [REG_AW-3:0] UPLOAD_WORD  = 10'h005;
   localparam logic [REG_AW-3:0] DISCARD_WORD = 10'h006;
   localparam logic [REG_AW-3:0] FAIL_WORD    = 10'h040;
@@ -44,6 +46,7 @@ module cfm_counters
   logic        write_strobe_seen;
   logic        write_now;
   logic [31:0] write_mask;
+  logic        full_seen_clear;
 
   function automatic logic [31:0] after_write(logic [31:0] old_value);
     return (old_value & ~write_mask) | (write_data & write_mask);
@@ -110,11 +113,24 @@ module cfm_counters
 
       // a drop in the cycle of the clear keeps its bit
       if (write_now && write_word == STICKY_WORD) begin
-        drop_sticky <= (drop_sticky & ~write_mask[NUM_DEV-1:0]) | evt_drop;
+        drop_sticky <= (drop_sticky & ~(write_data[NUM_DEV-1:0] & write_mask[NUM_DEV-1:0])) | evt_drop;
       end else begin
         drop_sticky <= drop_sticky | evt_drop;
       end
     end
   end
 
+  // a full FIFO wins over a clear in the same cycle
+  assign full_seen_clear = write_now && write_word == STATUS_WORD && write_bytes[0] && write_data[6];
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      fifo_full_seen <= 1'b0;
+    end else if (fifo_full) begin
+      fifo_full_seen <= 1'b1;
+    end else if (full_seen_clear) begin
+      fifo_full_seen <= 1'b0;
+    end
+  end
+
 endmodule
diff --git a/rtl/cfm_pkg.sv b/rtl/cfm_pkg.sv
index 3360764..6b52c67 100644
--- a/rtl/cfm_pkg.sv
+++ b/rtl/cfm_pkg.sv
@@ -44,6 +44,6 @@ package cfm_pkg;
 
   // register map
   localparam int REG_AW             = 12;
-  localparam logic [31:0] ID_VALUE  = 32'h4346_4d01;
+  localparam logic [31:0] ID_VALUE  = 32'h4346_4d02;
 
 endpackage
diff --git a/rtl/cfm_regs.sv b/rtl/cfm_regs.sv
index 2d6298b..de1c99b 100644
--- a/rtl/cfm_regs.sv
+++ b/rtl/cfm_regs.sv
@@ -36,7 +36,8 @@ module cfm_regs
   input  logic [31:0]             upload_count,
   input  logic [31:0]             discard_count,
   input  logic [NUM_DEV-1:0]      drop_sticky,
-  input  logic [NUM_QUAD+1:0]     status
+  input  logic [NUM_QUAD+1:0]     status,
+  input  logic                    fifo_full_seen
 );
 
   localparam logic [REG_AW-3:0] ID_WORD         = 10'h000;
@@ -104,6 +105,7 @@ module cfm_regs
 
   // registers on clk_cfg
   assign core_target = write_word == STICKY_WORD
+                    || write_word == STATUS_WORD
                     || write_word == UPLOAD_WORD
                     || write_word == DISCARD_WORD
                     || (write_word[REG_AW-3:6] == COUNTER_BLOCK && write_word[5:4] != 2'b11);
@@ -162,7 +164,7 @@ module cfm_regs
         DEV_ENABLE_WORD: read_value = 32'(dev_enable);
         HOLD_REACT_WORD: read_value = 32'(hold_react);
         STICKY_WORD:     read_value = 32'(drop_sticky);
-        STATUS_WORD:     read_value = 32'(status);
+        STATUS_WORD:     read_value = 32'({fifo_full_seen, status});
         UPLOAD_WORD:     read_value = upload_count;
         DISCARD_WORD:    read_value = discard_count;
         default:         read_value = '0;
diff --git a/rtl/cfm_top.sv b/rtl/cfm_top.sv
index eff72ce..ee9f6af 100644
--- a/rtl/cfm_top.sv
+++ b/rtl/cfm_top.sv
@@ -105,6 +105,7 @@ module cfm_top
   logic [31:0]               discard_count;
   logic [NUM_DEV-1:0]        drop_sticky;
   logic [NUM_QUAD+1:0]       status;
+  logic                      fifo_full_seen;
 
   // own chains are stitched after placement
   assign scan_out[TOP_CHAINS-1:0] = '0;
@@ -346,7 +347,8 @@ module cfm_top
     .upload_count   (upload_count),
     .discard_count  (discard_count),
     .drop_sticky    (drop_sticky),
-    .status         (status)
+    .status         (status),
+    .fifo_full_seen (fifo_full_seen)
   );
 
   cfm_counters u_counters (
@@ -376,7 +378,8 @@ module cfm_top
     .upload_count    (upload_count),
     .discard_count   (discard_count),
     .drop_sticky     (drop_sticky),
-    .status          (status)
+    .status          (status),
+    .fifo_full_seen  (fifo_full_seen)
   );
 
 endmodule

diff --git a/rtl/cst_ownership.sv b/rtl/cst_ownership.sv
index 6fd8fca..0ea5732 100644
--- a/rtl/cst_ownership.sv
+++ b/rtl/cst_ownership.sv
@@ -28,7 +28,9 @@ module cst_ownership
   input  logic [PORTS-1:0]                  op_taken,
 
   input  logic [GROUPS-1:0]                 release_done,
-  input  logic [GROUPS-1:0][1:0]            release_slot
+  input  logic [GROUPS-1:0][1:0]            release_slot,
+
+  input  logic                              hold_off
 );
 
   localparam int OP_BITS = 2 + 2 + 1 + 4 + GROUPS + LANES + 3 + BEAT_BITS;
@@ -207,7 +209,12 @@ module cst_ownership
       .gated_clk (op_clk)
     );
 
-    assign op_next = {flit_first[p], flit_last[p], in_opcode[p], flit_hdr[p][HDR_HOLD], in_slot[p],
+    // Mask the hold bit under HOLD_OFF
+    logic hold;
+
+    assign hold = flit_hdr[p][HDR_HOLD] & ~hold_off;
+
+    assign op_next = {flit_first[p], flit_last[p], in_opcode[p], hold, in_slot[p],
                       target, flit_hdr[p][HDR_MASK +: LANES], cause[p], flit_beat[p]};
 
     // Hold the flit inverted. The kit's flops have an inverted output only, so the ingress register
diff --git a/rtl/cst_pkg.sv b/rtl/cst_pkg.sv
index 9429298..58305b5 100644
--- a/rtl/cst_pkg.sv
+++ b/rtl/cst_pkg.sv
@@ -71,6 +71,7 @@ package cst_pkg;
   parameter logic [11:0] REG_BANK_ECC = 12'h010;
   parameter logic [11:0] REG_QUEUE_ECC = 12'h020;
   parameter logic [11:0] REG_ECC_INJECT = 12'h028;
+  parameter logic [11:0] REG_RECONV_CTRL = 12'h034;
   parameter logic [7:0] DEPTH_LIMIT_RESET = 8'hff;
 
 endpackage
diff --git a/rtl/cst_reg_core.sv b/rtl/cst_reg_core.sv
index 8f21cc3..abce6d0 100644
--- a/rtl/cst_reg_core.sv
+++ b/rtl/cst_reg_core.sv
@@ -14,6 +14,7 @@ module cst_reg_core
   output logic [31:0]                  read_data,
 
   output logic [PORTS-1:0][7:0]        depth_limit,
+  output logic                         hold_off,
 
   input  logic [GROUPS-1:0][2:0]       bank_corrected,
   input  logic [GROUPS-1:0][2:0]       bank_uncorrected,
@@ -30,6 +31,7 @@ module cst_reg_core
   localparam logic [3:0] INDEX_BANK_ECC = REG_BANK_ECC[5:2];
   localparam logic [3:0] INDEX_QUEUE_ECC = REG_QUEUE_ECC[5:2];
   localparam logic [3:0] INDEX_ECC_INJECT = REG_ECC_INJECT[5:2];
+  localparam logic [3:0] INDEX_RECONV_CTRL = REG_RECONV_CTRL[5:2];
   localparam int COUNTERS = 2 * (GROUPS + 2);
 
   // Handshake: act once per request, and only after the request was seen low
@@ -96,6 +98,21 @@ module cst_reg_core
     end
   end
 
+  // Decode RECONV_CTRL from index bits 3 and 2 alone, to keep the spare-cell change small. The
+  // slave passes no other index from 12 up.
+  logic reconv_ctrl_index;
+
+  assign reconv_ctrl_index = (access_index[3:2] == INDEX_RECONV_CTRL[3:2]);
+
+  // Reconvergence control
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_off <= 1'b0;
+    end else if (write_access && reconv_ctrl_index) begin
+      hold_off <= access_data[0];
+    end
+  end
+
   // Register the error counts of the bank groups; the strips register their own
   logic [2*GROUPS-1:0][2:0] bank_increment;
   logic [COUNTERS-1:0][2:0] increment;
@@ -236,6 +253,9 @@ module cst_reg_core
     if (access_index == INDEX_ECC_INJECT) begin
       read_value = {27'd0, inject_target, inject_type};
     end
+    if (reconv_ctrl_index) begin
+      read_value = {31'd0, hold_off};
+    end
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/cst_reg_slave.sv b/rtl/cst_reg_slave.sv
index 1c12e6b..3a78739 100644
--- a/rtl/cst_reg_slave.sv
+++ b/rtl/cst_reg_slave.sv
@@ -26,6 +26,7 @@ module cst_reg_slave
 );
 
   localparam logic [3:0] LAST_INDEX = REG_ECC_INJECT[5:2];
+  localparam logic [3:0] INDEX_RECONV_CTRL = REG_RECONV_CTRL[5:2];
 
   logic acknowledge_seen;
 
@@ -42,7 +43,8 @@ module cst_reg_slave
   logic       register_address;
 
   assign address_valid = hsel & htrans[1] & hready;
-  assign register_address = (haddr[11:6] == 6'd0) & (haddr[5:2] <= LAST_INDEX);
+  assign register_address = (haddr[11:6] == 6'd0)
+                          & ((haddr[5:2] <= LAST_INDEX) | (haddr[5:2] == INDEX_RECONV_CTRL));
 
   // Data phase of a register access: waiting to request, then waiting for the acknowledge
   logic       pending;
diff --git a/rtl/cst_top.sv b/rtl/cst_top.sv
index eb7effc..7358f9c 100644
--- a/rtl/cst_top.sv
+++ b/rtl/cst_top.sv
@@ -163,6 +163,7 @@ module cst_top
   logic [PORTS-1:0]                 op_taken;
   logic [GROUPS-1:0]                release_done;
   logic [GROUPS-1:0][1:0]           release_slot;
+  logic                             hold_off;
 
   cst_ownership u_ownership (
     .clk              (core_clk),
@@ -187,7 +188,8 @@ module cst_top
     .op_beat          (op_beat),
     .op_taken         (op_taken),
     .release_done     (release_done),
-    .release_slot     (release_slot)
+    .release_slot     (release_slot),
+    .hold_off         (hold_off)
   );
 
   // Request crossbars, one at each partition's pin field
@@ -449,6 +451,7 @@ module cst_top
     .acknowledge       (acknowledge),
     .read_data         (read_data),
     .depth_limit       (depth_limit),
+    .hold_off          (hold_off),
     .bank_corrected    (bank_corrected),
     .bank_uncorrected  (bank_uncorrected),
     .queue_corrected   (queue_corrected),

diff --git a/tb/cst_ref_model.sv b/tb/cst_ref_model.sv
index 9f6b976..cb889d9 100644
--- a/tb/cst_ref_model.sv
+++ b/tb/cst_ref_model.sv
@@ -42,6 +42,9 @@ package cst_ref_model_pkg;
     EVENT_COUNT
   } cst_event_t;
 
+  // RECONV_CTRL address
+  localparam logic [11:0] RECONV_CTRL_ADDRESS = 12'h034;
+
   function automatic logic [DESC_BITS-1:0] make_descriptor(
       logic [31:0] mask,
       logic [31:0] pc,
@@ -98,6 +101,7 @@ package cst_ref_model_pkg;
     int queue_uncorrected[2];
     logic [1:0] inject_type;
     logic [2:0] inject_target;
+    bit hold_off;
 
     // descriptors predicted by the last apply
     cst_expect_t expected[$];
@@ -130,6 +134,7 @@ package cst_ref_model_pkg;
       end
       inject_type = INJECT_NONE;
       inject_target = 3'd0;
+      hold_off = 0;
       expected.delete();
     endfunction
 
@@ -170,6 +175,7 @@ package cst_ref_model_pkg;
       logic [DESC_BITS-1:0] refusal;
       opcode = header[HDR_OPCODE +: 2];
       hold = header[HDR_HOLD];
+      if (hold_off) hold = 1'b0;
       slot = header[HDR_SLOT +: 4];
       mask = header[HDR_MASK +: 32];
       expected.delete();
@@ -425,6 +431,7 @@ package cst_ref_model_pkg;
           if (address[3:2] == 2) return {27'd0, inject_target, inject_type};
           return 0;
         end
+        8'h03: return (address[3:2] == RECONV_CTRL_ADDRESS[3:2]) ? {31'd0, hold_off} : 0;
         default: return 0;
       endcase
     endfunction
@@ -453,6 +460,7 @@ package cst_ref_model_pkg;
             inject_target = data[4:2];
           end
         end
+        8'h03: if (address[3:2] == RECONV_CTRL_ADDRESS[3:2]) hold_off = data[0];
         default: ;
       endcase
     endfunction
diff --git a/tb/cst_tb.sv b/tb/cst_tb.sv
index ea2d7cf..31027d2 100644
--- a/tb/cst_tb.sv
+++ b/tb/cst_tb.sv
@@ -2157,6 +2157,159 @@ module cst_tb;
     board.require_event(EVENT_RETURN_UNCORRECTABLE, "an uncorrectable frame");
   endtask
 
+  //--------------------------------------------------------------------------
+  // Run: RECONV_CTRL and its HOLD_OFF bit
+
+  // Give every lane of the mask a frame of one continuation.
+  function automatic void key_frames(int key, logic [31:0] mask);
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane])
+        stim.lane_frames[lane] = make_frame(stim.key_pc[key], stim.key_depth[key], 14'($urandom));
+  endfunction
+
+  // Send a hold RETURN on every port, each to the slot of the port's number and so to a bank
+  // group of its own.
+  task automatic hold_returns(logic [31:0] mask);
+    for (int port = 0; port < PORTS; port++) stim.return_lanes(port, port, mask, 1);
+  endtask
+
+  // Send hold RETURNs on every port with the unit idle, write RECONV_CTRL once the four headers
+  // are taken, and send hold RETURNs again as soon as the write has ended.
+  task automatic write_between_returns(logic [31:0] data, logic [31:0] mask_before,
+      logic [31:0] mask_after);
+    int taken[PORTS];
+    foreach (taken[port]) taken[port] = board.header_count[port];
+    hold_returns(mask_before);
+    for (int port = 0; port < PORTS; port++)
+      while (board.header_count[port] == taken[port]) @(posedge core_clk);
+    reg_write(RECONV_CTRL_ADDRESS, data);
+    hold_returns(mask_after);
+    drain();
+  endtask
+
+  task automatic run_hold_off();
+    logic [31:0] data;
+    logic [11:0] spare[4];
+    int status;
+    start_up(0);
+    set_traffic(0, 100);
+
+    note("RECONV_CTRL after reset, and the unused addresses around it");
+    reg_check(RECONV_CTRL_ADDRESS);
+    if (ahb_data_cycles < 2) fail("RECONV_CTRL was read without the register handshake");
+    spare = '{12'h02c, 12'h030, 12'h038, 12'h03c};
+    foreach (spare[index]) begin
+      ahb_transfer(1, spare[index], 32'hffff_ffff, data, status);
+      if (status != AHB_OKAY || ahb_data_cycles != 1)
+        fail($sformatf("write to unused address %03h: status %0d in %0d cycles", spare[index], status,
+            ahb_data_cycles));
+      ahb_transfer(0, spare[index], 0, data, status);
+      if (status != AHB_OKAY || data != 0 || ahb_data_cycles != 1)
+        fail($sformatf("read of unused address %03h: status %0d, %08h in %0d cycles", spare[index],
+            status, data, ahb_data_cycles));
+    end
+    reg_check(RECONV_CTRL_ADDRESS);
+    check_all_registers();
+
+    // Keys 8 to 11 stay for the whole run, and CALLs of random groups redraw keys 0 to 7. Lanes
+    // 0 to 15 park on keys 8 and 9. Lanes 16 to 19 then hold key 9 under key 10, lanes 20 to 27
+    // hold key 11 and lanes 28 to 31 hold key 8.
+    note("entries parked before the write");
+    for (int port = 0; port < PORTS; port++) stim.claim(port, port);
+    drain();
+    stim.new_keys(12, 8'hff);
+    for (int port = 0; port < PORTS; port++) begin
+      key_frames(8, 32'h0000_00ff);
+      key_frames(9, 32'h0000_ff00);
+      stim.call(port, port, 32'h0000_ffff);
+      stim.return_lanes(port, port, 32'h0000_ffff, 1);
+      key_frames(9, 32'h000f_0000);
+      stim.call(port, port, 32'h000f_0000);
+      key_frames(10, 32'h000f_0000);
+      key_frames(11, 32'h0ff0_0000);
+      key_frames(8, 32'hf000_0000);
+      stim.call(port, port, 32'hffff_0000);
+    end
+    drain();
+
+    note("HOLD_OFF set between hold RETURNs on all four ports: those before park, those after resume");
+    write_between_returns(32'h1, 32'h000f_0000, 32'h00f0_0000);
+
+    note("a second hold RETURN to the same continuation resumes alone, so the table is unchanged");
+    hold_returns(32'h0f00_0000);
+    drain();
+
+    note("entries parked before the write resume on a hit, with hold and without");
+    hold_returns(32'hf000_0000);
+    for (int port = 0; port < PORTS; port++) stim.return_lanes(port, port, 32'h000f_0000, 0);
+    drain();
+
+    note("RECONV_CTRL reads back, and keeps its value through writes of other bits and registers");
+    reg_check(RECONV_CTRL_ADDRESS);
+    reg_write(RECONV_CTRL_ADDRESS, 32'hffff_ffff);
+    reg_check(RECONV_CTRL_ADDRESS);
+    reg_write(REG_DEPTH_LIMIT + 12'hc, 32'hffff_fffe);
+    reg_write(REG_BANK_ECC + 12'h4, 32'hffff_fffe);
+    reg_write(REG_QUEUE_ECC + 12'h4, 32'hffff_fffe);
+    reg_write(REG_ECC_INJECT, 32'hffff_fffc);
+    reg_check(RECONV_CTRL_ADDRESS);
+    check_all_registers();
+    reg_write(REG_DEPTH_LIMIT + 12'hc, 32'hff);
+
+    note("more groups than entries under HOLD_OFF, and none parks");
+    for (int port = 0; port < PORTS; port++) begin
+      stim.call_groups(port, port, 8);
+      stim.return_lanes(port, port, 32'hffff_ffff, 1);
+    end
+    drain();
+
+    note("HOLD_OFF cleared between hold RETURNs on all four ports: those before resume, those after park");
+    for (int port = 0; port < PORTS; port++) begin
+      key_frames(0, 32'h0000_00ff);
+      key_frames(1, 32'h0000_ff00);
+      stim.call(port, port, 32'h0000_ffff);
+    end
+    drain();
+    write_between_returns(32'hffff_fffe, 32'h0000_00ff, 32'h0000_ff00);
+    reg_check(RECONV_CTRL_ADDRESS);
+
+    note("the entry parked before HOLD_OFF was set takes more lanes, then resumes");
+    for (int port = 0; port < PORTS; port++) begin
+      key_frames(10, 32'h0000_00ff);
+      stim.call(port, port, 32'h0000_00ff);
+      stim.return_lanes(port, port, 32'h0000_00ff, 1);
+      key_frames(10, 32'hff00_0000);
+      stim.call(port, port, 32'hff00_0000);
+      stim.return_lanes(port, port, 32'hff00_0000, 0);
+      stim.release_slot(port, port);
+    end
+    drain();
+
+    note("random traffic with HOLD_OFF changed between bursts");
+    for (int round = 0; round < 4; round++) begin
+      start_random_traffic(40);
+      core_cycles(20);
+      while (generators_running > 0) core_cycles(100);
+      stop_random_traffic();
+      reg_write(RECONV_CTRL_ADDRESS, 32'(round % 2 == 0));
+      reg_check(RECONV_CTRL_ADDRESS);
+    end
+
+    note("a fabric reset keeps HOLD_OFF, a core reset clears it");
+    reg_write(RECONV_CTRL_ADDRESS, 32'h1);
+    pulse_fabric_reset();
+    reg_check(RECONV_CTRL_ADDRESS);
+    pulse_core_reset();
+    reg_check_retry(RECONV_CTRL_ADDRESS);
+    stim.claim(1, 1);
+    stim.call_groups(1, 1, 3);
+    stim.return_lanes(1, 1, 32'hffff_ffff, 1);
+    drain();
+    board.require_event(EVENT_PARK_ALLOCATE, "a parked group");
+    board.require_event(EVENT_PARK_HIT, "a parked group joining an entry");
+    board.require_event(EVENT_RESUME_HIT, "a merged resume");
+  endtask
+
   //--------------------------------------------------------------------------
   // Main
 
@@ -2236,6 +2389,7 @@ module cst_tb;
       "stalls": run_stalls();
       "overwrite": run_overwrite();
       "ecc": run_ecc();
+      "hold_off": run_hold_off();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 

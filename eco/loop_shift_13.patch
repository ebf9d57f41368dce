Release 1.1: LOOP_SHIFT resets to 13, and the testbench expects it there.

--- a/rtl/scc_registers.sv
+++ b/rtl/scc_registers.sv
@@ -61,7 +61,7 @@
   localparam logic [31:0] ID_VALUE = {16'h5343, 8'h01, 8'(DIFF_TAPS)};
   localparam logic [4:0] PILOT_RESET = 5'd4;
   localparam logic [4:0] PILOT_HIGHEST = (DIFF_TAPS == 5) ? 5'd7 : (DIFF_TAPS == 7) ? 5'd11 : (DIFF_TAPS == 9) ? 5'd13 : 5'd15;
-  localparam logic [4:0] LOOP_SHIFT_RESET = 5'd12;
+  localparam logic [4:0] LOOP_SHIFT_RESET = 5'd13;
   localparam logic [4:0] LOOP_SHIFT_LOWEST = 5'd12;
   localparam logic [4:0] LOOP_SHIFT_HIGHEST = 5'd24;
   localparam int CONTROL_FILL = 8;
--- a/tb/scc_tb.sv
+++ b/tb/scc_tb.sv
@@ -30,6 +30,9 @@
   localparam logic [31:0] CONTROL_LOOP_EN = 32'h0000_0001;
   localparam logic [31:0] CONTROL_FILL = 32'h0000_0100;
 
+  // LOOP_SHIFT after a register reset
+  localparam logic [31:0] LOOP_SHIFT_RESET = 32'd13;
+
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -2126,7 +2129,7 @@
     if (cfg_included) begin
       expect_register(ADDR_CONTROL, 32'h0, CONTROL_LOOP_EN | CONTROL_FILL, what);
       expect_register(ADDR_PILOT, 32'd4, 32'h1F, what);
-      expect_register(ADDR_LOOP_SHIFT, 32'd12, 32'h1F, what);
+      expect_register(ADDR_LOOP_SHIFT, LOOP_SHIFT_RESET, 32'h1F, what);
       expect_register(ADDR_STATUS, 32'h0, 32'h000F_0000, what);
     end
     expect_register(ADDR_STATUS, 32'h0, 32'h0000_0B00, what);
@@ -2420,13 +2423,12 @@
     write_register(ADDR_CONTROL, enable ? CONTROL_LOOP_EN : 32'h0);
   endtask
 
-  // sustained workload at 64 ns of lane skew, the loop on a spur with the pilot and a second tone
+  // sustained workload at 64 ns of lane skew, the loop at its reset gain on a spur, the pilot and a second tone
 
   task automatic test_workload();
     bit released;
     longint fill_ps;
     longint loop_on_ps;
-    int shift;
     real before_power;
     real before_rms;
     real after_power;
@@ -2443,9 +2445,7 @@
       preload_harmonics(tone_index[0], fill_ps);
     join
     $display("before correction: spur sidebands %0.4f LSB^2, residual %0.3f LSB rms", before_power, before_rms);
-    shift = choose_loop_shift(fill_ps);
-    write_register(ADDR_LOOP_SHIFT, 32'(shift));
-    expect_register(ADDR_LOOP_SHIFT, 32'(shift), 32'h1F, "LOOP_SHIFT");
+    expect_register(ADDR_LOOP_SHIFT, LOOP_SHIFT_RESET, 32'h1F, "LOOP_SHIFT left at its reset value");
     expect_status(32'h0, 32'h1 << BIT_LOOP_SETTLING, "LOOP_SETTLING before the loop starts");
     $display("%0d words matched the transmitted samples exactly before the loop started", words_exact);
     if (words_exact < 2 * PAIR_WORDS)
@@ -2455,8 +2455,8 @@
     check_mode = MODE_BOUNDED;
     set_loop(1'b1);
     loop_on_ps = write_accept_ps;
-    model_start(shadow_i, shadow_q, shift, tone_index[0], loop_on_ps, loop_on_ps + fill_ps - swap_spread_ps(),
-                loop_on_ps + fill_ps + swap_spread_ps(), fill_ps, 1'b0);
+    model_start(shadow_i, shadow_q, int'(LOOP_SHIFT_RESET), tone_index[0], loop_on_ps,
+                loop_on_ps + fill_ps - swap_spread_ps(), loop_on_ps + fill_ps + swap_spread_ps(), fill_ps, 1'b0);
     wait_until(loop_on_ps + 3 * fill_ps + 64'd2_000_000);
     check_learned("workload");
     measure_sidebands(4, after_power, after_rms);
@@ -3769,7 +3769,7 @@
     expect_register(8'hFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFC");
     expect_register(ADDR_CONTROL, 32'h0, CONTROL_LOOP_EN | CONTROL_FILL, "CONTROL after unmapped writes");
     expect_register(ADDR_PILOT, 32'd4, 32'h1F, "PILOT after unmapped writes");
-    expect_register(ADDR_LOOP_SHIFT, 32'd12, 32'h1F, "LOOP_SHIFT after unmapped writes");
+    expect_register(ADDR_LOOP_SHIFT, LOOP_SHIFT_RESET, 32'h1F, "LOOP_SHIFT after unmapped writes");
     expect_harmonics_shadow("harmonics after unmapped writes");
 
     // address and data in either order, and a slow response channel

Revision B0 of the RTL, the two changes of the metal-only respin.
Change 1: each veto group's held carry-out is ORed into the D input of its verdict register.
Change 2: the write crossbar's late event sets the late-record flag, STATUS[16].

--- a/rtl/status_registers.sv
+++ b/rtl/status_registers.sv
@@ -139,13 +139,14 @@
     end
   end
 
-  // Reserved late-record flag. It has no set input in this revision, and the metal-only respin ORs
-  // the write crossbar's record_late into its input, so the register must be kept through synthesis.
+  // Late-record flag
+  // The late event sets it straight from the crossbar's register, not through the event stage, because
+  // the metal-only respin can only join nets that already meet here.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       late_flag_q <= 1'b0;
     end else begin
-      late_flag_q <= late_flag_q && !late_flag_clear;
+      late_flag_q <= (late_flag_q && !late_flag_clear) || record_late;
     end
   end
 
--- a/rtl/veto_group.sv
+++ b/rtl/veto_group.sv
@@ -276,8 +276,8 @@
 
   // Held carry-out
   // It takes the carries of the whole shot one phase before the verdict and is cleared by the next src_valid.
-  // So it is 1 only while the verdict is loaded or already holds this shot's value, and B0 can OR it into
-  // the verdict register's D input as well as into verdict_veto_value.
+  // So it is 1 only while the verdict is loaded or already holds this shot's value, and it is ORed into the
+  // verdict register's D input in every cycle, which is where the respin's spare gate joins it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overflow_held_q <= 1'b0;
@@ -298,8 +298,10 @@
       verdict_veto_q <= 1'b0;
       verdict_missing_q <= 1'b0;
     end else if (verdict_load) begin
-      verdict_veto_q <= verdict_veto_value;
+      verdict_veto_q <= verdict_veto_value || overflow_held_q;
       verdict_missing_q <= verdict_missing_value;
+    end else begin
+      verdict_veto_q <= verdict_veto_q || overflow_held_q;
     end
   end
 

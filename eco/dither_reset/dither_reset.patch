Release 1.1: the dither register resets to 0x2545F491, and the testbench reads the cases
generated with that reset value.

--- a/rtl/demod_diffrot.sv
+++ b/rtl/demod_diffrot.sv
@@ -395,12 +395,14 @@
 
   // The dither advances at E8 for every bin in any mode, so it already holds
   // this bin's state at E9. It stays on the ungated clock with an enable, so
-  // that its reset to 1 always acts, because an LFSR at zero never leaves it.
+  // that its reset always acts, because an LFSR at zero never leaves it. It
+  // resets to 0x2545F491 and not to 1, because from 1 it gives too few ones for
+  // a few million steps, which adds to the phase walk at high g.
   logic [30:0] dither8;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      dither8 <= 31'd1;
+      dither8 <= 31'h2545F491;
     end else if (valid7) begin
       dither8 <= dither_advance(dither8);
     end
--- a/tb/pahrump_demod_tb.sv
+++ b/tb/pahrump_demod_tb.sv
@@ -81,7 +81,7 @@
     .scan_out     (scan_out)
   );
 
-  // Programs and expected beats, from tests/gen_cases.py
+  // Programs and expected beats, from tests/gen_cases.py --dither-reset balanced
   logic [63:0] core_program [CORE_DEPTH];
   logic [63:0] ring_program [RING_DEPTH];
   logic [65:0] expected_beats [BEAT_DEPTH];
@@ -316,14 +316,14 @@
     int          pc;
     string       path;
     #0;
-    path = {"tests/cases/", test_name, ".core.hex"};
+    path = {"tests/cases_dither/", test_name, ".core.hex"};
     $readmemh(path, core_program);
-    path = {"tests/cases/", test_name, ".ring.hex"};
+    path = {"tests/cases_dither/", test_name, ".ring.hex"};
     $readmemh(path, ring_program);
-    path = {"tests/cases/", test_name, ".beats.hex"};
+    path = {"tests/cases_dither/", test_name, ".beats.hex"};
     $readmemh(path, expected_beats);
     if (core_program[0][63:60] !== CORE_HEADER) begin
-      fail($sformatf("no stimulus in tests/cases/%s.core.hex", test_name));
+      fail($sformatf("no stimulus in tests/cases_dither/%s.core.hex", test_name));
       finish_run();
     end
     beat_total = int'(core_program[0][31:0]);

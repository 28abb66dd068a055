Release 1.2 test: WINNERS must read 0 after the field in which rst_n is released; the testbench takes +cases=FOLDER.

--- a/tb/sinopia_dbc_tb.sv
+++ b/tb/sinopia_dbc_tb.sv
@@ -173,6 +173,7 @@
 
   // case, expected results and coefficients
   initial begin
+    string case_folder;
     start = 1'b0;
     error_count = 0;
     message_count = '{default: 0};
@@ -187,9 +188,12 @@
       fail("no +test=NAME given");
       test_name = "";
     end else begin
-      load_case({"tests/cases/", test_name, ".case"});
-      load_expect({"tests/cases/", test_name, ".expect"});
-      load_coefficients("tests/cases/coefficients_luma.hex", "tests/cases/coefficients_chroma.hex");
+      if (!$value$plusargs("cases=%s", case_folder)) begin
+        case_folder = "tests/cases";
+      end
+      load_case({case_folder, "/", test_name, ".case"});
+      load_expect({case_folder, "/", test_name, ".expect"});
+      load_coefficients({case_folder, "/coefficients_luma.hex"}, {case_folder, "/coefficients_chroma.hex"});
     end
     if (error_count > 0) begin
       $display("BENCH FAIL: %0d errors reading the case", error_count);
--- a/tests/cases/resets.case
+++ b/tests/cases/resets.case
@@ -113,6 +113,7 @@
 read 3 12 0x2A
 read 4 4 0x2A
 read 4 4 0x20
+read 4 4 0x25
 
 # reg_rst_n with an access raised during it
 reset_reg 4 8 4
--- a/tests/cases/resets.expect
+++ b/tests/cases/resets.expect
@@ -83,6 +83,7 @@
 read 3 12 0x2A 0x0000
 read 4 4 0x2A 0x0001
 read 4 4 0x20 0x0000
+read 4 4 0x25 0x0000
 read 4 8 0x00 0x5DBC
 read 4 10 0x0B 0x0032
 read 4 14 0x00 0x5DBC

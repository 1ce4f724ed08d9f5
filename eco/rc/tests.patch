diff --git a/signoff/evm_slice.toml b/signoff/evm_slice.toml
index 8790e74..af8d5c8 100644
--- a/signoff/evm_slice.toml
+++ b/signoff/evm_slice.toml
@@ -84,6 +84,16 @@ plusargs = [
   "+test=case +case=full_carrier",
 ]
 
+# revision C: pi/2-BPSK slots against the two-point decision, and a 16QAM, a pi/2-BPSK and a QPSK slot
+# back to back with each set written as soon as SET_TAKEN is read
+[[extra_bench]]
+top = "evm_slice_tb"
+files = ["tb/evm_slice_tb.sv"]
+plusargs = [
+  "+test=case +case=pi2_bpsk",
+  "+test=back_to_back +case=mode_change",
+]
+
 # crossings between clk_reg and clk_core, all in the register port, and the reset pins
 [[crossing]]
 scheme = "synchroniser"
diff --git a/tb/evm_slice_tb.sv b/tb/evm_slice_tb.sv
index d0df653..4a1e8d0 100644
--- a/tb/evm_slice_tb.sv
+++ b/tb/evm_slice_tb.sv
@@ -50,6 +50,7 @@ module evm_slice_tb;
     '{16'h0016, 32'h000F_FFFF},
     '{16'h0017, 32'h0000_FFFF},
     '{16'h0018, 32'h0000_0003},
+    '{16'h0019, 32'h0000_0001},
     '{16'h001E, 32'hFFFF_FFFF},
     '{16'h0020, 32'h87FF_07FF},
     '{16'h0021, 32'h007F_FFFF},
@@ -123,7 +124,7 @@ module evm_slice_tb;
   // run options, with the record file of the revision under test
   string test_name = "";
   string case_name = "";
-  string records = "res_rb.hex";
+  string records = "res_rc.hex";
   int seed = 1;
   real core_period = 1.0;
 
@@ -911,7 +912,6 @@ module evm_slice_tb;
     reg_expect(ADDR_ID, ID_VALUE, what);
     reg_expect(ADDR_STATUS, '0, what);
     reg_expect(ADDR_IRQ_STATUS, '0, what);
-    reg_expect(ADDR_MODE, '0, what);
     foreach (rw_registers[i])
       reg_expect(rw_registers[i].address, '0, what);
     reg_expect(ADDR_IDFT_AUX1, '0, what);
@@ -958,11 +958,9 @@ module evm_slice_tb;
     // read-only registers ignore writes
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
-    reg_write(ADDR_MODE, 32'hFFFF_FFFF);
     reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
     reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
     reg_expect(ADDR_STATUS, '0, "STATUS after a write");
-    reg_expect(ADDR_MODE, '0, "MODE after a write");
     reg_expect(ADDR_IRQ_STATUS, '0, "IRQ_STATUS after a write at idle");
 
     // ARM is set by a write of 1 alone and cleared only by a slot start or a core reset
@@ -1281,6 +1279,7 @@ module evm_slice_tb;
         reg_expect(ADDR_STATUS, '0, "STATUS after a core reset");
         reg_expect(ADDR_IRQ_STATUS, '0, "IRQ_STATUS after a core reset");
         reg_expect(ADDR_ARM, '0, "ARM after a core reset");
+        reg_expect(ADDR_MODE, '0, "MODE after a core reset");
         write_case_registers(0, 0, num_slots - 1);
       end
       begin
@@ -1307,6 +1306,8 @@ module evm_slice_tb;
     reg_expect(ADDR_STATUS, 32'h0000_0001, "STATUS in the DMRS symbols of the first slot");
     reg_write(ADDR_ARM, 32'h1);
     reg_expect(ADDR_ARM, 32'h1, "ARM written during a slot");
+    reg_write(ADDR_MODE, 32'h1);
+    reg_expect(ADDR_MODE, 32'h1, "MODE written during a slot");
     fork
       reset_and_restart(40, "in the DMRS symbols", cap_mem[midpoint]);
       begin

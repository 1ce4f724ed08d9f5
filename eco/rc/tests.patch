diff --git a/tb/evm_slice_tb.sv b/tb/evm_slice_tb.sv
index 6acc93b..5d0ae3f 100644
--- a/tb/evm_slice_tb.sv
+++ b/tb/evm_slice_tb.sv
@@ -51,6 +51,7 @@ module evm_slice_tb;
     '{16'h0016, 32'h000F_FFFF},
     '{16'h0017, 32'h0000_FFFF},
     '{16'h0018, 32'h0000_0003},
+    '{16'h0019, 32'h0000_0001},
     '{16'h001E, 32'hFFFF_FFFF},
     '{16'h0020, 32'h87FF_07FF},
     '{16'h0021, 32'h007F_FFFF},
@@ -124,7 +125,7 @@ module evm_slice_tb;
   // run options, with the record file of the revision under test
   string test_name = "";
   string case_name = "";
-  string records = "res_rb.hex";
+  string records = "res_rc.hex";
   int seed = 1;
   real core_period = 1.0;
 
@@ -992,7 +993,6 @@ module evm_slice_tb;
     reg_expect(ADDR_ID, ID_VALUE, what);
     reg_expect(ADDR_STATUS, '0, what);
     reg_expect(ADDR_IRQ_STATUS, '0, what);
-    reg_expect(ADDR_MODE, '0, what);
     foreach (rw_registers[i])
       reg_expect(rw_registers[i].address, '0, what);
     reg_expect(ADDR_IDFT_AUX1, '0, what);
@@ -1039,11 +1039,9 @@ module evm_slice_tb;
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
@@ -1363,6 +1361,7 @@ module evm_slice_tb;
         reg_expect(ADDR_STATUS, '0, "STATUS after a core reset");
         reg_expect(ADDR_IRQ_STATUS, '0, "IRQ_STATUS after a core reset");
         reg_expect(ADDR_ARM, '0, "ARM after a core reset");
+        reg_expect(ADDR_MODE, '0, "MODE after a core reset");
         write_case_registers(0, 0, num_slots - 1);
       end
       begin
@@ -1389,6 +1388,8 @@ module evm_slice_tb;
     reg_expect(ADDR_STATUS, 32'h0000_0001, "STATUS in the DMRS symbols of the first slot");
     reg_write(ADDR_ARM, 32'h1);
     reg_expect(ADDR_ARM, 32'h1, "ARM written during a slot");
+    reg_write(ADDR_MODE, 32'h1);
+    reg_expect(ADDR_MODE, 32'h1, "MODE written during a slot");
     fork
       reset_and_restart(40, "in the DMRS symbols", cap_mem[midpoint]);
       begin
diff --git a/tests/back_end/gen.py b/tests/back_end/gen.py
index d8041e2..307dc68 100755
--- a/tests/back_end/gen.py
+++ b/tests/back_end/gen.py
@@ -31,6 +31,7 @@ WRITE_MASK = {
     0x0016: 0xFFFFF,
     0x0017: 0xFFFF,
     0x0018: 0x3,
+    MODE: 0x1,
     0x001E: 0xFFFFFFFF,
     0x001F: 0xFFFFFFFF,
     0x0020: 0x87FF07FF,
@@ -116,6 +117,7 @@ class Registers:
             (v[0x0016] >> 16, 4),
             (v[0x0017], 16),
             (v[0x0018], 2),
+            (v[MODE], 1),
             (v[0x001F] << 32 | v[0x001E], 64),
             (v[0x0024] & 0x7FF, 11),
             (v[0x0020] & 0x7FF, 11),
@@ -166,7 +168,7 @@ def regs_vectors(rng):
     # the vectors of the other benches stay as they were
     extra = random.Random(SEED + 1)
 
-    mapped = sorted(WRITE_MASK) + [0x0000, STATUS, IRQ_STATUS, MODE]
+    mapped = sorted(WRITE_MASK) + [0x0000, STATUS, IRQ_STATUS]
 
     # reset state
     for address in mapped:
@@ -186,7 +188,7 @@ def regs_vectors(rng):
                 table(select, index)
 
     # read-only and unmapped addresses ignore writes
-    for address in [0x0000, STATUS, MODE, 0x0006, 0x000F, 0x001A, 0x001D, 0x0023, 0x0027, 0x003F,
+    for address in [0x0000, STATUS, 0x0006, 0x000F, 0x001A, 0x001D, 0x0023, 0x0027, 0x003F,
                     0x0080, 0x0100, 0x0410, 0x8011, 0xFFFF, 0xC040]:
         write(address, rng.getrandbits(32))
         read(address)
@@ -373,7 +375,7 @@ def rp_vectors(rng):
     """Random transfers through the register port: op addr data expected."""
     model = Registers()
     ops = []
-    mapped = sorted(WRITE_MASK) + [0x0000, STATUS, IRQ_STATUS, MODE]
+    mapped = sorted(WRITE_MASK) + [0x0000, STATUS, IRQ_STATUS]
     for _ in range(300):
         address = rng.choice(mapped + [rng.getrandbits(16)])
         if address == IRQ_STATUS:
@@ -399,15 +401,25 @@ def decide(value, modulation):
     return -reference if value < 0 else reference
 
 
-def symbol_result(points, modulation):
+def decide_pi2_bpsk(value_i, value_q, index):
+    step = DECISION_STEP[0]
+    if index % 2:
+        return (-step, step) if value_q - value_i >= 0 else (step, -step)
+    return (step, step) if value_i + value_q >= 0 else (-step, -step)
+
+
+def symbol_result(points, modulation, pi2_bpsk=False):
     """Error and reference sums, peak error power and its index; points are (index, i, q)."""
     error_sum = 0
     reference_sum = 0
     peak = -1
     peak_index = 0
     for index, value_i, value_q in points:
-        ref_i = decide(value_i, modulation)
-        ref_q = decide(value_q, modulation)
+        if pi2_bpsk:
+            ref_i, ref_q = decide_pi2_bpsk(value_i, value_q, index)
+        else:
+            ref_i = decide(value_i, modulation)
+            ref_q = decide(value_q, modulation)
         error = (value_i - ref_i) ** 2 + (value_q - ref_q) ** 2
         error_sum += error
         reference_sum += ref_i ** 2 + ref_q ** 2
@@ -436,6 +448,9 @@ def random_point(rng, modulation, noise):
 
 EVM_POINT, EVM_RESET = 0, 1
 
+# revision C's mode bit in the symbol tag
+MODE_TAG_BIT = 11
+
 
 def flush_carries(powers):
     """True where the sums' 16-bit parts, with carries a cycle late, carry into the top part
@@ -553,6 +568,41 @@ def evm_vectors(rng):
             stream.append((EVM_POINT, tag, int(count == len(points) - 1), index,
                            (value_q & 0xFFFF) << 16 | value_i & 0xFFFF))
         results.append(symbol_result(points, modulation) + (tag,))
+
+    # pi/2-BPSK: the worked points (3686, -410) at index 6 and (410, 3686) at index 7 among legal
+    # points give 11,553,736 each with the mode bit and 6,804,296 without it; then noisy points with
+    # MOD at 256QAM, the boundaries, and both parts on the far side of zero from their reference
+    step = DECISION_STEP[0]
+    worked = [(k, step, step) if k % 2 == 0 else (k, -step, step) for k in range(12)]
+    worked[6] = (6, 3686, -410)
+    worked[7] = (7, 410, 3686)
+    for pi2_bpsk in (True, False):
+        tag = 2 << 2 | int(pi2_bpsk) << MODE_TAG_BIT
+        result = symbol_result(worked, 0, pi2_bpsk)
+        assert result[2] == (11553736 if pi2_bpsk else 6804296) and result[3] == 6
+        for count, (index, value_i, value_q) in enumerate(worked):
+            stream.append((EVM_POINT, tag, int(count == len(worked) - 1), index,
+                           (value_q & 0xFFFF) << 16 | value_i & 0xFFFF))
+        results.append(result + (tag,))
+    noisy = random.Random(29)
+    for size, modulation in ((60, 3), (48, 0), (1200, 1)):
+        points = []
+        for index in range(size):
+            sign = noisy.choice((-1, 1))
+            ideal = (sign * step, sign * step) if index % 2 == 0 else (-sign * step, sign * step)
+            points.append([index] + [saturate(value + int(noisy.gauss(0, 2000)), 16) for value in ideal])
+        points[1][1:] = [32767, 32767]
+        points[2][1:] = [-32768, 32767]
+        points[3][1:] = [-200, -200]
+        points[4][1:] = [200, -201]
+        points[5][1:] = [-201, -200]
+        order = list(range(size))
+        noisy.shuffle(order)
+        tag = modulation | 3 << 2 | 1 << MODE_TAG_BIT
+        for count, index in enumerate(order):
+            stream.append((EVM_POINT, tag, int(count == size - 1), index,
+                           (points[index][2] & 0xFFFF) << 16 | points[index][1] & 0xFFFF))
+        results.append(symbol_result([tuple(points[index]) for index in order], modulation, True) + (tag,))
     return stream, results
 
 
diff --git a/tests/back_end/regs_tb.sv b/tests/back_end/regs_tb.sv
index 33eb885..5c47b29 100644
--- a/tests/back_end/regs_tb.sv
+++ b/tests/back_end/regs_tb.sv
@@ -32,6 +32,7 @@ module regs_tb;
   logic [3:0]        reg_idft_passes;
   logic [15:0]       reg_idft_shift;
   logic [1:0]        reg_mod;
+  logic              reg_mode;
   logic [63:0]       reg_idft_aux;
   logic [1:0][10:0]  reg_dmrs_q;
   logic [1:0][10:0]  reg_dmrs_nzc;
@@ -75,6 +76,7 @@ module regs_tb;
     .reg_idft_passes     (reg_idft_passes),
     .reg_idft_shift      (reg_idft_shift),
     .reg_mod             (reg_mod),
+    .reg_mode            (reg_mode),
     .reg_idft_aux        (reg_idft_aux),
     .reg_dmrs_q          (reg_dmrs_q),
     .reg_dmrs_nzc        (reg_dmrs_nzc),
@@ -95,7 +97,7 @@ module regs_tb;
 
   assign flat = 320'({reg_enable, reg_carrier_rb, reg_rb_start, reg_rb_num, reg_l1, reg_l2, reg_comb,
                       reg_data_pos, reg_gap_recip, reg_gain, reg_idft_radix, reg_idft_passes, reg_idft_shift,
-                      reg_mod, reg_idft_aux, reg_dmrs_q, reg_dmrs_nzc, reg_dmrs_table_mode, reg_dmrs_recip,
+                      reg_mod, reg_mode, reg_idft_aux, reg_dmrs_q, reg_dmrs_nzc, reg_dmrs_table_mode, reg_dmrs_recip,
                       reg_dmrs_cs, irq});
 
   task automatic check(input string what, input logic [319:0] got, input logic [319:0] expected);
diff --git a/tests/front_a/seq/tb_seq.sv b/tests/front_a/seq/tb_seq.sv
index 64df27b..56af0f9 100644
--- a/tests/front_a/seq/tb_seq.sv
+++ b/tests/front_a/seq/tb_seq.sv
@@ -18,6 +18,7 @@ module tb_seq;
   logic [3:0]        reg_idft_passes;
   logic [15:0]       reg_idft_shift;
   logic [1:0]        reg_mod;
+  logic              reg_mode;
   logic [63:0]       reg_idft_aux;
   logic [1:0][10:0]  reg_dmrs_q;
   logic [1:0][10:0]  reg_dmrs_nzc;
@@ -67,6 +68,7 @@ module tb_seq;
   logic [15:0]       ctx_idft_shift;
   logic [63:0]       ctx_idft_aux;
   logic [1:0]        ctx_mod;
+  logic              ctx_mode;
   logic [3:0]        ctx_n_data;
   logic [15:0]       ctx_slot;
   logic              ds_valid;
@@ -129,7 +131,7 @@ module tb_seq;
 
   assign ctx_now = {ctx_m, ctx_rb_start, ctx_rb_num, ctx_carrier_rb, ctx_comb, ctx_l1,
                     ctx_gap_recip, ctx_gain, ctx_idft_radix, ctx_idft_passes, ctx_idft_shift,
-                    ctx_idft_aux, ctx_mod, ctx_n_data, ctx_slot};
+                    ctx_idft_aux, ctx_mod, ctx_mode, ctx_n_data, ctx_slot};
 
   // checks of every output stream
   always @(posedge clk) begin
@@ -240,6 +242,9 @@ module tb_seq;
     reg_idft_passes <= 4'(h[9]);
     reg_idft_shift <= 16'(h[10]);
     reg_mod <= 2'(h[11]);
+
+    // the mode bit follows GAIN's lowest bit, so that it changes at random from slot to slot
+    reg_mode <= h[7][0];
     reg_idft_aux <= {32'(h[12]), 32'(h[13])};
     for (int s = 0; s < 2; s++) begin
       reg_dmrs_q[s] <= 11'(h[14 + 5 * s]);
@@ -352,7 +357,7 @@ module tb_seq;
                               17'(slots[s].header[6]), 16'(slots[s].header[7]),
                               16'(slots[s].header[8]), 4'(slots[s].header[9]),
                               16'(slots[s].header[10]), 32'(slots[s].header[12]),
-                              32'(slots[s].header[13]), 2'(slots[s].header[11]),
+                              32'(slots[s].header[13]), 2'(slots[s].header[11]), slots[s].header[7][0],
                               4'($countones(slots[s].header[5])), 16'(slot_number)});
       foreach (slots[s].elements[e]) begin
         expected_el.push_back(slots[s].elements[e]);
diff --git a/tests/front_b/eq_tb.sv b/tests/front_b/eq_tb.sv
index f07ce96..8d0b4ad 100644
--- a/tests/front_b/eq_tb.sv
+++ b/tests/front_b/eq_tb.sv
@@ -19,6 +19,7 @@ module eq_tb;
   logic [15:0] ctx_idft_shift = '0;
   logic [63:0] ctx_idft_aux = '0;
   logic [1:0]  ctx_mod = '0;
+  logic        ctx_mode = 1'b0;
   logic        sym_begin;
   logic [3:0]  sym_pos;
   logic        theta_rot_valid = 1'b0;
@@ -56,6 +57,7 @@ module eq_tb;
     .ctx_idft_shift  (ctx_idft_shift),
     .ctx_idft_aux    (ctx_idft_aux),
     .ctx_mod         (ctx_mod),
+    .ctx_mode        (ctx_mode),
     .sym_begin       (sym_begin),
     .sym_pos         (sym_pos),
     .theta_rot_valid (theta_rot_valid),
@@ -255,7 +257,8 @@ module eq_tb;
       total += m;
       symbol_m = m;
       symbol_pos = 4'(pos);
-      expect_cfg.push_back({12'(m), radix, passes, shift, aux, tag});
+      ctx_mode = symbol % 3 == 1;
+      expect_cfg.push_back({12'(m), radix, passes, shift, aux, tag | {4'd0, ctx_mode, 11'd0}});
       ctx_m = 12'(m);
       ctx_idft_radix = radix;
       ctx_idft_passes = passes;

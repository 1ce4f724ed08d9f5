diff --git a/rtl/eq.sv b/rtl/eq.sv
index 11e0210..8b4fb2e 100644
--- a/rtl/eq.sv
+++ b/rtl/eq.sv
@@ -20,6 +20,7 @@ module eq (
   input  logic [15:0] ctx_idft_shift,
   input  logic [63:0] ctx_idft_aux,
   input  logic [1:0]  ctx_mod,
+  input  logic        ctx_mode,
 
   // symbol start to cfo and chest, rotation by -theta(l) from cfo
   output logic        sym_begin,
@@ -138,7 +139,7 @@ module eq (
     cfg_passes <= ctx_idft_passes;
     cfg_shift <= ctx_idft_shift;
     cfg_aux <= ctx_idft_aux;
-    cfg_tag <= {5'd0, ds_final, ds_pos, ds_number, ctx_mod};
+    cfg_tag <= {4'd0, ctx_mode, ds_final, ds_pos, ds_number, ctx_mod};
   end
 
   // rotation by -theta(l), booth coded once a symbol: three bits a digit, negative, two and one
diff --git a/rtl/evm.sv b/rtl/evm.sv
index e5d123e..6f4465b 100644
--- a/rtl/evm.sv
+++ b/rtl/evm.sv
@@ -60,6 +60,7 @@ module evm (
   logic signed [15:0] s1_i;
   logic signed [15:0] s1_q;
   logic [1:0]         s1_mod;
+  logic               s1_pi2_bpsk;
 
   // stage 2, decision
   logic signed [15:0] s2_i;
@@ -177,11 +178,12 @@ module evm (
     end
   end
 
-  // stage 1
+  // stage 1, with the modulation taken as QPSK in pi/2-BPSK for the reference power
   always_ff @(posedge gated_clk) begin
     s1_i <= out_data[15:0];
     s1_q <= out_data[31:16];
-    s1_mod <= out_tag[1:0];
+    s1_mod <= out_tag[1:0] & {2{!out_tag[11]}};
+    s1_pi2_bpsk <= out_tag[11];
     if (take && out_last) begin
       sr_tag <= out_tag;
     end
@@ -193,6 +195,7 @@ module evm (
     .point_i    (s1_i),
     .point_q    (s1_q),
     .modulation (s1_mod),
+    .pi2_bpsk   (s1_pi2_bpsk),
     .index      (index[1]),
     .ref_i      (ref_i),
     .ref_q      (ref_q),
@@ -206,7 +209,7 @@ module evm (
     s2_mod <= s1_mod;
   end
 
-  // stage 3, |v - ref| from both differences, since the reference has the sign of v
+  // stage 3, |v - ref| from both differences
   assign above_i = 17'(s2_i) - 17'(ref_i);
   assign above_q = 17'(s2_q) - 17'(ref_q);
   assign below_i = 16'(17'(ref_i) - 17'(s2_i));
diff --git a/rtl/evm_decide.sv b/rtl/evm_decide.sv
index bee525c..f208e02 100644
--- a/rtl/evm_decide.sv
+++ b/rtl/evm_decide.sv
@@ -3,8 +3,9 @@ module evm_decide (
   input  logic signed [15:0] point_i,
   input  logic signed [15:0] point_q,
   input  logic [1:0]         modulation,
+  input  logic               pi2_bpsk,
   // verilator lint_off UNUSEDSIGNAL
-  // the index parity is the input of the revision C rule; revision A decides without it
+  // only the index parity is read
   input  logic [11:0]        index,
   // verilator lint_on UNUSEDSIGNAL
   output logic signed [13:0] ref_i,
@@ -79,11 +80,27 @@ module evm_decide (
   assign decided_i = decide_level(point_i, modulation);
   assign decided_q = decide_level(point_q, modulation);
 
+  // pi/2-BPSK: the sign of i + q at even indices and of q - i at odd ones picks one of the two
+  // legal points, and the odd references are the even ones turned by 90 degrees. One adder forms
+  // both, with i inverted and a carry in at odd indices
+  logic               odd;
+  logic signed [15:0] addend_i;
+  logic               upper;
+
+  assign odd = index[0];
+  assign addend_i = point_i ^ {16{odd}};
+  assign upper = 17'(addend_i) + 17'(point_q) + $signed({16'd0, odd}) >= 17'sd0;
+
   always_ff @(posedge clk) begin
     level_i <= decided_i;
     level_q <= decided_q;
-    ref_i <= decide_reference(decided_i, modulation, point_i[15]);
-    ref_q <= decide_reference(decided_q, modulation, point_q[15]);
+    if (pi2_bpsk) begin
+      ref_i <= reference_value(2'd0, 0, upper == odd);
+      ref_q <= reference_value(2'd0, 0, !upper);
+    end else begin
+      ref_i <= decide_reference(decided_i, modulation, point_i[15]);
+      ref_q <= decide_reference(decided_q, modulation, point_q[15]);
+    end
   end
 
 endmodule
diff --git a/rtl/evm_slice.sv b/rtl/evm_slice.sv
index 02e66a7..b35cdd3 100644
--- a/rtl/evm_slice.sv
+++ b/rtl/evm_slice.sv
@@ -97,6 +97,7 @@ module evm_slice #(
   logic [3:0]       reg_idft_passes;
   logic [15:0]      reg_idft_shift;
   logic [1:0]       reg_mod;
+  logic             reg_mode;
   logic [63:0]      reg_idft_aux;
   logic [1:0][10:0] reg_dmrs_q;
   logic [1:0][10:0] reg_dmrs_nzc;
@@ -135,6 +136,7 @@ module evm_slice #(
     .reg_idft_passes     (reg_idft_passes),
     .reg_idft_shift      (reg_idft_shift),
     .reg_mod             (reg_mod),
+    .reg_mode            (reg_mode),
     .reg_idft_aux        (reg_idft_aux),
     .reg_dmrs_q          (reg_dmrs_q),
     .reg_dmrs_nzc        (reg_dmrs_nzc),
@@ -220,6 +222,7 @@ module evm_slice #(
   logic [15:0]      ctx_idft_shift;
   logic [63:0]      ctx_idft_aux;
   logic [1:0]       ctx_mod;
+  logic             ctx_mode;
   logic [3:0]       ctx_n_data;
   logic [15:0]      ctx_slot;
   logic             ds_valid;
@@ -247,6 +250,7 @@ module evm_slice #(
     .reg_idft_passes     (reg_idft_passes),
     .reg_idft_shift      (reg_idft_shift),
     .reg_mod             (reg_mod),
+    .reg_mode            (reg_mode),
     .reg_idft_aux        (reg_idft_aux),
     .reg_dmrs_q          (reg_dmrs_q),
     .reg_dmrs_nzc        (reg_dmrs_nzc),
@@ -296,6 +300,7 @@ module evm_slice #(
     .ctx_idft_shift      (ctx_idft_shift),
     .ctx_idft_aux        (ctx_idft_aux),
     .ctx_mod             (ctx_mod),
+    .ctx_mode            (ctx_mode),
     .ctx_n_data          (ctx_n_data),
     .ctx_slot            (ctx_slot),
     .ds_valid            (ds_valid),
@@ -506,6 +511,7 @@ module evm_slice #(
     .ctx_idft_shift  (ctx_idft_shift),
     .ctx_idft_aux    (ctx_idft_aux),
     .ctx_mod         (ctx_mod),
+    .ctx_mode        (ctx_mode),
     .sym_begin       (sym_begin),
     .sym_pos         (sym_pos),
     .theta_rot_valid (theta_rot_valid),
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 57d24ec..a27634d 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -24,6 +24,7 @@ module regs (
   output logic [3:0]        reg_idft_passes,
   output logic [15:0]       reg_idft_shift,
   output logic [1:0]        reg_mod,
+  output logic              reg_mode,
   output logic [63:0]       reg_idft_aux,
   output logic [1:0][10:0]  reg_dmrs_q,
   output logic [1:0][10:0]  reg_dmrs_nzc,
@@ -146,6 +147,7 @@ module regs (
       reg_idft_passes <= '0;
       reg_idft_shift <= '0;
       reg_mod <= '0;
+      reg_mode <= 1'b0;
       reg_idft_aux <= '0;
       reg_dmrs_q <= '0;
       reg_dmrs_nzc <= '0;
@@ -185,6 +187,9 @@ module regs (
         ADDR_MOD: begin
           reg_mod <= acc_wdata[1:0];
         end
+        ADDR_MODE: begin
+          reg_mode <= acc_wdata[0];
+        end
         ADDR_IDFT_AUX0: begin
           reg_idft_aux[31:0] <= acc_wdata;
         end
@@ -302,9 +307,8 @@ module regs (
         ADDR_MOD: begin
           read_value[1:0] = reg_mod;
         end
-        // reserved for the pi/2-BPSK mode bit of revision C
         ADDR_MODE: begin
-          read_value = '0;
+          read_value[0] = reg_mode;
         end
         ADDR_IDFT_AUX0: begin
           read_value = reg_idft_aux[31:0];
diff --git a/rtl/res_if.sv b/rtl/res_if.sv
index b17caf3..9ebc654 100644
--- a/rtl/res_if.sv
+++ b/rtl/res_if.sv
@@ -19,7 +19,7 @@ module res_if (
   input  logic [31:0]  sr_peak,
   input  logic [11:0]  sr_peak_index,
   // verilator lint_off UNUSEDSIGNAL
-  // tag bits 15:11 are zero and bits 127:126 of an emission word carry no field
+  // the mode bit (tag bit 11), tag bits 15:12 and bits 127:126 of an emission word carry no field
   input  logic [15:0]  sr_tag,
   // verilator lint_on UNUSEDSIGNAL
 
diff --git a/rtl/seq.sv b/rtl/seq.sv
index 6f38db2..bf16149 100644
--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -15,6 +15,7 @@ module seq (
   input  logic [3:0]        reg_idft_passes,
   input  logic [15:0]       reg_idft_shift,
   input  logic [1:0]        reg_mod,
+  input  logic              reg_mode,
   input  logic [63:0]       reg_idft_aux,
   input  logic [1:0][10:0]  reg_dmrs_q,
   input  logic [1:0][10:0]  reg_dmrs_nzc,
@@ -69,6 +70,7 @@ module seq (
   output logic [15:0]       ctx_idft_shift,
   output logic [63:0]       ctx_idft_aux,
   output logic [1:0]        ctx_mod,
+  output logic              ctx_mode,
   output logic [3:0]        ctx_n_data,
   output logic [15:0]       ctx_slot,
 
@@ -100,6 +102,7 @@ module seq (
   logic [3:0]        context_idft_passes;
   logic [15:0]       context_idft_shift;
   logic [1:0]        context_mod;
+  logic              context_mode;
   logic [63:0]       context_idft_aux;
   logic [15:0]       context_slot;
 
@@ -192,6 +195,7 @@ module seq (
       context_idft_passes <= reg_idft_passes;
       context_idft_shift <= reg_idft_shift;
       context_mod <= reg_mod;
+      context_mode <= reg_mode;
       context_idft_aux <= reg_idft_aux;
       dmrs_q <= reg_dmrs_q;
       dmrs_nzc <= reg_dmrs_nzc;
@@ -459,6 +463,7 @@ module seq (
       ctx_idft_shift <= context_idft_shift;
       ctx_idft_aux <= context_idft_aux;
       ctx_mod <= context_mod;
+      ctx_mode <= context_mode;
       ctx_n_data <= data_symbols;
       ctx_slot <= context_slot;
     end

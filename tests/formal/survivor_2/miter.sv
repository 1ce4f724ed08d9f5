module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        zs_valid,
  input  logic        zs_start,
  input  logic        zs_second,
  input  logic        zs_last,
  input  logic [31:0] zs_data,
  input  logic [11:0] ctx_m,
  input  logic        ctx_comb,
  input  logic [15:0] ctx_gain,
  input  logic        norm_take,
  input  logic        phi_rot_valid,
  input  logic [15:0] phi_cos,
  input  logic [15:0] phi_sin,
  input  logic        sym_begin,
  input  logic        w_take
);

  logic started;

  formal_environment #(
    .WIDTH (1 + 4 + 32 + 12 + 1 + 16 + 1 + 1 + 32 + 2)
  ) u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .stimulus ({test_mode, zs_valid, zs_start, zs_second, zs_last, zs_data, ctx_m, ctx_comb, ctx_gain,
                norm_take, phi_rot_valid, phi_cos, phi_sin, sym_begin, w_take}),
    .started  (started)
  );

  // functional mode (Interface, Test mode)
  always @* assume (!test_mode);

  logic        original_norm_valid;
  logic        mutant_norm_valid;
  logic [20:0] original_norm_i;
  logic [20:0] mutant_norm_i;
  logic [20:0] original_norm_q;
  logic [20:0] mutant_norm_q;
  logic        original_w_allow;
  logic        mutant_w_allow;
  logic [47:0] original_w_code;
  logic [47:0] mutant_w_code;

  chest u_original (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .zs_valid (zs_valid), .zs_start (zs_start),
    .zs_second (zs_second), .zs_last (zs_last), .zs_data (zs_data), .ctx_m (ctx_m),
    .ctx_comb (ctx_comb), .ctx_gain (ctx_gain), .norm_valid (original_norm_valid),
    .norm_take (norm_take), .norm_i (original_norm_i), .norm_q (original_norm_q),
    .phi_rot_valid (phi_rot_valid), .phi_cos (phi_cos), .phi_sin (phi_sin), .sym_begin (sym_begin),
    .w_take (w_take), .w_allow (original_w_allow), .w_code (original_w_code)
  );

  chest_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .zs_valid (zs_valid), .zs_start (zs_start),
    .zs_second (zs_second), .zs_last (zs_last), .zs_data (zs_data), .ctx_m (ctx_m),
    .ctx_comb (ctx_comb), .ctx_gain (ctx_gain), .norm_valid (mutant_norm_valid),
    .norm_take (norm_take), .norm_i (mutant_norm_i), .norm_q (mutant_norm_q),
    .phi_rot_valid (phi_rot_valid), .phi_cos (phi_cos), .phi_sin (phi_sin), .sym_begin (sym_begin),
    .w_take (w_take), .w_allow (mutant_w_allow), .w_code (mutant_w_code)
  );

  // macro pins of both copies, tied to the units' nets after flattening; the macros are cut out
  // and both copies read the same outputs
  logic [3:0]   original_mem_ce;
  logic [3:0]   mutant_mem_ce;
  logic [3:0]   original_mem_we;
  logic [3:0]   mutant_mem_we;
  logic [127:0] original_mem_wdata;
  logic [127:0] mutant_mem_wdata;
  logic [31:0]  original_mem_addr;
  logic [31:0]  mutant_mem_addr;

  always @* begin
    assert (original_norm_valid == mutant_norm_valid);
    assert (original_norm_i == mutant_norm_i);
    assert (original_norm_q == mutant_norm_q);
    assert (original_w_allow == mutant_w_allow);
    assert (original_w_code == mutant_w_code);
    assert (original_mem_ce == mutant_mem_ce);
    // a macro without chip enable ignores its other pins
    for (int k = 0; k < 4; k++) begin
      if (original_mem_ce[k]) begin
        assert (original_mem_we[k] == mutant_mem_we[k]);
        assert (original_mem_addr[8*k +: 8] == mutant_mem_addr[8*k +: 8]);
        assert (original_mem_wdata == mutant_mem_wdata);
      end
    end
`ifdef WRONG
    // the address pins while the bank is idle
    assert (original_mem_addr == mutant_mem_addr);
`endif
  end

endmodule

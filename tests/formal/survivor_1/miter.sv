module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        el_valid,
  input  logic        el_first,
  input  logic        el_second,
  input  logic [21:0] dmrs_q,
  input  logic [21:0] dmrs_nzc,
  input  logic [1:0]  dmrs_table_mode,
  input  logic [45:0] dmrs_recip,
  input  logic [31:0] dmrs_cs,
  input  logic [11:0] table_phase
);

  logic checking;

  formal_environment u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  logic        table_sel [2];
  logic [4:0]  table_index [2];
  logic        r_valid [2];
  logic [15:0] r_cos [2];
  logic [15:0] r_sin [2];
  logic        busy [2];

  dmrs_gen u_original (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .el_valid (el_valid), .el_first (el_first),
    .el_second (el_second), .dmrs_q (dmrs_q), .dmrs_nzc (dmrs_nzc), .dmrs_table_mode (dmrs_table_mode),
    .dmrs_recip (dmrs_recip), .dmrs_cs (dmrs_cs), .table_sel (table_sel[0]),
    .table_index (table_index[0]), .table_phase (table_phase), .r_valid (r_valid[0]),
    .r_cos (r_cos[0]), .r_sin (r_sin[0]), .busy (busy[0])
  );

  dmrs_gen_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .el_valid (el_valid), .el_first (el_first),
    .el_second (el_second), .dmrs_q (dmrs_q), .dmrs_nzc (dmrs_nzc), .dmrs_table_mode (dmrs_table_mode),
    .dmrs_recip (dmrs_recip), .dmrs_cs (dmrs_cs), .table_sel (table_sel[1]),
    .table_index (table_index[1]), .table_phase (table_phase), .r_valid (r_valid[1]),
    .r_cos (r_cos[1]), .r_sin (r_sin[1]), .busy (busy[1])
  );

  // busy drives only the unit's own clock gate, and the despreader loads the sine and cosine
  // only with r_valid
  always @* begin
    assert (table_sel[0] == table_sel[1]);
    assert (table_index[0] == table_index[1]);
    assert (r_valid[0] == r_valid[1]);
    if (r_valid[0]) begin
      assert (r_cos[0] == r_cos[1] && r_sin[0] == r_sin[1]);
    end
`ifdef WRONG
    if (checking) begin
      assert (busy[0] == busy[1]);
    end
`endif
  end

  // the mutant's count runs 4 above the original's once the mutant's gate has clocked a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n && (u_mutant.clock_enable || !u_mutant.u_clock_gate.rst_n_q || test_mode)) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants that close the induction
`ifndef WRONG
  logic [4:0] in_sincos;

  always_comb begin
    in_sincos = '0;
    for (int k = 0; k < 18; k++) begin
      in_sincos += 5'(u_original.u_sincos.valid_pipe[k]);
    end
  end

  always @* begin
    assert (u_original.u_clock_gate.rst_n_q == u_mutant.u_clock_gate.rst_n_q);
    assert (u_original.outstanding == in_sincos);
    assert (u_mutant.outstanding == u_original.outstanding + (reset_seen ? 5'd4 : 5'd0));
    assert (u_original.u_sincos.valid_pipe == u_mutant.u_sincos.valid_pipe);
    assert ({u_original.wrap_pending, u_original.s1_valid, u_original.s2_valid, u_original.s3_valid}
            == {u_mutant.wrap_pending, u_mutant.s1_valid, u_mutant.s2_valid, u_mutant.s3_valid});
    assert ({u_original.t_sum, u_original.t_wrap, u_original.u_sum, u_original.u_wrap,
             u_original.t_state, u_original.u_state, u_original.cs_state, u_original.n_state}
            == {u_mutant.t_sum, u_mutant.t_wrap, u_mutant.u_sum, u_mutant.u_wrap,
             u_mutant.t_state, u_mutant.u_state, u_mutant.cs_state, u_mutant.n_state});
    assert ({u_original.s1_t, u_original.s1_cs, u_original.s1_table, u_original.s1_second,
             u_original.table_index}
            == {u_mutant.s1_t, u_mutant.s1_cs, u_mutant.s1_table, u_mutant.s1_second,
             u_mutant.table_index});
    if (u_original.s2_valid) begin
      assert ({u_original.s2_sum, u_original.s2_carry, u_original.s2_cs, u_original.s2_table,
               u_original.s2_phase}
              == {u_mutant.s2_sum, u_mutant.s2_carry, u_mutant.s2_cs, u_mutant.s2_table,
               u_mutant.s2_phase});
    end
    if (u_original.s3_valid) begin
      assert ({u_original.s3_sum, u_original.s3_carry, u_original.s3_round, u_original.s3_cs,
               u_original.s3_table, u_original.s3_phase}
              == {u_mutant.s3_sum, u_mutant.s3_carry, u_mutant.s3_round, u_mutant.s3_cs,
               u_mutant.s3_table, u_mutant.s3_phase});
    end
    if (u_original.u_sincos.valid_pipe[0]) begin
      assert (u_original.u_sincos.phase_in == u_mutant.u_sincos.phase_in);
    end
    if (u_original.u_sincos.valid_pipe[16]) begin
      assert ({u_original.u_sincos.quadrant_last, u_original.u_sincos.x_plus, u_original.u_sincos.x_minus,
               u_original.u_sincos.y_plus, u_original.u_sincos.y_minus}
              == {u_mutant.u_sincos.quadrant_last, u_mutant.u_sincos.x_plus, u_mutant.u_sincos.x_minus,
               u_mutant.u_sincos.y_plus, u_mutant.u_sincos.y_minus});
    end
    if (u_original.u_sincos.valid_pipe[17]) begin
      assert ({u_original.u_sincos.cos_out, u_original.u_sincos.sin_out}
              == {u_mutant.u_sincos.cos_out, u_mutant.u_sincos.sin_out});
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_stage
    always @* begin
      if (u_original.u_sincos.valid_pipe[i + 1]) begin
        assert ({u_original.u_sincos.x_stage[i], u_original.u_sincos.y_stage[i],
                 u_original.u_sincos.z_stage[i], u_original.u_sincos.quadrant_stage[i]}
                == {u_mutant.u_sincos.x_stage[i], u_mutant.u_sincos.y_stage[i],
                 u_mutant.u_sincos.z_stage[i], u_mutant.u_sincos.quadrant_stage[i]});
      end
    end
  end
`endif

endmodule

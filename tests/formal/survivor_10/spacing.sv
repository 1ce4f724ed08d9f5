module spacing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             el_valid,
  input  logic             el_first,
  input  logic             el_second,
  input  logic [1:0][10:0] dmrs_q,
  input  logic [1:0][10:0] dmrs_nzc,
  input  logic [1:0]       dmrs_table_mode,
  input  logic [1:0][22:0] dmrs_recip,
  input  logic [1:0][15:0] dmrs_cs,
  input  logic [11:0]      table_phase
);

  logic checking;

  formal_environment u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  logic        table_sel;
  logic [4:0]  table_index;
  logic        r_valid;
  logic [15:0] r_cos;
  logic [15:0] r_sin;
  logic        busy;

  dmrs_gen u_dmrs_gen (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .el_valid (el_valid), .el_first (el_first),
    .el_second (el_second), .dmrs_q (dmrs_q), .dmrs_nzc (dmrs_nzc), .dmrs_table_mode (dmrs_table_mode),
    .dmrs_recip (dmrs_recip), .dmrs_cs (dmrs_cs), .table_sel (table_sel), .table_index (table_index),
    .table_phase (table_phase), .r_valid (r_valid), .r_cos (r_cos), .r_sin (r_sin), .busy (busy)
  );

  // elements two cycles apart or more give points two cycles apart or more
  logic el_valid_before = 1'b0;
  logic r_valid_before = 1'b0;

  always_ff @(posedge clk) begin
    el_valid_before <= el_valid;
    r_valid_before <= r_valid;
  end

  always @* begin
`ifndef WRONG
    assume (!(el_valid && el_valid_before));
`endif
    assert (!(r_valid && r_valid_before));
  end

  // invariants that close the induction: the valid bits from stage 1 to the sine and cosine output
  // form one shift register with no two neighbours set, and the gate is open while it holds one
`ifndef WRONG
  logic [20:0] stages;
  logic [4:0]  in_sincos;

  assign stages = {u_dmrs_gen.u_sincos.valid_pipe, u_dmrs_gen.s3_valid, u_dmrs_gen.s2_valid,
                   u_dmrs_gen.s1_valid};

  always_comb begin
    in_sincos = '0;
    for (int k = 0; k < 18; k++) begin
      in_sincos += 5'(u_dmrs_gen.u_sincos.valid_pipe[k]);
    end
  end

  always @* begin
    assert (u_dmrs_gen.outstanding == in_sincos);
    assert (!(stages[0] && !el_valid_before));
    for (int k = 0; k < 20; k++) begin
      assert (!(stages[k] && stages[k + 1]));
    end
  end
`endif

endmodule

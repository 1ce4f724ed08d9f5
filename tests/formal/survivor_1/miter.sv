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


  formal_environment u_environment (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // functional mode (Interface, Test mode)
  always @* assume (!test_mode);

  logic        original_table_sel;
  logic        mutant_table_sel;
  logic [4:0]  original_table_index;
  logic [4:0]  mutant_table_index;
  logic        original_r_valid;
  logic        mutant_r_valid;
  logic [15:0] original_r_cos;
  logic [15:0] mutant_r_cos;
  logic [15:0] original_r_sin;
  logic [15:0] mutant_r_sin;
  logic        original_busy;
  logic        mutant_busy;

  dmrs_gen u_original (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .el_valid (el_valid), .el_first (el_first),
    .el_second (el_second), .dmrs_q (dmrs_q), .dmrs_nzc (dmrs_nzc), .dmrs_table_mode (dmrs_table_mode),
    .dmrs_recip (dmrs_recip), .dmrs_cs (dmrs_cs), .table_sel (original_table_sel),
    .table_index (original_table_index), .table_phase (table_phase), .r_valid (original_r_valid),
    .r_cos (original_r_cos), .r_sin (original_r_sin), .busy (original_busy)
  );

  dmrs_gen_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .el_valid (el_valid), .el_first (el_first),
    .el_second (el_second), .dmrs_q (dmrs_q), .dmrs_nzc (dmrs_nzc), .dmrs_table_mode (dmrs_table_mode),
    .dmrs_recip (dmrs_recip), .dmrs_cs (dmrs_cs), .table_sel (mutant_table_sel),
    .table_index (mutant_table_index), .table_phase (table_phase), .r_valid (mutant_r_valid),
    .r_cos (mutant_r_cos), .r_sin (mutant_r_sin), .busy (mutant_busy)
  );

  // busy drives only the unit's own clock gate, and the despreader loads the sine and cosine
  // only with r_valid
  always @* begin
    assert (original_table_sel == mutant_table_sel);
    assert (original_table_index == mutant_table_index);
    assert (original_r_valid == mutant_r_valid);
    if (original_r_valid) begin
      assert (original_r_cos == mutant_r_cos);
      assert (original_r_sin == mutant_r_sin);
    end
`ifdef WRONG
    assert (original_busy == mutant_busy);
`endif
  end

endmodule

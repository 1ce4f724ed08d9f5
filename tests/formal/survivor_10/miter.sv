module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        el_valid,
  input  logic [31:0] el_data,
  input  logic        el_first,
  input  logic        el_last,
  input  logic        el_second,
  input  logic        r_valid,
  input  logic [15:0] r_cos,
  input  logic [15:0] r_sin
);

  logic checking;

  formal_environment u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  // the sequence generator keeps the element spacing of two cycles or more
  logic r_valid_before = 1'b0;

  always_ff @(posedge clk) begin
    r_valid_before <= r_valid;
  end

`ifndef WRONG
  always @* begin
    assume (!(r_valid && r_valid_before));
  end
`endif

  logic        zs_valid [2];
  logic        zs_start [2];
  logic        zs_second [2];
  logic        zs_last [2];
  logic [31:0] zs_data [2];
  logic        zs_start_early [2];
  logic        busy [2];

  despread u_original (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .el_valid (el_valid), .el_data (el_data),
    .el_first (el_first), .el_last (el_last), .el_second (el_second), .r_valid (r_valid), .r_cos (r_cos),
    .r_sin (r_sin), .zs_valid (zs_valid[0]), .zs_start (zs_start[0]), .zs_second (zs_second[0]),
    .zs_last (zs_last[0]), .zs_data (zs_data[0]), .zs_start_early (zs_start_early[0]), .busy (busy[0])
  );

  despread_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .el_valid (el_valid), .el_data (el_data),
    .el_first (el_first), .el_last (el_last), .el_second (el_second), .r_valid (r_valid), .r_cos (r_cos),
    .r_sin (r_sin), .zs_valid (zs_valid[1]), .zs_start (zs_start[1]), .zs_second (zs_second[1]),
    .zs_last (zs_last[1]), .zs_data (zs_data[1]), .zs_start_early (zs_start_early[1]), .busy (busy[1])
  );

  // every output in every cycle
  always @* begin
    assert (zs_valid[0] == zs_valid[1]);
    assert (zs_start[0] == zs_start[1]);
    assert (zs_second[0] == zs_second[1]);
    assert (zs_last[0] == zs_last[1]);
    assert (zs_data[0] == zs_data[1]);
    assert (zs_start_early[0] == zs_start_early[1]);
    assert (busy[0] == busy[1]);
  end

`ifdef REACH
  // a last element that leaves both versions, with another element two cycles behind it
  logic r_valid_spaced = 1'b0;

  always_ff @(posedge clk) begin
    if (checking && r_valid && !r_valid_before && u_original.x_phase1) begin
      r_valid_spaced <= 1'b1;
    end
  end

  always @* begin
    cover (checking && r_valid_spaced && zs_valid[0] && zs_last[0] && zs_last[1]);
  end
`endif

  // invariants that close the induction
`ifndef WRONG
  always @* begin
    assert (u_original.u_clock_gate.rst_n_q == u_mutant.u_clock_gate.rst_n_q);
    assert (u_original.write_pointer < 4'd11 && u_original.read_pointer < 4'd11);
    assert ({u_original.write_pointer, u_original.read_pointer, u_original.queue_count}
            == {u_mutant.write_pointer, u_mutant.read_pointer, u_mutant.queue_count});
    assert ({u_original.x_phase0, u_original.x_phase1, u_original.t_valid, u_original.h_valid}
            == {u_mutant.x_phase0, u_mutant.x_phase1, u_mutant.t_valid, u_mutant.h_valid});
    assert ({u_original.a0, u_original.a1, u_original.b0, u_original.b1, u_original.sin_negated,
             u_original.x_first, u_original.x_second}
            == {u_mutant.a0, u_mutant.a1, u_mutant.b0, u_mutant.b1, u_mutant.sin_negated,
             u_mutant.x_first, u_mutant.x_second});
    assert ({u_original.t_rows[0], u_original.t_rows[1], u_original.t_rows[2], u_original.t_rows[3],
             u_original.t_phase1, u_original.t_first, u_original.t_second}
            == {u_mutant.t_rows[0], u_mutant.t_rows[1], u_mutant.t_rows[2], u_mutant.t_rows[3],
             u_mutant.t_phase1, u_mutant.t_first, u_mutant.t_second});
    assert ({u_original.h_middle, u_original.h_sum, u_original.h_carry, u_original.h_round,
             u_original.h_phase1, u_original.h_first, u_original.h_second, u_original.zi_hold}
            == {u_mutant.h_middle, u_mutant.h_sum, u_mutant.h_carry, u_mutant.h_round,
             u_mutant.h_phase1, u_mutant.h_first, u_mutant.h_second, u_mutant.zi_hold});

    // a loaded x_last is read inverted in the next cycle and right in the cycle after
    assert (!(u_original.x_phase0 && u_original.x_phase1));
    if (u_original.x_phase0) begin
      assert (r_valid_before);
      assert (u_mutant.x_last == u_original.x_last);
    end
    if (u_original.x_phase1) begin
      assert (u_mutant.x_last == !u_original.x_last);
    end
    if (u_original.t_phase1) begin
      assert (u_mutant.t_last == u_original.t_last);
    end
    if (u_original.h_phase1) begin
      assert (u_mutant.h_last == u_original.h_last);
    end
  end

  for (genvar i = 0; i < 11; i++) begin : g_queue
    always @* begin
      assert (u_original.queue_data[i] == u_mutant.queue_data[i]);
      assert (u_original.queue_flags[i] == u_mutant.queue_flags[i]);
    end
  end
`endif

endmodule

module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         em_valid,
  input  logic [31:0]  em_data,
  input  logic         em_sym_start,
  input  logic         em_sym_end,
  input  logic         em_slot_end,
  input  logic         em_store,
  input  logic         em_table,
  input  logic         emis_rd_valid,
  input  logic         emis_rd_table,
  input  logic [6:0]   emis_rd_addr
);

  logic checking;

  formal_environment u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  logic         emis_rd_ready [2];
  logic         emis_rd_data_valid [2];
  logic [127:0] emis_rd_data [2];

  emis_acc u_original (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .em_valid (em_valid), .em_data (em_data),
    .em_sym_start (em_sym_start), .em_sym_end (em_sym_end), .em_slot_end (em_slot_end),
    .em_store (em_store), .em_table (em_table), .emis_rd_valid (emis_rd_valid),
    .emis_rd_ready (emis_rd_ready[0]), .emis_rd_table (emis_rd_table), .emis_rd_addr (emis_rd_addr),
    .emis_rd_data_valid (emis_rd_data_valid[0]), .emis_rd_data (emis_rd_data[0])
  );

  emis_acc_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .em_valid (em_valid), .em_data (em_data),
    .em_sym_start (em_sym_start), .em_sym_end (em_sym_end), .em_slot_end (em_slot_end),
    .em_store (em_store), .em_table (em_table), .emis_rd_valid (emis_rd_valid),
    .emis_rd_ready (emis_rd_ready[1]), .emis_rd_table (emis_rd_table), .emis_rd_addr (emis_rd_addr),
    .emis_rd_data_valid (emis_rd_data_valid[1]), .emis_rd_data (emis_rd_data[1])
  );

  // a reset returns every core unit to idle (Interface, Resets), so the read requests are low from a
  // reset's second cycle on
  logic reset_before;

  assign reset_before = !u_original.u_clock_gate.rst_n_q;

  always @* begin
    if (!rst_n && reset_before) begin
      assume (!emis_rd_valid);
    end
  end

  // the macro is cut out of both copies: its pins are compared while it is enabled, so both copies
  // read the same word
  always @* assume (u_original.mem_rdata == u_mutant.mem_rdata);

  always @* begin
    if (rst_n) begin
      assert (emis_rd_ready[0] == emis_rd_ready[1]);
    end
    assert (emis_rd_data_valid[0] == emis_rd_data_valid[1]);
    assert (emis_rd_data[0] == emis_rd_data[1]);
    assert (u_original.mem_ce == u_mutant.mem_ce);
    if (u_original.mem_ce) begin
      assert (u_original.mem_we == u_mutant.mem_we && u_original.mem_addr == u_mutant.mem_addr
              && u_original.mem_wdata == u_mutant.mem_wdata);
    end
`ifdef WRONG
    if (checking) begin
      assert (u_original.store_busy == u_mutant.store_busy);
    end
`endif
  end

  // invariants that close the induction: registers loaded under a valid bit or a state that opens
  // the gate are equal, data copied in every cycle is equal while its valid bit is set, and the
  // position counters and open tables, which the mutant may reset a cycle early, are equal but in
  // the cycles after a reset's first, as is what the first stage takes from them while it is empty
`ifndef WRONG
  always @* begin
    assert (u_original.u_clock_gate.rst_n_q == u_mutant.u_clock_gate.rst_n_q);
    if (!reset_before) begin
      assert (u_environment.low_cycles == 4'd0);
    end
    assert (u_original.east_valid == u_mutant.east_valid);
    assert ({u_original.u_sum.e1_valid, u_original.u_sum.e2_valid, u_original.u_sum.e3_done,
             u_original.u_sum.e4_valid, u_original.u_sum.rb_valid}
            == {u_mutant.u_sum.e1_valid, u_mutant.u_sum.e2_valid, u_mutant.u_sum.e3_done,
             u_mutant.u_sum.e4_valid, u_mutant.u_sum.rb_valid});
    if (!reset_before) begin
      assert ({u_original.u_sum.subcarrier, u_original.u_sum.field, u_original.u_sum.word,
               u_original.u_store.table_open}
              == {u_mutant.u_sum.subcarrier, u_mutant.u_sum.field, u_mutant.u_sum.word,
               u_mutant.u_store.table_open});
    end
    assert ({u_original.u_sum.e1_i, u_original.u_sum.e1_q, u_original.u_sum.e1_slot_end,
             u_original.u_sum.e1_store, u_original.u_sum.e1_table}
            == {u_mutant.u_sum.e1_i, u_mutant.u_sum.e1_q, u_mutant.u_sum.e1_slot_end,
             u_mutant.u_sum.e1_store, u_mutant.u_sum.e1_table});
    if (u_original.u_sum.e1_valid) begin
      assert ({u_original.u_sum.e1_first, u_original.u_sum.e1_last, u_original.u_sum.e1_field,
               u_original.u_sum.e1_word, u_original.u_sum.e1_close}
              == {u_mutant.u_sum.e1_first, u_mutant.u_sum.e1_last, u_mutant.u_sum.e1_field,
               u_mutant.u_sum.e1_word, u_mutant.u_sum.e1_close});
    end
    for (int v = 0; v < 4; v++) begin
      assert (u_original.u_sum.e2_rows[v] == u_mutant.u_sum.e2_rows[v]);
    end
    assert ({u_original.u_sum.e2_first, u_original.u_sum.e2_last, u_original.u_sum.e2_field,
             u_original.u_sum.e2_word, u_original.u_sum.e2_close, u_original.u_sum.e2_slot_end,
             u_original.u_sum.e2_store, u_original.u_sum.e2_table}
            == {u_mutant.u_sum.e2_first, u_mutant.u_sum.e2_last, u_mutant.u_sum.e2_field,
             u_mutant.u_sum.e2_word, u_mutant.u_sum.e2_close, u_mutant.u_sum.e2_slot_end,
             u_mutant.u_sum.e2_store, u_mutant.u_sum.e2_table});
    assert ({u_original.u_sum.e3_sum, u_original.u_sum.e3_carry, u_original.u_sum.e3_field,
             u_original.u_sum.e3_word, u_original.u_sum.e3_close, u_original.u_sum.e3_slot_end,
             u_original.u_sum.e3_store, u_original.u_sum.e3_table}
            == {u_mutant.u_sum.e3_sum, u_mutant.u_sum.e3_carry, u_mutant.u_sum.e3_field,
             u_mutant.u_sum.e3_word, u_mutant.u_sum.e3_close, u_mutant.u_sum.e3_slot_end,
             u_mutant.u_sum.e3_store, u_mutant.u_sum.e3_table});
    assert ({u_original.u_sum.e4_low, u_original.u_sum.e4_carry, u_original.u_sum.e4_sum_high,
             u_original.u_sum.e4_carry_high, u_original.u_sum.e4_field, u_original.u_sum.e4_word,
             u_original.u_sum.e4_close, u_original.u_sum.e4_slot_end, u_original.u_sum.e4_store,
             u_original.u_sum.e4_table}
            == {u_mutant.u_sum.e4_low, u_mutant.u_sum.e4_carry, u_mutant.u_sum.e4_sum_high,
             u_mutant.u_sum.e4_carry_high, u_mutant.u_sum.e4_field, u_mutant.u_sum.e4_word,
             u_mutant.u_sum.e4_close, u_mutant.u_sum.e4_slot_end, u_mutant.u_sum.e4_store,
             u_mutant.u_sum.e4_table});
    assert ({u_original.sum_value, u_original.sum_field, u_original.sum_word, u_original.sum_close,
             u_original.sum_slot_end, u_original.sum_store, u_original.sum_table}
            == {u_mutant.sum_value, u_mutant.sum_field, u_mutant.sum_word, u_mutant.sum_close,
             u_mutant.sum_slot_end, u_mutant.sum_store, u_mutant.sum_table});
    for (int k = 0; k < 2; k++) begin
      if (u_original.east_valid[k]) begin
        assert ({u_original.east_sum[k], u_original.east_field[k], u_original.east_word[k],
                 u_original.east_close[k], u_original.east_slot_end[k], u_original.east_store[k],
                 u_original.east_table[k]}
                == {u_mutant.east_sum[k], u_mutant.east_field[k], u_mutant.east_word[k],
                 u_mutant.east_close[k], u_mutant.east_slot_end[k], u_mutant.east_store[k],
                 u_mutant.east_table[k]});
      end
    end
    assert ({u_original.u_store.state,
             u_original.u_store.emis_rd_data_valid, u_original.u_store.sum, u_original.u_store.field,
             u_original.u_store.word_address, u_original.u_store.close, u_original.u_store.slot_end,
             u_original.u_store.table_select, u_original.u_store.carry, u_original.u_store.operand,
             u_original.u_store.result_low, u_original.u_store.result_middle}
            == {u_mutant.u_store.state,
             u_mutant.u_store.emis_rd_data_valid, u_mutant.u_store.sum, u_mutant.u_store.field,
             u_mutant.u_store.word_address, u_mutant.u_store.close, u_mutant.u_store.slot_end,
             u_mutant.u_store.table_select, u_mutant.u_store.carry, u_mutant.u_store.operand,
             u_mutant.u_store.result_low, u_mutant.u_store.result_middle});
    for (int f = 0; f < 3; f++) begin
      assert (u_original.u_store.fields[f] == u_mutant.u_store.fields[f]);
    end
  end
`endif

endmodule

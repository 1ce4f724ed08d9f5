module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] cfg_m,
  input  logic [15:0] cfg_radix,
  input  logic [3:0]  cfg_passes,
  input  logic [15:0] cfg_tag,
  input  logic        issue_slot,
  input  logic        out_ready,
  input  logic [63:0] shared_word,
  input  logic [63:0] original_word,
  input  logic [63:0] mutant_word
);

  // one step a clock edge of the unit: its gate is open in a reset from the reset's second cycle
  // (IDFT, Reset and clock gating), and a reset lasts four cycles or more (Interface, Resets), so
  // the unit sees two reset edges or more
  formal_environment #(
    .RESET_CYCLES (2)
  ) u_environment (
    .clk   (clk),
    .rst_n (rst_n)
  );

  logic        active [2];
  logic        finished [2];
  logic [8:0]  rows_done [2];
  logic        read_valid [2];
  logic [2:0]  read_bank [2];
  logic [7:0]  read_row [2];
  logic [2:0]  data_bank [2];
  logic [63:0] read_word [2];
  logic        out_valid [2];
  logic [31:0] out_data [2];
  logic [11:0] out_index [2];
  logic        out_last [2];
  logic [15:0] out_tag [2];

  idft_unload u_original (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_m (cfg_m), .cfg_radix (cfg_radix),
    .cfg_passes (cfg_passes), .cfg_tag (cfg_tag), .active (active[0]), .finished (finished[0]),
    .rows_done (rows_done[0]), .issue_slot (issue_slot), .read_valid (read_valid[0]),
    .read_bank (read_bank[0]), .read_row (read_row[0]), .data_bank (data_bank[0]),
    .read_word (read_word[0]), .out_valid (out_valid[0]), .out_data (out_data[0]),
    .out_index (out_index[0]), .out_last (out_last[0]), .out_tag (out_tag[0]), .out_ready (out_ready)
  );

  idft_unload_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_m (cfg_m), .cfg_radix (cfg_radix),
    .cfg_passes (cfg_passes), .cfg_tag (cfg_tag), .active (active[1]), .finished (finished[1]),
    .rows_done (rows_done[1]), .issue_slot (issue_slot), .read_valid (read_valid[1]),
    .read_bank (read_bank[1]), .read_row (read_row[1]), .data_bank (data_bank[1]),
    .read_word (read_word[1]), .out_valid (out_valid[1]), .out_data (out_data[1]),
    .out_index (out_index[1]), .out_last (out_last[1]), .out_tag (out_tag[1]), .out_ready (out_ready)
  );

  // bank output registers: a read loads the bank's register, and the two copies get the same word
  // only when they read the same row of the same bank in the same cycle
  logic [63:0] bank_out [2][8];
  logic        same_read;
  logic [63:0] own_word [2];

  assign own_word[0] = original_word;
  assign own_word[1] = mutant_word;
  assign same_read = read_valid[0] && read_valid[1] && read_bank[0] == read_bank[1]
                     && read_row[0] == read_row[1];

  for (genvar c = 0; c < 2; c++) begin : g_bank
    always_ff @(posedge clk) begin
      if (read_valid[c]) begin
        bank_out[c][read_bank[c]] <= same_read ? shared_word : own_word[c];
      end
    end

    assign read_word[c] = bank_out[c][data_bank[c]];
  end

  // every output but the bank read, which the model above takes
  always @* begin
    assert (active[0] == active[1] && finished[0] == finished[1] && rows_done[0] == rows_done[1]);
    assert (out_valid[0] == out_valid[1] && out_data[0] == out_data[1] && out_index[0] == out_index[1]
            && out_last[0] == out_last[1] && out_tag[0] == out_tag[1]);
    assert (read_bank[0] == read_bank[1] && read_row[0] == read_row[1]);
`ifdef WRONG
    assert (read_valid[0] == read_valid[1]);
`endif
  end

  // invariants that close the induction: the mutant's read_valid differs only after the first
  // edge of a reset, when the next edge is a reset edge too, and the bank that a returning read
  // selects holds the same word in both copies
`ifndef WRONG
  always @* begin
    if (read_valid[0] != read_valid[1]) begin
      assert (u_environment.low_cycles == 4'd1 && !active[0] && !u_original.returning);
    end
    if (u_original.returning) begin
      assert (data_bank[0] == data_bank[1]);
      assert (read_word[0] == read_word[1]);
    end
    assert ({u_original.issued_all, u_original.returning, u_original.return_low,
             u_original.return_high, u_original.return_last, u_original.head, u_original.tail,
             u_original.count}
            == {u_mutant.issued_all, u_mutant.returning, u_mutant.return_low,
             u_mutant.return_high, u_mutant.return_last, u_mutant.head, u_mutant.tail,
             u_mutant.count});
    for (int e = 0; e < 4; e++) begin
      assert (u_original.fifo[e] == u_mutant.fifo[e]);
    end
    assert ({u_original.u_storage.ready, u_original.u_storage.setup, u_original.u_storage.passes,
             u_original.u_storage.usize, u_original.u_storage.rotate, u_original.u_storage.half,
             u_original.u_storage.u, u_original.u_storage.index_u}
            == {u_mutant.u_storage.ready, u_mutant.u_storage.setup, u_mutant.u_storage.passes,
             u_mutant.u_storage.usize, u_mutant.u_storage.rotate, u_mutant.u_storage.half,
             u_mutant.u_storage.u, u_mutant.u_storage.index_u});
    for (int k = 0; k < 7; k++) begin
      assert (u_original.u_storage.digit_radix[k] == u_mutant.u_storage.digit_radix[k]);
      assert (u_original.u_storage.digit_value[k] == u_mutant.u_storage.digit_value[k]);
    end
    for (int k = 0; k < 8; k++) begin
      assert (u_original.u_storage.upper[k] == u_mutant.u_storage.upper[k]);
    end
  end
`endif

endmodule

module closed (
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
  logic running;

  assign running = checking && rst_n;

  formal_environment u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  emis_acc u_emis_acc (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .em_valid (em_valid), .em_data (em_data),
    .em_sym_start (em_sym_start), .em_sym_end (em_sym_end), .em_slot_end (em_slot_end),
    .em_store (em_store), .em_table (em_table), .emis_rd_valid (emis_rd_valid),
    .emis_rd_table (emis_rd_table), .emis_rd_addr (emis_rd_addr)
  );

  // nets of emis_acc, tied to these wires after flattening
  logic        sum_valid;
  logic [34:0] sum_value;
  logic [1:0]  sum_field;
  logic [6:0]  sum_word;
  logic        sum_close;
  logic        sum_slot_end;
  logic        sum_store;
  logic        sum_table;
  logic [1:0]  east_valid;
  logic [34:0] east0_sum;
  logic [34:0] east1_sum;
  logic [1:0]  east0_field;
  logic [1:0]  east1_field;
  logic [6:0]  east0_word;
  logic [6:0]  east1_word;
  logic [1:0]  east_close;
  logic [1:0]  east_slot_end;
  logic [1:0]  east_store;
  logic [1:0]  east_table;

  // invariants that close the induction: each stage on the way east copies the one before
  // while no sum passes
  always @* begin
    if (running) begin
      if (!sum_valid) begin
        assert ({east0_sum, east0_field, east0_word, east_close[0], east_slot_end[0], east_store[0],
                 east_table[0]} == {sum_value, sum_field, sum_word, sum_close, sum_slot_end, sum_store,
                 sum_table});
      end
      if (!east_valid[0]) begin
        assert ({east1_sum, east1_field, east1_word, east_close[1], east_slot_end[1], east_store[1],
                 east_table[1]} == {east0_sum, east0_field, east0_word, east_close[0], east_slot_end[0],
                 east_store[0], east_table[0]});
      end
    end
  end

endmodule

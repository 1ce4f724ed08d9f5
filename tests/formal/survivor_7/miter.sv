module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        em_valid,
  input  logic [31:0] em_data,
  input  logic        em_sym_start,
  input  logic        em_sym_end,
  input  logic        em_slot_end,
  input  logic        em_store,
  input  logic        em_table,
  input  logic        emis_rd_valid,
  input  logic        emis_rd_table,
  input  logic [6:0]  emis_rd_addr
);


  formal_environment u_environment (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // functional mode (Interface, Test mode)
  always @* assume (!test_mode);

  logic         original_emis_rd_ready;
  logic         mutant_emis_rd_ready;
  logic         original_emis_rd_data_valid;
  logic         mutant_emis_rd_data_valid;
  logic [127:0] original_emis_rd_data;
  logic [127:0] mutant_emis_rd_data;

  emis_acc u_original (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .em_valid (em_valid), .em_data (em_data),
    .em_sym_start (em_sym_start), .em_sym_end (em_sym_end), .em_slot_end (em_slot_end),
    .em_store (em_store), .em_table (em_table), .emis_rd_valid (emis_rd_valid),
    .emis_rd_ready (original_emis_rd_ready), .emis_rd_table (emis_rd_table), .emis_rd_addr (emis_rd_addr),
    .emis_rd_data_valid (original_emis_rd_data_valid), .emis_rd_data (original_emis_rd_data)
  );

  emis_acc_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .em_valid (em_valid), .em_data (em_data),
    .em_sym_start (em_sym_start), .em_sym_end (em_sym_end), .em_slot_end (em_slot_end),
    .em_store (em_store), .em_table (em_table), .emis_rd_valid (emis_rd_valid),
    .emis_rd_ready (mutant_emis_rd_ready), .emis_rd_table (emis_rd_table), .emis_rd_addr (emis_rd_addr),
    .emis_rd_data_valid (mutant_emis_rd_data_valid), .emis_rd_data (mutant_emis_rd_data)
  );

  // macro pins of both copies, tied to the units' nets after flattening; the macro itself is cut
  // out and both copies read its one output
  logic         original_mem_ce;
  logic         mutant_mem_ce;
  logic         original_mem_we;
  logic         mutant_mem_we;
  logic [7:0]   original_mem_addr;
  logic [7:0]   mutant_mem_addr;
  logic [127:0] original_mem_wdata;
  logic [127:0] mutant_mem_wdata;
  logic         original_store_busy;
  logic         mutant_store_busy;

  always @* begin
    assert (original_emis_rd_ready == mutant_emis_rd_ready);
    assert (original_emis_rd_data_valid == mutant_emis_rd_data_valid);
    assert (original_emis_rd_data == mutant_emis_rd_data);
    assert (original_mem_ce == mutant_mem_ce);
    // a macro without chip enable ignores its other pins
    if (original_mem_ce) begin
      assert (original_mem_we == mutant_mem_we);
      assert (original_mem_addr == mutant_mem_addr);
      assert (original_mem_wdata == mutant_mem_wdata);
    end
`ifdef WRONG
    // the store's busy flag, which the mutant holds high
    assert (original_store_busy == mutant_store_busy);
`endif
  end

endmodule

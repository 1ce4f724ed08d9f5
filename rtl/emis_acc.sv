module emis_acc (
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
  output logic         emis_rd_ready,
  input  logic         emis_rd_table,
  input  logic [6:0]   emis_rd_addr,
  output logic         emis_rd_data_valid,
  output logic [127:0] emis_rd_data
);

  logic         gated_clk;
  logic         clock_enable;
  logic         sum_busy;
  logic         store_busy;

  // block sums leaving the front-end channel
  logic         sum_valid;
  logic [34:0]  sum_value;
  logic [1:0]   sum_field;
  logic [6:0]   sum_word;
  logic         sum_close;
  logic         sum_slot_end;
  logic         sum_store;
  logic         sum_table;

  // two pipeline stages on the way east
  logic [1:0]   east_valid;
  logic [34:0]  east_sum [2];
  logic [1:0]   east_field [2];
  logic [6:0]   east_word [2];
  logic [1:0]   east_close;
  logic [1:0]   east_slot_end;
  logic [1:0]   east_store;
  logic [1:0]   east_table;

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;

  assign clock_enable = em_valid | sum_busy | (east_valid != 2'b00) | store_busy
                        | emis_rd_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  emis_acc_sum u_sum (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .em_valid     (em_valid),
    .em_data      (em_data),
    .em_sym_start (em_sym_start),
    .em_sym_end   (em_sym_end),
    .em_slot_end  (em_slot_end),
    .em_store     (em_store),
    .em_table     (em_table),
    .rb_valid     (sum_valid),
    .rb_sum       (sum_value),
    .rb_field     (sum_field),
    .rb_word      (sum_word),
    .rb_close     (sum_close),
    .rb_slot_end  (sum_slot_end),
    .rb_store     (sum_store),
    .rb_table     (sum_table),
    .busy         (sum_busy)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      east_valid <= '0;
    end else begin
      east_valid <= {east_valid[0], sum_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    east_sum[0] <= sum_value;
    east_field[0] <= sum_field;
    east_word[0] <= sum_word;
    east_close[0] <= sum_close;
    east_slot_end[0] <= sum_slot_end;
    east_store[0] <= sum_store;
    east_table[0] <= sum_table;
    east_sum[1] <= east_sum[0];
    east_field[1] <= east_field[0];
    east_word[1] <= east_word[0];
    east_close[1] <= east_close[0];
    east_slot_end[1] <= east_slot_end[0];
    east_store[1] <= east_store[0];
    east_table[1] <= east_table[0];
  end

  emis_acc_store u_store (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .rb_valid           (east_valid[1]),
    .rb_sum             (east_sum[1]),
    .rb_field           (east_field[1]),
    .rb_word            (east_word[1]),
    .rb_close           (east_close[1]),
    .rb_slot_end        (east_slot_end[1]),
    .rb_store           (east_store[1]),
    .rb_table           (east_table[1]),
    .emis_rd_valid      (emis_rd_valid),
    .emis_rd_ready      (emis_rd_ready),
    .emis_rd_table      (emis_rd_table),
    .emis_rd_addr       (emis_rd_addr),
    .emis_rd_data_valid (emis_rd_data_valid),
    .emis_rd_data       (emis_rd_data),
    .mem_ce             (mem_ce),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_rdata          (mem_rdata),
    .busy               (store_busy)
  );

  sram_256x128 u_emis_mem (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

endmodule

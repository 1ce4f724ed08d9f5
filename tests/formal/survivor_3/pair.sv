module pair (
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
  input  logic [63:0] own_word_original,
  input  logic [63:0] own_word_mutant,
  output logic        differ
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

  // bank read data of each copy: a read loads the bank's output register, and the two copies
  // get the same word only when they read the same row of the same bank in the same cycle
  logic [63:0] bank_out [2][8];
  logic        same_read;
  logic [63:0] own_word [2];

  assign own_word[0] = own_word_original;
  assign own_word[1] = own_word_mutant;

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

  // every output of the unload apart from the bank read, which the model above takes
  assign differ = {active[0], finished[0], rows_done[0], out_valid[0], out_data[0], out_index[0],
                   out_last[0], out_tag[0]}
               != {active[1], finished[1], rows_done[1], out_valid[1], out_data[1], out_index[1],
                   out_last[1], out_tag[1]}
`ifdef WRONG
                 // the bank read pins, which differ in the reset
                 || {read_valid[0], read_bank[0], read_row[0]} != {read_valid[1], read_bank[1], read_row[1]}
`endif
                 ;

endmodule

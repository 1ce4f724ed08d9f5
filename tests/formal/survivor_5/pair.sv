module pair #(
  parameter int LANES = 4,
  parameter int CLASSES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] cfg_m,
  input  logic [15:0] cfg_radix,
  input  logic [3:0]  cfg_passes,
  input  logic [15:0] cfg_shift,
  input  logic [31:0] cfg_recip,
  output logic        original_busy,
  output logic        differ
);

  logic        busy [2];
  logic        done [2];
  logic        twiddle_valid [2];
  logic [23:0] twiddle_theta [2];
  logic [2:0]  twiddle_m [2];
  logic [23:0] twiddle_offset [2][LANES];
  logic [7:0]  bank_ce [2];
  logic [7:0]  bank_we [2];
  logic [7:0]  bank_row [2][8];
  logic [1:0]  write_pair [2][CLASSES];
  logic        write_last [2];
  logic        write_lane [2];
  logic [LANES/2-1:0] land_valid [2];
  logic [2:0]  land_bank [2][LANES/2];
  logic        land_first [2];
  logic        land_lane [2];
  logic        land_last [2];
  logic [1:0]  land_radix [2];
  logic [1:0]  land_shift [2];

  idft_sequencer #(.LANES (LANES), .CLASSES (CLASSES)) u_original (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_m (cfg_m), .cfg_radix (cfg_radix),
    .cfg_passes (cfg_passes), .cfg_shift (cfg_shift), .cfg_recip (cfg_recip),
    .busy (busy[0]), .done (done[0]), .twiddle_valid (twiddle_valid[0]),
    .twiddle_theta (twiddle_theta[0]), .twiddle_m (twiddle_m[0]), .twiddle_offset (twiddle_offset[0]),
    .bank_ce (bank_ce[0]), .bank_we (bank_we[0]), .bank_row (bank_row[0]), .write_pair (write_pair[0]),
    .write_last (write_last[0]), .write_lane (write_lane[0]), .land_valid (land_valid[0]),
    .land_bank (land_bank[0]), .land_first (land_first[0]), .land_lane (land_lane[0]),
    .land_last (land_last[0]), .land_radix (land_radix[0]), .land_shift (land_shift[0])
  );

  idft_sequencer_mutant #(.LANES (LANES), .CLASSES (CLASSES)) u_mutant (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_m (cfg_m), .cfg_radix (cfg_radix),
    .cfg_passes (cfg_passes), .cfg_shift (cfg_shift), .cfg_recip (cfg_recip),
    .busy (busy[1]), .done (done[1]), .twiddle_valid (twiddle_valid[1]),
    .twiddle_theta (twiddle_theta[1]), .twiddle_m (twiddle_m[1]), .twiddle_offset (twiddle_offset[1]),
    .bank_ce (bank_ce[1]), .bank_we (bank_we[1]), .bank_row (bank_row[1]), .write_pair (write_pair[1]),
    .write_last (write_last[1]), .write_lane (write_lane[1]), .land_valid (land_valid[1]),
    .land_bank (land_bank[1]), .land_first (land_first[1]), .land_lane (land_lane[1]),
    .land_last (land_last[1]), .land_radix (land_radix[1]), .land_shift (land_shift[1])
  );

  assign original_busy = busy[0];

  // every output of the pair in every step
  always_comb begin
    differ = busy[0] != busy[1] || done[0] != done[1] || twiddle_valid[0] != twiddle_valid[1]
          || twiddle_theta[0] != twiddle_theta[1] || twiddle_m[0] != twiddle_m[1]
          || bank_ce[0] != bank_ce[1] || bank_we[0] != bank_we[1]
          || write_last[0] != write_last[1] || write_lane[0] != write_lane[1]
          || land_valid[0] != land_valid[1] || land_first[0] != land_first[1]
          || land_lane[0] != land_lane[1] || land_last[0] != land_last[1]
          || land_radix[0] != land_radix[1] || land_shift[0] != land_shift[1];
    for (int l = 0; l < LANES; l++) begin
      differ |= twiddle_offset[0][l] != twiddle_offset[1][l];
    end
    for (int b = 0; b < 8; b++) begin
      differ |= bank_row[0][b] != bank_row[1][b];
    end
    for (int c = 0; c < CLASSES; c++) begin
      differ |= write_pair[0][c] != write_pair[1][c];
    end
    for (int q = 0; q < LANES / 2; q++) begin
      differ |= land_bank[0][q] != land_bank[1][q];
    end
  end

endmodule

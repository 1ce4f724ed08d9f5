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
  input  logic [63:0] own_word_original,
  input  logic [63:0] own_word_mutant
);

  logic differ;

  // the unit's clock is gated, but the gate is open while the reset is low from its second cycle
  // (IDFT, Reset and clock gating), and a reset lasts four cycles or more (Interface, Resets)
  formal_environment #(
    .RESET_CYCLES (2)
  ) u_environment (
    .clk   (clk),
    .rst_n (rst_n)
  );

  pair u_pair (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_m (cfg_m), .cfg_radix (cfg_radix),
    .cfg_passes (cfg_passes), .cfg_tag (cfg_tag), .issue_slot (issue_slot), .out_ready (out_ready),
    .shared_word (shared_word), .own_word_original (own_word_original),
    .own_word_mutant (own_word_mutant), .differ (differ)
  );

  always @* assert (!differ);

endmodule

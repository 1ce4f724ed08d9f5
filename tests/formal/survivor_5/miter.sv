module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] cfg_m,
  input  logic [15:0] cfg_radix,
  input  logic [3:0]  cfg_passes,
  input  logic [15:0] cfg_shift,
  input  logic [31:0] cfg_recip
);

  logic busy;
  logic differ;

  formal_environment #(
    .RESET_CYCLES (1)
  ) u_environment (
    .clk   (clk),
    .rst_n (rst_n)
  );

  pair u_pair (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_m (cfg_m), .cfg_radix (cfg_radix),
    .cfg_passes (cfg_passes), .cfg_shift (cfg_shift), .cfg_recip (cfg_recip),
    .original_busy (busy), .differ (differ)
  );

  // the size holds from the start until the transform ends, as the hold task proves inside idft
  logic [11:0] size_at_start;

  always_ff @(posedge clk) begin
    if (!busy) begin
      size_at_start <= cfg_m;
    end
  end

`ifndef WRONG
  always @* begin
    if (busy) begin
      assume (cfg_m == size_at_start);
    end
  end
`endif

  always @* assert (!differ);

endmodule

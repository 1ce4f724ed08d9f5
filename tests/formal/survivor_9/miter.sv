module miter (
  input  logic        clk,
  input  logic [32:0] a,
  input  logic [15:0] b,
  input  logic        negate,
  input  logic [16:0] free_carry
);

  // the P * H multiplier of one weight part, and its low adder in both versions
  logic [48:0] product_sum;
  logic [48:0] product_carry;
  logic [16:0] low_carry;
  logic [17:0] low_sum [2];

  chest_wide_mult #(.A_WIDTH(33), .WIDTH(49)) u_product (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .negate (negate),
    .sum    (product_sum),
    .carry  (product_carry)
  );

`ifdef WRONG
  assign low_carry = free_carry;
`else
  assign low_carry = product_carry[16:0];
`endif

  eq_add #(.WIDTH(17)) u_original (
    .a         (product_sum[16:0]),
    .b         (low_carry),
    .carry_in  (1'b0),
    .sum       (low_sum[0][16:0]),
    .carry_out (low_sum[0][17])
  );

  eq_add_mutant #(.WIDTH(17)) u_mutant (
    .a         (product_sum[16:0]),
    .b         (low_carry),
    .carry_in  (1'b0),
    .sum       (low_sum[1][16:0]),
    .carry_out (low_sum[1][17])
  );

  // bits 3:0 of the carry row are zero for every operand, so group 0 never carries into group 1
  always @* begin
    assert (low_sum[0] == low_sum[1]);
`ifndef WRONG
    assert (product_carry[3:0] == 4'd0);
    assert (u_original.group_carry[1] == 1'b0);
`endif
  end

endmodule

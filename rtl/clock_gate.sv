module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // local copy of the reset beside the cell, so that the reset tree stays out of the gating check
  logic rst_n_q;

  // keep each copy: synthesis would otherwise merge the copies of one clock into one flop
  (* keep *)
  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | !rst_n_q),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

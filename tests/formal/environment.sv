module formal_environment #(
  parameter int RESET_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);

  // one step a clock cycle, a reset at the start, and no reset shorter than RESET_CYCLES cycles
  logic       initial_step = 1'b1;
  logic [3:0] low_cycles = 4'd0;

  // checks start when the first reset ends
  logic released = 1'b0;

  assign checking = released || rst_n;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
    released <= checking;
    if (!rst_n) begin
      low_cycles <= (low_cycles == 4'd15) ? low_cycles : low_cycles + 4'd1;
    end else begin
      low_cycles <= 4'd0;
    end
  end

  always @* begin
    if (initial_step) begin
      assume (!rst_n);
    end else if (rst_n && low_cycles != 4'd0) begin
      assume (low_cycles >= RESET_CYCLES);
    end
  end

endmodule

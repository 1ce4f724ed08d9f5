module formal_environment #(
  parameter int WIDTH = 1,
  parameter int RESET_CYCLES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] stimulus,
  output logic             started
);

  // one step a clock phase; inputs, the synchronized reset among them, move only with a rising edge
  logic       initial_step = 1'b1;
  logic       clk_before;
  logic       rst_n_before;
  logic [WIDTH-1:0] stimulus_before;
  logic [3:0] low_edges = 4'd0;
  logic       reset_seen = 1'b0;
  logic       rising;

  assign rising = clk && !clk_before;

  always @($global_clock) begin
    initial_step <= 1'b0;
    clk_before <= clk;
    rst_n_before <= rst_n;
    stimulus_before <= stimulus;
    if (rising) begin
      if (!rst_n_before) begin
        low_edges <= (low_edges == 4'd15) ? low_edges : low_edges + 4'd1;
        reset_seen <= 1'b1;
      end else begin
        low_edges <= 4'd0;
      end
    end
  end

  // a reset counts the rising edges that sample it low, the edge of its release included
  logic [3:0] edges_at_release;
  assign edges_at_release = (low_edges == 4'd15) ? low_edges : low_edges + 4'd1;

  always @* begin
    if (initial_step) begin
      assume (!clk);
      assume (!rst_n);
    end else begin
      assume (clk != clk_before);
      if (!rising) begin
        assume (rst_n == rst_n_before);
        assume (stimulus == stimulus_before);
      end else if (rst_n && !rst_n_before) begin
        assume (edges_at_release >= RESET_CYCLES);
      end
    end
  end

  assign started = reset_seen;

endmodule

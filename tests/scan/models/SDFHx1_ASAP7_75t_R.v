`timescale 1ns/1ps
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  // the clock tree has no delay in this simulation, so QN changes 20 ps after the edge;
  // a flop whose clock passes more buffers would otherwise capture its neighbour's new value
  always @(posedge CLK)
    QN <= #0.02 (!D & !SE) | (!D & !SI) | (SE & !SI);
endmodule

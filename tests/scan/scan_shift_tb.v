`timescale 1ns/1ps
module scan_shift_tb;
  localparam CHAINS = 16;
  localparam MARGIN = 64;
  localparam DEPTH = 4096;
  localparam HALF_PERIOD = 5;

  reg clock = 0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] first_qn;
  wire [CHAINS-1:0] last_qn;
  integer reported [0:CHAINS-1];

  evm_slice dut (
    .clk_core(clock),
    .clk_reg(clock),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "chains.vh"

  reg sent [0:CHAINS*DEPTH-1];
  reg seen [0:CHAINS*DEPTH-1];
  reg [22:0] prbs [0:CHAINS-1];
  integer head_errors [0:CHAINS-1];
  integer tail_errors [0:CHAINS-1];
  integer chain, cycle, delay, errors, longest, window, cycles, measured, report_errors, passed;

  task next_bit;
    input integer index;
    begin
      prbs[index] = {prbs[index][21:0], prbs[index][22] ^ prbs[index][17]};
      sent[index*DEPTH + cycle] = prbs[index][0];
      scan_in[index] = prbs[index][0];
    end
  endtask

  function integer wrong_bits;
    input integer index;
    input integer length;
    integer k;
    begin
      wrong_bits = 0;
      for (k = length; k <= cycles; k = k + 1)
        if (seen[index*DEPTH + k] !== (sent[index*DEPTH + k - length] ^ length[0]))
          wrong_bits = wrong_bits + 1;
    end
  endfunction

  function aligned;
    input integer index;
    input integer length;
    integer k;
    begin
      aligned = 1;
      for (k = length; k <= cycles && aligned; k = k + 1)
        if (seen[index*DEPTH + k] !== (sent[index*DEPTH + k - length] ^ length[0]))
          aligned = 0;
    end
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (reported[chain] > longest)
        longest = reported[chain];
    window = longest + MARGIN;
    cycles = 2 * window;
    if (cycles >= DEPTH) begin
      $display("longest chain %0d exceeds the bench's depth", longest);
      $finish;
    end

    // pattern start, one seed per chain
    cycle = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      prbs[chain] = 23'h5a5a5 ^ (chain * 23'h13579) | 23'h1;
      head_errors[chain] = 0;
      tail_errors[chain] = 0;
      next_bit(chain);
    end
    #(4 * HALF_PERIOD);

    // shift
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      clock = 1;
      #HALF_PERIOD;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain*DEPTH + cycle] = scan_out[chain];
        if (first_qn[chain] !== !sent[chain*DEPTH + cycle - 1])
          head_errors[chain] = head_errors[chain] + 1;
        if (last_qn[chain] !== scan_out[chain])
          tail_errors[chain] = tail_errors[chain] + 1;
        next_bit(chain);
      end
      clock = 0;
      #HALF_PERIOD;
    end

    // length by the first delay that matches every bit
    passed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured = 0;
      for (delay = 1; delay <= window && measured == 0; delay = delay + 1)
        if (aligned(chain, delay))
          measured = delay;
      report_errors = wrong_bits(chain, reported[chain]);
      if (measured == reported[chain] && head_errors[chain] == 0 && tail_errors[chain] == 0) begin
        passed = passed + 1;
        $display("chain %2d  length %4d  report %4d  PASS", chain, measured, reported[chain]);
      end else if (measured == 0)
        $display("chain %2d  length none  report %4d  FAIL  %0d of %0d bits wrong at the report's length",
                 chain, reported[chain], report_errors, cycles - reported[chain] + 1);
      else if (measured != reported[chain])
        $display("chain %2d  length %4d  report %4d  FAIL  length differs from the report",
                 chain, measured, reported[chain]);
      else
        $display("chain %2d  length %4d  report %4d  FAIL  first flop wrong in %0d cycles, last flop in %0d",
                 chain, measured, reported[chain], head_errors[chain], tail_errors[chain]);
    end
    $display("chains passed %0d of %0d, %0d shift cycles", passed, CHAINS, cycles);
    $finish;
  end
endmodule

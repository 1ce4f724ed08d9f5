module idft_sequencer #(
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
  output logic        busy,
  output logic        done,

  // twiddle request, for the output whose word was read r + 1 cycles before
  output logic        twiddle_valid,
  output logic [23:0] twiddle_theta,
  output logic [2:0]  twiddle_m,
  output logic [23:0] twiddle_offset [LANES],

  // bank accesses of this cycle in the transforming buffer
  output logic [7:0]  bank_ce,
  output logic [7:0]  bank_we,
  output logic [7:0]  bank_row [8],
  output logic [1:0]  write_pair [CLASSES],
  output logic        write_last,
  output logic        write_lane,

  // read data landing in the lanes
  output logic [LANES/2-1:0] land_valid,
  output logic [2:0]         land_bank [LANES/2],
  output logic               land_first,
  output logic               land_lane,
  output logic               land_last,
  output logic [1:0]         land_radix,
  output logic [1:0]         land_shift
);

  localparam int PAIRS = LANES / 2;
  localparam int DEPTH = 12;
  localparam logic [2:0] PATTERN [8] = '{3'd0, 3'd1, 3'd4, 3'd5, 3'd2, 3'd3, 3'd6, 3'd7};
  localparam logic [2:0] MASK [3] = '{3'd0, 3'd4, 3'd1};

  // one read step: the words of all pairs follow from it
  typedef struct packed {
    logic [PAIRS-1:0] valid;
    logic             last;
    logic             first;
    logic [2:0]       place;
    logic [7:0]       row;
  } step_t;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    GAP
  } state_t;

  function automatic logic [31:0] times_radix(input logic [31:0] value, input logic [2:0] radix);
    case (radix)
      3'd2: return value << 1;
      3'd3: return value + (value << 1);
      3'd4: return value << 2;
      default: return value + (value << 2);
    endcase
  endfunction

  state_t     state;
  logic [3:0] count;
  logic [2:0] pass;
  logic [2:0] passes;

  // configuration of the transform
  logic [2:0] digit_radix [7];
  logic [1:0] pass_code [7];
  logic [1:0] pass_shift [7];
  logic [9:0] usize;
  logic [7:0] rows;
  logic       rotate;
  logic [9:0] uweight [8];

  // phase steps: of the pass, of each digit below the pass digit, and per lane
  logic [31:0] step;
  logic [31:0] digit_step;
  logic [23:0] step_table [1:5];
  logic [23:0] delta;

  logic [2:0] pass_digit;
  logic [2:0] radix_now;
  logic       last_pass;
  logic [3:0] latency;

  assign pass_digit = passes - 3'd1 - pass;
  assign radix_now = digit_radix[pass_digit];
  assign last_pass = (pass_digit == 3'd0);
  assign latency = last_pass ? 4'd12 : 4'd8 + 4'(radix_now);

  // walker over the butterflies of a pass
  logic [2:0]  digit_value [7];
  logic [6:0]  down;
  logic [9:0]  base;
  logic [2:0]  position;
  logic [23:0] theta;
  logic [23:0] theta_prev;
  logic [7:0]  row_base;
  logic [2:0]  tau;
  logic [2:0]  tail;

  // read position of each point of a butterfly
  logic [2:0] digit_now;

  always_comb begin
    digit_now = position;
    if (radix_now == 3'd5) begin
      case (position)
        3'd2: digit_now = 3'd4;
        3'd4: digit_now = 3'd2;
        default: digit_now = position;
      endcase
    end
  end

  // Gray walk over the digits other than the pass digit
  logic [6:0] movable;
  logic [2:0] moving;
  logic       any_move;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      movable[k] = 1'b0;
      if (k >= 1 && 3'(k) < passes && 3'(k) != pass_digit) begin
        movable[k] = down[k] ? (digit_value[k] != 3'd0) : (digit_value[k] != digit_radix[k] - 3'd1);
      end
    end
    moving = 3'd0;
    any_move = 1'b0;
    for (int k = 6; k >= 1; k--) begin
      if (movable[k]) begin
        moving = 3'(k);
        any_move = 1'b1;
      end
    end
  end

  // word of the current position
  logic [9:0] stride;
  logic [9:0] word_u;
  logic [1:0] digit_sum;

  assign stride = uweight[pass_digit];
  assign word_u = base + (digit_now[0] ? stride : 10'd0) + (digit_now[1] ? stride << 1 : 10'd0)
                + (digit_now[2] ? stride << 2 : 10'd0);

  always_comb begin
    digit_sum = (pass_digit >= 3'd2) ? digit_now[1:0] : 2'd0;
    for (int k = 2; k < 7; k++) begin
      digit_sum = digit_sum + digit_value[k][1:0];
    end
  end

  // step of this cycle
  step_t step_next;
  logic  finish;
  logic  pass_end;

  always_comb begin
    step_next = '0;
    finish = 1'b0;
    pass_end = 1'b0;
    if (last_pass) begin
      step_next.last = 1'b1;
      step_next.first = !tau[1];
      step_next.place = tau;
      step_next.row = row_base;
      for (int q = 0; q < PAIRS; q++) begin
        step_next.valid[q] = (row_base + 8'(q) < rows)
                           && (rotate || ({row_base + 8'(q), 2'b00} + 10'(PATTERN[tau][1:0] ^ MASK[q][1:0]) < usize));
      end
      pass_end = (tau == 3'd7) && (row_base + 8'(PAIRS) >= rows);
    end else begin
      step_next.first = (position == 3'd0);
      step_next.place = {1'b0, word_u[1:0] + (rotate ? digit_sum : 2'd0)};
      step_next.row = word_u[9:2];
      for (int q = 0; q < PAIRS; q++) begin
        step_next.valid[q] = (q < 2);
      end
      finish = (position == radix_now - 3'd1);
      pass_end = finish && !any_move;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      pass <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            count <= '0;
            pass <= '0;
          end
        end
        // digit weights and the phase steps of the first pass
        SETUP: begin
          count <= count + 4'd1;
          if (count == 4'd7) begin
            state <= RUN;
            count <= '0;
          end
        end
        RUN: begin
          if (pass_end) begin
            state <= GAP;
            count <= '0;
          end
        end
        // the next pass reads latency + 1 cycles after this pass's last read, and the
        // transform is done two cycles after the last write
        default: begin
          count <= count + 4'd1;
          if (last_pass) begin
            if (count == latency + 4'd1) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end else if (count == latency - 4'd1) begin
            state <= RUN;
            count <= '0;
            pass <= pass + 3'd1;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // configuration
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      passes <= cfg_passes[2:0];
      usize <= cfg_m[11:2];
      rows <= 8'((cfg_m[11:2] + 10'd3) >> 2);
      for (int p = 0; p < 7; p++) begin
        pass_code[p] <= cfg_radix[2*p +: 2];
        pass_shift[p] <= cfg_shift[2*p +: 2];
      end
      for (int k = 0; k < 7; k++) begin
        logic [3:0] p_index;
        p_index = cfg_passes - 4'd1 - 4'(k);
        digit_radix[k] <= 3'd2 + 3'(cfg_radix[2*p_index[2:0] +: 2]);
      end
      rotate <= (cfg_passes > 4'd1) && (cfg_radix[2*(cfg_passes - 4'd2) +: 2] == 2'd2);
      // the lowest digit's pass reads uweight[0] as its stride, which is zero; the top index of
      // the 3-bit digit count is written too, so that no word is left without a clock
      uweight[0] <= 10'd0;
      uweight[1] <= 10'd1;
      uweight[7] <= 10'd0;
    end
    if (state == SETUP && count >= 4'd1 && count <= 4'd5) begin
      uweight[3'(count) + 3'd1] <= 10'(times_radix(32'(uweight[3'(count)]), digit_radix[3'(count)]));
    end
  end

  // phase steps of a pass, worked out while the previous pass drains: the pass step, the
  // step of each lower digit as a multiple of it, and the lane spacing
  logic       table_phase;
  logic [3:0] table_count;

  assign table_phase = (state == SETUP) || (state == GAP && !last_pass);
  assign table_count = count;

  logic [31:0] product;

  assign product = times_radix(table_count == 4'd0 ? step : digit_step,
                               digit_radix[table_count == 4'd0 ? pass_digit : 3'(table_count - 4'd1)]);

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      step <= cfg_recip;
    end
    if (table_phase) begin
      if (table_count == 4'd0) begin
        if (state == GAP) begin
          step <= product;
        end
      end else if (table_count == 4'd1) begin
        digit_step <= step << 2;
      end else if (table_count <= 4'd6) begin
        step_table[3'(table_count - 4'd1)] <= digit_step[31:8];
        digit_step <= product;
      end
    end
  end

  // walker registers
  logic run_start;

  assign run_start = (state == SETUP && count == 4'd7) || (state == GAP && !last_pass && count == latency - 4'd1);

  always_ff @(posedge clk) begin
    if (run_start) begin
      for (int k = 0; k < 7; k++) begin
        digit_value[k] <= '0;
      end
      down <= '0;
      base <= '0;
      theta <= '0;
      theta_prev <= '0;
      position <= '0;
      row_base <= '0;
      tau <= '0;
      tail <= '0;
      delta <= step[31:8];
    end else if (state == RUN) begin
      if (last_pass) begin
        tau <= tau + 3'd1;
        if (tau == 3'd7) begin
          row_base <= row_base + 8'(PAIRS);
        end
      end else if (finish) begin
        position <= '0;
        theta_prev <= theta;
        tail <= radix_now;
        if (any_move) begin
          for (int k = 1; k < 7; k++) begin
            if (3'(k) < moving && 3'(k) != pass_digit) begin
              down[k] <= ~down[k];
            end
          end
          if (down[moving]) begin
            digit_value[moving] <= digit_value[moving] - 3'd1;
            base <= base - uweight[moving];
            if (moving < pass_digit) begin
              theta <= theta - step_table[moving];
            end
          end else begin
            digit_value[moving] <= digit_value[moving] + 3'd1;
            base <= base + uweight[moving];
            if (moving < pass_digit) begin
              theta <= theta + step_table[moving];
            end
          end
        end
      end else begin
        position <= position + 3'd1;
      end
    end else if (tail != 3'd0) begin
      // the last butterfly's twiddles follow the reads by one butterfly
      tail <= tail - 3'd1;
      position <= position + 3'd1;
    end
  end

  // twiddle request: the walker stands at the same position of the next butterfly
  logic        request_valid;
  logic [23:0] request_theta;
  logic [2:0]  request_m;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      twiddle_valid <= 1'b0;
    end else begin
      request_valid <= ((state == RUN) || (tail != 3'd0)) && !last_pass;
      twiddle_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_theta <= theta_prev;
    request_m <= digit_now;
    twiddle_theta <= request_theta;
    twiddle_m <= request_m;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_offset
    if (l == 0 || l >= 4) begin : g_zero
      assign twiddle_offset[l] = '0;
    end else if (l == 3) begin : g_three
      assign twiddle_offset[l] = delta + (delta << 1);
    end else begin : g_shift
      assign twiddle_offset[l] = delta << (l - 1);
    end
  end

  // read step, its landing one cycle later, and its write-back latency cycles after the read
  step_t read_step;
  step_t land_step;
  step_t delay [DEPTH];
  step_t write_step;
  logic [1:0] pass_code_now;
  logic [1:0] shift_now;

  assign pass_code_now = pass_code[pass];
  assign shift_now = pass_shift[pass];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step.valid <= '0;
      land_step.valid <= '0;
      write_step.valid <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        delay[k].valid <= '0;
      end
    end else begin
      read_step <= (state == RUN) ? step_next : '0;
      land_step <= read_step;
      delay[0] <= read_step;
      for (int k = 1; k < DEPTH; k++) begin
        delay[k] <= delay[k-1];
      end
      // every step of the pass before has been written back by now; the write tap moves
      // with the new latency, so the old steps must not be found there again
      if (run_start) begin
        for (int k = 1; k < DEPTH; k++) begin
          delay[k].valid <= '0;
        end
      end
      write_step <= delay[latency - 4'd2];
    end
  end

  always_ff @(posedge clk) begin
    land_radix <= pass_code_now;
    land_shift <= shift_now;
  end

  assign land_valid = land_step.valid;
  assign land_first = land_step.first;
  assign land_lane = land_step.place[0];
  assign land_last = land_step.last;

  // bank of pair q for a step, and the class of a bank: its half of the buffer, and at
  // six lanes also its lowest bit
  function automatic logic [2:0] pair_bank(input step_t s, input int q);
    if (s.last) begin
      return PATTERN[s.place] ^ MASK[q];
    end
    return {q[0], s.place[1:0]};
  endfunction

  function automatic logic [1:0] bank_class(input logic [2:0] bank);
    return (CLASSES == 4) ? {bank[2], bank[0]} : {1'b0, bank[2]};
  endfunction

  for (genvar q = 0; q < PAIRS; q++) begin : g_land
    assign land_bank[q] = pair_bank(land_step, q);
  end

  // bank enables and rows of this cycle, from the registered read and write steps
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_row[b] = '0;
      for (int q = 0; q < PAIRS; q++) begin
        if (read_step.valid[q] && pair_bank(read_step, q) == 3'(b)) begin
          bank_ce[b] = 1'b1;
          bank_row[b] = bank_row[b] | (read_step.last ? read_step.row + 8'(q) : read_step.row);
        end
        if (write_step.valid[q] && pair_bank(write_step, q) == 3'(b)) begin
          bank_ce[b] = 1'b1;
          bank_we[b] = 1'b1;
          bank_row[b] = bank_row[b] | (write_step.last ? write_step.row + 8'(q) : write_step.row);
        end
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      write_pair[c] = '0;
      for (int q = 0; q < PAIRS; q++) begin
        if (write_step.valid[q] && bank_class(pair_bank(write_step, q)) == 2'(c)) begin
          write_pair[c] = 2'(q);
        end
      end
    end
  end

  assign write_last = write_step.last;
  assign write_lane = write_step.place[0];

  // no bank is read and written, or used twice, in one cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        int users;
        users = 0;
        for (int q = 0; q < PAIRS; q++) begin
          users += int'(read_step.valid[q] && pair_bank(read_step, q) == 3'(b));
          users += int'(write_step.valid[q] && pair_bank(write_step, q) == 3'(b));
        end
        assert (users <= 1) else $error("bank %0d has %0d accesses in one cycle", b, users);
      end
    end
  end

endmodule

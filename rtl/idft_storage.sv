module idft_storage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        restart,
  input  logic [11:0] cfg_m,
  input  logic [15:0] cfg_radix,
  input  logic [3:0]  cfg_passes,
  input  logic        advance,

  output logic        ready,
  output logic [2:0]  bank,
  output logic [7:0]  row,
  output logic        last_word,
  output logic [11:0] index_low,
  output logic [11:0] index_high
);

  logic [2:0]  digit_radix [7];
  logic [2:0]  passes;
  logic [9:0]  usize;
  logic        rotate;
  logic [11:0] upper [8];
  logic [2:0]  setup;
  logic        half;
  logic [9:0]  u;
  logic [2:0]  digit_value [7];
  logic [11:0] index_u;

  // output index weight of each digit, from the top digit down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      setup <= '0;
    end else if (restart) begin
      ready <= 1'b0;
      setup <= cfg_passes[2:0] - 3'd1;
    end else if (!ready) begin
      if (setup == 3'd0) begin
        ready <= 1'b1;
      end else begin
        setup <= setup - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      passes <= cfg_passes[2:0];
      usize <= cfg_m[11:2];
      rotate <= (cfg_passes > 4'd1) && (cfg_radix[2*(cfg_passes - 4'd2) +: 2] == 2'd2);
      for (int k = 0; k < 7; k++) begin
        logic [3:0] p_index;
        p_index = cfg_passes - 4'd1 - 4'(k);
        digit_radix[k] <= 3'd2 + 3'(cfg_radix[2*p_index[2:0] +: 2]);
      end
      // every index of the 3-bit digit count is written, so none is left without a clock
      for (int k = 0; k < 8; k++) begin
        upper[k] <= 12'd1;
      end
    end else if (!ready && setup != 3'd0) begin
      case (digit_radix[setup])
        3'd2: upper[setup - 3'd1] <= upper[setup] << 1;
        3'd3: upper[setup - 3'd1] <= upper[setup] + (upper[setup] << 1);
        3'd4: upper[setup - 3'd1] <= upper[setup] << 2;
        default: upper[setup - 3'd1] <= upper[setup] + (upper[setup] << 2);
      endcase
    end
  end

  // mixed-radix count of u, the word pair index
  logic [2:0]  carry_digit;
  logic [11:0] index_step;

  always_comb begin
    carry_digit = 3'd1;
    for (int k = 6; k >= 1; k--) begin
      if (3'(k) < passes && digit_value[k] != digit_radix[k] - 3'd1) begin
        carry_digit = 3'(k);
      end
    end
    index_step = upper[carry_digit] + upper[carry_digit - 3'd1] - upper[0];
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      half <= 1'b0;
      u <= '0;
      index_u <= '0;
      for (int k = 0; k < 7; k++) begin
        digit_value[k] <= '0;
      end
    end else if (advance) begin
      half <= ~half;
      if (half) begin
        u <= u + 10'd1;
        index_u <= index_u + index_step;
        for (int k = 1; k < 7; k++) begin
          if (3'(k) < carry_digit) begin
            digit_value[k] <= '0;
          end else if (3'(k) == carry_digit) begin
            digit_value[k] <= digit_value[k] + 3'd1;
          end
        end
      end
    end
  end

  // bank and row of the current word
  logic [1:0] digit_sum;

  always_comb begin
    digit_sum = '0;
    for (int k = 2; k < 7; k++) begin
      digit_sum = digit_sum + digit_value[k][1:0];
    end
  end

  assign bank = {half, u[1:0] + (rotate ? digit_sum : 2'd0)};
  assign row = u[9:2];
  assign last_word = half && (u == usize - 10'd1);
  assign index_low = index_u + (half ? {upper[0][10:0], 1'b0} : 12'd0);
  assign index_high = index_low + upper[0];

endmodule

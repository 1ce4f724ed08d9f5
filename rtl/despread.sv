module despread #(
  parameter int DEPTH = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        el_valid,
  input  logic [31:0] el_data,
  input  logic        el_first,
  input  logic        el_last,
  input  logic        el_second,

  input  logic        r_valid,
  input  logic [15:0] r_cos,
  input  logic [15:0] r_sin,

  output logic        zs_valid,
  output logic        zs_start,
  output logic        zs_second,
  output logic        zs_last,
  output logic [31:0] zs_data,
  output logic        zs_start_early,
  output logic        busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ROWS = 33;

  logic        gated_clk;
  logic        clock_enable;

  // element queue. the local sequence follows each element by 21 cycles and elements come at
  // least two cycles apart, so at most 11 wait at once.
  logic [31:0]             queue_data [DEPTH];
  logic [2:0]              queue_flags [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;

  // operands, held for two cycles
  logic        x_phase0;
  logic        x_phase1;
  logic [15:0] a0;
  logic [15:0] b0;
  logic [15:0] a1;
  logic [15:0] b1;
  logic [15:0] sin_negated;
  logic        x_first;
  logic        x_last;
  logic        x_second;

  // partial products of a0 * b0 + a1 * b1 + 2^14
  logic [31:0] tree [7][ROWS];

  logic        t_valid;
  logic        t_phase1;
  logic        t_first;
  logic        t_last;
  logic        t_second;
  logic [31:0] t_rows [4];
  logic [31:0] final_rows [3];
  logic [31:0] final_sum;
  logic [31:0] final_carry;
  logic [8:0]  low_add;

  logic        h_valid;
  logic        h_phase1;
  logic        h_first;
  logic        h_last;
  logic        h_second;
  logic [7:0]  h_middle;
  logic [8:0]  h_sum;
  logic [8:0]  h_carry;
  logic        h_round;
  logic [8:0]  z_high;
  logic [16:0] z_wide;
  logic [15:0] z_part;
  logic [15:0] zi_hold;

  assign clock_enable = el_valid | busy | zs_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // queue
  always_ff @(posedge gated_clk) begin
    if (el_valid) begin
      queue_data[write_pointer] <= el_data;
      queue_flags[write_pointer] <= {el_second, el_last, el_first};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (el_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (r_valid) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + {POINTER_BITS'(0), el_valid} - {POINTER_BITS'(0), r_valid};
    end
  end

  // operands: real part in the first cycle, then swapped for the imaginary part
  always_ff @(posedge gated_clk) begin
    if (r_valid) begin
      a0 <= queue_data[read_pointer][15:0];
      a1 <= queue_data[read_pointer][31:16];
      b0 <= r_cos;
      b1 <= r_sin;
      sin_negated <= -r_sin;
      x_first <= queue_flags[read_pointer][0];
      x_last <= queue_flags[read_pointer][1];
      x_second <= queue_flags[read_pointer][2];
    end else if (x_phase0) begin
      a0 <= a1;
      a1 <= a0;
      b1 <= sin_negated;
    end
  end

  // rows left after each level of 3:2 compressors
  function automatic int level_rows(input int level);
    int rows;
    rows = 33;
    for (int i = 0; i < level; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // signed rows with inverted sign bits, whose offsets fold with the rounding half into one
  // constant
  always_comb begin
    for (int l = 0; l < 7; l++) begin
      for (int v = 0; v < ROWS; v++) begin
        tree[l][v] = '0;
      end
    end
    for (int i = 0; i < 15; i++) begin
      tree[0][i] = {16'd0, ~(a0[15] & b0[i]), a0[14:0] & {15{b0[i]}}} << i;
      tree[0][16 + i] = {16'd0, ~(a1[15] & b1[i]), a1[14:0] & {15{b1[i]}}} << i;
    end
    tree[0][15] = {16'd0, a0[15] & b0[15], ~(a0[14:0] & {15{b0[15]}})} << 15;
    tree[0][31] = {16'd0, a1[15] & b1[15], ~(a1[14:0] & {15{b1[15]}})} << 15;
    tree[0][32] = 32'h0002_4000;
    for (int l = 0; l < 6; l++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < level_rows(l) / 3) begin
          tree[l + 1][2 * g] = tree[l][3 * g] ^ tree[l][3 * g + 1] ^ tree[l][3 * g + 2];
          tree[l + 1][2 * g + 1] = ((tree[l][3 * g] & tree[l][3 * g + 1])
                                    | (tree[l][3 * g] & tree[l][3 * g + 2])
                                    | (tree[l][3 * g + 1] & tree[l][3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < level_rows(l) % 3) begin
          tree[l + 1][2 * (level_rows(l) / 3) + r] = tree[l][3 * (level_rows(l) / 3) + r];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      t_rows[v] <= tree[6][v];
    end
    t_phase1 <= x_phase1;
    t_first <= x_first;
    t_last <= x_last;
    t_second <= x_second;
  end

  // last two levels
  always_comb begin
    final_rows[0] = t_rows[0] ^ t_rows[1] ^ t_rows[2];
    final_rows[1] = ((t_rows[0] & t_rows[1]) | (t_rows[0] & t_rows[2])
                     | (t_rows[1] & t_rows[2])) << 1;
    final_rows[2] = t_rows[3];
    final_sum = final_rows[0] ^ final_rows[1] ^ final_rows[2];
    final_carry = ((final_rows[0] & final_rows[1]) | (final_rows[0] & final_rows[2])
                   | (final_rows[1] & final_rows[2])) << 1;
  end

  // bits 22 to 15 of the result here, the top nine bits in the next stage
  assign low_add = 9'(({1'b0, final_sum[22:0]} + {1'b0, final_carry[22:0]}) >> 15);

  always_ff @(posedge gated_clk) begin
    h_middle <= low_add[7:0];
    h_sum <= final_sum[31:23];
    h_carry <= final_carry[31:23];
    h_round <= low_add[8];
    h_phase1 <= t_phase1;
    h_first <= t_first;
    h_last <= t_last;
    h_second <= t_second;
  end

  // saturate to 16 bits
  assign z_high = h_sum + h_carry + {8'd0, h_round};
  assign z_wide = {z_high, h_middle};
  assign z_part = (z_wide[16] == z_wide[15]) ? z_wide[15:0] : {z_wide[16], {15{!z_wide[16]}}};

  always_ff @(posedge gated_clk) begin
    if (h_valid && !h_phase1) begin
      zi_hold <= z_part;
    end
    if (h_valid && h_phase1) begin
      zs_data <= {z_part, zi_hold};
      zs_start <= h_first & !h_second;
      zs_second <= h_second;
      zs_last <= h_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      x_phase0 <= 1'b0;
      x_phase1 <= 1'b0;
      t_valid <= 1'b0;
      h_valid <= 1'b0;
      zs_valid <= 1'b0;
      zs_start_early <= 1'b0;
    end else begin
      x_phase0 <= r_valid;
      x_phase1 <= x_phase0;
      t_valid <= x_phase0 | x_phase1;
      h_valid <= t_valid;
      zs_valid <= h_valid & h_phase1;
      zs_start_early <= t_valid & t_phase1 & t_first & !t_second;
    end
  end

  assign busy = (queue_count != '0) | x_phase0 | x_phase1 | t_valid | h_valid;

endmodule

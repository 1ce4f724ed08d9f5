module evm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // idft unload stream
  input  logic         out_valid,
  input  logic [31:0]  out_data,
  input  logic [11:0]  out_index,
  input  logic         out_last,
  input  logic [15:0]  out_tag,
  output logic         out_ready,

  // symbol result
  output logic         sr_valid,
  input  logic         sr_ready,
  output logic [47:0]  sr_err_sum,
  output logic [47:0]  sr_ref_sum,
  output logic [31:0]  sr_peak,
  output logic [11:0]  sr_peak_index,
  output logic [15:0]  sr_tag
);

  // decision steps of QPSK, 16QAM, 64QAM and 256QAM
  function automatic int step_of(input int modulation_code);
    case (modulation_code)
      0: return 2896;
      1: return 1295;
      2: return 632;
      default: return 314;
    endcase
  endfunction

  function automatic logic [24:0] level_power(input logic [1:0] modulation, input logic [2:0] level);
    logic [24:0] power;
    power = '0;
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 8; k++) begin
        if (modulation == 2'(m) && level == 3'(k)) begin
          power = 25'((2 * k + 1) * step_of(m) * (2 * k + 1) * step_of(m));
        end
      end
    end
    return power;
  endfunction

  logic               gated_clk;
  logic               take;
  logic               closing;
  logic               expect_first;
  logic               result_taken;

  // point control and index, by stage
  logic [7:1]         valid;
  logic [7:1]         first;
  logic [7:1]         last;
  logic [11:0]        index [1:7];

  // stage 1, input register
  logic signed [15:0] s1_i;
  logic signed [15:0] s1_q;
  logic [1:0]         s1_mod;

  // stage 2, decision
  logic signed [15:0] s2_i;
  logic signed [15:0] s2_q;
  logic [1:0]         s2_mod;
  logic signed [13:0] ref_i;
  logic signed [13:0] ref_q;
  logic [2:0]         level_i;
  logic [2:0]         level_q;

  // reference levels, carried until the power lookup
  logic [7:0]         levels [3:6];

  // stage 3, error magnitudes
  logic signed [16:0] above_i;
  logic signed [16:0] above_q;
  logic [15:0]        below_i;
  logic [15:0]        below_q;
  logic [15:0]        s3_mag_i;
  logic [15:0]        s3_mag_q;

  // stage 4, partial squares
  logic [15:0]        s4_high_i;
  logic [15:0]        s4_high_q;
  logic [15:0]        s4_cross_i;
  logic [15:0]        s4_cross_q;
  logic [15:0]        s4_low_i;
  logic [15:0]        s4_low_q;

  // stage 5, squares
  logic [30:0]        s5_square_i;
  logic [30:0]        s5_square_q;

  // stage 6, error power in two halves
  logic [16:0]        s6_err_low;
  logic [15:0]        s6_err_high;

  // stage 7, error power and reference powers, zero between points
  logic [31:0]        s7_err;
  logic [24:0]        s7_ref_i;
  logic [24:0]        s7_ref_q;

  // stage 8, symbol sums in 16-bit parts and peak
  logic               finish;
  logic               flush;
  logic [15:0]        err_part [3];
  logic [1:0]         err_carry;
  logic [15:0]        ref_part [3];
  logic [1:0]         ref_carry_low;
  logic               ref_carry_high;
  logic [16:0]        err_sum0;
  logic [16:0]        err_sum1;
  logic [17:0]        ref_sum0;
  logic [16:0]        ref_sum1;
  logic [31:0]        peak;
  logic [11:0]        peak_index;
  logic               open_stream;
  logic               high_above;
  logic               high_equal;
  logic               low_above;
  logic               low_equal;
  logic               new_peak;

  assign take = out_valid & out_ready;
  assign result_taken = sr_valid & sr_ready;

  // clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (take | (|valid) | finish | flush | result_taken | (out_ready == closing)),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // one symbol at a time: the stream stops after a symbol's last point until its result is taken
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      out_ready <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      if (take && out_last) begin
        closing <= 1'b1;
        out_ready <= 1'b0;
      end else if (result_taken || !closing) begin
        closing <= 1'b0;
        out_ready <= 1'b1;
      end
      if (take) begin
        expect_first <= out_last;
      end
    end
  end

  // point control
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid <= '0;
      finish <= 1'b0;
      flush <= 1'b0;
    end else begin
      valid <= {valid[6:1], take};
      finish <= valid[7] & last[7];
      flush <= finish;
    end
  end

  always_ff @(posedge gated_clk) begin
    first <= {first[6:1], expect_first};
    last <= {last[6:1], out_last};
    index[1] <= out_index;
    for (int s = 2; s <= 7; s++) begin
      index[s] <= index[s - 1];
    end
  end

  // stage 1
  always_ff @(posedge gated_clk) begin
    s1_i <= out_data[15:0];
    s1_q <= out_data[31:16];
    s1_mod <= out_tag[1:0];
    if (take && out_last) begin
      sr_tag <= out_tag;
    end
  end

  // stage 2
  evm_decide u_decide (
    .clk        (gated_clk),
    .point_i    (s1_i),
    .point_q    (s1_q),
    .modulation (s1_mod),
    .index      (index[1]),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .level_i    (level_i),
    .level_q    (level_q)
  );

  always_ff @(posedge gated_clk) begin
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_mod <= s1_mod;
  end

  // stage 3, |v - ref| from both differences, since the reference has the sign of v
  assign above_i = 17'(s2_i) - 17'(ref_i);
  assign above_q = 17'(s2_q) - 17'(ref_q);
  assign below_i = 16'(17'(ref_i) - 17'(s2_i));
  assign below_q = 16'(17'(ref_q) - 17'(s2_q));

  always_ff @(posedge gated_clk) begin
    s3_mag_i <= above_i[16] ? below_i : above_i[15:0];
    s3_mag_q <= above_q[16] ? below_q : above_q[15:0];
    levels[3] <= {s2_mod, level_i, level_q};
    for (int s = 4; s <= 6; s++) begin
      levels[s] <= levels[s - 1];
    end
  end

  // stage 4, each magnitude split as m = a 2^8 + b
  always_ff @(posedge gated_clk) begin
    s4_high_i <= s3_mag_i[15:8] * s3_mag_i[15:8];
    s4_high_q <= s3_mag_q[15:8] * s3_mag_q[15:8];
    s4_cross_i <= s3_mag_i[15:8] * s3_mag_i[7:0];
    s4_cross_q <= s3_mag_q[15:8] * s3_mag_q[7:0];
    s4_low_i <= s3_mag_i[7:0] * s3_mag_i[7:0];
    s4_low_q <= s3_mag_q[7:0] * s3_mag_q[7:0];
  end

  // stage 5, m^2 = a^2 2^16 + a b 2^9 + b^2
  always_ff @(posedge gated_clk) begin
    s5_square_i <= 31'({s4_high_i, s4_low_i} + {7'd0, s4_cross_i, 9'd0});
    s5_square_q <= 31'({s4_high_q, s4_low_q} + {7'd0, s4_cross_q, 9'd0});
  end

  // stage 6
  always_ff @(posedge gated_clk) begin
    s6_err_low <= {1'b0, s5_square_i[15:0]} + {1'b0, s5_square_q[15:0]};
    s6_err_high <= {1'b0, s5_square_i[30:16]} + {1'b0, s5_square_q[30:16]};
  end

  // stage 7, cleared between points, so the sums can settle by adding zero
  always_ff @(posedge gated_clk) begin
    if (valid[6]) begin
      s7_err <= {s6_err_high + 16'(s6_err_low[16]), s6_err_low[15:0]};
      s7_ref_i <= level_power(levels[6][7:6], levels[6][5:3]);
      s7_ref_q <= level_power(levels[6][7:6], levels[6][2:0]);
    end else begin
      s7_err <= '0;
      s7_ref_i <= '0;
      s7_ref_q <= '0;
    end
  end

  // stage 8, each part adds the carry of the part below a cycle later, so the two cycles
  // after the last point settle the sums
  assign err_sum0 = {1'b0, err_part[0]} + {1'b0, s7_err[15:0]};
  assign err_sum1 = {1'b0, err_part[1]} + {1'b0, s7_err[31:16]} + 17'(err_carry[0]);
  assign ref_sum0 = {2'd0, ref_part[0]} + {2'd0, s7_ref_i[15:0]} + {2'd0, s7_ref_q[15:0]};
  assign ref_sum1 = {1'b0, ref_part[1]} + {8'd0, s7_ref_i[24:16]} + {8'd0, s7_ref_q[24:16]} + 17'(ref_carry_low);

  // the sums start from zero when the stream opens for a symbol
  assign open_stream = !out_ready & (result_taken | !closing);

  always_ff @(posedge gated_clk) begin
    if (open_stream) begin
      err_part[0] <= '0;
      err_part[1] <= '0;
      err_part[2] <= '0;
      err_carry <= '0;
      ref_part[0] <= '0;
      ref_part[1] <= '0;
      ref_part[2] <= '0;
      ref_carry_low <= '0;
      ref_carry_high <= 1'b0;
    end else if (valid[7] || finish || flush) begin
      err_part[0] <= err_sum0[15:0];
      err_part[1] <= err_sum1[15:0];
      err_part[2] <= err_part[2] + 16'(err_carry[1]);
      err_carry <= {err_sum1[16], err_sum0[16]};
      ref_part[0] <= ref_sum0[15:0];
      ref_part[1] <= ref_sum1[15:0];
      ref_part[2] <= ref_part[2] + 16'(ref_carry_high);
      ref_carry_low <= ref_sum0[17:16];
      ref_carry_high <= ref_sum1[16];
    end
  end

  // peak, compared by halves; a tie keeps the smaller index, whatever the order of arrival
  assign high_above = s7_err[31:16] > peak[31:16];
  assign high_equal = s7_err[31:16] == peak[31:16];
  assign low_above = s7_err[15:0] > peak[15:0];
  assign low_equal = s7_err[15:0] == peak[15:0];
  assign new_peak = first[7] | high_above | (high_equal & (low_above | (low_equal & (index[7] < peak_index))));

  always_ff @(posedge gated_clk) begin
    if (valid[7] && new_peak) begin
      peak <= s7_err;
      peak_index <= index[7];
    end
  end

  // result, held in the sum registers until taken
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sr_valid <= 1'b0;
    end else if (flush) begin
      sr_valid <= 1'b1;
    end else if (sr_ready) begin
      sr_valid <= 1'b0;
    end
  end

  assign sr_err_sum = {err_part[2], err_part[1], err_part[0]};
  assign sr_ref_sum = {ref_part[2], ref_part[1], ref_part[0]};
  assign sr_peak = peak;
  assign sr_peak_index = peak_index;

endmodule

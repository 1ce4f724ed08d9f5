module dmrs_gen (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              el_valid,
  input  logic              el_first,
  input  logic              el_second,

  input  logic [1:0][10:0]  dmrs_q,
  input  logic [1:0][10:0]  dmrs_nzc,
  input  logic [1:0]        dmrs_table_mode,
  input  logic [1:0][22:0]  dmrs_recip,
  input  logic [1:0][15:0]  dmrs_cs,

  output logic              table_sel,
  output logic [4:0]        table_index,
  input  logic [11:0]       table_phase,

  output logic              r_valid,
  output logic [15:0]       r_cos,
  output logic [15:0]       r_sin,
  output logic              busy
);

  logic        gated_clk;
  logic        clock_enable;

  // sequence state
  logic [10:0] t_state;
  logic [10:0] u_state;
  logic [15:0] cs_state;
  logic [4:0]  n_state;
  logic [10:0] q;
  logic [10:0] nzc;
  logic [10:0] t_now;
  logic [10:0] u_now;
  logic [15:0] cs_now;
  logic [4:0]  n_now;
  logic        wrap_pending;
  logic [10:0] t_sum;
  logic [11:0] t_wrap;
  logic [10:0] u_sum;
  logic [11:0] u_wrap;

  // stage 1
  logic        s1_valid;
  logic [10:0] s1_t;
  logic [15:0] s1_cs;
  logic        s1_table;
  logic        s1_second;

  // stage 2, product in carry-save form
  logic        s2_valid;
  logic [26:0] s2_sum;
  logic [26:0] s2_carry;
  logic [15:0] s2_cs;
  logic        s2_table;
  logic [11:0] s2_phase;
  logic [22:0] recip;
  logic [26:0] rows [11];
  logic [26:0] level1 [8];
  logic [26:0] level2 [6];
  logic [26:0] level3 [4];
  logic [26:0] level4 [3];
  logic [26:0] product_sum;
  logic [26:0] product_carry;

  // stage 3
  logic        s3_valid;
  logic [15:0] s3_sum;
  logic [15:0] s3_carry;
  logic [1:0]  s3_round;
  logic [1:0]  round_carry;
  logic [15:0] s3_cs;
  logic        s3_table;
  logic [11:0] s3_phase;
  logic [15:0] psi;

  logic [4:0]  outstanding;

  assign clock_enable = el_valid | busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // modulo accumulators, t(n) and n * CS
  assign q = dmrs_q[el_second];
  assign nzc = dmrs_nzc[el_second];

  assign t_now = el_first ? 11'd0 : t_state;
  assign u_now = el_first ? q : u_state;
  assign cs_now = el_first ? 16'd0 : cs_state;
  assign n_now = el_first ? 5'd0 : n_state;

  // the modulo step takes two cycles, which the element spacing of two cycles allows
  always_ff @(posedge gated_clk) begin
    if (el_valid) begin
      t_sum <= t_now + u_now;
      t_wrap <= {1'b0, t_now} + {1'b0, u_now} - {1'b0, nzc};
      u_sum <= u_now + q;
      u_wrap <= {1'b0, u_now} + {1'b0, q} - {1'b0, nzc};
    end
    if (wrap_pending) begin
      t_state <= t_wrap[11] ? t_sum : t_wrap[10:0];
      u_state <= u_wrap[11] ? u_sum : u_wrap[10:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (el_valid) begin
      cs_state <= cs_now + dmrs_cs[el_second];
      n_state <= n_now + 5'd1;
      s1_t <= t_now;
      s1_cs <= cs_now;
      s1_table <= dmrs_table_mode[el_second];
      s1_second <= el_second;
      table_index <= n_now;
    end
  end

  assign table_sel = s1_second;

  // t * RECIP, low 27 bits, reduced to two rows
  assign recip = dmrs_recip[s1_second];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      rows[i] = s1_t[i] ? (27'(recip) << i) : 27'd0;
    end
    for (int g = 0; g < 3; g++) begin
      level1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2])
                           | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end
    level1[6] = rows[9];
    level1[7] = rows[10];
    for (int g = 0; g < 2; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = ((level1[3 * g] & level1[3 * g + 1]) | (level1[3 * g] & level1[3 * g + 2])
                           | (level1[3 * g + 1] & level1[3 * g + 2])) << 1;
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = ((level2[3 * g] & level2[3 * g + 1]) | (level2[3 * g] & level2[3 * g + 2])
                           | (level2[3 * g + 1] & level2[3 * g + 2])) << 1;
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    product_sum = level4[0] ^ level4[1] ^ level4[2];
    product_carry = ((level4[0] & level4[1]) | (level4[0] & level4[2])
                     | (level4[1] & level4[2])) << 1;
  end

  always_ff @(posedge gated_clk) begin
    s2_sum <= product_sum;
    s2_carry <= product_carry;
    s2_cs <= s1_cs;
    s2_table <= s1_table;
    s2_phase <= table_phase;
  end

  // round_shift by 11: only the carry out of the low bits is kept
  assign round_carry = 2'(({2'b0, s2_sum[10:0]} + {2'b0, s2_carry[10:0]} + 13'd1024) >> 11);

  always_ff @(posedge gated_clk) begin
    s3_sum <= s2_sum[26:11];
    s3_carry <= s2_carry[26:11];
    s3_round <= round_carry;
    s3_cs <= s2_cs;
    s3_table <= s2_table;
    s3_phase <= s2_phase;
  end

  assign psi = s3_table ? {s3_phase, 4'd0} : s3_cs - s3_sum - s3_carry - {14'd0, s3_round};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wrap_pending <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      wrap_pending <= el_valid;
      s1_valid <= el_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      outstanding <= outstanding + {4'd0, s3_valid} - {4'd0, r_valid};
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | (outstanding != 5'd0);

  sincos u_sincos (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (s3_valid),
    .phase     (psi),
    .out_valid (r_valid),
    .cos_out   (r_cos),
    .sin_out   (r_sin)
  );

endmodule

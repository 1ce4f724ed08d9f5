module idft_lane #(
  parameter bit HALF = 1'b0,
  parameter bit SWAP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // read data landing in the lane
  input  logic        land_valid,
  input  logic        land_first,
  input  logic [63:0] land_word,
  input  logic [1:0]  land_radix,
  input  logic        land_last,
  input  logic [1:0]  land_shift,

  // twiddle request of an output, timed by the pass control
  input  logic        twiddle_valid,
  input  logic [23:0] twiddle_theta,
  input  logic [23:0] twiddle_offset,
  input  logic [2:0]  twiddle_m,

  output logic [31:0] out_point,
  output logic [31:0] hold_point
);

  localparam logic [1:0] RADIX2 = 2'd0;
  localparam logic [1:0] RADIX3 = 2'd1;
  localparam logic [1:0] RADIX4 = 2'd2;
  localparam logic [1:0] RADIX5 = 2'd3;

  // butterfly constants in Q14: sqrt(5)/4, sin 36, sin 72 - sin 36, sin 72 + sin 36,
  // sqrt(3)/2 and one
  localparam logic [2:0] USE_ONE = 3'd0;
  localparam logic [2:0] USE_K5 = 3'd1;
  localparam logic [2:0] USE_P = 3'd2;
  localparam logic [2:0] USE_Q = 3'd3;
  localparam logic [2:0] USE_R = 3'd4;
  localparam logic [2:0] USE_K3 = 3'd5;

  localparam int VW = 19;
  localparam int PW = 22;
  localparam int OW = 24;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } point_t;

  typedef struct packed {
    logic signed [VW-1:0] im;
    logic signed [VW-1:0] re;
  } value_t;

  typedef struct packed {
    logic signed [PW-1:0] im;
    logic signed [PW-1:0] re;
  } product_t;

  // pass settings
  logic [1:0] radix;
  logic       last;
  logic [1:0] shift;
  logic [2:0] period;
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radix <= RADIX2;
      last <= 1'b0;
      shift <= 2'd0;
    end else if (land_valid) begin
      radix <= land_radix;
      last <= land_last;
      shift <= land_shift;
    end
  end

  assign period = 3'd2 + 3'(radix);

  logic [1:0] radix_next;
  logic       last_next;
  logic [2:0] phase_next;

  assign radix_next = land_valid ? land_radix : radix;
  assign last_next = land_valid ? land_last : last;
  assign phase_next = (land_valid && land_first) ? 3'd0 : (phase == period - 3'd1) ? 3'd0 : phase + 3'd1;

  // phase within the butterfly period, 0 while the first point sits in the landing register;
  // it runs on between passes so that the last butterflies finish
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // landing
  point_t land_low;
  point_t land_high;

  always_ff @(posedge clk) begin
    if (land_valid) begin
      if (land_last) begin
        land_low <= land_word[31:0];
        land_high <= land_word[63:32];
      end else begin
        land_low <= HALF ? land_word[63:32] : land_word[31:0];
      end
    end
  end

  // operations of one butterfly period
  typedef enum logic [1:0] {X1_A0, X1_H, X1_T1, X1_EH} x1_source_t;
  typedef enum logic [2:0] {X2_A0, X2_A0_2, X2_A0_4, X2_H, X2_T2, X2_T3} x2_source_t;
  typedef enum logic [1:0] {Y_ZERO, Y_LAND, Y_T1, Y_T2} y1_source_t;
  typedef enum logic [1:0] {Z_ZERO, Z_LAND, Z_T1, Z_T4} y2_source_t;
  typedef enum logic [1:0] {C_T3, C_U, C_V, C_T4} cu_source_t;


  // output sum X + Y + Z + W, each term turned by 1, j, -1 or -j
  typedef enum logic [2:0] {OX_ZERO, OX_G, OX_E2, OX_E3, OX_Q} ox_source_t;
  typedef enum logic [1:0] {OY_ZERO, OY_T2, OY_K} oy_source_t;
  typedef enum logic [1:0] {OZ_ZERO, OZ_P, OZ_EH} oz_source_t;
  typedef enum logic [1:0] {OW_ZERO, OW_Q, OW_R} ow_source_t;


  localparam logic [1:0] TURN_1 = 2'd0;
  localparam logic [1:0] TURN_J = 2'd1;
  localparam logic [1:0] TURN_M1 = 2'd2;
  localparam logic [1:0] TURN_MJ = 2'd3;

  function automatic logic [15:0] constant_value(input logic [2:0] code);
    case (code)
      USE_K5: return 16'd9159;
      USE_P: return 16'd9630;
      USE_Q: return 16'd5952;
      USE_R: return 16'd25212;
      USE_K3: return 16'd14189;
      default: return 16'd16384;
    endcase
  endfunction

  // booth digit of the constant: magnitude one or two, and its sign
  typedef struct packed {
    logic one;
    logic two;
    logic negate;
  } digit_t;

  // the plan of the next cycle's operations is worked out a cycle ahead and registered
  typedef struct packed {
    logic load_a0;
    logic load_h;
    logic high_land;
    x1_source_t x1_source;
    y1_source_t y1_source;
    logic y1_subtract;
    x2_source_t x2_source;
    y2_source_t y2_source;
    logic y2_subtract;
    logic to_t1;
    logic to_t2;
    logic to_g;
    logic to_u;
    logic to_e;
    logic to_t3;
    logic to_t4;
    logic to_eh;
    logic to_v;
    logic cu_run;
    cu_source_t cu_source;
    logic [3:0] cu_carries;
    logic to_k;
    logic to_p;
    logic to_q;
    logic to_r;
    ox_source_t ox_source;
    logic ox_negate;
    oy_source_t oy_source;
    logic [1:0] oy_turn;
    oz_source_t oz_source;
    logic [1:0] oz_turn;
    ow_source_t ow_source;
    logic [1:0] ow_turn;
  } plan_t;

  plan_t plan;
  plan_t control;
  logic [15:0] plan_constant;
  digit_t [7:0] plan_digits;

  always_comb begin
    plan.load_a0 = 1'b0;
    plan.load_h = 1'b0;
    plan.high_land = 1'b0;
    plan.x1_source = X1_A0;
    plan.y1_source = Y_ZERO;
    plan.y1_subtract = 1'b0;
    plan.x2_source = X2_A0;
    plan.y2_source = Z_ZERO;
    plan.y2_subtract = 1'b0;
    {plan.to_t1, plan.to_t2, plan.to_g, plan.to_u, plan.to_e, plan.to_t3, plan.to_t4, plan.to_eh, plan.to_v} = '0;
    plan.cu_run = 1'b0;
    plan.cu_source = C_T3;
    plan_constant = constant_value(USE_ONE);
    {plan.to_k, plan.to_p, plan.to_q, plan.to_r} = '0;
    plan.ox_source = OX_G;
    plan.ox_negate = 1'b0;
    plan.oy_source = OY_ZERO;
    plan.oy_turn = TURN_1;
    plan.oz_source = OZ_ZERO;
    plan.oz_turn = TURN_1;
    plan.ow_source = OW_ZERO;
    plan.ow_turn = TURN_1;
    case (radix_next)
      RADIX5: begin
        case (phase_next)
          3'd0: begin
            plan.load_a0 = 1'b1;
            // u = t1 - t2, v = t3 - t4 (T4 holds a3 - a2)
            plan.x1_source = X1_T1;
            plan.y1_source = Y_T2;
            plan.y1_subtract = 1'b1;
            plan.to_u = 1'b1;
            plan.x2_source = X2_T3;
            plan.y2_source = Z_T4;
            plan.y2_subtract = 1'b1;
            plan.to_v = 1'b1;
            // y3 = e - K - j P - j R
            plan.ox_source = OX_E2;
            plan.oy_source = OY_K;
            plan.oy_turn = TURN_M1;
            plan.oz_source = OZ_P;
            plan.oz_turn = TURN_MJ;
            plan.ow_source = OW_R;
            plan.ow_turn = TURN_MJ;
          end
          3'd1: begin
            plan.load_h = 1'b1;
            plan.x1_source = X1_EH;
            plan.y1_source = Y_T2;
            plan.y1_subtract = 1'b1;
            plan.to_e = 1'b1;
            plan.cu_run = 1'b1;
            plan.cu_source = C_U;
            plan_constant = constant_value(USE_K5);
            plan.to_k = 1'b1;
            // y2 = e - K + j P + j R
            plan.ox_source = OX_E2;
            plan.oy_source = OY_K;
            plan.oy_turn = TURN_M1;
            plan.oz_source = OZ_P;
            plan.oz_turn = TURN_J;
            plan.ow_source = OW_R;
            plan.ow_turn = TURN_J;
          end
          3'd2: begin
            plan.x1_source = X1_H;
            plan.y1_source = Y_LAND;
            plan.to_t1 = 1'b1;
            plan.x2_source = X2_H;
            plan.y2_source = Z_LAND;
            plan.y2_subtract = 1'b1;
            plan.to_t3 = 1'b1;
            plan.cu_run = 1'b1;
            plan.cu_source = C_V;
            plan_constant = constant_value(USE_P);
            plan.to_p = 1'b1;
            // y0 = g + t2
            plan.ox_source = OX_G;
            plan.oy_source = OY_T2;
          end
          3'd3: begin
            plan.load_h = 1'b1;
            plan.x1_source = X1_A0;
            plan.y1_source = Y_T1;
            plan.to_g = 1'b1;
            plan.x2_source = X2_A0_4;
            plan.y2_source = Z_T1;
            plan.y2_subtract = 1'b1;
            plan.to_eh = 1'b1;
            plan.cu_run = 1'b1;
            plan.cu_source = C_T4;
            plan_constant = constant_value(USE_R);
            plan.to_r = 1'b1;
            // y1 = e + K + j P + j Q
            plan.ox_source = OX_E2;
            plan.oy_source = OY_K;
            plan.oz_source = OZ_P;
            plan.oz_turn = TURN_J;
            plan.ow_source = OW_Q;
            plan.ow_turn = TURN_J;
          end
          default: begin
            plan.x1_source = X1_H;
            plan.y1_source = Y_LAND;
            plan.to_t2 = 1'b1;
            plan.x2_source = X2_H;
            plan.y2_source = Z_LAND;
            plan.y2_subtract = 1'b1;
            plan.to_t4 = 1'b1;
            plan.cu_run = 1'b1;
            plan.cu_source = C_T3;
            plan_constant = constant_value(USE_Q);
            plan.to_q = 1'b1;
            // y4 = e + K - j P - j Q
            plan.ox_source = OX_E2;
            plan.oy_source = OY_K;
            plan.oz_source = OZ_P;
            plan.oz_turn = TURN_MJ;
            plan.ow_source = OW_Q;
            plan.ow_turn = TURN_MJ;
          end
        endcase
      end
      RADIX4: begin
        // the sums go to g and eh, the differences are copied by the constant multiplier
        // into q and r, one cycle later in the upper passes than in the last pass
        case (phase_next[1:0])
          2'd0: begin
            plan.load_a0 = 1'b1;
            plan.load_h = last_next;
            plan.x1_source = X1_T1;
            plan.to_g = 1'b1;
            plan.x2_source = X2_T2;
            plan.to_eh = 1'b1;
            if (last_next) begin
              plan.cu_run = 1'b1;
              plan.cu_source = C_T3;
              plan.to_q = 1'b1;
              // fourth output of the word pair, y3 or y1
              plan.ox_source = OX_Q;
              plan.ox_negate = SWAP;
              plan.ow_source = OW_R;
              plan.ow_turn = TURN_MJ;
            end else begin
              // y2 = g - eh
              plan.ox_source = OX_G;
              plan.oz_source = OZ_EH;
              plan.oz_turn = TURN_M1;
            end
          end
          2'd1: begin
            plan.load_h = !last_next;
            plan.cu_run = 1'b1;
            plan.cu_source = last_next ? C_T4 : C_T3;
            plan.to_r = last_next;
            plan.to_q = !last_next;
            if (last_next) begin
              // first output, y0 or y2
              plan.ox_source = OX_G;
              plan.oz_source = OZ_EH;
              plan.oz_turn = SWAP ? TURN_M1 : TURN_1;
            end else begin
              // y3 = q - j r
              plan.ox_source = OX_Q;
              plan.ow_source = OW_R;
              plan.ow_turn = TURN_MJ;
            end
          end
          2'd2: begin
            plan.x1_source = X1_A0;
            plan.y1_source = Y_LAND;
            plan.to_t1 = 1'b1;
            plan.x2_source = X2_A0;
            plan.y2_source = Z_LAND;
            plan.y2_subtract = 1'b1;
            plan.to_t3 = 1'b1;
            if (last_next) begin
              // second output, y1 or y3
              plan.ox_source = OX_Q;
              plan.ox_negate = SWAP;
              plan.ow_source = OW_R;
              plan.ow_turn = TURN_J;
            end else begin
              plan.cu_run = 1'b1;
              plan.cu_source = C_T4;
              plan.to_r = 1'b1;
              // y0 = g + eh
              plan.ox_source = OX_G;
              plan.oz_source = OZ_EH;
            end
          end
          default: begin
            plan.high_land = last_next;
            plan.x1_source = X1_H;
            plan.y1_source = Y_LAND;
            plan.to_t2 = 1'b1;
            plan.x2_source = X2_H;
            plan.y2_source = Z_LAND;
            plan.y2_subtract = 1'b1;
            plan.to_t4 = 1'b1;
            if (last_next) begin
              // third output, y2 or y0
              plan.ox_source = OX_G;
              plan.oz_source = OZ_EH;
              plan.oz_turn = SWAP ? TURN_1 : TURN_M1;
            end else begin
              // y1 = q + j r
              plan.ox_source = OX_Q;
              plan.ow_source = OW_R;
              plan.ow_turn = TURN_J;
            end
          end
        endcase
      end
      RADIX3: begin
        case (phase_next[1:0])
          2'd0: begin
            plan.load_a0 = 1'b1;
            plan.x1_source = X1_A0;
            plan.y1_source = Y_T1;
            plan.to_g = 1'b1;
            plan.x2_source = X2_A0_2;
            plan.y2_source = Z_T1;
            plan.y2_subtract = 1'b1;
            plan.to_eh = 1'b1;
            // y1 = e + j K
            plan.ox_source = OX_E3;
            plan.oy_source = OY_K;
            plan.oy_turn = TURN_J;
          end
          2'd1: begin
            plan.load_h = 1'b1;
            plan.x1_source = X1_EH;
            plan.to_e = 1'b1;
            plan.cu_run = 1'b1;
            plan.cu_source = C_T3;
            plan_constant = constant_value(USE_K3);
            plan.to_k = 1'b1;
            // y2 = e - j K
            plan.ox_source = OX_E3;
            plan.oy_source = OY_K;
            plan.oy_turn = TURN_MJ;
          end
          default: begin
            plan.x1_source = X1_H;
            plan.y1_source = Y_LAND;
            plan.to_t1 = 1'b1;
            plan.x2_source = X2_H;
            plan.y2_source = Z_LAND;
            plan.y2_subtract = 1'b1;
            plan.to_t3 = 1'b1;
            // y0 = g
            plan.ox_source = OX_G;
          end
        endcase
      end
      default: begin
        if (phase_next[0] == 1'b0) begin
          plan.load_a0 = 1'b1;
          plan.x1_source = X1_T1;
          plan.to_g = 1'b1;
          // y0 = g
          plan.ox_source = OX_G;
        end else begin
          plan.x1_source = X1_A0;
          plan.y1_source = Y_LAND;
          plan.to_t1 = 1'b1;
          plan.x2_source = X2_A0;
          plan.y2_source = Z_LAND;
          plan.y2_subtract = 1'b1;
          plan.to_t3 = 1'b1;
          plan.cu_run = 1'b1;
          plan.cu_source = C_T3;
          plan_constant = constant_value(USE_ONE);
          plan.to_k = 1'b1;
          // y1 = K
          plan.ox_source = OX_ZERO;
          plan.oy_source = OY_K;
        end
      end
    endcase

    // booth recoding of the constant, and the count of negated rows whose carries the sum adds
    plan.cu_carries = '0;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] bits;
      bits = {plan_constant[2*i+1], plan_constant[2*i], (i == 0) ? 1'b0 : plan_constant[2*i-1]};
      plan_digits[i] = booth_digit(bits);
      plan.cu_carries = plan.cu_carries + 4'(plan_digits[i].negate);
    end
  end


  // operand selects of the pair adder registered one-hot, so that no decode sits in front of it
  logic [3:0] x1_pick;
  logic [5:0] x2_pick;
  logic [3:0] y1_pick;
  logic [3:0] y2_pick;

  always_ff @(posedge clk) begin
    control <= plan;
    x1_pick <= 4'd1 << plan.x1_source;
    x2_pick <= 6'd1 << plan.x2_source;
    y1_pick[0] <= plan.y1_source == Y_LAND && !plan.high_land;
    y1_pick[1] <= plan.y1_source == Y_LAND && plan.high_land;
    y1_pick[2] <= plan.y1_source == Y_T1;
    y1_pick[3] <= plan.y1_source == Y_T2;
    y2_pick[0] <= plan.y2_source == Z_LAND && !plan.high_land;
    y2_pick[1] <= plan.y2_source == Z_LAND && plan.high_land;
    y2_pick[2] <= plan.y2_source == Z_T1;
    y2_pick[3] <= plan.y2_source == Z_T4;
  end

  // operand select and digits of the constant multiplier, one copy for each half to halve
  // their fan-out; keep stops synthesis from merging the equal registers
  logic [3:0]   cu_pick_re;
  logic [3:0]   cu_pick_im;
  digit_t [7:0] cu_digits_re;
  digit_t [7:0] cu_digits_im;

  (* keep *)
  always_ff @(posedge clk) begin
    cu_pick_re <= 4'd1 << plan.cu_source;
    cu_digits_re <= plan_digits;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cu_pick_im <= 4'd1 << plan.cu_source;
    cu_digits_im <= plan_digits;
  end

  logic load_a0;
  logic load_h;
  logic y1_subtract;
  logic y2_subtract;
  logic to_t1;
  logic to_t2;
  logic to_g;
  logic to_u;
  logic to_e;
  logic to_t3;
  logic to_t4;
  logic to_eh;
  logic to_v;
  logic cu_run;
  logic [3:0] cu_carries;
  logic to_k;
  logic to_p;
  logic to_q;
  logic to_r;

  assign load_a0 = control.load_a0;
  assign load_h = control.load_h;
  assign y1_subtract = control.y1_subtract;
  assign y2_subtract = control.y2_subtract;
  assign to_t1 = control.to_t1;
  assign to_t2 = control.to_t2;
  assign to_g = control.to_g;
  assign to_u = control.to_u;
  assign to_e = control.to_e;
  assign to_t3 = control.to_t3;
  assign to_t4 = control.to_t4;
  assign to_eh = control.to_eh;
  assign to_v = control.to_v;
  assign cu_run = control.cu_run;
  assign cu_carries = control.cu_carries;
  assign to_k = control.to_k;
  assign to_p = control.to_p;
  assign to_q = control.to_q;
  assign to_r = control.to_r;

  // butterfly registers
  point_t   a0;
  point_t   held;
  value_t   t1;
  value_t   t2;
  value_t   t3;
  value_t   t4;
  value_t   g;
  value_t   eh;
  value_t   u;
  value_t   v;
  value_t   e;
  product_t k;
  product_t p;
  product_t q;
  product_t r;

  always_ff @(posedge clk) begin
    if (load_a0) begin
      a0 <= land_low;
    end
    if (load_h) begin
      held <= last ? land_high : land_low;
    end
  end

  // pair adder: two independent complex sums or differences
  function automatic value_t widen(input point_t point);
    return '{re: VW'(point.re), im: VW'(point.im)};
  endfunction

  function automatic value_t pick(input logic select, input value_t value);
    return select ? value : '0;
  endfunction


  value_t x1;
  value_t y1;
  value_t x2;
  value_t y2;
  value_t sum1;
  value_t sum2;

  always_comb begin
    x1 = pick(x1_pick[X1_A0], widen(a0)) | pick(x1_pick[X1_H], widen(held))
       | pick(x1_pick[X1_T1], t1) | pick(x1_pick[X1_EH], eh);
    x2 = pick(x2_pick[X2_A0], widen(a0)) | pick(x2_pick[X2_H], widen(held))
       | pick(x2_pick[X2_A0_2], '{re: VW'(a0.re) <<< 1, im: VW'(a0.im) <<< 1})
       | pick(x2_pick[X2_A0_4], '{re: VW'(a0.re) <<< 2, im: VW'(a0.im) <<< 2})
       | pick(x2_pick[X2_T2], t2) | pick(x2_pick[X2_T3], t3);
    y1 = pick(y1_pick[0], widen(land_low)) | pick(y1_pick[1], widen(land_high))
       | pick(y1_pick[2], t1) | pick(y1_pick[3], t2);
    y2 = pick(y2_pick[0], widen(land_low)) | pick(y2_pick[1], widen(land_high))
       | pick(y2_pick[2], t1) | pick(y2_pick[3], t4);
    sum1.re = x1.re + (y1.re ^ {VW{y1_subtract}}) + VW'(y1_subtract);
    sum1.im = x1.im + (y1.im ^ {VW{y1_subtract}}) + VW'(y1_subtract);
    sum2.re = x2.re + (y2.re ^ {VW{y2_subtract}}) + VW'(y2_subtract);
    sum2.im = x2.im + (y2.im ^ {VW{y2_subtract}}) + VW'(y2_subtract);
  end

  always_ff @(posedge clk) begin
    if (to_t1) t1 <= sum1;
    if (to_t2) t2 <= sum1;
    if (to_g) g <= sum1;
    if (to_u) u <= sum1;
    if (to_e) e <= sum1;
    if (to_t3) t3 <= sum2;
    if (to_t4) t4 <= sum2;
    if (to_eh) eh <= sum2;
    if (to_v) v <= sum2;
  end

  // constant multiplier: booth rows of the constant, each floored below the kept
  // fraction before its sign is applied
  localparam int CXW = VW;
  localparam int CDROP = 10;
  localparam int CFW = CDROP + PW;


  function automatic int row_width(input int xw, input int drop, input int ow, input int i);
    int width;
    width = xw + 1 + 2 * i - drop;
    return width < 1 ? 1 : (width > ow ? ow : width);
  endfunction

  function automatic logic booth_neg(input logic [2:0] bits, input logic flip);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return (bits[2] & ~(bits[1] & bits[0])) ^ (flip & (one | two));
  endfunction

  function automatic digit_t booth_digit(input logic [2:0] bits);
    digit_t digit;
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    digit.negate = booth_neg(bits, 1'b0);
    return digit;
  endfunction

  function automatic logic [PW-1:0] constant_row(input logic signed [CXW-1:0] x,
                                                 input digit_t digit, input int i);
    logic signed [CXW:0] mag;
    logic [CFW-1:0]      wide;
    logic [PW-1:0]       part;
    logic [PW-1:0]       top;
    mag = ({(CXW+1){digit.one}} & (CXW+1)'(x)) | ({(CXW+1){digit.two}} & ((CXW+1)'(x) <<< 1));
    wide = CFW'(mag) << (2 * i);
    part = wide[CFW-1:CDROP] ^ {PW{digit.negate}};
    top = PW'(1) << (row_width(CXW, CDROP, PW, i) - 1);
    return (part & ((top << 1) - PW'(1))) ^ top;
  endfunction

  function automatic logic [PW-1:0] constant_offset();
    logic [PW-1:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total - (PW'(1) << (row_width(CXW, CDROP, PW, i) - 1));
    end
    return total;
  endfunction

  localparam logic [PW-1:0] CONSTANT_OFFSET = constant_offset();

  function automatic logic [VW-1:0] pick_part(input logic select, input logic [VW-1:0] part);
    return select ? part : '0;
  endfunction

  logic signed [VW-1:0] cu_in_re;
  logic signed [VW-1:0] cu_in_im;
  logic [PW-1:0] cu_re;
  logic [PW-1:0] cu_im;

  always_comb begin
    cu_in_re = pick_part(cu_pick_re[C_U], u.re) | pick_part(cu_pick_re[C_V], v.re)
             | pick_part(cu_pick_re[C_T3], t3.re) | pick_part(cu_pick_re[C_T4], t4.re);
    cu_in_im = pick_part(cu_pick_im[C_U], u.im) | pick_part(cu_pick_im[C_V], v.im)
             | pick_part(cu_pick_im[C_T3], t3.im) | pick_part(cu_pick_im[C_T4], t4.im);
    cu_re = CONSTANT_OFFSET + PW'(cu_carries);
    cu_im = CONSTANT_OFFSET + PW'(cu_carries);
    for (int i = 0; i < 8; i++) begin
      cu_re = cu_re + constant_row(cu_in_re, cu_digits_re[i], i);
      cu_im = cu_im + constant_row(cu_in_im, cu_digits_im[i], i);
    end
  end

  always_ff @(posedge clk) begin
    if (cu_run && to_k) k <= '{re: cu_re, im: cu_im};
    if (cu_run && to_p) p <= '{re: cu_re, im: cu_im};
    if (cu_run && to_q) q <= '{re: cu_re, im: cu_im};
    if (cu_run && to_r) r <= '{re: cu_re, im: cu_im};
  end

  // output sum in 2^-4 of an input step, then the pass shift with three guard bits
  typedef struct packed {
    logic signed [OW-1:0] im;
    logic signed [OW-1:0] re;
  } wide_t;

  // a turned term: its parts swapped for j and -j, then inverted where negative, the carry
  // of each inversion added once in the sum
  function automatic wide_t turn(input logic signed [OW-1:0] re, input logic signed [OW-1:0] im,
                                 input logic [1:0] how);
    case (how)
      TURN_J: return '{re: ~im, im: re};
      TURN_M1: return '{re: ~re, im: ~im};
      TURN_MJ: return '{re: im, im: ~re};
      default: return '{re: re, im: im};
    endcase
  endfunction

  function automatic logic [1:0] carries(input logic [1:0] how);
    case (how)
      TURN_J: return 2'b01;
      TURN_M1: return 2'b11;
      TURN_MJ: return 2'b10;
      default: return 2'b00;
    endcase
  endfunction

  // output sum selects, registered one-hot in a copy for each third of the sum's width, so that
  // each copy drives eight bits of both parts; keep stops synthesis from merging the copies
  localparam int SUM_GROUPS = 3;
  localparam int GROUP_BITS = OW / SUM_GROUPS;

  typedef struct packed {
    logic       x_e2;
    logic       x_e3;
    logic       x_q;
    logic       x_g;
    logic       x_negate;
    logic       y_t2;
    logic       y_k;
    logic [1:0] y_turn;
    logic       z_p;
    logic       z_eh;
    logic [1:0] z_turn;
    logic       w_q;
    logic       w_r;
    logic [1:0] w_turn;
  } sum_select_t;

  sum_select_t                  plan_sum;
  sum_select_t [SUM_GROUPS-1:0] sum_select;

  always_comb begin
    plan_sum.x_e2 = plan.ox_source == OX_E2;
    plan_sum.x_e3 = plan.ox_source == OX_E3;
    plan_sum.x_q = plan.ox_source == OX_Q;
    plan_sum.x_g = plan.ox_source == OX_G;
    plan_sum.x_negate = plan.ox_negate;
    plan_sum.y_t2 = plan.oy_source == OY_T2;
    plan_sum.y_k = plan.oy_source == OY_K;
    plan_sum.y_turn = plan.oy_turn;
    plan_sum.z_p = plan.oz_source == OZ_P;
    plan_sum.z_eh = plan.oz_source == OZ_EH;
    plan_sum.z_turn = plan.oz_turn;
    plan_sum.w_q = plan.ow_source == OW_Q;
    plan_sum.w_r = plan.ow_source == OW_R;
    plan_sum.w_turn = plan.ow_turn;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sum_select <= {SUM_GROUPS{plan_sum}};
  end

  function automatic wide_t pick_wide(input logic select, input wide_t value);
    return select ? value : '0;
  endfunction

  wide_t term_x;
  wide_t term_y;
  wide_t term_z;
  wide_t term_w;
  wide_t total;

  always_comb begin
    for (int part = 0; part < SUM_GROUPS; part++) begin
      sum_select_t select;
      wide_t       x;
      wide_t       y;
      wide_t       z;
      wide_t       w;
      select = sum_select[part];
      x = pick_wide(select.x_e2, '{re: OW'(e.re) <<< 2, im: OW'(e.im) <<< 2})
        | pick_wide(select.x_e3, '{re: OW'(e.re) <<< 3, im: OW'(e.im) <<< 3})
        | pick_wide(select.x_q, '{re: OW'(q.re), im: OW'(q.im)})
        | pick_wide(select.x_g, '{re: OW'(g.re) <<< 4, im: OW'(g.im) <<< 4});
      x = '{re: x.re ^ {OW{select.x_negate}}, im: x.im ^ {OW{select.x_negate}}};
      y = pick_wide(select.y_t2, '{re: OW'(t2.re) <<< 4, im: OW'(t2.im) <<< 4})
        | pick_wide(select.y_k, '{re: OW'(k.re), im: OW'(k.im)});
      z = pick_wide(select.z_p, '{re: OW'(p.re), im: OW'(p.im)})
        | pick_wide(select.z_eh, '{re: OW'(eh.re) <<< 4, im: OW'(eh.im) <<< 4});
      w = pick_wide(select.w_q, '{re: OW'(q.re), im: OW'(q.im)})
        | pick_wide(select.w_r, '{re: OW'(r.re), im: OW'(r.im)});
      y = turn(y.re, y.im, select.y_turn);
      z = turn(z.re, z.im, select.z_turn);
      w = turn(w.re, w.im, select.w_turn);
      term_x.re[part * GROUP_BITS +: GROUP_BITS] = x.re[part * GROUP_BITS +: GROUP_BITS];
      term_x.im[part * GROUP_BITS +: GROUP_BITS] = x.im[part * GROUP_BITS +: GROUP_BITS];
      term_y.re[part * GROUP_BITS +: GROUP_BITS] = y.re[part * GROUP_BITS +: GROUP_BITS];
      term_y.im[part * GROUP_BITS +: GROUP_BITS] = y.im[part * GROUP_BITS +: GROUP_BITS];
      term_z.re[part * GROUP_BITS +: GROUP_BITS] = z.re[part * GROUP_BITS +: GROUP_BITS];
      term_z.im[part * GROUP_BITS +: GROUP_BITS] = z.im[part * GROUP_BITS +: GROUP_BITS];
      term_w.re[part * GROUP_BITS +: GROUP_BITS] = w.re[part * GROUP_BITS +: GROUP_BITS];
      term_w.im[part * GROUP_BITS +: GROUP_BITS] = w.im[part * GROUP_BITS +: GROUP_BITS];
    end

    // the carries come in at the lowest bit, from the lowest third's copy
    total.re = term_x.re + term_y.re + term_z.re + term_w.re + OW'(sum_select[0].x_negate)
             + OW'(carries(sum_select[0].y_turn)[0]) + OW'(carries(sum_select[0].z_turn)[0])
             + OW'(carries(sum_select[0].w_turn)[0]);
    total.im = term_x.im + term_y.im + term_z.im + term_w.im + OW'(sum_select[0].x_negate)
             + OW'(carries(sum_select[0].y_turn)[1]) + OW'(carries(sum_select[0].z_turn)[1])
             + OW'(carries(sum_select[0].w_turn)[1]);
  end

  // floor to three fraction bits of the output step, and keep 20 bits
  function automatic logic signed [19:0] scale(input logic signed [OW-1:0] value, input logic [1:0] amount);
    logic signed [OW-1:0] shifted;
    shifted = value >>> (3'd1 + 3'(amount));
    if (shifted[OW-1:19] != {(OW - 19){shifted[OW-1]}}) begin
      return {shifted[OW-1], {19{~shifted[OW-1]}}};
    end
    return shifted[19:0];
  endfunction

  logic signed [19:0] operand_re;
  logic signed [19:0] operand_im;

  always_ff @(posedge clk) begin
    operand_re <= scale(total.re, shift);
    operand_im <= scale(total.im, shift);
  end

  // twiddle
  logic signed [15:0] first;
  logic signed [15:0] second;
  logic signed [15:0] third;
  logic               first_flip;
  logic               second_flip;
  logic               third_flip;

  idft_twiddle u_twiddle (
    .clk         (clk),
    .in_valid    (twiddle_valid),
    .theta       (twiddle_theta),
    .offset      (twiddle_offset),
    .m           (twiddle_m),
    .first       (first),
    .second      (second),
    .third       (third),
    .first_flip  (first_flip),
    .second_flip (second_flip),
    .third_flip  (third_flip)
  );

  // complex multiply with three multipliers: re = (a + b) c - b (c + s), im = (a + b) c + a (s - c)
  localparam int MDROP = 12;
  localparam int SW = 23;
  localparam int AXW = 21;
  localparam int MFW = MDROP + SW;

  function automatic logic [SW-1:0] twiddle_row(input logic signed [AXW-1:0] x,
                                                input logic [2:0] bits, input logic flip,
                                                input int xw, input int i);
    logic                one;
    logic                two;
    logic signed [AXW:0] mag;
    logic [MFW-1:0]      wide;
    logic [SW-1:0]       part;
    logic [SW-1:0]       top;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    mag = one ? (AXW+1)'(x) : two ? ((AXW+1)'(x) <<< 1) : '0;
    wide = MFW'(mag) << (2 * i);
    part = wide[MFW-1:MDROP];
    if (booth_neg(bits, flip)) begin
      part = ~part;
    end
    top = SW'(1) << (row_width(xw, MDROP, SW, i) - 1);
    return (part & ((top << 1) - SW'(1))) ^ top;
  endfunction

  function automatic logic [SW-1:0] twiddle_offset_sum();
    logic [SW-1:0] offset;
    offset = SW'(16);
    for (int i = 0; i < 8; i++) begin
      offset = offset - (SW'(1) << (row_width(21, MDROP, SW, i) - 1));
      offset = offset - (SW'(1) << (row_width(20, MDROP, SW, i) - 1));
    end
    return offset;
  endfunction

  localparam logic [SW-1:0] TWIDDLE_OFFSET = twiddle_offset_sum();

  logic signed [19:0] mult_a;
  logic signed [19:0] mult_b;
  logic signed [20:0] mult_sum;

  always_ff @(posedge clk) begin
    mult_a <= operand_re;
    mult_b <= operand_im;
    mult_sum <= 21'(operand_re) + 21'(operand_im);
  end

  // each part's rows are reduced to a sum and a carry word in this stage, and added in
  // the next, ahead of the rounding
  localparam int ROWS = 17;

  // the signs of the negated rows fill the free lowest bit of the carry words, and the last
  // one that of the constant row
  function automatic logic [2*SW-1:0] carry_save(input logic [SW-1:0] rows [ROWS], input logic [14:0] signs);
    logic [SW-1:0] level [ROWS];
    logic [SW-1:0] next [ROWS];
    int            count;
    int            kept;
    int            used;
    level = rows;
    count = ROWS;
    used = 0;
    for (int step = 0; step < 8; step++) begin
      if (count > 2) begin
        kept = 0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (3 * g + 2 < count) begin
            next[kept] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
            next[kept+1] = (level[3*g] & level[3*g+1] | level[3*g] & level[3*g+2]
                           | level[3*g+1] & level[3*g+2]) << 1;
            if (used < 15) begin
              next[kept+1][0] = signs[used];
              used = used + 1;
            end
            kept = kept + 2;
          end
        end
        for (int k = 0; k < ROWS; k++) begin
          if (k >= 3 * (count / 3) && k < count) begin
            next[kept] = level[k];
            kept = kept + 1;
          end
        end
        level = next;
        count = kept;
      end
    end
    return {level[1], level[0]};
  endfunction

  logic [SW-1:0] rows_re [ROWS];
  logic [SW-1:0] rows_im [ROWS];
  logic [15:0]   signs_re;
  logic [15:0]   signs_im;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] bits1;
      logic [2:0] bits2;
      logic [2:0] bits3;
      bits1 = {first[2*i+1], first[2*i], (i == 0) ? 1'b0 : first[2*i-1]};
      bits2 = {second[2*i+1], second[2*i], (i == 0) ? 1'b0 : second[2*i-1]};
      bits3 = {third[2*i+1], third[2*i], (i == 0) ? 1'b0 : third[2*i-1]};
      rows_re[i] = twiddle_row(AXW'(mult_sum), bits1, first_flip, 21, i);
      rows_im[i] = rows_re[i];
      rows_re[8+i] = twiddle_row(AXW'(mult_b), bits3, third_flip, 20, i);
      rows_im[8+i] = twiddle_row(AXW'(mult_a), bits2, second_flip, 20, i);
      signs_re[i] = booth_neg(bits1, first_flip);
      signs_im[i] = signs_re[i];
      signs_re[8+i] = booth_neg(bits3, third_flip);
      signs_im[8+i] = booth_neg(bits2, second_flip);
    end
    rows_re[16] = TWIDDLE_OFFSET | SW'(signs_re[15]);
    rows_im[16] = TWIDDLE_OFFSET | SW'(signs_im[15]);
  end

  logic [SW-1:0] partial_re [2];
  logic [SW-1:0] partial_im [2];

  always_ff @(posedge clk) begin
    {partial_re[1], partial_re[0]} <= carry_save(rows_re, signs_re[14:0]);
    {partial_im[1], partial_im[0]} <= carry_save(rows_im, signs_im[14:0]);
  end

  logic signed [SW-1:0] product_re;
  logic signed [SW-1:0] product_im;

  assign product_re = partial_re[0] + partial_re[1];
  assign product_im = partial_im[0] + partial_im[1];

  // the single rounding of the pass
  logic signed [15:0] round_re;
  logic signed [15:0] round_im;

  idft_round u_round (
    .clk    (clk),
    .sum_re (product_re),
    .sum_im (product_im),
    .out_re (round_re),
    .out_im (round_im)
  );

  assign out_point = {round_im, round_re};

  always_ff @(posedge clk) begin
    hold_point <= out_point;
  end

endmodule

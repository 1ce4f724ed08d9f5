module cfo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // despread stream framing
  input  logic        zs_valid,
  input  logic        zs_second,
  input  logic        zs_last,

  // correlation scaled to 21 bits, from chest
  input  logic        norm_valid,
  output logic        norm_take,
  input  logic [20:0] norm_i,
  input  logic [20:0] norm_q,

  // slot context
  input  logic [3:0]  ctx_l1,
  input  logic [16:0] ctx_gap_recip,
  input  logic [15:0] ctx_slot,
  input  logic [3:0]  ctx_n_data,
  input  logic [8:0]  ctx_carrier_rb,
  input  logic [8:0]  ctx_rb_start,
  input  logic [8:0]  ctx_rb_num,

  // data symbol start
  input  logic        sym_begin,
  input  logic [3:0]  sym_pos,

  // rotation by -phi for chest, held until the next slot's
  output logic        phi_rot_valid,
  output logic [15:0] phi_cos,
  output logic [15:0] phi_sin,

  // rotation by -theta(l) for eq, valid with theta_rot_valid only
  output logic        theta_rot_valid,
  output logic [15:0] theta_cos,
  output logic [15:0] theta_sin,

  // slot information
  output logic        si_valid,
  output logic [15:0] si_phi,
  output logic [15:0] si_slot,
  output logic [3:0]  si_n_data,
  output logic [8:0]  si_carrier_rb,
  output logic [8:0]  si_rb_start,
  output logic [8:0]  si_rb_num
);

  typedef enum logic [3:0] {
    IDLE,
    FOLD,
    VECTOR,
    ROUND,
    SLOT,
    GAIN,
    GAIN_SUM,
    PRODUCT,
    PRODUCT_SUM,
    ROTATE_LOAD,
    ROTATE,
    MAP,
    OUTPUT
  } state_t;

  // arctan(2^-i) in 2^-20 turn
  function automatic logic [17:0] atan_step(input logic [3:0] step);
    case (step)
      4'd0: atan_step = 18'd131072;
      4'd1: atan_step = 18'd77376;
      4'd2: atan_step = 18'd40884;
      4'd3: atan_step = 18'd20753;
      4'd4: atan_step = 18'd10417;
      4'd5: atan_step = 18'd5213;
      4'd6: atan_step = 18'd2607;
      4'd7: atan_step = 18'd1304;
      4'd8: atan_step = 18'd652;
      4'd9: atan_step = 18'd326;
      4'd10: atan_step = 18'd163;
      4'd11: atan_step = 18'd81;
      4'd12: atan_step = 18'd41;
      4'd13: atan_step = 18'd20;
      4'd14: atan_step = 18'd10;
      default: atan_step = 18'd5;
    endcase
  endfunction

  logic   gated_clk;
  logic   unit_enable;
  logic   unit_busy;
  state_t state;
  state_t next_state;

  // every clock gate of the unit takes clk_core itself, with the unit's enable in its own, so that the
  // tree has one level of gating
  assign unit_enable = zs_valid | norm_valid | sym_begin | unit_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // slot context, taken at the end of the DMRS because a slot without data symbols may be followed at once
  // by the next slot, and copied to the slot information when its correlation is taken
  logic        dmrs_end;
  logic        latest_clk;
  logic [15:0] latest_slot;
  logic [3:0]  latest_n_data;
  logic [8:0]  latest_carrier_rb;
  logic [8:0]  latest_rb_start;
  logic [8:0]  latest_rb_num;
  logic        slot_clk;
  logic        slot_data;

  assign dmrs_end = zs_valid & zs_second & zs_last;
  assign norm_take = norm_valid & (state == IDLE);

  clock_gate u_latest_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (dmrs_end)),
    .test_enable (test_mode),
    .gated_clk   (latest_clk)
  );

  clock_gate u_slot_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (norm_take)),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge latest_clk) begin
    latest_slot <= ctx_slot;
    latest_n_data <= ctx_n_data;
    latest_carrier_rb <= ctx_carrier_rb;
    latest_rb_start <= ctx_rb_start;
    latest_rb_num <= ctx_rb_num;
  end

  always_ff @(posedge slot_clk) begin
    si_slot <= latest_slot;
    si_n_data <= latest_n_data;
    si_carrier_rb <= latest_carrier_rb;
    si_rb_start <= latest_rb_start;
    si_rb_num <= latest_rb_num;
    slot_data <= latest_n_data != 4'd0;
  end

  // requests: the rotation by -phi follows the angle of a slot with data symbols, and every data symbol's
  // rotation waits for it. a slot's first data symbol can start before that slot's DMRS has ended, so the
  // rotation by -phi allows exactly as many symbol rotations as its slot has data symbols, and the next
  // slot's first symbol waits for the next angle
  logic       theta_pending;
  logic       theta_start;
  logic [3:0] symbols_left;
  logic       job_theta;
  logic [4:0] count;
  logic       half;
  logic [1:0] quadrant;
  logic       map_second;
  logic [3:0] theta_pos;

  assign theta_start = (state == IDLE) & !norm_valid & theta_pending & (symbols_left != 4'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      theta_pending <= 1'b0;
      symbols_left <= 4'd0;
    end else begin
      if (sym_begin) begin
        theta_pending <= 1'b1;
      end else if (theta_start) begin
        theta_pending <= 1'b0;
      end
      if ((state == OUTPUT) & !job_theta) begin
        symbols_left <= si_n_data;
      end else if (theta_start) begin
        symbols_left <= symbols_left - 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sym_begin) begin
      theta_pos <= sym_pos;
    end
  end

  // sequence, with the kind of each cycle decoded into flops
  logic step_done;
  logic xy_step;
  logic z_step;
  logic base_zero;
  logic vector_step;
  logic rotate_step;
  logic map_step;
  logic round_step;
  logic gain_step;
  logic product_step;

  logic [4:0] next_count;
  logic       next_map_second;
  logic [3:0] shift;

  assign step_done = (xy_step | z_step) & half;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (norm_take & norm_i[20]) begin
          next_state = FOLD;
        end else if (norm_take) begin
          next_state = VECTOR;
        end else if (theta_start) begin
          next_state = GAIN;
        end
      end
      FOLD: begin
        if (step_done & (count == 5'd1)) begin
          next_state = VECTOR;
        end
      end
      VECTOR: begin
        if (step_done & (count == 5'd15)) begin
          next_state = ROUND;
        end
      end
      ROUND: begin
        if (step_done) begin
          next_state = SLOT;
        end
      end
      SLOT: begin
        if (slot_data) begin
          next_state = ROTATE_LOAD;
        end else begin
          next_state = IDLE;
        end
      end
      GAIN: begin
        if (count == 5'd3) begin
          next_state = GAIN_SUM;
        end
      end
      GAIN_SUM: begin
        next_state = PRODUCT;
      end
      PRODUCT: begin
        if (count == 5'd20) begin
          next_state = PRODUCT_SUM;
        end
      end
      PRODUCT_SUM: begin
        next_state = ROTATE_LOAD;
      end
      ROTATE_LOAD: begin
        next_state = ROTATE;
      end
      ROTATE: begin
        if (step_done & (count == 5'd15)) begin
          next_state = MAP;
        end
      end
      MAP: begin
        if (step_done & (map_second | quadrant[0])) begin
          next_state = OUTPUT;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xy_step <= 1'b0;
      z_step <= 1'b0;
      base_zero <= 1'b0;
      vector_step <= 1'b0;
      rotate_step <= 1'b0;
      map_step <= 1'b0;
      round_step <= 1'b0;
      gain_step <= 1'b0;
      product_step <= 1'b0;
      half <= 1'b0;
      count <= 5'd0;
      shift <= 4'd0;
      job_theta <= 1'b0;
      map_second <= 1'b0;
    end else begin
      state <= next_state;
      xy_step <= (next_state == FOLD) | (next_state == VECTOR) | (next_state == ROTATE) | (next_state == MAP);
      z_step <= (next_state == VECTOR) | (next_state == ROUND) | (next_state == ROTATE);
      base_zero <= (next_state == FOLD) | (next_state == MAP);
      vector_step <= next_state == VECTOR;
      rotate_step <= next_state == ROTATE;
      map_step <= next_state == MAP;
      round_step <= next_state == ROUND;
      gain_step <= next_state == GAIN;
      product_step <= next_state == PRODUCT;
      count <= next_count;
      map_second <= next_map_second;
      if (next_state != state) begin
        half <= 1'b0;
      end else if (xy_step | z_step) begin
        half <= !half;
      end

      // shift of the next step
      if ((next_state == VECTOR) | (next_state == ROTATE)) begin
        shift <= next_count[3:0];
      end else if ((next_state == MAP) & !next_map_second) begin
        shift <= 4'd2;
      end else begin
        shift <= 4'd0;
      end
      if (theta_start) begin
        job_theta <= 1'b1;
      end else if (state == OUTPUT) begin
        job_theta <= 1'b0;
      end
    end
  end

  always_comb begin
    if (next_state != state) begin
      next_count = 5'd0;
    end else if (step_done | gain_step | product_step) begin
      next_count = count + 5'd1;
    end else begin
      next_count = count;
    end
    if (state == IDLE) begin
      next_map_second = 1'b0;
    end else if (map_step & step_done) begin
      next_map_second = 1'b1;
    end else begin
      next_map_second = map_second;
    end
  end

  assign unit_busy = (state != IDLE) | theta_pending | si_valid | phi_rot_valid | theta_rot_valid;

  // theta = round_shift(phi (l - L1) GAP_RECIP, 16) on magnitudes: first g = |l - L1| GAP_RECIP over the
  // four bits of |l - L1|, then u = |phi| g over the 21 bits of g, both least significant bit first with
  // the upper part in carry-save form, so that no step waits on a carry. for v = +-u, the phase to rotate
  // by is -theta = ~u[31:16] + !u[15] when v >= 0, and u[31:16] + (u[15:0] > 2^15) when v < 0
  logic        product_clk;
  logic [17:0] product_sum;
  logic [17:0] product_carry;
  logic [20:0] product_low;
  logic [15:0] magnitude;
  logic        product_negative;
  logic [4:0]  offset;
  logic [17:0] operand;
  logic [17:0] partial_sum;
  logic [17:0] partial_carry;
  logic [17:0] resolved;

  // the resolved sums fit in 18 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic        resolve_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign offset = {1'b0, theta_pos} - {1'b0, ctx_l1};
  assign operand = gain_step ? (product_low[17] ? {1'b0, ctx_gap_recip} : 18'd0)
                             : (product_low[0] ? {2'd0, magnitude} : 18'd0);
  assign partial_sum = product_sum ^ product_carry ^ operand;
  assign partial_carry = (product_sum & product_carry) | (product_sum & operand) | (product_carry & operand);

  eq_add #(.WIDTH(18)) u_resolve (
    .a         (product_sum),
    .b         (product_carry),
    .carry_in  (1'b0),
    .sum       (resolved),
    .carry_out (resolve_out)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (theta_start | gain_step | product_step | (state == GAIN_SUM) | (state == PRODUCT_SUM))),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (state == IDLE) begin
      // the four bits of |l - L1| start at the top of product_low
      product_negative <= offset[4] ^ si_phi[15];
      magnitude <= si_phi[15] ? 16'(-si_phi) : si_phi;
      product_low <= {offset[4] ? 4'(-offset) : offset[3:0], 17'd0};
      product_sum <= '0;
      product_carry <= '0;
    end else if (state == GAIN_SUM) begin
      // g = {sum + carry, the four bits shifted out}, then the product restarts
      product_low <= {resolved[16:0], product_low[20:17]};
      product_sum <= '0;
      product_carry <= '0;
    end else if (state == PRODUCT_SUM) begin
      product_sum <= resolved;
    end else begin
      product_sum <= {1'b0, partial_sum[17:1]};
      product_carry <= partial_carry;
      product_low <= {partial_sum[0], product_low[20:1]};
    end
  end

  // the phase to rotate by: -phi, or -theta from u
  logic [15:0] phase;
  logic [15:0] phase_base;
  logic        phase_carry;

  always_comb begin
    if (!job_theta) begin
      phase_base = ~si_phi;
      phase_carry = 1'b1;
    end else if (product_negative) begin
      phase_base = {product_sum[10:0], product_low[20:16]};
      phase_carry = product_low[15] & (product_low[14:0] != 15'd0);
    end else begin
      phase_base = ~{product_sum[10:0], product_low[20:16]};
      phase_carry = !product_low[15];
    end
  end

  assign phase = phase_base + 16'(phase_carry);

  // CORDIC: x and y in 23 bits, z in 21 bits, each added in two halves a cycle apart. a step is one
  // iteration x' = b_x - s (y >> i), y' = b_y + s (x >> i), z' = z - s atan(i), with b = x, y in the
  // iterations and b = 0 in the 90 degree steps of the fold and the quadrant map
  logic [11:0] x_low;
  logic [10:0] x_high;
  logic [11:0] y_low;
  logic [10:0] y_high;
  logic [10:0] z_low;
  logic [9:0]  z_high;
  logic        x_carry;
  logic        y_carry;
  logic        z_carry;
  logic [22:0] x_value;
  logic [22:0] y_value;
  logic        sigma;
  logic        sigma_now;
  logic        rounding;
  logic [22:0] x_operand;
  logic [22:0] y_operand;
  logic [20:0] z_operand;
  logic        x_invert;
  logic        y_invert;
  logic        z_invert;
  logic        x_in;
  logic        y_in;
  logic [12:0] x_low_sum;
  logic [12:0] y_low_sum;
  logic [11:0] z_low_sum;
  logic [10:0] x_high_sum;
  logic [10:0] y_high_sum;
  logic [9:0]  z_high_sum;

  // the top carries fall off the registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  high_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign x_value = {x_high, x_low};
  assign y_value = {y_high, y_low};

  // s = +1 when z >= 0 in the rotations and y < 0 in the vectoring, as the quadrant needs in the map, and
  // always in the fold
  always_comb begin
    if (vector_step) begin
      sigma_now = y_high[10];
    end else if (rotate_step) begin
      sigma_now = !z_high[9];
    end else if (map_step) begin
      sigma_now = map_second ? (quadrant != 2'd0) : (quadrant != 2'd3);
    end else begin
      sigma_now = 1'b1;
    end
  end

  assign rounding = map_step & !map_second;
  assign x_invert = half ? sigma : sigma_now;
  assign y_invert = !x_invert;
  assign z_invert = x_invert & !round_step;
  assign x_operand = 23'($signed(y_value) >>> shift) ^ {23{x_invert}};
  assign y_operand = 23'($signed(x_value) >>> shift) ^ {23{y_invert}};
  assign z_operand = round_step ? 21'd8 : 21'(atan_step(shift)) ^ {21{z_invert}};

  // (x + 2) >> 2 = (x >> 2) + x[1], so the rounding of the rotation result is a carry in
  assign x_in = x_invert ^ (rounding & y_value[1]);
  assign y_in = y_invert ^ (rounding & x_value[1]);

  // halves
  eq_add #(.WIDTH(12)) u_x_low (
    .a         (base_zero ? 12'd0 : x_low),
    .b         (x_operand[11:0]),
    .carry_in  (x_in),
    .sum       (x_low_sum[11:0]),
    .carry_out (x_low_sum[12])
  );

  eq_add #(.WIDTH(12)) u_y_low (
    .a         (base_zero ? 12'd0 : y_low),
    .b         (y_operand[11:0]),
    .carry_in  (y_in),
    .sum       (y_low_sum[11:0]),
    .carry_out (y_low_sum[12])
  );

  eq_add #(.WIDTH(11)) u_z_low (
    .a         (z_low),
    .b         (z_operand[10:0]),
    .carry_in  (z_invert),
    .sum       (z_low_sum[10:0]),
    .carry_out (z_low_sum[11])
  );

  eq_add #(.WIDTH(11)) u_x_high (
    .a         (base_zero ? 11'd0 : x_high),
    .b         (x_operand[22:12]),
    .carry_in  (x_carry),
    .sum       (x_high_sum),
    .carry_out (high_out[0])
  );

  eq_add #(.WIDTH(11)) u_y_high (
    .a         (base_zero ? 11'd0 : y_high),
    .b         (y_operand[22:12]),
    .carry_in  (y_carry),
    .sum       (y_high_sum),
    .carry_out (high_out[1])
  );

  eq_add #(.WIDTH(10)) u_z_high (
    .a         (z_high),
    .b         (z_operand[20:11]),
    .carry_in  (z_carry),
    .sum       (z_high_sum),
    .carry_out (high_out[2])
  );

  // each half is clocked only when it adds or loads
  logic xy_load;
  logic xy_low_clk;
  logic xy_high_clk;
  logic z_low_clk;
  logic z_high_clk;
  logic sigma_clk;

  assign xy_load = norm_take | (state == ROTATE_LOAD);

  clock_gate u_xy_low_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (xy_load | (xy_step & !half))),
    .test_enable (test_mode),
    .gated_clk   (xy_low_clk)
  );

  clock_gate u_xy_high_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (xy_load | (xy_step & half))),
    .test_enable (test_mode),
    .gated_clk   (xy_high_clk)
  );

  clock_gate u_z_low_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (xy_load | (z_step & !half))),
    .test_enable (test_mode),
    .gated_clk   (z_low_clk)
  );

  clock_gate u_z_high_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (xy_load | (z_step & half))),
    .test_enable (test_mode),
    .gated_clk   (z_high_clk)
  );

  clock_gate u_sigma_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & ((xy_step | z_step) & !half)),
    .test_enable (test_mode),
    .gated_clk   (sigma_clk)
  );

  // loads: the correlation for the angle, the gain-scaled unit vector and the phase for a rotation
  logic [22:0] x_load;
  logic [22:0] y_load;
  logic [20:0] z_load;

  always_comb begin
    if (norm_take) begin
      x_load = 23'($signed(norm_i));
      y_load = 23'($signed(norm_q));
      z_load = norm_i[20] ? 21'h80000 : 21'd0;
    end else begin
      x_load = 23'd79593;
      y_load = 23'd0;
      z_load = 21'($signed(phase[13:0])) <<< 4;
    end
  end

  always_ff @(posedge xy_low_clk) begin
    if (xy_load) begin
      x_low <= x_load[11:0];
      y_low <= y_load[11:0];
    end else begin
      {x_carry, x_low} <= x_low_sum;
      {y_carry, y_low} <= y_low_sum;
    end
  end

  always_ff @(posedge xy_high_clk) begin
    if (xy_load) begin
      x_high <= x_load[22:12];
      y_high <= y_load[22:12];
    end else begin
      x_high <= x_high_sum;
      y_high <= y_high_sum;
    end
  end

  always_ff @(posedge z_low_clk) begin
    if (xy_load) begin
      z_low <= z_load[10:0];
    end else begin
      {z_carry, z_low} <= z_low_sum;
    end
  end

  always_ff @(posedge z_high_clk) begin
    if (xy_load) begin
      z_high <= z_load[20:11];
    end else begin
      z_high <= z_high_sum;
    end
  end

  always_ff @(posedge sigma_clk) begin
    sigma <= sigma_now;
  end

  always_ff @(posedge gated_clk) begin
    if (state == ROTATE_LOAD) begin
      quadrant <= phase[15:14] + 2'(phase[13]);
    end
  end

  // angle: phi = round_shift(z, 4), valid with the slot information
  logic phi_clk;

  clock_gate u_phi_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (state == SLOT)),
    .test_enable (test_mode),
    .gated_clk   (phi_clk)
  );

  always_ff @(posedge phi_clk) begin
    si_phi <= {z_high[8:0], z_low[10:4]};
  end

  // results, saturated at +-32767: the rotation by -phi held for chest, the one by -theta valid for one cycle
  function automatic logic [15:0] saturate(input logic [22:0] value);
    if ((value[22:15] == {8{value[22]}}) & (value[15:0] != 16'h8000)) begin
      return value[15:0];
    end
    return value[22] ? 16'h8001 : 16'h7fff;
  endfunction

  logic phi_out_clk;

  clock_gate u_phi_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & ((state == OUTPUT) & !job_theta)),
    .test_enable (test_mode),
    .gated_clk   (phi_out_clk)
  );

  always_ff @(posedge phi_out_clk) begin
    phi_cos <= saturate(x_value);
    phi_sin <= saturate(y_value);
  end

  assign theta_cos = saturate(x_value);
  assign theta_sin = saturate(y_value);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      si_valid <= 1'b0;
      phi_rot_valid <= 1'b0;
      theta_rot_valid <= 1'b0;
    end else begin
      si_valid <= state == SLOT;
      phi_rot_valid <= (state == OUTPUT) & !job_theta;
      theta_rot_valid <= (state == OUTPUT) & job_theta;
    end
  end

endmodule

module eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // data subcarriers in allocation order
  input  logic        ds_valid,
  output logic        ds_ready,
  input  logic [31:0] ds_data,
  input  logic        ds_first,
  input  logic        ds_last,
  input  logic [3:0]  ds_pos,
  input  logic [3:0]  ds_number,
  input  logic        ds_final,

  // slot context
  input  logic [11:0] ctx_m,
  input  logic [15:0] ctx_idft_radix,
  input  logic [3:0]  ctx_idft_passes,
  input  logic [15:0] ctx_idft_shift,
  input  logic [63:0] ctx_idft_aux,
  input  logic [1:0]  ctx_mod,

  // symbol start to cfo and chest, rotation by -theta(l) from cfo
  output logic        sym_begin,
  output logic [3:0]  sym_pos,
  input  logic        theta_rot_valid,
  input  logic [15:0] theta_cos,
  input  logic [15:0] theta_sin,

  // weight fetch in chest: the weight comes booth coded in the third cycle after the take
  input  logic        w_allow,
  output logic        w_take,
  input  logic [47:0] w_code,

  // IDFT load
  output logic        load_start,
  output logic [11:0] cfg_m,
  output logic [15:0] cfg_radix,
  output logic [3:0]  cfg_passes,
  output logic [15:0] cfg_shift,
  output logic [63:0] cfg_aux,
  output logic [15:0] cfg_tag,
  input  logic        load_ready,
  output logic        load_valid,
  output logic [31:0] load_data
);

  localparam int LATENCY = 5;
  localparam int DEPTH = 9;

  logic gated_clk;
  logic unit_enable;
  logic unit_busy;
  logic take;

  assign take = ds_valid & ds_ready;
  assign w_take = take;

  // every clock gate of the unit takes clk_core itself, with the unit's enable in its own, so that the
  // tree has one level of gating
  assign unit_enable = ds_valid | theta_rot_valid | unit_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // symbol start
  logic       symbol_active;
  logic       symbol_fresh;
  logic       rotation_ready;
  logic       start_pending;
  logic [4:0] occupancy;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sym_begin <= 1'b0;
      symbol_active <= 1'b0;
      symbol_fresh <= 1'b0;
      rotation_ready <= 1'b0;
    end else begin
      sym_begin <= !symbol_active & ds_valid & ds_first;
      if (!symbol_active & ds_valid & ds_first) begin
        symbol_active <= 1'b1;
        symbol_fresh <= 1'b1;
        rotation_ready <= 1'b0;
      end else if (take) begin
        symbol_active <= !ds_last;
        symbol_fresh <= 1'b0;
      end
      if (theta_rot_valid) begin
        rotation_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!symbol_active & ds_valid & ds_first) begin
      sym_pos <= ds_pos;
    end
  end

  // ready for the next cycle: weight fetch allowed, rotation known, room behind the pipeline
  logic ready_next;

  assign ready_next = symbol_active & !(take & ds_last)
                    & (rotation_ready | theta_rot_valid)
                    & w_allow
                    & ((occupancy + 5'(take)) < 5'(DEPTH))
                    & !(symbol_fresh & !take & start_pending);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ds_ready <= 1'b0;
    end else begin
      ds_ready <= ready_next;
    end
  end

  // load configuration and tag, sampled with the first point of each symbol
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (take & ds_first)),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_m <= ctx_m;
    cfg_radix <= ctx_idft_radix;
    cfg_passes <= ctx_idft_passes;
    cfg_shift <= ctx_idft_shift;
    cfg_aux <= ctx_idft_aux;
    cfg_tag <= {5'd0, ds_final, ds_pos, ds_number, ctx_mod};
  end

  // rotation by -theta(l), booth coded once a symbol: three bits a digit, negative, two and one
  function automatic logic [23:0] booth_code(input logic [15:0] value);
    logic [16:0] window;
    logic [2:0]  bits;
    logic [23:0] code;
    window = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      bits = window[2*digit+:3];
      code[3*digit] = bits[1] ^ bits[0];
      code[3*digit+1] = (bits == 3'b011) | (bits == 3'b100);
      code[3*digit+2] = bits[2];
    end
    return code;
  endfunction

  logic [23:0] rotation_cos;
  logic [23:0] rotation_sin;
  logic        rotation_clk;

  clock_gate u_rotation_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (theta_rot_valid)),
    .test_enable (test_mode),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    rotation_cos <= booth_code(theta_cos);
    rotation_sin <= booth_code(theta_sin);
  end

  // pipeline control
  logic [LATENCY:1] stage_valid;
  logic [LATENCY:1] stage_first;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], take};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_first <= {stage_first[LATENCY-1:1], ds_first};
  end

  // rotate: Yr = round_shift(Y rot, 15)
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic [31:0]        rotate_i_sum;
  logic [31:0]        rotate_i_carry;
  logic [31:0]        rotate_q_sum;
  logic [31:0]        rotate_q_carry;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  always_ff @(posedge gated_clk) begin
    y_i <= ds_data[15:0];
    y_q <= ds_data[31:16];
  end

  eq_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32), .ROUND(32'd16384)) u_rotate_i (
    .clk      (gated_clk),
    .a_first  (y_i),
    .b_first  (rotation_cos),
    .a_second (y_q),
    .b_second (rotation_sin),
    .subtract (1'b1),
    .sum      (rotate_i_sum),
    .carry    (rotate_i_carry)
  );

  eq_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32), .ROUND(32'd16384)) u_rotate_q (
    .clk      (gated_clk),
    .a_first  (y_i),
    .b_first  (rotation_sin),
    .a_second (y_q),
    .b_second (rotation_cos),
    .subtract (1'b0),
    .sum      (rotate_q_sum),
    .carry    (rotate_q_carry)
  );

  // bits 14:0 of each sum only carry into the kept ones
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] rotate_i;
  logic [31:0] rotate_q;
  logic [1:0]  rotate_out;
  /* verilator lint_on UNUSEDSIGNAL */

  eq_add #(.WIDTH(32)) u_rotate_i_add (
    .a         (rotate_i_sum),
    .b         (rotate_i_carry),
    .carry_in  (1'b0),
    .sum       (rotate_i),
    .carry_out (rotate_out[0])
  );

  eq_add #(.WIDTH(32)) u_rotate_q_add (
    .a         (rotate_q_sum),
    .b         (rotate_q_carry),
    .carry_in  (1'b0),
    .sum       (rotate_q),
    .carry_out (rotate_out[1])
  );

  always_ff @(posedge gated_clk) begin
    rotated_i <= rotate_i[31:15];
    rotated_q <= rotate_q[31:15];
  end

  // weight: X = sat(round_shift(Yr W, 12)), bits 32:12 of the sum in one cycle and the saturation in the next
  logic [32:0] equalize_i_sum;
  logic [32:0] equalize_i_carry;
  logic [32:0] equalize_q_sum;
  logic [32:0] equalize_q_carry;
  logic [31:0] equalized;

  eq_mult #(.A_WIDTH(17), .B_WIDTH(16), .WIDTH(33), .ROUND(33'd2048)) u_equalize_i (
    .clk      (gated_clk),
    .a_first  (rotated_i),
    .b_first  (w_code[23:0]),
    .a_second (rotated_q),
    .b_second (w_code[47:24]),
    .subtract (1'b1),
    .sum      (equalize_i_sum),
    .carry    (equalize_i_carry)
  );

  eq_mult #(.A_WIDTH(17), .B_WIDTH(16), .WIDTH(33), .ROUND(33'd2048)) u_equalize_q (
    .clk      (gated_clk),
    .a_first  (rotated_i),
    .b_first  (w_code[47:24]),
    .a_second (rotated_q),
    .b_second (w_code[23:0]),
    .subtract (1'b0),
    .sum      (equalize_q_sum),
    .carry    (equalize_q_carry)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] equalize_i;
  logic [32:0] equalize_q;
  logic [1:0]  equalize_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] product_i;
  logic [20:0] product_q;

  eq_add #(.WIDTH(33)) u_equalize_i_add (
    .a         (equalize_i_sum),
    .b         (equalize_i_carry),
    .carry_in  (1'b0),
    .sum       (equalize_i),
    .carry_out (equalize_out[0])
  );

  eq_add #(.WIDTH(33)) u_equalize_q_add (
    .a         (equalize_q_sum),
    .b         (equalize_q_carry),
    .carry_in  (1'b0),
    .sum       (equalize_q),
    .carry_out (equalize_out[1])
  );

  always_ff @(posedge gated_clk) begin
    product_i <= equalize_i[32:12];
    product_q <= equalize_q[32:12];
  end

  function automatic logic [15:0] saturate(input logic [20:0] value);
    if (value[20:15] == {6{value[20]}}) begin
      return value[15:0];
    end
    return {value[20], {15{!value[20]}}};
  endfunction

  assign equalized = {saturate(product_q), saturate(product_i)};

  // output queue, as deep as the credit loop so that ds_ready never looks at load_ready. a point counts
  // from its take until the IDFT accepts it, so the queue holds every point even while load_start waits
  logic [32:0] queue [DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [3:0]  queue_count;
  logic [32:0] queue_head;
  logic        push;
  logic        pop;
  logic        start_done;
  logic        output_free;

  assign push = stage_valid[LATENCY];
  assign queue_head = queue[queue_read];
  assign output_free = !load_valid | load_ready;
  assign pop = output_free & (queue_count != 4'd0) & !(queue_head[32] & !start_done);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (unit_enable & (push & (queue_write == 4'(entry)))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [32:0] point;

    always_ff @(posedge entry_clk) begin
      point <= {stage_first[LATENCY], equalized};
    end

    assign queue[entry] = point;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      queue_count <= 4'd0;
      occupancy <= 5'd0;
      start_done <= 1'b0;
      start_pending <= 1'b0;
      load_start <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 4'(DEPTH - 1)) ? 4'd0 : queue_write + 4'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 4'(DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
      occupancy <= occupancy + 5'(take) - 5'(load_valid & load_ready);

      // the load start is held until the IDFT has a buffer for the symbol, and no point goes with it
      if (load_start) begin
        if (load_ready) begin
          load_start <= 1'b0;
          start_done <= 1'b1;
          start_pending <= 1'b0;
        end
      end else if (output_free & (queue_count != 4'd0) & queue_head[32] & !start_done) begin
        load_start <= 1'b1;
      end else if (pop & queue_head[32]) begin
        start_done <= 1'b0;
      end
      if (take & ds_first) begin
        start_pending <= 1'b1;
      end

      if (output_free) begin
        load_valid <= pop;
      end
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (pop)),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    load_data <= queue_head[31:0];
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n & push & !pop) begin
      assert (queue_count != 4'(DEPTH));
    end
  end

  assign unit_busy = symbol_active | sym_begin | (occupancy != 5'd0) | load_start | load_valid;

endmodule

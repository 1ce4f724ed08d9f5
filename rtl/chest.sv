module chest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // despread DMRS elements
  input  logic        zs_valid,
  input  logic        zs_start,
  input  logic        zs_second,
  input  logic        zs_last,
  input  logic [31:0] zs_data,

  // slot context
  // M is a multiple of 12, so bit 0 is never used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ctx_m,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ctx_comb,
  input  logic [15:0] ctx_gain,

  // correlation scaled to 21 bits, to cfo
  output logic        norm_valid,
  input  logic        norm_take,
  output logic [20:0] norm_i,
  output logic [20:0] norm_q,

  // rotation by -phi from cfo, held for the whole weight run
  input  logic        phi_rot_valid,
  input  logic [15:0] phi_cos,
  input  logic [15:0] phi_sin,

  // weight fetch for eq: the weight comes booth coded in the third cycle after the take
  input  logic        sym_begin,
  input  logic        w_take,
  output logic        w_allow,
  output logic [47:0] w_code
);

  logic gated_clk;
  logic unit_enable;
  logic unit_busy;

  // every clock gate of the unit takes clk_core itself, with the unit's enable in its own, so that the
  // tree has one level of gating
  assign unit_enable = zs_valid | sym_begin | w_take | phi_rot_valid | norm_take | unit_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // weight memory: entry j in lane j mod 4 of word j / 4, word w in macro w mod 4 at address w / 4
  logic [3:0]   mem_ce;
  logic [3:0]   mem_we;
  logic [7:0]   mem_addr [4];
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata [4];
  logic [3:0]   next_ce;
  logic [3:0]   next_we;

  sram_256x128 u_wmem0 (
    .clk   (gated_clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[0])
  );

  sram_256x128 u_wmem1 (
    .clk   (gated_clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[1])
  );

  sram_256x128 u_wmem2 (
    .clk   (gated_clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[2])
  );

  sram_256x128 u_wmem3 (
    .clk   (gated_clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[3])
  );

  // element index within a DMRS symbol
  logic [10:0] element_next;
  logic [10:0] element;
  logic        slot_comb;
  logic [31:0] z_element;
  logic        element_clk;

  assign element = zs_start ? 11'd0 : element_next;

  clock_gate u_element_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (zs_valid)),
    .test_enable (test_mode),
    .gated_clk   (element_clk)
  );

  always_ff @(posedge element_clk) begin
    if (!rst_n) begin
      element_next <= 11'd0;
    end else begin
      element_next <= zs_last ? 11'd0 : element + 11'd1;
    end
  end

  always_ff @(posedge element_clk) begin
    z_element <= zs_data;
    if (zs_start) begin
      slot_comb <= ctx_comb;
    end
  end

  // DMRS requests: Z1 pairs written whole, every Z2 element reads its word, Z2 pairs merged and written back
  logic z1_write;
  logic dmrs_read;

  assign z1_write = zs_valid & !zs_second & element[0];
  assign dmrs_read = zs_valid & zs_second;

  // engine requests: a DMRS word read in every fourth cycle and a weight word write in another, both flops
  // decided a cycle ahead, so that the fetch can keep out of their cycles
  logic        engine_active;
  logic [1:0]  frame;
  logic [9:0]  slot_words;
  logic [9:0]  read_count;
  logic        engine_read;
  logic        engine_read_next;
  logic        weight_write;
  logic        weight_write_next;
  logic        fetch_read;
  logic [11:0] weight_index;
  logic [9:0]  write_word;

  assign slot_words = ctx_m[11:2];
  assign engine_read_next = engine_active & (frame == 2'd3) & (read_count != slot_words);
  assign write_word = weight_index[11:2];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      frame <= 2'd0;
      read_count <= 10'd0;
      engine_read <= 1'b0;
      weight_write <= 1'b0;
    end else begin
      engine_read <= engine_read_next;
      weight_write <= weight_write_next;
      if (phi_rot_valid) begin
        engine_active <= 1'b1;
        frame <= 2'd3;
        read_count <= 10'd0;
      end else if (engine_active) begin
        frame <= frame + 2'd1;
        if (engine_read) begin
          read_count <= read_count + 10'd1;
        end
        if (weight_write & (write_word == slot_words - 10'd1)) begin
          engine_active <= 1'b0;
        end
      end
    end
  end

  // read returns: the macro, lane and kind of each read travel with it
  logic [2:1]   dmrs_return;
  logic [2:1]   engine_return;
  logic [2:1]   fetch_return;
  logic [1:0]   read_macro [1:2];
  logic         read_odd [1:2];
  logic [1:0]   read_lane [1:2];
  logic [2:1]   engine_first;
  logic [2:1]   engine_last;
  logic [11:0]  fetch_index;
  logic [127:0] read_word;

  assign read_word = mem_rdata[read_macro[2]];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      dmrs_return <= '0;
      engine_return <= '0;
      fetch_return <= '0;
    end else begin
      dmrs_return <= {dmrs_return[1], dmrs_read};
      engine_return <= {engine_return[1], engine_read};
      fetch_return <= {fetch_return[1], w_take};
    end
  end

  always_ff @(posedge gated_clk) begin
    read_macro[1] <= fetch_read ? fetch_index[3:2] : dmrs_read ? element[2:1] : read_count[1:0];
    read_odd[1] <= element[0];
    read_lane[1] <= fetch_index[1:0];
    read_macro[2] <= read_macro[1];
    read_odd[2] <= read_odd[1];
    read_lane[2] <= read_lane[1];
    engine_first <= {engine_first[1], read_count == 10'd0};
    engine_last <= {engine_last[1], read_count == slot_words - 10'd1};
  end

  // Z1 of the element in lane comb, Z2 in lane 1 - comb, of the even or odd half
  logic [31:0] z1_hold;
  logic [31:0] z2_hold;
  logic [31:0] lane_z1;
  logic        merge_write;
  logic [127:0] merged_word;

  assign lane_z1 = read_word[32*{read_odd[2], slot_comb}+:32];
  assign merge_write = dmrs_return[2] & read_odd[2];

  // the even element's Z2 is still in z2_hold when the odd one returns
  // lanes written by name: a variable part-select write reads back wrongly from Yosys's Verilog
  always_comb begin
    merged_word = read_word;
    if (slot_comb) begin
      merged_word[31:0] = z2_hold;
      merged_word[95:64] = z_element;
    end else begin
      merged_word[63:32] = z2_hold;
      merged_word[127:96] = z_element;
    end
  end

  logic hold_clk;
  logic fetch_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (dmrs_return[2])),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  clock_gate u_fetch_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (fetch_return[2])),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge hold_clk) begin
    z1_hold <= lane_z1;
    z2_hold <= z_element;
  end

  // booth code of a weight part: three bits a digit, negative, two and one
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

  // fetch: a take of lane 0 reads its word, and lanes 1 to 3 come from the word kept beside it
  logic [95:0] fetch_buffer;
  logic [31:0] fetched;
  logic        buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (fetch_return[2] & (read_lane[2] == 2'd0))),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    fetch_buffer <= read_word[127:32];
  end

  always_comb begin
    case (read_lane[2])
      2'd0: fetched = read_word[31:0];
      2'd1: fetched = fetch_buffer[31:0];
      2'd2: fetched = fetch_buffer[63:32];
      default: fetched = fetch_buffer[95:64];
    endcase
  end

  always_ff @(posedge fetch_clk) begin
    w_code <= {booth_code(fetched[31:16]), booth_code(fetched[15:0])};
  end

  // correlation products: the hold load is followed by two product cycles on both P * H multipliers,
  // whose sums come four cycles later
  logic [6:1] corr_stage;
  logic [5:1] corr_first;
  logic [6:1] corr_last;
  logic       dmrs_first;
  logic       dmrs_last;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      corr_stage <= '0;
    end else begin
      corr_stage <= {corr_stage[5:1], dmrs_return[2]};
    end
  end

  // element flags of the DMRS read, two cycles before its hold load
  logic [2:1] read_first;
  logic [2:1] read_last;

  always_ff @(posedge gated_clk) begin
    read_first <= {read_first[1], element == 11'd0};
    read_last <= {read_last[1], zs_last};
  end

  assign dmrs_first = read_first[2];
  assign dmrs_last = read_last[2];

  always_ff @(posedge gated_clk) begin
    corr_first <= {corr_first[4:1], dmrs_first};
    corr_last <= {corr_last[5:1], dmrs_last};
  end

  // GAIN * R on a multiplier of its own, operands straight from flops
  logic               a_negate;
  logic [15:0]        reciprocal;

  // GAIN * (R - 2^15) fits in 32 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] a_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               divide_last_special;

  always_ff @(posedge gated_clk) begin
    a_negate <= engine_active & divide_last_special;
  end

  chest_mult u_mult_a (
    .clk     (gated_clk),
    .a       ({1'b0, ctx_gain}),
    .b       (reciprocal),
    .negate  (a_negate),
    .round   (1'b0),
    .product (a_product)
  );

  // accumulators in three pieces, 16:0, 32:17 and 43:33, each a cycle after the one below.
  // index 0 takes the real parts, index 1 the imaginary parts
  logic [1:0]  acc_add;
  logic [1:0]  acc_restart;
  logic [43:0] acc_value [2];
  logic [1:0]  norm_shift;
  logic [43:0] norm_value [2];

  logic [32:0] corr_product [2];

  assign acc_add[0] = corr_stage[5] | corr_stage[6];
  assign acc_add[1] = corr_stage[5] | corr_stage[6];
  assign acc_restart[0] = corr_stage[5] & corr_first[5];
  assign acc_restart[1] = corr_stage[5] & corr_first[5];

  for (genvar part = 0; part < 2; part++) begin : g_acc
    logic signed [32:0] product;
    logic [16:0]        low;
    logic [15:0]        middle;
    logic [10:0]        high;
    logic [2:1]         add_stage;
    logic [2:1]         restart_stage;
    logic [15:0]        product_middle;
    logic               high_sign;
    logic               low_carry;
    logic               middle_carry;
    logic [17:0]        low_sum;
    logic [16:0]        middle_sum;
    logic [10:0]        high_sum;

    // the top piece wraps
    /* verilator lint_off UNUSEDSIGNAL */
    logic               high_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product = corr_product[part];

    eq_add #(.WIDTH(17)) u_low_add (
      .a         (acc_restart[part] ? 17'd0 : low),
      .b         (product[16:0]),
      .carry_in  (1'b0),
      .sum       (low_sum[16:0]),
      .carry_out (low_sum[17])
    );

    eq_add #(.WIDTH(16)) u_middle_add (
      .a         (restart_stage[1] ? 16'd0 : middle),
      .b         (product_middle),
      .carry_in  (low_carry),
      .sum       (middle_sum[15:0]),
      .carry_out (middle_sum[16])
    );

    eq_add #(.WIDTH(11)) u_high_add (
      .a         (restart_stage[2] ? 11'd0 : high),
      .b         ({11{high_sign}}),
      .carry_in  (middle_carry),
      .sum       (high_sum),
      .carry_out (high_out)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        add_stage <= '0;
      end else begin
        add_stage <= {add_stage[1], acc_add[part]};
      end
    end

    always_ff @(posedge gated_clk) begin
      restart_stage <= {restart_stage[1], acc_restart[part]};
    end
    // each piece is clocked only when it adds or shifts
    logic low_clk;
    logic middle_clk;
    logic high_clk;

    clock_gate u_low_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (unit_enable & (acc_add[part] | (norm_shift != 2'd0))),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    clock_gate u_middle_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (unit_enable & (add_stage[1] | (norm_shift != 2'd0))),
      .test_enable (test_mode),
      .gated_clk   (middle_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (unit_enable & (add_stage[2] | (norm_shift != 2'd0))),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (acc_add[part]) begin
        {low_carry, low} <= low_sum;
      end else begin
        low <= norm_value[part][16:0];
      end
      product_middle <= product[32:17];
    end

    always_ff @(posedge middle_clk) begin
      if (add_stage[1]) begin
        {middle_carry, middle} <= middle_sum;
      end else begin
        middle <= norm_value[part][32:17];
      end
      high_sign <= product_middle[15];
    end

    always_ff @(posedge high_clk) begin
      if (add_stage[2]) begin
        high <= high_sum;
      end else begin
        high <= norm_value[part][43:33];
      end
    end

    assign acc_value[part] = {high, middle, low};
  end

  // correlation scaled so that the wider part fills exactly 21 signed bits, by shifts of 8 and 1
  function automatic logic fits(input logic [43:0] value, input int bits);
    logic [43:0] top;
    top = value >> (bits - 1);
    return (top == 44'd0) | (top == (44'hfff_ffff_ffff >> (bits - 1)));
  endfunction

  typedef enum logic [1:0] {
    NORM_IDLE,
    NORM_SCALE,
    NORM_READY
  } norm_state_t;

  norm_state_t norm_state;
  logic        norm_start;
  logic        fits_29;
  logic        fits_21;
  logic        fits_20;
  logic        fits_13;
  logic        both_zero;
  logic [1:0]  norm_step;

  // the last product reaches the top piece two cycles after the last add
  logic [3:1] corr_end;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      corr_end <= '0;
    end else begin
      corr_end <= {corr_end[2:1], corr_stage[6] & corr_last[6]};
    end
  end

  assign norm_start = corr_end[3];

  // a value fits in k signed bits when its bits 43 down to k - 1 are equal
  logic [43:1] same;

  assign same = ~(acc_value[0][43:1] ^ acc_value[0][42:0]) & ~(acc_value[1][43:1] ^ acc_value[1][42:0]);
  assign fits_29 = &same[43:29];
  assign fits_21 = fits_29 & (&same[28:21]);
  assign fits_20 = fits_21 & same[20];
  assign fits_13 = fits_20 & (&same[19:13]);
  assign both_zero = fits_13 & (&same[12:1]) & !acc_value[0][0] & !acc_value[1][0];

  // step: 0 done, 1 right by 8 or 1, 2 left by 8 or 1; norm_shift carries the step to the accumulators
  always_comb begin
    norm_step = 2'd0;
    if (!fits_21) begin
      norm_step = 2'd1;
    end else if (fits_20 & !both_zero) begin
      norm_step = 2'd2;
    end
    norm_shift = (norm_state == NORM_SCALE) ? norm_step : 2'd0;
    for (int part = 0; part < 2; part++) begin
      if (norm_step == 2'd1) begin
        norm_value[part] = fits_29 ? 44'($signed(acc_value[part]) >>> 1) : 44'($signed(acc_value[part]) >>> 8);
      end else begin
        norm_value[part] = fits_13 ? acc_value[part] << 8 : acc_value[part] << 1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      norm_state <= NORM_IDLE;
    end else begin
      case (norm_state)
        NORM_IDLE: begin
          if (norm_start) begin
            norm_state <= NORM_SCALE;
          end
        end
        NORM_SCALE: begin
          if (norm_step == 2'd0) begin
            norm_state <= NORM_READY;
          end
        end
        default: begin
          if (norm_take) begin
            norm_state <= NORM_IDLE;
          end
        end
      endcase
    end
  end

  assign norm_valid = norm_state == NORM_READY;
  assign norm_i = acc_value[0][20:0];
  assign norm_q = acc_value[1][20:0];

  // weight engine: one weight a cycle, each stage one multiplier or one add. cycles below count from the
  // cycle in which an entry (H of one subcarrier) is in its register
  logic engine_clk;
  logic rotation_clk;

  clock_gate u_engine_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (engine_active)),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  clock_gate u_rotation_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (phi_rot_valid)),
    .test_enable (test_mode),
    .gated_clk   (rotation_clk)
  );

  // rotation by -phi, booth coded once a slot
  logic [23:0] cos_code;
  logic [23:0] sin_code;

  always_ff @(posedge rotation_clk) begin
    cos_code <= booth_code(phi_cos);
    sin_code <= booth_code(phi_sin);
  end

  // DMRS word of two comb elements, taken part by part in the four cycles after it returns: H i and H q
  // of the even element, then of the odd one
  logic [127:0] dmrs_word;
  logic         word_first;
  logic         word_last;
  logic         word_clk;
  logic         rotate_valid;
  logic [1:0]   rotate_part;

  clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (engine_return[2])),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    dmrs_word <= read_word;
    word_first <= engine_first[2];
    word_last <= engine_last[2];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= engine_return[2] | (rotate_valid & (rotate_part != 2'd3));
    end
  end

  always_ff @(posedge gated_clk) begin
    rotate_part <= engine_return[2] ? 2'd0 : rotate_part + 2'd1;
  end

  // H = sat((Z1 2^15 + Z2 rot + 3 2^14) >> 16): round_shift(Z1 + round_shift(Z2 rot, 15), 1) in one sum.
  // H i = Z2 i cos - Z2 q sin and H q = Z2 q cos + Z2 i sin, so the two parts of Z2 swap places between them
  // and the booth operands stay fixed
  logic [31:0] z1_element;
  logic [31:0] even_z2;
  logic [31:0] odd_z2;
  logic [15:0] rotate_cos;
  logic [15:0] rotate_sin;
  logic [15:0] z1_part;
  logic [32:0] rotate_sum;
  logic [32:0] rotate_carry;

  assign z1_element = dmrs_word[32*{rotate_part[1], slot_comb}+:32];
  assign even_z2 = read_word[32*{1'b0, !slot_comb}+:32];
  assign odd_z2 = dmrs_word[32*{1'b1, !slot_comb}+:32];

  always_ff @(posedge engine_clk) begin
    if (engine_return[2]) begin
      {rotate_sin, rotate_cos} <= even_z2;
    end else if (rotate_part == 2'd1) begin
      {rotate_sin, rotate_cos} <= odd_z2;
    end else begin
      {rotate_sin, rotate_cos} <= {rotate_cos, rotate_sin};
    end
  end

  eq_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(33), .ROUND(33'h0c000)) u_rotate (
    .clk      (engine_clk),
    .a_first  (rotate_cos),
    .b_first  (cos_code),
    .a_second (rotate_sin),
    .b_second (sin_code),
    .subtract (!rotate_part[0]),
    .sum      (rotate_sum),
    .carry    (rotate_carry)
  );

  always_ff @(posedge engine_clk) begin
    z1_part <= rotate_part[0] ? z1_element[31:16] : z1_element[15:0];
  end

  // part flags: valid, imaginary, first and last element of the slot
  logic [3:0] rotate_flags [1:3];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 3; k++) begin
        rotate_flags[k] <= 4'd0;
      end
    end else begin
      rotate_flags[1] <= {rotate_valid, rotate_part[0], word_first & !rotate_part[1], word_last & rotate_part[1]};
      rotate_flags[2] <= rotate_flags[1];
      rotate_flags[3] <= rotate_flags[2];
    end
  end

  // Z1 joins the carry-save sum, then bits 15:0 give their carry alone and bits 32:16 are added
  logic [32:0] z1_scaled;
  logic [32:0] estimate_sum;
  logic [32:0] estimate_carry;
  logic [16:0] estimate_high_sum;
  logic [16:0] estimate_high_carry;
  logic        estimate_low_carry;
  logic        estimate_carry_in;
  logic [16:0] estimate;
  logic [15:0] h_part;

  // only the carry of the low half is kept, and the estimate's top carry is a sign copy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] estimate_low;
  logic        estimate_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign z1_scaled = {{2{z1_part[15]}}, z1_part, 15'd0};
  assign estimate_sum = rotate_sum ^ rotate_carry ^ z1_scaled;
  assign estimate_carry = {(rotate_sum[31:0] & rotate_carry[31:0]) | (rotate_sum[31:0] & z1_scaled[31:0])
                           | (rotate_carry[31:0] & z1_scaled[31:0]), 1'b0};

  eq_add #(.WIDTH(16)) u_estimate_low (
    .a         (estimate_sum[15:0]),
    .b         (estimate_carry[15:0]),
    .carry_in  (1'b0),
    .sum       (estimate_low),
    .carry_out (estimate_low_carry)
  );

  always_ff @(posedge engine_clk) begin
    estimate_high_sum <= estimate_sum[32:16];
    estimate_high_carry <= estimate_carry[32:16];
    estimate_carry_in <= estimate_low_carry;
  end

  eq_add #(.WIDTH(17)) u_estimate_high (
    .a         (estimate_high_sum),
    .b         (estimate_high_carry),
    .carry_in  (estimate_carry_in),
    .sum       (estimate),
    .carry_out (estimate_out)
  );

  // channel estimate on the comb, saturated
  function automatic logic [15:0] saturate_h(input logic [32:16] value);
    return (value[32] == value[31]) ? value[31:16] : {value[32], {15{!value[32]}}};
  endfunction

  always_ff @(posedge engine_clk) begin
    h_part <= saturate_h(estimate);
  end

  // comb pairs: H i is held until H q comes, and the pair before stays for the empty-comb average
  logic [31:0] comb_h;
  logic [31:0] previous_h;
  logic [15:0] h_i_hold;
  logic        comb_first;
  logic        comb_last;
  logic        h_i_clk;
  logic        comb_clk;
  logic        pair_new;
  logic        pair_second;
  logic        pair_flush;

  clock_gate u_h_i_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (rotate_flags[3][3] & !rotate_flags[3][2])),
    .test_enable (test_mode),
    .gated_clk   (h_i_clk)
  );

  clock_gate u_comb_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (rotate_flags[3][3] & rotate_flags[3][2])),
    .test_enable (test_mode),
    .gated_clk   (comb_clk)
  );

  always_ff @(posedge h_i_clk) begin
    h_i_hold <= h_part;
  end

  always_ff @(posedge comb_clk) begin
    comb_h <= {h_part, h_i_hold};
    previous_h <= comb_h;
    comb_first <= rotate_flags[3][1];
    comb_last <= rotate_flags[3][0];
  end

  // each pair gives two entries in the two cycles after it: the empty-comb subcarrier below the comb one,
  // then the comb one. comb 0 has no entry below its first element and a last entry after its last one
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pair_new <= 1'b0;
      pair_second <= 1'b0;
      pair_flush <= 1'b0;
    end else begin
      pair_new <= rotate_flags[3][3] & rotate_flags[3][2];
      pair_second <= pair_new;
      pair_flush <= pair_second & comb_last & !slot_comb;
    end
  end

  // empty comb: the average of both neighbours, or the one neighbour at either end of the allocation
  logic [15:0] average_i;
  logic [15:0] average_q;
  logic        use_average;
  logic [31:0] entry;
  logic        entry_valid;

  // the rounding shift drops the low bit, and the top carry is only a sign copy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [1:0]  sum_out;
  /* verilator lint_on UNUSEDSIGNAL */

  eq_add #(.WIDTH(17)) u_average_i (
    .a         (17'($signed(previous_h[15:0]))),
    .b         (17'($signed(comb_h[15:0]))),
    .carry_in  (1'b1),
    .sum       (sum_i),
    .carry_out (sum_out[0])
  );

  eq_add #(.WIDTH(17)) u_average_q (
    .a         (17'($signed(previous_h[31:16]))),
    .b         (17'($signed(comb_h[31:16]))),
    .carry_in  (1'b1),
    .sum       (sum_q),
    .carry_out (sum_out[1])
  );

  assign average_i = sum_i[16:1];
  assign average_q = sum_q[16:1];
  assign use_average = pair_new & !(slot_comb & comb_first);

  always_ff @(posedge engine_clk) begin
    entry <= use_average ? {average_q, average_i} : comb_h;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pair_second | pair_flush | (pair_new & (slot_comb | !comb_first));
    end
  end

  // entry valid through the weight pipeline, cycle 30 giving the weight
  localparam int WEIGHT_CYCLE = 30;

  logic [WEIGHT_CYCLE:1] weight_valid;
  logic                  weight_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      weight_valid <= '0;
    end else begin
      weight_valid <= {weight_valid[WEIGHT_CYCLE-1:1], entry_valid};
    end
  end

  assign weight_done = weight_valid[WEIGHT_CYCLE];

  // the estimate travels beside the quotient to the P * H products in cycle 25
  localparam int PRODUCT_CYCLE = 25;

  logic [31:0] h_delay [1:PRODUCT_CYCLE-1];

  always_ff @(posedge engine_clk) begin
    h_delay[1] <= entry;
    for (int k = 2; k < PRODUCT_CYCLE; k++) begin
      h_delay[k] <= h_delay[k-1];
    end
  end

  // power D = Hi^2 + Hq^2: booth codes in cycle 1, squares in carry-save form in cycle 2, the sum in two
  // halves in cycles 3 and 4
  logic [23:0] square_code_i;
  logic [23:0] square_code_q;
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [15:0] power_low;
  logic        power_carry;
  logic [15:0] power_high_sum;
  logic [15:0] power_high_carry;
  logic [15:0] power_high;
  logic [31:0] power;

  // D fits in 32 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] power_low_sum;
  logic        power_out;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge engine_clk) begin
    square_code_i <= booth_code(entry[15:0]);
    square_code_q <= booth_code(entry[31:16]);
  end

  eq_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32)) u_square (
    .clk      (engine_clk),
    .a_first  (h_delay[1][15:0]),
    .b_first  (square_code_i),
    .a_second (h_delay[1][31:16]),
    .b_second (square_code_q),
    .subtract (1'b0),
    .sum      (square_sum),
    .carry    (square_carry)
  );

  eq_add #(.WIDTH(16)) u_power_low (
    .a         (square_sum[15:0]),
    .b         (square_carry[15:0]),
    .carry_in  (1'b0),
    .sum       (power_low_sum[15:0]),
    .carry_out (power_low_sum[16])
  );

  always_ff @(posedge engine_clk) begin
    {power_carry, power_low} <= power_low_sum;
    power_high_sum <= square_sum[31:16];
    power_high_carry <= square_carry[31:16];
  end

  eq_add #(.WIDTH(16)) u_power_high (
    .a         (power_high_sum),
    .b         (power_high_carry),
    .carry_in  (power_carry),
    .sum       (power_high),
    .carry_out (power_out)
  );

  always_ff @(posedge engine_clk) begin
    power <= {power_high, power_low};
  end

  // normalize: the leading zeros lz of D in cycle 5, then m = D << lz with 2^15 <= m < 2^16 in cycle 6. the
  // weight's rounding shift 21 + e is 37 - lz
  logic [4:0]  leading_zeros;
  logic [4:0]  power_zeros;
  logic [31:0] power_held;

  // only the top half of the normalized power is the divisor
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (power[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    power_zeros <= leading_zeros;
    power_held <= power;
  end

  assign normalized = power_held << power_zeros;

  // R = floor((2^31 - 1) / m), equal to floor(2^31 / m) except at m = 2^15, which is flagged. after the
  // quotient bit 15, which is always 1, the remainder is ~m. the remainder is not restored: a negative one
  // adds m in the next step, so no step waits on a select. step k of 15 is in cycle 6 + k, and the last
  // quotient bit goes straight into the reciprocal
  localparam int STEPS = 15;

  logic [16:0]         divide_r [0:STEPS-1];
  logic [15:0]         divide_m [0:STEPS-1];
  logic [STEPS-1:0]    divide_special;
  logic [STEPS-2:0]    quotient [1:STEPS-1];
  logic [16:0]         next_r [1:STEPS];
  logic [STEPS:1]      next_bit;

  for (genvar step = 1; step <= STEPS; step++) begin : g_divide
    logic add;

    // the remainder is 17 bits wide, and its carry out is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic divide_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign add = divide_r[step-1][16];

    eq_add #(.WIDTH(17)) u_step (
      .a         ({divide_r[step-1][15:0], 1'b1}),
      .b         ({1'b0, divide_m[step-1]} ^ {17{!add}}),
      .carry_in  (!add),
      .sum       (next_r[step]),
      .carry_out (divide_out)
    );

    assign next_bit[step] = !next_r[step][16];
  end

  // the last remainder is not needed, nor the quotient bits above a stage's own
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] last_r;
  /* verilator lint_on UNUSEDSIGNAL */

  assign last_r = next_r[STEPS];
  assign divide_last_special = divide_special[STEPS-1];

  always_ff @(posedge engine_clk) begin
    divide_r[0] <= {1'b0, ~normalized[31:16]};
    divide_m[0] <= normalized[31:16];
    divide_special[0] <= normalized[31:16] == 16'h8000;
    for (int k = 1; k < STEPS; k++) begin
      divide_r[k] <= next_r[k];
      divide_m[k] <= divide_m[k-1];
      divide_special[k] <= divide_special[k-1];
    end
    quotient[1] <= (STEPS-1)'(next_bit[1]);
    for (int k = 2; k < STEPS; k++) begin
      quotient[k] <= {quotient[k-1][STEPS-3:0], next_bit[k]};
    end
  end

  // the quotient goes to the multiplier as a booth operand: R - 2^15, or -2^15 negated at R = 2^16
  always_ff @(posedge engine_clk) begin
    reciprocal <= divide_special[STEPS-1] ? 16'h8000 : {1'b0, quotient[STEPS-1], next_bit[STEPS]};
  end

  // lz to the rounding shift in cycle 29
  localparam int SHIFT_CYCLE = 29;

  logic [4:0] shift_delay [6:SHIFT_CYCLE];

  always_ff @(posedge engine_clk) begin
    shift_delay[6] <= power_zeros;
    for (int k = 7; k <= SHIFT_CYCLE; k++) begin
      shift_delay[k] <= shift_delay[k-1];
    end
  end

  // P = GAIN * R = GAIN * (R - 2^15) + GAIN 2^15: operands in cycle 21, product in cycle 24, P in cycle 25.
  // at R = 2^16 the product is GAIN * -2^15 negated
  logic [16:0] scale_high;

  // P fits in 32 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic        scale_out;
  /* verilator lint_on UNUSEDSIGNAL */

  eq_add #(.WIDTH(17)) u_scale (
    .a         (a_product[31:15]),
    .b         ({1'b0, ctx_gain}),
    .carry_in  (1'b0),
    .sum       (scale_high),
    .carry_out (scale_out)
  );

  // operands of the P * H multipliers, which take the correlation's products in the two cycles after a
  // hold load: Z2 i by Z1 i and -Z1 q, then Z2 q by Z1 q and Z1 i
  logic        product_clk;
  logic [32:0] product_a;
  logic [31:0] product_b;
  logic        product_negate;

  clock_gate u_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable & (engine_active | dmrs_return[2] | (|corr_stage))),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (dmrs_return[2]) begin
      product_a <= 33'($signed(z_element[15:0]));
      product_b <= lane_z1;
    end else if (corr_stage[1]) begin
      product_a <= 33'($signed(z2_hold[31:16]));
      product_b <= {z1_hold[15:0], z1_hold[31:16]};
    end else begin
      product_a <= {1'b0, scale_high, a_product[14:0]};
      product_b <= h_delay[PRODUCT_CYCLE-1];
    end
    product_negate <= engine_active | dmrs_return[2];
  end

  // W = sat(round_shift(P H, 37 - lz)), Wq of -P Hq: products in carry-save form in cycle 26, the total in
  // three pieces in cycles 27 to 29, then a shift right by 36 - lz, and in cycle 30 add one and halve. the
  // rounding shift is at least 6, so bits 4:0 reach the weight only by their carry
  logic [15:0] weight_part [2];

  for (genvar part = 0; part < 2; part++) begin : g_weight
    logic [48:0] product_sum;
    logic [48:0] product_carry;
    logic [16:0] total_low;
    logic [16:0] low_held;
    logic        low_carry;
    logic [31:0] upper_sum;
    logic [31:0] upper_carry;
    logic [15:0] total_middle;
    logic        middle_carry;
    logic [15:0] top_sum;
    logic [15:0] top_carry;
    logic [48:0] total;
    logic [17:0] low_sum;
    logic [16:0] middle_sum;
    logic [15:0] high_sum;
    logic [43:0] shifted;
    logic [16:0] rounding;
    logic        rounding_fits;
    logic        rounding_sign;

    // bits 4:0 of the low piece and the top carry are not needed, and the halving drops the low bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic        high_out;
    logic [17:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */

    chest_wide_mult #(.A_WIDTH(33), .WIDTH(49)) u_product (
      .clk    (product_clk),
      .a      (product_a),
      .b      (product_b[16*part+:16]),
      .negate ((part == 1) & product_negate),
      .sum    (product_sum),
      .carry  (product_carry)
    );

    eq_add #(.WIDTH(17)) u_low (
      .a         (product_sum[16:0]),
      .b         (product_carry[16:0]),
      .carry_in  (1'b0),
      .sum       (low_sum[16:0]),
      .carry_out (low_sum[17])
    );

    always_ff @(posedge product_clk) begin
      {low_carry, total_low} <= low_sum;
      upper_sum <= product_sum[48:17];
      upper_carry <= product_carry[48:17];
    end

    eq_add #(.WIDTH(16)) u_middle (
      .a         (upper_sum[15:0]),
      .b         (upper_carry[15:0]),
      .carry_in  (low_carry),
      .sum       (middle_sum[15:0]),
      .carry_out (middle_sum[16])
    );

    always_ff @(posedge product_clk) begin
      {middle_carry, total_middle} <= middle_sum;
      top_sum <= upper_sum[31:16];
      top_carry <= upper_carry[31:16];
      low_held <= total_low;
    end

    eq_add #(.WIDTH(16)) u_high (
      .a         (top_sum),
      .b         (top_carry),
      .carry_in  (middle_carry),
      .sum       (high_sum),
      .carry_out (high_out)
    );

    always_ff @(posedge product_clk) begin
      total <= {high_sum, total_middle, low_held};
    end

    assign shifted = 44'($signed(total[48:5]) >>> ~shift_delay[SHIFT_CYCLE]);

    always_ff @(posedge engine_clk) begin
      rounding <= shifted[16:0];
      rounding_fits <= fits(shifted, 17);
      rounding_sign <= shifted[43];
    end

    assign rounded = {rounding[16], rounding} + 18'd1;

    always_comb begin
      if (!rounding_fits) begin
        weight_part[part] = {rounding_sign, {15{!rounding_sign}}};
      end else if (rounded[17:16] == 2'b01) begin
        weight_part[part] = 16'h7fff;
      end else begin
        weight_part[part] = rounded[16:1];
      end
    end
  end

  assign corr_product[0] = g_weight[0].total[32:0];
  assign corr_product[1] = g_weight[1].total[32:0];

  // weights of a word collect in the write data fields, and lane 3 sends the write
  logic [1:0] weight_lane;
  logic [1:0] next_lane;

  assign weight_lane = weight_index[1:0];
  assign next_lane = weight_lane + 2'(weight_done);
  assign weight_write_next = weight_valid[WEIGHT_CYCLE-1] & (next_lane == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      weight_index <= 12'd0;
    end else if (phi_rot_valid) begin
      weight_index <= 12'd0;
    end else if (weight_done) begin
      weight_index <= weight_index + 12'd1;
    end
  end

  // requests for the next cycle. the engine's read and write have their own cycles, which a fetch keeps out of
  logic [9:0]  fetch_word;
  logic [9:0]  dmrs_word_index;

  assign fetch_word = fetch_index[11:2];
  assign dmrs_word_index = element[10:1];

  // at most one request a cycle sets an address: the merge write goes to the word its read left in the
  // address register, and only the DMRS read of the next element can come with it, in another macro
  logic [7:0] next_address;
  logic [3:0] address_load;

  always_comb begin
    next_ce = 4'd0;
    next_we = 4'd0;
    if (z1_write | dmrs_read) begin
      next_address = dmrs_word_index[9:2];
      next_ce[dmrs_word_index[1:0]] = 1'b1;
      next_we[dmrs_word_index[1:0]] = z1_write;
    end else if (engine_read) begin
      next_address = read_count[9:2];
      next_ce[read_count[1:0]] = 1'b1;
    end else if (weight_write) begin
      next_address = write_word[9:2];
      next_ce[write_word[1:0]] = 1'b1;
      next_we[write_word[1:0]] = 1'b1;
    end else begin
      next_address = fetch_word[9:2];
      next_ce[fetch_word[1:0]] = fetch_read;
    end
    address_load = next_ce;
    if (merge_write) begin
      next_ce[read_macro[2]] = 1'b1;
      next_we[read_macro[2]] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mem_ce <= 4'd0;
      mem_we <= 4'd0;
    end else begin
      mem_ce <= next_ce;
      mem_we <= next_we;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_address
    logic address_clk;

    clock_gate u_address_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (unit_enable & (address_load[k])),
      .test_enable (test_mode),
      .gated_clk   (address_clk)
    );

    logic [7:0] address;

    always_ff @(posedge address_clk) begin
      address <= next_address;
    end

    assign mem_addr[k] = address;
  end

  // write data in 16-bit fields: a Z1 pair in both halves, a merged word, or one part of a weight
  logic [127:0] pair_word;

  assign pair_word = {zs_data, zs_data, z_element, z_element};

  for (genvar field = 0; field < 8; field++) begin : g_wdata
    logic field_clk;
    logic field_weight;

    assign field_weight = weight_done & (weight_lane == 2'(field / 2));

    clock_gate u_wdata_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (unit_enable & (z1_write | merge_write | field_weight)),
      .test_enable (test_mode),
      .gated_clk   (field_clk)
    );

    logic [15:0] data;

    always_ff @(posedge field_clk) begin
      if (z1_write) begin
        data <= pair_word[16*field+:16];
      end else if (merge_write) begin
        data <= merged_word[16*field+:16];
      end else begin
        data <= weight_part[field % 2];
      end
    end

    assign mem_wdata[16*field+:16] = data;
  end

  // fetch: words written so far, and words written but not yet begun in this symbol. a take allowed now
  // comes in the next cycle, and one of lane 0 reads its word there, so that cycle must not be the
  // engine's read or write
  logic [9:0] frontier;
  logic [9:0] fetch_words;
  logic [1:0] take_lane;
  logic       engine_next;

  assign fetch_read = w_take & (fetch_index[1:0] == 2'd0);
  assign take_lane = fetch_index[1:0] + 2'(w_take);
  assign engine_next = engine_read_next | weight_write_next;
  assign w_allow = (take_lane != 2'd0) | ((fetch_words != 10'd0) & !engine_next);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetch_index <= 12'd0;
      frontier <= 10'd0;
      fetch_words <= 10'd0;
    end else begin
      if (sym_begin) begin
        fetch_index <= 12'd0;
      end else if (w_take) begin
        fetch_index <= fetch_index + 12'd1;
      end
      if (zs_valid & zs_start) begin
        frontier <= 10'd0;
        fetch_words <= 10'd0;
      end else begin
        if (weight_write) begin
          frontier <= frontier + 10'd1;
        end
        fetch_words <= (sym_begin ? frontier : fetch_words) + 10'(weight_write) - 10'(fetch_read);
      end
    end
  end

  // the first weight word is written a fixed time after the rotation, 45 cycles for comb 0 and 44 for
  // comb 1, and a fetch of lane 0 may follow two cycles later: the first data symbol waits for no more
  localparam int FIRST_WRITE = 45;

  logic [5:0] rotation_age;

  always_ff @(posedge gated_clk) begin
    if (phi_rot_valid) begin
      rotation_age <= 6'd1;
    end else if (rotation_age != 6'd63) begin
      rotation_age <= rotation_age + 6'd1;
    end
  end

  // despread gives at most one element in two cycles, which the hold registers rely on
  logic element_previous;

  always_ff @(posedge clk) begin
    element_previous <= rst_n & zs_valid;
  end

  // the next slot's DMRS comes well after the last weight read of this slot, and its correlation only
  // after cfo has taken the last one. the engine's read and write never share a cycle, a fetch read never
  // takes one of theirs, and every weight word is written after its DMRS word was read
  always_ff @(posedge gated_clk) begin
    if (rst_n & (z1_write | dmrs_read)) begin
      assert (!engine_active & !fetch_read);
    end
    if (rst_n & corr_stage[5] & corr_first[5]) begin
      assert (norm_state == NORM_IDLE);
    end
    if (rst_n & fetch_read) begin
      assert (!engine_read & !weight_write);
      assert (fetch_words != 10'd0);
    end
    if (rst_n & engine_read) begin
      assert (!weight_write);
    end
    if (rst_n & weight_write) begin
      assert (weight_lane == 2'd3);
      assert (write_word < read_count);
    end
    if (rst_n & phi_rot_valid) begin
      assert (!engine_active);
    end
    if (rst_n & weight_write & (write_word == 10'd0)) begin
      assert (rotation_age == 6'(FIRST_WRITE) - 6'(slot_comb));
    end
    if (rst_n & zs_valid) begin
      assert (!element_previous);
    end
  end

  assign unit_busy = engine_active | engine_read | weight_write | (|mem_ce) | (|dmrs_return) | (|engine_return) | (|fetch_return)
                   | (|corr_stage) | (|corr_end) | (|acc_add) | (norm_state == NORM_SCALE) | norm_valid;

endmodule

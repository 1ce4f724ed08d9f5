module chest_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic        zs_valid = 1'b0;
  logic        zs_start = 1'b0;
  logic        zs_second = 1'b0;
  logic        zs_last = 1'b0;
  logic [31:0] zs_data = '0;
  logic [11:0] ctx_m = '0;
  logic        ctx_comb = 1'b0;
  logic [15:0] ctx_gain = '0;
  logic        norm_valid;
  logic        norm_take = 1'b0;
  logic [20:0] norm_i;
  logic [20:0] norm_q;
  logic        phi_rot_valid = 1'b0;
  logic [15:0] phi_cos = 'x;
  logic [15:0] phi_sin = 'x;
  logic        sym_begin = 1'b0;
  logic        w_take = 1'b0;
  logic        w_allow;
  logic [47:0] w_code;

  chest dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .zs_valid      (zs_valid),
    .zs_start      (zs_start),
    .zs_second     (zs_second),
    .zs_last       (zs_last),
    .zs_data       (zs_data),
    .ctx_m         (ctx_m),
    .ctx_comb      (ctx_comb),
    .ctx_gain      (ctx_gain),
    .norm_valid    (norm_valid),
    .norm_take     (norm_take),
    .norm_i        (norm_i),
    .norm_q        (norm_q),
    .phi_rot_valid (phi_rot_valid),
    .phi_cos       (phi_cos),
    .phi_sin       (phi_sin),
    .sym_begin     (sym_begin),
    .w_take        (w_take),
    .w_allow       (w_allow),
    .w_code        (w_code)
  );

  int          errors = 0;
  int          checks = 0;
  logic [31:0] z1 [];
  logic [31:0] z2 [];
  logic [31:0] weights [];
  int          clock_count = 0;

  // cycles from the rotation to the first weight that a fetch may take
  localparam int FIRST_TAKE = 47;

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("MISMATCH %s: got %h, expected %h at cycle %0d", what, got, want, clock_count);
      end
    end
  endtask

  // a weight taken in one cycle is on w_code, booth coded, three cycles later, and a take needs w_allow the
  // cycle before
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

  logic [31:0] expect_w [$];
  logic [31:0] weight;
  logic [2:0]  take_stage = '0;
  logic        ready = 1'b0;

  always @(posedge clk) begin
    ready <= w_allow;
    take_stage <= {take_stage[1:0], w_take};
    if (take_stage[2]) begin
      weight = expect_w.pop_front();
      check($sformatf("weight %h", weight), 64'(w_code), 64'({booth_code(weight[31:16]), booth_code(weight[15:0])}));
    end
  end

  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // despread gives an element at most every second cycle
  task automatic stream(input logic second, input int count, input int spacing);
    for (int n = 0; n < count; n++) begin
      zs_valid = 1'b1;
      zs_start = !second && n == 0;
      zs_second = second;
      zs_last = n == count - 1;
      zs_data = second ? z2[n] : z1[n];
      tick(1);
      zs_valid = 1'b0;
      zs_data = 'x;
      tick(1 + $urandom_range(spacing, 0));
    end
  endtask

  initial begin
    int fd;
    int slots;
    int status;
    int m;
    int comb;
    int n_data;
    int spacing;
    int percent;
    int began;
    int rotation_cycle;
    int first_take;
    logic [15:0] gain;
    logic [31:0] rotation;
    logic [20:0] expect_i;
    logic [20:0] expect_q;

    void'($urandom(7));
    fd = $fopen("chest.txt", "r");
    if (fd == 0) begin
      $fatal(1, "cannot open chest.txt");
    end
    status = $fscanf(fd, "%d", slots);
    tick(4);
    rst_n = 1'b1;
    tick(2);

    for (int slot = 0; slot < slots; slot++) begin
      status = $fscanf(fd, "%d %d %h %d %h %h %h", m, comb, gain, n_data, rotation, expect_i, expect_q);
      if (status != 7) begin
        $fatal(1, "unparsed slot header in chest.txt");
      end
      z1 = new[m / 2];
      z2 = new[m / 2];
      weights = new[m];
      for (int n = 0; n < m / 2; n++) begin
        status = $fscanf(fd, "%h %h", z1[n], z2[n]);
      end
      for (int j = 0; j < m; j++) begin
        status = $fscanf(fd, "%h", weights[j]);
      end
      if (status != 1) begin
        $fatal(1, "unparsed weights in chest.txt");
      end

      // both DMRS symbols, back to back on some slots and with gaps on others
      spacing = slot % 3;
      ctx_m = 12'(m);
      ctx_comb = comb[0];
      ctx_gain = gain;
      stream(1'b0, m / 2, spacing);
      tick(spacing * 3);
      stream(1'b1, m / 2, spacing);

      // the scaled correlation waits until it is taken
      while (!norm_valid) begin
        tick(1);
      end
      check("scaled correlation I", 64'(norm_i), 64'(expect_i));
      check("scaled correlation Q", 64'(norm_q), 64'(expect_q));
      tick(slot % 4);
      check("scaled correlation held", 64'({norm_valid, norm_i, norm_q}), 64'({1'b1, expect_i, expect_q}));
      norm_take = 1'b1;
      tick(1);
      norm_take = 1'b0;
      tick(1);
      check("scaled correlation taken", 64'(norm_valid), 64'(0));

      // the rotation comes with the angle and stays on the bus for the whole weight run
      tick(40);
      phi_cos = rotation[15:0];
      phi_sin = rotation[31:16];
      phi_rot_valid = 1'b1;
      rotation_cycle = clock_count;
      tick(1);
      phi_rot_valid = 1'b0;

      for (int symbol = 0; symbol < n_data; symbol++) begin
        tick(slot % 2 == 0 ? 3 : 0);
        sym_begin = 1'b1;
        tick(1);
        sym_begin = 1'b0;
        percent = (slot % 4 == 1) ? 60 : 100;
        began = clock_count;
        for (int j = 0; j < m;) begin
          w_take = ready && ($urandom_range(99, 0) < percent);
          if (w_take) begin
            expect_w.push_back(weights[j]);
            if (j == 0) begin
              first_take = clock_count;
            end
            j++;
          end
          tick(1);
        end
        w_take = 1'b0;
        if (percent == 100 && m >= 120) begin
          $display("FIGURE chest_symbol_cycles_m%0d_symbol%0d %0d", m, symbol, clock_count - began);
        end

        // taken whenever allowed, the first symbol's weights come one a cycle from a fixed delay after the
        // rotation
        if (percent == 100 && symbol == 0) begin
          $display("FIGURE chest_first_take_cycles_m%0d %0d", m, first_take - rotation_cycle);
          check($sformatf("first weight delay, M = %0d", m), 64'(first_take - rotation_cycle <= FIRST_TAKE), 64'd1);
          check($sformatf("first symbol's weight cycles, M = %0d", m), 64'(clock_count - first_take), 64'(m));
        end
      end
      tick(4);
      phi_cos = 'x;
      phi_sin = 'x;
      // half the slots start the next DMRS right behind the last weight read
      if (slot % 2 == 0) begin
        tick(20);
      end
    end

    tick(100);
    check("weights left unchecked", 64'(expect_w.size()), 64'd0);
    $display("chest: %0d slots, %0d checks, %0d errors", slots, checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "chest bench failed");
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "chest bench timed out");
  end

endmodule

module cfo_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic               zs_valid = 1'b0;
  logic               zs_second = 1'b0;
  logic               zs_last = 1'b0;
  logic               norm_valid = 1'b0;
  logic               norm_take;
  logic [20:0]        norm_i = '0;
  logic [20:0]        norm_q = '0;
  logic [3:0]         ctx_l1 = '0;
  logic [16:0]        ctx_gap_recip = '0;
  logic [15:0]        ctx_slot = '0;
  logic [3:0]         ctx_n_data = '0;
  logic [8:0]         ctx_carrier_rb = '0;
  logic [8:0]         ctx_rb_start = '0;
  logic [8:0]         ctx_rb_num = '0;
  logic               sym_begin = 1'b0;
  logic [3:0]         sym_pos = '0;
  logic               phi_rot_valid;
  logic [15:0]        phi_cos;
  logic [15:0]        phi_sin;
  logic               theta_rot_valid;
  logic [15:0]        theta_cos;
  logic [15:0]        theta_sin;
  logic               si_valid;
  logic [15:0]        si_phi;
  logic [15:0]        si_slot;
  logic [3:0]         si_n_data;
  logic [8:0]         si_carrier_rb;
  logic [8:0]         si_rb_start;
  logic [8:0]         si_rb_num;

  cfo dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .zs_valid        (zs_valid),
    .zs_second       (zs_second),
    .zs_last         (zs_last),
    .norm_valid      (norm_valid),
    .norm_take       (norm_take),
    .norm_i          (norm_i),
    .norm_q          (norm_q),
    .ctx_l1          (ctx_l1),
    .ctx_gap_recip   (ctx_gap_recip),
    .ctx_slot        (ctx_slot),
    .ctx_n_data      (ctx_n_data),
    .ctx_carrier_rb  (ctx_carrier_rb),
    .ctx_rb_start    (ctx_rb_start),
    .ctx_rb_num      (ctx_rb_num),
    .sym_begin       (sym_begin),
    .sym_pos         (sym_pos),
    .phi_rot_valid   (phi_rot_valid),
    .phi_cos         (phi_cos),
    .phi_sin         (phi_sin),
    .theta_rot_valid (theta_rot_valid),
    .theta_cos       (theta_cos),
    .theta_sin       (theta_sin),
    .si_valid        (si_valid),
    .si_phi          (si_phi),
    .si_slot         (si_slot),
    .si_n_data       (si_n_data),
    .si_carrier_rb   (si_carrier_rb),
    .si_rb_start     (si_rb_start),
    .si_rb_num       (si_rb_num)
  );

  int          errors = 0;
  int          checks = 0;
  int          si_seen = 0;
  int          phi_seen = 0;
  int          theta_seen = 0;
  logic [15:0] expect_phi;
  logic [31:0] expect_phi_rot;
  logic [31:0] expect_theta [4];
  logic [3:0]  positions [4];
  int          latency_phi = 0;
  int          latency_theta = 1 << 30;
  int          clock_count = 0;
  int          corr_mark = 0;
  int          mark = 0;

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("MISMATCH %s: got %h, expected %h", what, got, want);
      end
    end
  endtask

  always @(posedge clk) begin
    if (si_valid) begin
      check("si_phi", 64'(si_phi), 64'(expect_phi));
      check("si_slot", 64'(si_slot), 64'(ctx_slot));
      check("si_n_data", 64'(si_n_data), 64'(ctx_n_data));
      check("si_carrier_rb", 64'(si_carrier_rb), 64'(ctx_carrier_rb));
      check("si_rb_start", 64'(si_rb_start), 64'(ctx_rb_start));
      check("si_rb_num", 64'(si_rb_num), 64'(ctx_rb_num));
      si_seen++;
    end
    if (phi_rot_valid) begin
      check("phi rotation", 64'({phi_sin, phi_cos}), 64'(expect_phi_rot));
      latency_phi = clock_count - corr_mark;
      phi_seen++;
    end
    if (theta_rot_valid) begin
      check("theta rotation before its slot's phi", 64'(phi_seen), 64'd1);
      check("theta rotation", 64'({theta_sin, theta_cos}), 64'(expect_theta[theta_seen]));
      if (clock_count - mark < latency_theta) begin
        latency_theta = clock_count - mark;
      end
      theta_seen++;
    end
  end

  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic begin_symbol(input logic [3:0] position);
    sym_begin = 1'b1;
    sym_pos = position;
    mark = clock_count;
    tick(1);
    sym_begin = 1'b0;
  endtask

  initial begin
    int fd;
    int cases;
    int count;
    int early;
    int status;
    logic [20:0] value_i;
    logic [20:0] value_q;
    logic        taken;

    fd = $fopen("cfo.txt", "r");
    if (fd == 0) begin
      $fatal(1, "cannot open cfo.txt");
    end
    status = $fscanf(fd, "%d", cases);
    tick(4);
    rst_n = 1'b1;
    tick(2);

    for (int index = 0; index < cases; index++) begin
      status = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %d %d", value_i, value_q, ctx_l1, ctx_gap_recip,
                       ctx_slot, ctx_n_data, ctx_carrier_rb, ctx_rb_start, ctx_rb_num, count, early);
      status = $fscanf(fd, "%h %h", expect_phi, expect_phi_rot);
      for (int k = 0; k < count; k++) begin
        status = $fscanf(fd, "%h %h", positions[k], expect_theta[k]);
      end
      if (status != 2 && count > 0) begin
        $fatal(1, "unparsed line in cfo.txt at case %0d", index);
      end
      si_seen = 0;
      phi_seen = 0;
      theta_seen = 0;

      // a slot's first data symbol can reach cfo before its DMRS has ended
      if (early == 2 && count > 0) begin
        begin_symbol(positions[0]);
        tick(index % 4);
      end

      // the context goes with the last element of the second DMRS symbol
      zs_valid = 1'b1;
      zs_second = 1'b1;
      zs_last = 1'b1;
      tick(1);
      zs_valid = 1'b0;
      zs_second = 1'b0;
      zs_last = 1'b0;
      tick(3);
      norm_i = value_i;
      norm_q = value_q;
      norm_valid = 1'b1;
      corr_mark = clock_count;
      taken = 1'b0;
      while (!taken) begin
        @(posedge clk);
        taken = norm_take;
        @(negedge clk);
      end
      norm_valid = 1'b0;
      norm_i = 'x;
      norm_q = 'x;

      // a data symbol that starts before the phase is known waits for it
      if (early == 1 && count > 0) begin
        begin_symbol(positions[0]);
      end
      // a slot without data symbols gets its slot information but no rotation
      if (ctx_n_data == 4'd0) begin
        tick(80);
        check("rotation without data symbols", 64'(phi_seen), 64'd0);
      end
      while (ctx_n_data != 4'd0 && phi_seen == 0) begin
        tick(1);
      end
      for (int k = 0; k < count; k++) begin
        if (!(early != 0 && k == 0)) begin
          tick(index % 5);
          begin_symbol(positions[k]);
        end
        while (theta_seen <= k) begin
          tick(1);
        end
      end
      tick(2);
      check("slot information count", 64'(si_seen), 64'd1);
      if (ctx_n_data != 4'd0) begin
        check("phi rotation held", 64'({phi_sin, phi_cos}), 64'(expect_phi_rot));
      end
    end

    $display("FIGURE cfo_phi_rotation_cycles %0d", latency_phi);
    $display("FIGURE cfo_theta_rotation_cycles %0d", latency_theta);
    $display("cfo: %0d cases, %0d checks, %0d errors", cases, checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "cfo bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "cfo bench timed out");
  end

endmodule

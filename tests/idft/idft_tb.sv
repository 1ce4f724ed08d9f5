module idft_tb;

  parameter int LANES = 4;

  localparam int NORMAL = 0;
  localparam int FULL_RATE = 1;
  localparam int DROPPED = 2;
  localparam int CLEAN = 3;
  localparam int QPSK_STEP = 2896;
  localparam int MAX_CLEAN = 8;
  localparam int MAX_SYMBOLS = 64;
  localparam int MAX_POINTS = 1 << 17;
  localparam int TIMEOUT = 400000;

  logic        clk;
  logic        rst_n;
  logic        load_start;
  logic [11:0] cfg_m;
  logic [15:0] cfg_radix;
  logic [3:0]  cfg_passes;
  logic [15:0] cfg_shift;
  logic [63:0] cfg_aux;
  logic [15:0] cfg_tag;
  logic        load_ready;
  logic        load_valid;
  logic [31:0] load_data;
  logic        out_valid;
  logic [31:0] out_data;
  logic [11:0] out_index;
  logic        out_last;
  logic [15:0] out_tag;
  logic        out_ready;
  logic        busy;

  idft #(
    .LANES (LANES)
  ) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .load_start (load_start),
    .cfg_m      (cfg_m),
    .cfg_radix  (cfg_radix),
    .cfg_passes (cfg_passes),
    .cfg_shift  (cfg_shift),
    .cfg_aux    (cfg_aux),
    .cfg_tag    (cfg_tag),
    .load_ready (load_ready),
    .load_valid (load_valid),
    .load_data  (load_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_index  (out_index),
    .out_last   (out_last),
    .out_tag    (out_tag),
    .out_ready  (out_ready),
    .busy       (busy)
  );

  always #5 clk = ~clk;

  // vectors
  int          symbols;
  int          symbol_m [MAX_SYMBOLS];
  int          symbol_radix [MAX_SYMBOLS];
  int          symbol_passes [MAX_SYMBOLS];
  int          symbol_shift [MAX_SYMBOLS];
  longint      symbol_aux [MAX_SYMBOLS];
  int          symbol_tag [MAX_SYMBOLS];
  int          symbol_mode [MAX_SYMBOLS];
  int          symbol_base [MAX_SYMBOLS];
  logic [31:0] input_point [MAX_POINTS];
  logic [31:0] expect_point [MAX_POINTS];
  int          expect_index [MAX_POINTS];
  int          expect_last [MAX_POINTS];

  // figures of the noise-free QPSK symbols: the error sum against the QPSK decision and the sum of
  // each part's error, for the rounding under test and for the other one
  string       clean_rounding;
  int          clean_count;
  int          clean_tag [MAX_CLEAN];
  longint      clean_expected [MAX_CLEAN][3];
  longint      clean_other [MAX_CLEAN][3];
  longint      clean_measured [MAX_SYMBOLS][3];

  task automatic read_vectors();
    int file;
    int total;
    int m;
    int fields;
    file = $fopen("build/idft/vectors.txt", "r");
    if (file == 0) begin
      $display("FAIL: build/idft/vectors.txt not found");
      $fatal(1);
    end
    symbols = 0;
    total = 0;
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", symbol_m[symbols], symbol_radix[symbols],
                       symbol_passes[symbols], symbol_shift[symbols], symbol_aux[symbols],
                       symbol_tag[symbols], symbol_mode[symbols]);
      if (fields != 7) begin
        $display("FAIL: vector file unreadable at symbol %0d", symbols);
        $fatal(1);
      end
      m = symbol_m[symbols];
      if (m == 0) begin
        break;
      end
      symbol_base[symbols] = total;
      for (int i = 0; i < m; i++) begin
        fields = $fscanf(file, "%h\n", input_point[total + i]);
      end
      for (int i = 0; i < m; i++) begin
        fields = $fscanf(file, "%h %h %h\n", expect_point[total + i], expect_index[total + i],
                         expect_last[total + i]);
        if (fields != 3) begin
          $display("FAIL: vector file unreadable in symbol %0d", symbols);
          $fatal(1);
        end
      end
      total += m;
      symbols++;
    end
    $fclose(file);
    $display("%0d symbols, %0d points", symbols, total);

    file = $fopen("build/idft/clean.txt", "r");
    if (file == 0) begin
      $display("FAIL: build/idft/clean.txt not found");
      $fatal(1);
    end
    fields = $fscanf(file, "%s %d\n", clean_rounding, clean_count);
    if (fields != 2 || clean_count < 1 || clean_count > MAX_CLEAN) begin
      $display("FAIL: clean symbol file unreadable");
      $fatal(1);
    end
    for (int k = 0; k < clean_count; k++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d\n", clean_tag[k], m, clean_expected[k][0],
                       clean_expected[k][1], clean_expected[k][2], clean_other[k][0], clean_other[k][1],
                       clean_other[k][2]);
      if (fields != 8) begin
        $display("FAIL: clean symbol file unreadable at line %0d", k + 2);
        $fatal(1);
      end
    end
    $fclose(file);
  endtask

  function automatic longint qpsk_error(input logic signed [15:0] value);
    return longint'(value) - (value >= 0 ? QPSK_STEP : -QPSK_STEP);
  endfunction

  task automatic report_clean();
    int found;
    longint ref_sum;

    for (int k = 0; k < symbols; k++) begin
      if (symbol_mode[k] != CLEAN) begin
        continue;
      end
      found = -1;
      for (int c = 0; c < clean_count; c++) begin
        if (clean_tag[c] == symbol_tag[k]) begin
          found = c;
        end
      end
      if (found < 0) begin
        $display("FAIL: no expected figures for the clean symbol with tag %h", symbol_tag[k]);
        errors++;
        continue;
      end
      ref_sum = 2 * longint'(symbol_m[k]) * QPSK_STEP * QPSK_STEP;
      $display("clean QPSK M %0d: EVM %.4f%%, mean error %.3f %.3f LSB; model %s %.4f%% %.3f %.3f, other rounding %.4f%% %.3f %.3f",
               symbol_m[k], 100.0 * $sqrt(real'(clean_measured[k][0]) / real'(ref_sum)),
               real'(clean_measured[k][1]) / symbol_m[k], real'(clean_measured[k][2]) / symbol_m[k],
               clean_rounding, 100.0 * $sqrt(real'(clean_expected[found][0]) / real'(ref_sum)),
               real'(clean_expected[found][1]) / symbol_m[k], real'(clean_expected[found][2]) / symbol_m[k],
               100.0 * $sqrt(real'(clean_other[found][0]) / real'(ref_sum)),
               real'(clean_other[found][1]) / symbol_m[k], real'(clean_other[found][2]) / symbol_m[k]);
      for (int f = 0; f < 3; f++) begin
        if (clean_measured[k][f] != clean_expected[found][f]) begin
          $display("FAIL: clean QPSK M %0d: figure %0d is %0d, the model rounding %s gives %0d", symbol_m[k], f,
                   clean_measured[k][f], clean_rounding, clean_expected[found][f]);
          errors++;
        end
      end
    end
  endtask

  // handshakes, sampled at the clock edge
  int cycle;
  int errors;
  int checked_symbols;
  int check_symbol;
  int check_point;
  int last_cycle [MAX_SYMBOLS];
  int full_rate;
  int intervals;
  bit in_reset_check;

  function automatic int next_checked(input int from);
    int k;
    k = from;
    while (k < symbols && symbol_mode[k] == DROPPED) begin
      k++;
    end
    return k;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_reset_check && (load_ready || out_valid)) begin
      $display("FAIL: load_ready %0b out_valid %0b during reset at cycle %0d", load_ready, out_valid, cycle);
      errors <= errors + 1;
    end
    if (rst_n && out_valid && out_ready) begin
      int at;
      at = (check_symbol < symbols) ? symbol_base[check_symbol] + check_point : 0;
      if (check_symbol >= symbols) begin
        $display("FAIL: output beyond the last symbol");
        errors <= errors + 1;
      end else if (symbol_mode[check_symbol] == CLEAN) begin
        clean_measured[check_symbol][0] <= clean_measured[check_symbol][0] + qpsk_error(out_data[15:0]) ** 2
                                           + qpsk_error(out_data[31:16]) ** 2;
        clean_measured[check_symbol][1] <= clean_measured[check_symbol][1] + qpsk_error(out_data[15:0]);
        clean_measured[check_symbol][2] <= clean_measured[check_symbol][2] + qpsk_error(out_data[31:16]);
      end
      if (check_symbol < symbols && (out_data !== expect_point[at] || 32'(out_index) !== 32'(expect_index[at])
                   || 32'(out_last) !== 32'(expect_last[at]) || 32'(out_tag) !== 32'(symbol_tag[check_symbol]))) begin
        if (errors < 20) begin
          $display("FAIL: M %0d point %0d: data %h index %0d last %0b tag %h, expected %h %0d %0d %h",
                   symbol_m[check_symbol], check_point, out_data, out_index, out_last, out_tag,
                   expect_point[at], expect_index[at], expect_last[at], symbol_tag[check_symbol]);
        end
        errors <= errors + 1;
      end
      if (check_point == symbol_m[check_symbol] - 1) begin
        last_cycle[check_symbol] <= cycle;
        check_point <= 0;
        check_symbol <= next_checked(check_symbol + 1);
        checked_symbols <= checked_symbols + 1;
      end else begin
        check_point <= check_point + 1;
      end
    end
  end

  // output backpressure, off for the full-rate symbols
  always @(negedge clk) begin
    if (check_symbol < symbols && symbol_mode[check_symbol] == FULL_RATE) begin
      out_ready <= 1'b1;
    end else begin
      out_ready <= ($urandom % 4) != 0;
    end
  end

  // inputs change at the falling edge; a transfer happens at the next rising
  // edge when ready is seen high shortly before it
  task automatic wait_ready();
    #4;
    while (!load_ready) begin
      @(negedge clk);
      #4;
    end
    @(negedge clk);
  endtask

  task automatic send_symbol(input int k);
    int base;
    base = symbol_base[k];
    load_start = 1'b1;
    cfg_m = 12'(symbol_m[k]);
    cfg_radix = 16'(symbol_radix[k]);
    cfg_passes = 4'(symbol_passes[k]);
    cfg_shift = 16'(symbol_shift[k]);
    cfg_aux = 64'(symbol_aux[k]);
    cfg_tag = 16'(symbol_tag[k]);
    wait_ready();
    load_start = 1'b0;
    for (int i = 0; i < symbol_m[k]; i++) begin
      if (symbol_mode[k] != FULL_RATE) begin
        while (($urandom % 6) == 0) begin
          load_valid = 1'b0;
          @(negedge clk);
        end
      end
      load_valid = 1'b1;
      load_data = input_point[base + i];
      wait_ready();
    end
    load_valid = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    load_start = 1'b0;
    load_valid = 1'b0;
    load_data = '0;
    cfg_m = '0;
    cfg_radix = '0;
    cfg_passes = '0;
    cfg_shift = '0;
    cfg_aux = '0;
    cfg_tag = '0;
    out_ready = 1'b0;
    cycle = 0;
    errors = 0;
    checked_symbols = 0;
    check_point = 0;
    in_reset_check = 1'b0;
    read_vectors();
    check_symbol = next_checked(0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int k = 0; k < symbols; k++) begin
      if (symbol_mode[k] == DROPPED) begin
        // a core reset in the middle of the transform drops the symbol
        wait (check_symbol >= k);
        @(negedge clk);
        send_symbol(k);
        repeat (1500) @(negedge clk);
        if (!busy) begin
          $display("FAIL: not busy before the reset");
          errors++;
        end
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        in_reset_check = 1'b1;
        repeat (4) @(negedge clk);
        in_reset_check = 1'b0;
        rst_n = 1'b1;
        @(negedge clk);
        if (busy) begin
          $display("FAIL: busy after the reset");
          errors++;
        end
      end else begin
        send_symbol(k);
      end
    end

    wait (check_symbol >= symbols);
    repeat (20) @(negedge clk);
    if (out_valid || busy) begin
      $display("FAIL: output or busy left after the last symbol");
      errors++;
    end

    // the unload waits for its read slot, so single periods differ by one
    // or two cycles; the mean over an even number of periods is exact
    full_rate = 0;
    intervals = 0;
    for (int k = 1; k < symbols; k++) begin
      if (symbol_mode[k] == FULL_RATE && symbol_mode[k - 1] == FULL_RATE) begin
        $display("M %0d back to back: %0d cycles", symbol_m[k], last_cycle[k] - last_cycle[k - 1]);
        full_rate += last_cycle[k] - last_cycle[k - 1];
        intervals++;
      end
    end
    if (intervals != 0) begin
      full_rate = full_rate / intervals;
    end
    report_clean();
    $display("FIGURE idft_symbol_cycles %0d", full_rate);
    $display("FIGURE idft_lanes %0d", LANES);
    if (errors != 0 || checked_symbols == 0) begin
      $display("FAIL idft: %0d errors in %0d symbols", errors, checked_symbols);
      $fatal(1);
    end
    $display("PASS idft: %0d symbols bit-exact", checked_symbols);
    $finish;
  end

  initial begin
    #(10 * TIMEOUT);
    $display("FAIL: time-out at cycle %0d, %0d symbols checked", cycle, checked_symbols);
    $fatal(1);
  end

endmodule

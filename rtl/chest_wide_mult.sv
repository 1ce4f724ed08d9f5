module chest_wide_mult #(
  parameter int A_WIDTH = 33,
  parameter int WIDTH = 49
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [15:0]        b,
  input  logic                      negate,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // +-a * b in carry-save form a cycle after the operands, b radix-4 booth coded here
  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int k = 0; k < level; k++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // sign compensation of every row
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] partials [ROWS];
  logic [16:0]      window;
  logic             last_invert;

  assign window = {b, 1'b0};

  // booth rows, with each row's increment in the row above
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       code;
    logic             one;
    logic             two;
    logic             invert;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] partial;

    assign code = window[2*digit+:3];
    assign one = code[1] ^ code[0];
    assign two = (code == 3'b011) | (code == 3'b100);
    assign invert = code[2] ^ negate;
    assign magnitude = one ? {a[A_WIDTH-1], a} : two ? {a, 1'b0} : '0;
    assign partial = invert ? ~magnitude : magnitude;

    if (digit == 0) begin : g_first
      assign partials[digit] = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]});
    end else begin : g_next
      assign partials[digit] = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0], 1'b0, g_digit[digit-1].invert})
                             << (2 * digit - 2);
    end
    if (digit == DIGITS - 1) begin : g_last
      assign last_invert = invert;
    end
  end

  assign partials[ROWS-1] = offset() + (WIDTH'(last_invert) << (2 * DIGITS - 2));

  // carry-save reduction
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int IN = rows_at(level);

    logic [WIDTH-1:0] rows [IN];

    if (level == 0) begin : g_input
      assign rows = partials;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level-1].rows[3*group];
        assign y = g_level[level-1].rows[3*group+1];
        assign z = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar row = 3 * GROUPS; row < ABOVE; row++) begin : g_pass
        assign rows[row-GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS].rows[0];
    carry <= g_level[LEVELS].rows[1];
  end

endmodule

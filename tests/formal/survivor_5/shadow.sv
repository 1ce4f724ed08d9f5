module shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] cfg_m,
  input  logic [15:0] cfg_radix,
  input  logic [3:0]  cfg_passes,
  input  logic [15:0] cfg_shift,
  input  logic [31:0] cfg_recip
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SETUP = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic checking;

  formal_environment #(
    .RESET_CYCLES (1)
  ) u_environment (
    .clk   (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  logic busy;

  idft_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_m (cfg_m), .cfg_radix (cfg_radix),
    .cfg_passes (cfg_passes), .cfg_shift (cfg_shift), .cfg_recip (cfg_recip), .busy (busy)
  );

  // the sequencer's own registers, tied to these wires after flattening
  logic [1:0] state;
  logic [3:0] count;
  logic [9:0] usize;

  // size at the start, which task size proves to hold inside idft while the sequencer is busy
  logic [11:0] size_at_start;

  always_ff @(posedge clk) begin
    if (!busy) begin
      size_at_start <= cfg_m;
    end
  end

`ifndef WRONG
  always @* begin
    if (busy) begin
      assume (cfg_m == size_at_start);
    end
  end
`endif

  // usize as the mutant loads it
  logic [9:0] mutant_usize;

  always_ff @(posedge clk) begin
    if (!(state == IDLE && start)) begin
      mutant_usize <= cfg_m[11:2];
    end
  end

  // invariants that close the induction
`ifndef WRONG
  always @* begin
    if (checking && busy) begin
      assert (usize == size_at_start[11:2]);
    end
    if (checking && busy && !(state == SETUP && count == 4'd0)) begin
      assert (mutant_usize == size_at_start[11:2]);
    end
  end
`endif

  // step_next, the only reader of usize, goes to read_step in RUN alone
  always @* begin
    if (checking && state == RUN) begin
      assert (mutant_usize == usize);
    end
  end

  always @* cover (checking && state == RUN);

endmodule

module size (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load_start,
  input  logic [11:0] cfg_m,
  input  logic [15:0] cfg_radix,
  input  logic [3:0]  cfg_passes,
  input  logic [15:0] cfg_shift,
  input  logic [63:0] cfg_aux,
  input  logic [15:0] cfg_tag,
  input  logic        load_valid,
  input  logic [31:0] load_data,
  input  logic        out_ready
);

  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] TRANSFORM = 2'd3;

  logic checking;

  formal_environment u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  // functional mode (Interface, Test mode)
  always @* assume (!test_mode);

  idft u_idft (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .load_start (load_start), .cfg_m (cfg_m),
    .cfg_radix (cfg_radix), .cfg_passes (cfg_passes), .cfg_shift (cfg_shift), .cfg_aux (cfg_aux),
    .cfg_tag (cfg_tag), .load_valid (load_valid), .load_data (load_data), .out_ready (out_ready)
  );

  // registers and nets of idft, tied to these wires after flattening
  logic [1:0]  buffer0_state;
  logic [1:0]  buffer1_state;
  logic        load_buffer;
  logic        transform_buffer;
  logic        load_active;
  logic        load_finished;
  logic        sequencer_busy;
  logic        sequencer_done;
  logic [11:0] sequencer_m;
  logic [11:0] buffer0_m;
  logic [11:0] buffer1_m;

  // the wrong variant checks the size of the loading buffer instead, which may change
  logic [11:0] checked_m;

`ifdef WRONG
  assign checked_m = load_buffer ? buffer1_m : buffer0_m;
`else
  assign checked_m = sequencer_m;
`endif

  logic [1:0] transform_state;
  logic [1:0] load_state;

  assign transform_state = transform_buffer ? buffer1_state : buffer0_state;
  assign load_state = load_buffer ? buffer1_state : buffer0_state;

  // size at the start of the transform
  logic [11:0] size_at_start;

  always_ff @(posedge clk) begin
    if (!sequencer_busy) begin
      size_at_start <= checked_m;
    end
  end

  always @* begin
    if (checking && sequencer_busy) begin
      assert (checked_m == size_at_start);
    end
  end

  // invariants that close the induction
`ifndef WRONG
  always @* begin
    if (checking) begin
      if (sequencer_busy) begin
        assert (transform_state == TRANSFORM);
      end
      if (sequencer_done) begin
        assert (!sequencer_busy && transform_state == TRANSFORM);
      end
      if (load_active || load_finished) begin
        assert (load_state == LOADING);
      end
    end
  end
`endif

endmodule

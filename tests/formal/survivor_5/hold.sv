module hold (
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


  formal_environment u_environment (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // functional mode (Interface, Test mode)
  always @* assume (!test_mode);

  logic        load_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [11:0] out_index;
  logic        out_last;
  logic [15:0] out_tag;
  logic        busy;

  idft u_idft (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .load_start (load_start), .cfg_m (cfg_m),
    .cfg_radix (cfg_radix), .cfg_passes (cfg_passes), .cfg_shift (cfg_shift), .cfg_aux (cfg_aux),
    .cfg_tag (cfg_tag), .load_ready (load_ready), .load_valid (load_valid), .load_data (load_data),
    .out_valid (out_valid), .out_data (out_data), .out_index (out_index), .out_last (out_last),
    .out_tag (out_tag), .out_ready (out_ready), .busy (busy)
  );

  // the sequencer's ports, tied to these wires after flattening
  logic        sequencer_busy;
  logic [11:0] sequencer_m;
  logic [11:0] size_at_start;

  always_ff @(posedge clk) begin
    if (!sequencer_busy) begin
      size_at_start <= sequencer_m;
    end
  end

  always @* begin
    if (sequencer_busy) begin
      assert (sequencer_m == size_at_start);
    end
  end

endmodule

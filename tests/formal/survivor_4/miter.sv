module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         out_valid,
  input  logic [31:0]  out_data,
  input  logic [11:0]  out_index,
  input  logic         out_last,
  input  logic [15:0]  out_tag,
  input  logic         si_valid,
  input  logic [15:0]  si_phi,
  input  logic [15:0]  si_slot,
  input  logic [3:0]   si_n_data,
  input  logic [8:0]   si_carrier_rb,
  input  logic [8:0]   si_rb_start,
  input  logic [8:0]   si_rb_num,
  input  logic         emis_rd_ready,
  input  logic         emis_rd_data_valid,
  input  logic [127:0] emis_rd_data,
  input  logic         res_tready
);

  logic differ;

  formal_environment u_environment (
    .clk   (clk),
    .rst_n (rst_n)
  );

  pair u_pair (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
    .out_valid (out_valid), .out_data (out_data), .out_index (out_index), .out_last (out_last),
    .out_tag (out_tag), .si_valid (si_valid), .si_phi (si_phi), .si_slot (si_slot),
    .si_n_data (si_n_data), .si_carrier_rb (si_carrier_rb), .si_rb_start (si_rb_start),
    .si_rb_num (si_rb_num), .emis_rd_ready (emis_rd_ready), .emis_rd_data_valid (emis_rd_data_valid),
    .emis_rd_data (emis_rd_data), .res_tready (res_tready), .differ (differ)
  );

  // functional mode (Interface, Test mode)
  always @* assume (!test_mode);

  always @* assert (!differ);

endmodule

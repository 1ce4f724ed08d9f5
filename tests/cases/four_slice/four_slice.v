module four_slice (clk_core, clk_reg, rst_core_n, rst_reg_n, scan_en, test_mode,
  cap_tdata, cap_tvalid, cap_tlast, cap_tuser, cap_tready,
  res_tdata, res_tvalid, res_tlast, res_tuser, res_tready,
  rp_req, rp_we, rp_addr, rp_wdata, rp_rdata, rp_ack, rp_irq,
  scan_in, scan_out);
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input rst_reg_n;
  input scan_en;
  input test_mode;
  input [511:0] cap_tdata;
  input [3:0] cap_tvalid;
  input [3:0] cap_tlast;
  input [3:0] cap_tuser;
  output [3:0] cap_tready;
  output [511:0] res_tdata;
  output [3:0] res_tvalid;
  output [3:0] res_tlast;
  output [7:0] res_tuser;
  input [3:0] res_tready;
  input [3:0] rp_req;
  input [3:0] rp_we;
  input [63:0] rp_addr;
  input [127:0] rp_wdata;
  output [127:0] rp_rdata;
  output [3:0] rp_ack;
  output [3:0] rp_irq;
  input [63:0] scan_in;
  output [63:0] scan_out;

  evm_slice slice_0 (.clk_core(clk_core), .clk_reg(clk_reg), .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .scan_en(scan_en), .test_mode(test_mode),
    .cap_tdata(cap_tdata[127:0]), .cap_tvalid(cap_tvalid[0]), .cap_tlast(cap_tlast[0]), .cap_tuser(cap_tuser[0]),
    .cap_tready(cap_tready[0]),
    .res_tdata(res_tdata[127:0]), .res_tvalid(res_tvalid[0]), .res_tlast(res_tlast[0]), .res_tuser(res_tuser[1:0]),
    .res_tready(res_tready[0]),
    .rp_req(rp_req[0]), .rp_we(rp_we[0]), .rp_addr(rp_addr[15:0]), .rp_wdata(rp_wdata[31:0]),
    .rp_rdata(rp_rdata[31:0]), .rp_ack(rp_ack[0]), .rp_irq(rp_irq[0]),
    .scan_in(scan_in[15:0]), .scan_out(scan_out[15:0]));

  evm_slice slice_1 (.clk_core(clk_core), .clk_reg(clk_reg), .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .scan_en(scan_en), .test_mode(test_mode),
    .cap_tdata(cap_tdata[255:128]), .cap_tvalid(cap_tvalid[1]), .cap_tlast(cap_tlast[1]), .cap_tuser(cap_tuser[1]),
    .cap_tready(cap_tready[1]),
    .res_tdata(res_tdata[255:128]), .res_tvalid(res_tvalid[1]), .res_tlast(res_tlast[1]), .res_tuser(res_tuser[3:2]),
    .res_tready(res_tready[1]),
    .rp_req(rp_req[1]), .rp_we(rp_we[1]), .rp_addr(rp_addr[31:16]), .rp_wdata(rp_wdata[63:32]),
    .rp_rdata(rp_rdata[63:32]), .rp_ack(rp_ack[1]), .rp_irq(rp_irq[1]),
    .scan_in(scan_in[31:16]), .scan_out(scan_out[31:16]));

  evm_slice slice_2 (.clk_core(clk_core), .clk_reg(clk_reg), .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .scan_en(scan_en), .test_mode(test_mode),
    .cap_tdata(cap_tdata[383:256]), .cap_tvalid(cap_tvalid[2]), .cap_tlast(cap_tlast[2]), .cap_tuser(cap_tuser[2]),
    .cap_tready(cap_tready[2]),
    .res_tdata(res_tdata[383:256]), .res_tvalid(res_tvalid[2]), .res_tlast(res_tlast[2]), .res_tuser(res_tuser[5:4]),
    .res_tready(res_tready[2]),
    .rp_req(rp_req[2]), .rp_we(rp_we[2]), .rp_addr(rp_addr[47:32]), .rp_wdata(rp_wdata[95:64]),
    .rp_rdata(rp_rdata[95:64]), .rp_ack(rp_ack[2]), .rp_irq(rp_irq[2]),
    .scan_in(scan_in[47:32]), .scan_out(scan_out[47:32]));

  evm_slice slice_3 (.clk_core(clk_core), .clk_reg(clk_reg), .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .scan_en(scan_en), .test_mode(test_mode),
    .cap_tdata(cap_tdata[511:384]), .cap_tvalid(cap_tvalid[3]), .cap_tlast(cap_tlast[3]), .cap_tuser(cap_tuser[3]),
    .cap_tready(cap_tready[3]),
    .res_tdata(res_tdata[511:384]), .res_tvalid(res_tvalid[3]), .res_tlast(res_tlast[3]), .res_tuser(res_tuser[7:6]),
    .res_tready(res_tready[3]),
    .rp_req(rp_req[3]), .rp_we(rp_we[3]), .rp_addr(rp_addr[63:48]), .rp_wdata(rp_wdata[127:96]),
    .rp_rdata(rp_rdata[127:96]), .rp_ack(rp_ack[3]), .rp_irq(rp_irq[3]),
    .scan_in(scan_in[63:48]), .scan_out(scan_out[63:48]));
endmodule

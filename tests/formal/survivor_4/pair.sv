module pair (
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
  input  logic         res_tready,
  output logic         differ
);

  // both copies, each with its own result interface
  logic         out_ready [2];
  logic         sr_valid [2];
  logic         sr_ready [2];
  logic [47:0]  sr_err_sum [2];
  logic [47:0]  sr_ref_sum [2];
  logic [31:0]  sr_peak [2];
  logic [11:0]  sr_peak_index [2];
  logic [15:0]  sr_tag [2];
  logic         emis_rd_valid [2];
  logic         emis_rd_table [2];
  logic [6:0]   emis_rd_addr [2];
  logic         emis_table_sent [2];
  logic         emis_sent_table [2];
  logic         evt_slot_done [2];
  logic         st_result_busy [2];
  logic [127:0] res_tdata [2];
  logic         res_tvalid [2];
  logic         res_tlast [2];
  logic [1:0]   res_tuser [2];

  evm u_original (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
    .out_valid (out_valid), .out_data (out_data), .out_index (out_index), .out_last (out_last),
    .out_tag (out_tag), .out_ready (out_ready[0]),
    .sr_valid (sr_valid[0]), .sr_ready (sr_ready[0]), .sr_err_sum (sr_err_sum[0]),
    .sr_ref_sum (sr_ref_sum[0]), .sr_peak (sr_peak[0]), .sr_peak_index (sr_peak_index[0]),
    .sr_tag (sr_tag[0])
  );

  evm_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
    .out_valid (out_valid), .out_data (out_data), .out_index (out_index), .out_last (out_last),
    .out_tag (out_tag), .out_ready (out_ready[1]),
    .sr_valid (sr_valid[1]), .sr_ready (sr_ready[1]), .sr_err_sum (sr_err_sum[1]),
    .sr_ref_sum (sr_ref_sum[1]), .sr_peak (sr_peak[1]), .sr_peak_index (sr_peak_index[1]),
    .sr_tag (sr_tag[1])
  );

  for (genvar c = 0; c < 2; c++) begin : g_result
    res_if u_res_if (
      .clk (clk), .rst_n (rst_n),
      .si_valid (si_valid), .si_phi (si_phi), .si_slot (si_slot), .si_n_data (si_n_data),
      .si_carrier_rb (si_carrier_rb), .si_rb_start (si_rb_start), .si_rb_num (si_rb_num),
      .sr_valid (sr_valid[c]), .sr_ready (sr_ready[c]), .sr_err_sum (sr_err_sum[c]),
      .sr_ref_sum (sr_ref_sum[c]), .sr_peak (sr_peak[c]), .sr_peak_index (sr_peak_index[c]),
      .sr_tag (sr_tag[c]),
      .emis_rd_valid (emis_rd_valid[c]), .emis_rd_ready (emis_rd_ready),
      .emis_rd_table (emis_rd_table[c]), .emis_rd_addr (emis_rd_addr[c]),
      .emis_rd_data_valid (emis_rd_data_valid), .emis_rd_data (emis_rd_data),
      .emis_table_sent (emis_table_sent[c]), .emis_sent_table (emis_sent_table[c]),
      .evt_slot_done (evt_slot_done[c]), .st_result_busy (st_result_busy[c]),
      .res_tdata (res_tdata[c]), .res_tvalid (res_tvalid[c]), .res_tlast (res_tlast[c]),
      .res_tuser (res_tuser[c]), .res_tready (res_tready)
    );
  end

  // every output of the pair in every step
  assign differ = {out_ready[0], emis_rd_valid[0], emis_rd_table[0], emis_rd_addr[0], emis_table_sent[0],
                   emis_sent_table[0], evt_slot_done[0], st_result_busy[0], res_tdata[0],
                   res_tvalid[0], res_tlast[0], res_tuser[0]}
               != {out_ready[1], emis_rd_valid[1], emis_rd_table[1], emis_rd_addr[1], emis_table_sent[1],
                   emis_sent_table[1], evt_slot_done[1], st_result_busy[1], res_tdata[1],
                   res_tvalid[1], res_tlast[1], res_tuser[1]}
`ifdef WRONG
                 // the symbol tag itself, which differs between records
                 || sr_tag[0] != sr_tag[1]
`endif
                 ;

endmodule

module evm_slice #(
  parameter int LANES = 4
) (
  // clocks, resets and test (south)
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // capture stream (west)
  input  logic [127:0] cap_tdata,
  input  logic         cap_tvalid,
  input  logic         cap_tlast,
  input  logic         cap_tuser,
  output logic         cap_tready,

  // result stream (east)
  output logic [127:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  output logic [1:0]   res_tuser,
  input  logic         res_tready,

  // register port (north)
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,
  output logic         rp_ack,
  output logic         rp_irq
);

  // resets

  logic rst_core_early_n;
  logic rst_core_sync_n;
  logic rst_reg_sync_n;

  // the early copy clears only the capture port's ready flop
  reset_sync #(
    .PIPELINED (1'b1)
  ) u_rst_core (
    .clk         (clk_core),
    .rst_n_pin   (rst_core_n),
    .test_mode   (test_mode),
    .rst_early_n (rst_core_early_n),
    .rst_n       (rst_core_sync_n)
  );

  reset_sync u_rst_reg (
    .clk         (clk_reg),
    .rst_n_pin   (rst_reg_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_n       (rst_reg_sync_n)
  );

  // register port and register file

  logic        acc_valid;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        irq;

  rp_if u_rp_if (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_sync_n),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_rdata  (rp_rdata),
    .rp_ack    (rp_ack),
    .rp_irq    (rp_irq),
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata),
    .irq       (irq)
  );

  logic             reg_enable;
  logic [8:0]       reg_carrier_rb;
  logic [8:0]       reg_rb_start;
  logic [8:0]       reg_rb_num;
  logic [3:0]       reg_l1;
  logic [3:0]       reg_l2;
  logic             reg_comb;
  logic [13:0]      reg_data_pos;
  logic [16:0]      reg_gap_recip;
  logic [15:0]      reg_gain;
  logic [15:0]      reg_idft_radix;
  logic [3:0]       reg_idft_passes;
  logic [15:0]      reg_idft_shift;
  logic [1:0]       reg_mod;
  logic [63:0]      reg_idft_aux;
  logic [1:0][10:0] reg_dmrs_q;
  logic [1:0][10:0] reg_dmrs_nzc;
  logic [1:0]       reg_dmrs_table_mode;
  logic [1:0][22:0] reg_dmrs_recip;
  logic [1:0][15:0] reg_dmrs_cs;
  logic             table_sel;
  logic [4:0]       table_index;
  logic [11:0]      table_phase;
  logic             slot_start;
  logic             evt_slot_done;
  logic             evt_format_error;
  logic             st_capture_busy;
  logic             st_idft_busy;
  logic             st_result_busy;

  regs u_regs (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .acc_valid           (acc_valid),
    .acc_we              (acc_we),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_rdata           (acc_rdata),
    .reg_enable          (reg_enable),
    .reg_carrier_rb      (reg_carrier_rb),
    .reg_rb_start        (reg_rb_start),
    .reg_rb_num          (reg_rb_num),
    .reg_l1              (reg_l1),
    .reg_l2              (reg_l2),
    .reg_comb            (reg_comb),
    .reg_data_pos        (reg_data_pos),
    .reg_gap_recip       (reg_gap_recip),
    .reg_gain            (reg_gain),
    .reg_idft_radix      (reg_idft_radix),
    .reg_idft_passes     (reg_idft_passes),
    .reg_idft_shift      (reg_idft_shift),
    .reg_mod             (reg_mod),
    .reg_idft_aux        (reg_idft_aux),
    .reg_dmrs_q          (reg_dmrs_q),
    .reg_dmrs_nzc        (reg_dmrs_nzc),
    .reg_dmrs_table_mode (reg_dmrs_table_mode),
    .reg_dmrs_recip      (reg_dmrs_recip),
    .reg_dmrs_cs         (reg_dmrs_cs),
    .table_sel           (table_sel),
    .table_index         (table_index),
    .table_phase         (table_phase),
    .slot_start          (slot_start),
    .evt_slot_done       (evt_slot_done),
    .evt_format_error    (evt_format_error),
    .st_capture_busy     (st_capture_busy),
    .st_idft_busy        (st_idft_busy),
    .st_result_busy      (st_result_busy),
    .irq                 (irq)
  );

  // capture and slot sequencing

  logic        start_allowed;
  logic        cap_in_slot;
  logic        sc_valid;
  logic [31:0] sc_data;
  logic        sc_first;
  logic        sc_sym_end;
  logic        sc_slot_end;
  logic        sc_ready;

  cap_if u_cap_if (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .rst_early_n      (rst_core_early_n),
    .cap_tdata        (cap_tdata),
    .cap_tvalid       (cap_tvalid),
    .cap_tlast        (cap_tlast),
    .cap_tuser        (cap_tuser),
    .cap_tready       (cap_tready),
    .reg_carrier_rb   (reg_carrier_rb),
    .reg_data_pos     (reg_data_pos),
    .start_allowed    (start_allowed),
    .slot_start       (slot_start),
    .in_slot          (cap_in_slot),
    .evt_format_error (evt_format_error),
    .sc_valid         (sc_valid),
    .sc_data          (sc_data),
    .sc_first         (sc_first),
    .sc_sym_end       (sc_sym_end),
    .sc_slot_end      (sc_slot_end),
    .sc_ready         (sc_ready)
  );

  logic             emis_table_sent;
  logic             emis_sent_table;
  logic             em_valid;
  logic [31:0]      em_data;
  logic             em_sym_start;
  logic             em_sym_end;
  logic             em_slot_end;
  logic             em_store;
  logic             em_table;
  logic             el_valid;
  logic [31:0]      el_data;
  logic             el_first;
  logic             el_last;
  logic             el_second;
  logic [1:0][10:0] dmrs_q;
  logic [1:0][10:0] dmrs_nzc;
  logic [1:0]       dmrs_table_mode;
  logic [1:0][22:0] dmrs_recip;
  logic [1:0][15:0] dmrs_cs;
  logic             zs_start_early;
  logic             despread_busy;
  logic [11:0]      ctx_m;
  logic [8:0]       ctx_rb_start;
  logic [8:0]       ctx_rb_num;
  logic [8:0]       ctx_carrier_rb;
  logic             ctx_comb;
  logic [3:0]       ctx_l1;
  logic [16:0]      ctx_gap_recip;
  logic [15:0]      ctx_gain;
  logic [15:0]      ctx_idft_radix;
  logic [3:0]       ctx_idft_passes;
  logic [15:0]      ctx_idft_shift;
  logic [63:0]      ctx_idft_aux;
  logic [1:0]       ctx_mod;
  logic [3:0]       ctx_n_data;
  logic [15:0]      ctx_slot;
  logic             ds_valid;
  logic             ds_ready;
  logic [31:0]      ds_data;
  logic             ds_first;
  logic             ds_last;
  logic [3:0]       ds_pos;
  logic [3:0]       ds_number;
  logic             ds_final;

  seq u_seq (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .reg_enable          (reg_enable),
    .reg_carrier_rb      (reg_carrier_rb),
    .reg_rb_start        (reg_rb_start),
    .reg_rb_num          (reg_rb_num),
    .reg_l1              (reg_l1),
    .reg_comb            (reg_comb),
    .reg_data_pos        (reg_data_pos),
    .reg_gap_recip       (reg_gap_recip),
    .reg_gain            (reg_gain),
    .reg_idft_radix      (reg_idft_radix),
    .reg_idft_passes     (reg_idft_passes),
    .reg_idft_shift      (reg_idft_shift),
    .reg_mod             (reg_mod),
    .reg_idft_aux        (reg_idft_aux),
    .reg_dmrs_q          (reg_dmrs_q),
    .reg_dmrs_nzc        (reg_dmrs_nzc),
    .reg_dmrs_table_mode (reg_dmrs_table_mode),
    .reg_dmrs_recip      (reg_dmrs_recip),
    .reg_dmrs_cs         (reg_dmrs_cs),
    .slot_start          (slot_start),
    .cap_in_slot         (cap_in_slot),
    .start_allowed       (start_allowed),
    .sc_valid            (sc_valid),
    .sc_data             (sc_data),
    .sc_first            (sc_first),
    .sc_sym_end          (sc_sym_end),
    .sc_slot_end         (sc_slot_end),
    .sc_ready            (sc_ready),
    .emis_table_sent     (emis_table_sent),
    .emis_sent_table     (emis_sent_table),
    .em_valid            (em_valid),
    .em_data             (em_data),
    .em_sym_start        (em_sym_start),
    .em_sym_end          (em_sym_end),
    .em_slot_end         (em_slot_end),
    .em_store            (em_store),
    .em_table            (em_table),
    .el_valid            (el_valid),
    .el_data             (el_data),
    .el_first            (el_first),
    .el_last             (el_last),
    .el_second           (el_second),
    .dmrs_q              (dmrs_q),
    .dmrs_nzc            (dmrs_nzc),
    .dmrs_table_mode     (dmrs_table_mode),
    .dmrs_recip          (dmrs_recip),
    .dmrs_cs             (dmrs_cs),
    .zs_start_early      (zs_start_early),
    .dmrs_busy           (despread_busy),
    .ctx_m               (ctx_m),
    .ctx_rb_start        (ctx_rb_start),
    .ctx_rb_num          (ctx_rb_num),
    .ctx_carrier_rb      (ctx_carrier_rb),
    .ctx_comb            (ctx_comb),
    .ctx_l1              (ctx_l1),
    .ctx_gap_recip       (ctx_gap_recip),
    .ctx_gain            (ctx_gain),
    .ctx_idft_radix      (ctx_idft_radix),
    .ctx_idft_passes     (ctx_idft_passes),
    .ctx_idft_shift      (ctx_idft_shift),
    .ctx_idft_aux        (ctx_idft_aux),
    .ctx_mod             (ctx_mod),
    .ctx_n_data          (ctx_n_data),
    .ctx_slot            (ctx_slot),
    .ds_valid            (ds_valid),
    .ds_ready            (ds_ready),
    .ds_data             (ds_data),
    .ds_first            (ds_first),
    .ds_last             (ds_last),
    .ds_pos              (ds_pos),
    .ds_number           (ds_number),
    .ds_final            (ds_final),
    .st_capture_busy     (st_capture_busy)
  );

  // emission sums

  logic         emis_rd_valid;
  logic         emis_rd_ready;
  logic         emis_rd_table;
  logic [6:0]   emis_rd_addr;
  logic         emis_rd_data_valid;
  logic [127:0] emis_rd_data;

  emis_acc u_emis_acc (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .test_mode          (test_mode),
    .em_valid           (em_valid),
    .em_data            (em_data),
    .em_sym_start       (em_sym_start),
    .em_sym_end         (em_sym_end),
    .em_slot_end        (em_slot_end),
    .em_store           (em_store),
    .em_table           (em_table),
    .emis_rd_valid      (emis_rd_valid),
    .emis_rd_ready      (emis_rd_ready),
    .emis_rd_table      (emis_rd_table),
    .emis_rd_addr       (emis_rd_addr),
    .emis_rd_data_valid (emis_rd_data_valid),
    .emis_rd_data       (emis_rd_data)
  );

  // DMRS generation and despreading

  logic        r_valid;
  logic [15:0] r_cos;
  logic [15:0] r_sin;
  logic        dmrs_gen_busy;

  dmrs_gen u_dmrs_gen (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .el_valid        (el_valid),
    .el_first        (el_first),
    .el_second       (el_second),
    .dmrs_q          (dmrs_q),
    .dmrs_nzc        (dmrs_nzc),
    .dmrs_table_mode (dmrs_table_mode),
    .dmrs_recip      (dmrs_recip),
    .dmrs_cs         (dmrs_cs),
    .table_sel       (table_sel),
    .table_index     (table_index),
    .table_phase     (table_phase),
    .r_valid         (r_valid),
    .r_cos           (r_cos),
    .r_sin           (r_sin),
    .busy            (dmrs_gen_busy)
  );

  logic        zs_valid;
  logic        zs_start;
  logic        zs_second;
  logic        zs_last;
  logic [31:0] zs_data;

  despread u_despread (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_mode      (test_mode),
    .el_valid       (el_valid),
    .el_data        (el_data),
    .el_first       (el_first),
    .el_last        (el_last),
    .el_second      (el_second),
    .r_valid        (r_valid),
    .r_cos          (r_cos),
    .r_sin          (r_sin),
    .zs_valid       (zs_valid),
    .zs_start       (zs_start),
    .zs_second      (zs_second),
    .zs_last        (zs_last),
    .zs_data        (zs_data),
    .zs_start_early (zs_start_early),
    .busy           (despread_busy)
  );

  // channel estimate, frequency error and equalizer

  logic               norm_valid;
  logic               norm_take;
  logic [20:0]        norm_i;
  logic [20:0]        norm_q;
  logic               phi_rot_valid;
  logic [15:0]        phi_cos;
  logic [15:0]        phi_sin;
  logic               theta_rot_valid;
  logic [15:0]        theta_cos;
  logic [15:0]        theta_sin;
  logic               sym_begin;
  logic [3:0]         sym_pos;
  logic               w_take;
  logic               w_allow;
  logic [47:0]        w_code;
  logic               si_valid;
  logic [15:0]        si_phi;
  logic [15:0]        si_slot;
  logic [3:0]         si_n_data;
  logic [8:0]         si_carrier_rb;
  logic [8:0]         si_rb_start;
  logic [8:0]         si_rb_num;

  chest u_chest (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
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

  cfo u_cfo (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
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

  eq u_eq (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .ds_valid        (ds_valid),
    .ds_ready        (ds_ready),
    .ds_data         (ds_data),
    .ds_first        (ds_first),
    .ds_last         (ds_last),
    .ds_pos          (ds_pos),
    .ds_number       (ds_number),
    .ds_final        (ds_final),
    .ctx_m           (ctx_m),
    .ctx_idft_radix  (ctx_idft_radix),
    .ctx_idft_passes (ctx_idft_passes),
    .ctx_idft_shift  (ctx_idft_shift),
    .ctx_idft_aux    (ctx_idft_aux),
    .ctx_mod         (ctx_mod),
    .sym_begin       (sym_begin),
    .sym_pos         (sym_pos),
    .theta_rot_valid (theta_rot_valid),
    .theta_cos       (theta_cos),
    .theta_sin       (theta_sin),
    .w_allow         (w_allow),
    .w_take          (w_take),
    .w_code          (w_code),
    .load_start      (load_start),
    .cfg_m           (cfg_m),
    .cfg_radix       (cfg_radix),
    .cfg_passes      (cfg_passes),
    .cfg_shift       (cfg_shift),
    .cfg_aux         (cfg_aux),
    .cfg_tag         (cfg_tag),
    .load_ready      (load_ready),
    .load_valid      (load_valid),
    .load_data       (load_data)
  );

  // IDFT

  logic        out_valid;
  logic [31:0] out_data;
  logic [11:0] out_index;
  logic        out_last;
  logic [15:0] out_tag;
  logic        out_ready;

  idft #(
    .LANES (LANES)
  ) u_idft (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .test_mode  (test_mode),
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
    .busy       (st_idft_busy)
  );

  // EVM and result stream

  logic        sr_valid;
  logic        sr_ready;
  logic [47:0] sr_err_sum;
  logic [47:0] sr_ref_sum;
  logic [31:0] sr_peak;
  logic [11:0] sr_peak_index;
  logic [15:0] sr_tag;

  evm u_evm (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_index     (out_index),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .out_ready     (out_ready),
    .sr_valid      (sr_valid),
    .sr_ready      (sr_ready),
    .sr_err_sum    (sr_err_sum),
    .sr_ref_sum    (sr_ref_sum),
    .sr_peak       (sr_peak),
    .sr_peak_index (sr_peak_index),
    .sr_tag        (sr_tag)
  );

  res_if u_res_if (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .si_valid           (si_valid),
    .si_phi             (si_phi),
    .si_slot            (si_slot),
    .si_n_data          (si_n_data),
    .si_carrier_rb      (si_carrier_rb),
    .si_rb_start        (si_rb_start),
    .si_rb_num          (si_rb_num),
    .sr_valid           (sr_valid),
    .sr_ready           (sr_ready),
    .sr_err_sum         (sr_err_sum),
    .sr_ref_sum         (sr_ref_sum),
    .sr_peak            (sr_peak),
    .sr_peak_index      (sr_peak_index),
    .sr_tag             (sr_tag),
    .emis_rd_valid      (emis_rd_valid),
    .emis_rd_ready      (emis_rd_ready),
    .emis_rd_table      (emis_rd_table),
    .emis_rd_addr       (emis_rd_addr),
    .emis_rd_data_valid (emis_rd_data_valid),
    .emis_rd_data       (emis_rd_data),
    .emis_table_sent    (emis_table_sent),
    .emis_sent_table    (emis_sent_table),
    .evt_slot_done      (evt_slot_done),
    .st_result_busy     (st_result_busy),
    .res_tdata          (res_tdata),
    .res_tvalid         (res_tvalid),
    .res_tlast          (res_tlast),
    .res_tuser          (res_tuser),
    .res_tready         (res_tready)
  );

  // scan chains are stitched after placement, so the outputs are tied here
  assign scan_out = '0;

endmodule

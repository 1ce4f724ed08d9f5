module tb_reset_x;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              rst_early_n = 1'b0;

  // capture stream
  logic [127:0]      cap_tdata = '0;
  logic              cap_tvalid = 1'b0;
  logic              cap_tlast = 1'b0;
  logic              cap_tuser = 1'b0;
  logic              cap_tready;

  // register values, as regs gives them
  logic              reg_enable = 1'b0;
  logic [8:0]        reg_carrier_rb = '0;
  logic [8:0]        reg_rb_start = '0;
  logic [8:0]        reg_rb_num = '0;
  logic [3:0]        reg_l1 = '0;
  logic              reg_comb = '0;
  logic [13:0]       reg_data_pos = '0;
  logic [16:0]       reg_gap_recip = '0;
  logic [15:0]       reg_gain = '0;
  logic [15:0]       reg_idft_radix = '0;
  logic [3:0]        reg_idft_passes = '0;
  logic [15:0]       reg_idft_shift = '0;
  logic [1:0]        reg_mod = '0;
  logic [63:0]       reg_idft_aux = '0;
  logic [1:0][10:0]  reg_dmrs_q = '0;
  logic [1:0][10:0]  reg_dmrs_nzc = '0;
  logic [1:0]        reg_dmrs_table_mode = '0;
  logic [1:0][22:0]  reg_dmrs_recip = '0;
  logic [1:0][15:0]  reg_dmrs_cs = '0;
  logic              table_sel;
  logic [4:0]        table_index;
  logic [11:0]       table_phase;

  // between the units
  logic              start_allowed;
  logic              slot_start;
  logic              in_slot;
  logic              evt_format_error;
  logic              sc_valid;
  logic [31:0]       sc_data;
  logic              sc_first;
  logic              sc_sym_end;
  logic              sc_slot_end;
  logic              sc_ready;
  logic              em_valid;
  logic [31:0]       em_data;
  logic              em_sym_start;
  logic              em_sym_end;

  logic              em_slot_end;
  logic              em_store;
  logic              em_table;
  logic              el_valid;
  logic [31:0]       el_data;
  logic              el_first;
  logic              el_last;
  logic              el_second;
  logic [1:0][10:0]  dmrs_q;
  logic [1:0][10:0]  dmrs_nzc;
  logic [1:0]        dmrs_table_mode;
  logic [1:0][22:0]  dmrs_recip;
  logic [1:0][15:0]  dmrs_cs;
  logic              r_valid;
  logic [15:0]       r_cos;
  logic [15:0]       r_sin;
  logic              dmrs_gen_busy;
  logic              zs_start_early;
  logic              despread_busy;

  // to front end b and res_if
  logic              zs_valid;
  logic              zs_start;
  logic              zs_second;
  logic              zs_last;
  logic [31:0]       zs_data;
  logic [11:0]       ctx_m;
  logic [8:0]        ctx_rb_start;
  logic [8:0]        ctx_rb_num;
  logic [8:0]        ctx_carrier_rb;
  logic              ctx_comb;
  logic [3:0]        ctx_l1;
  logic [16:0]       ctx_gap_recip;
  logic [15:0]       ctx_gain;
  logic [15:0]       ctx_idft_radix;
  logic [3:0]        ctx_idft_passes;
  logic [15:0]       ctx_idft_shift;
  logic [63:0]       ctx_idft_aux;
  logic [1:0]        ctx_mod;
  logic [3:0]        ctx_n_data;
  logic [15:0]       ctx_slot;
  logic              ds_valid;
  logic              ds_ready = 1'b1;
  logic [31:0]       ds_data;
  logic              ds_first;
  logic              ds_last;
  logic [3:0]        ds_pos;
  logic [3:0]        ds_number;
  logic              ds_final;
  logic              emis_table_sent = 1'b0;
  logic              emis_sent_table = 1'b0;
  logic              emis_rd_valid = 1'b0;
  logic              emis_rd_ready;
  logic              emis_rd_table = 1'b0;
  logic [6:0]        emis_rd_addr = '0;
  logic              emis_rd_data_valid;
  logic [127:0]      emis_rd_data;
  logic              st_capture_busy;

  always #1 clk = !clk;

  // the core reset follows the early reset by one flop, as in the reset synchronizer
  always @(posedge clk) rst_n <= rst_early_n;


  assign table_phase = 12'd0;

  cap_if u_cap_if (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_early_n      (rst_early_n),
    .cap_tdata        (cap_tdata),
    .cap_tvalid       (cap_tvalid),
    .cap_tlast        (cap_tlast),
    .cap_tuser        (cap_tuser),
    .cap_tready       (cap_tready),
    .reg_carrier_rb   (reg_carrier_rb),
    .reg_data_pos     (reg_data_pos),
    .start_allowed    (start_allowed),
    .slot_start       (slot_start),
    .in_slot          (in_slot),
    .evt_format_error (evt_format_error),
    .sc_valid         (sc_valid),
    .sc_data          (sc_data),
    .sc_first         (sc_first),
    .sc_sym_end       (sc_sym_end),
    .sc_slot_end      (sc_slot_end),
    .sc_ready         (sc_ready)
  );

  seq u_seq (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .cap_in_slot         (in_slot),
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

  dmrs_gen u_dmrs_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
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

  despread u_despread (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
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

  emis_acc u_emis_acc (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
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


  // every control output and the macro's enables are known from the first cycle after reset
  logic [25:0] control;
  int          unknown = 0;
  int          checked = 0;

  assign control = {cap_tready, slot_start, in_slot, evt_format_error, sc_valid, sc_ready,
                    start_allowed, em_valid, el_valid, r_valid, dmrs_gen_busy, zs_valid,
                    zs_start_early, despread_busy, ds_valid, st_capture_busy, emis_rd_ready,
                    emis_rd_data_valid, u_emis_acc.mem_ce, u_emis_acc.mem_we,
                    u_dmrs_gen.clock_enable, u_despread.clock_enable, u_emis_acc.clock_enable,
                    u_seq.context_full, u_cap_if.in_valid, u_seq.p1_valid};

  initial begin
    repeat (6) @(negedge clk);
    rst_early_n = 1'b1;
    repeat (30) begin
      @(negedge clk);
      checked++;
      if ($isunknown(control)) begin
        $display("ERROR unknown control output after reset: %b", control);
        unknown++;
      end
    end
    if (unknown != 0 || checked == 0) begin
      $display("FAIL reset_x");
      $fatal(1);
    end
    $display("reset_x: %0d cycles after reset, no unknown control output", checked);
    $display("PASS reset_x");
    $finish;
  end

endmodule

module tb_front_a;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              rst_early_n = 1'b0;
  longint            cycle = 0;

  // capture stream
  logic [127:0]      cap_tdata;
  logic              cap_tvalid = 1'b0;
  logic              cap_tlast;
  logic              cap_tuser;
  logic              cap_tready;

  // register values, as regs gives them
  logic              reg_enable = 1'b0;
  logic [8:0]        reg_carrier_rb;
  logic [8:0]        reg_rb_start;
  logic [8:0]        reg_rb_num;
  logic [3:0]        reg_l1;
  logic              reg_comb;
  logic [13:0]       reg_data_pos;
  logic [16:0]       reg_gap_recip;
  logic [15:0]       reg_gain;
  logic [15:0]       reg_idft_radix;
  logic [3:0]        reg_idft_passes;
  logic [15:0]       reg_idft_shift;
  logic [1:0]        reg_mod;
  logic [63:0]       reg_idft_aux;
  logic [1:0][10:0]  reg_dmrs_q;
  logic [1:0][10:0]  reg_dmrs_nzc;
  logic [1:0]        reg_dmrs_table_mode;
  logic [1:0][22:0]  reg_dmrs_recip;
  logic [1:0][15:0]  reg_dmrs_cs;
  logic [11:0]       phase_table [2][32];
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
  logic              ds_ready;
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
  logic              emis_rd_table;
  logic [6:0]        emis_rd_addr;
  logic              emis_rd_data_valid;
  logic [127:0]      emis_rd_data;
  logic              st_capture_busy;

  always #1 clk = !clk;

  // the core reset follows the early reset by one flop, as in the reset synchronizer
  always @(posedge clk) rst_n <= rst_early_n;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign table_phase = phase_table[table_sel][table_index];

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

  typedef struct {
    int           header [26];
    int           tables [64];
    logic [127:0] beats [$];
    logic [35:0]  despread_values [$];
    int           despread_beats [$];
    logic [43:0]  data [$];
    int           data_beats [$];
    logic [127:0] words [$];
  } slot_t;

  slot_t        slots [$];
  int           errors = 0;

  // what front end b and res_if should see, by slot
  int           zs_slot = 0;
  int           zs_index = 0;
  int           ds_slot = 0;
  int           ds_index = 0;
  int           zs_count = 0;
  int           ds_count = 0;
  int           ctx_count = 0;
  int           words_checked = 0;
  longint       handshake_cycle [int][int];
  int           slot_number [int];
  int           started = 0;
  int           finished = -1;
  int           cut_slot = -1;
  int           zs_latency_min = 1 << 30;
  int           zs_latency_max = 0;
  int           ds_latency_min = 1 << 30;
  int           ds_latency_max = 0;
  logic         start_check = 1'b0;
  int           beats_taken = 0;
  int           stall_cycles = 0;
  logic         phi_pending = 1'b0;
  int           phi_wait = 0;
  logic         random_ready = 1'b1;
  int           final_hold = 60;
  logic [255:0] ctx_now;
  logic [255:0] ctx_expected;
  int           last_ds_slot = -1;
  int           emission_done_slot = -1;
  longint       ds_shown = 0;
  logic         ds_waiting = 1'b0;
  int           em_slot = 0;
  int           em_symbols = 0;

  function automatic logic [255:0] context_of(input int s);
    int h [26];
    h = slots[s].header;
    return {12'(12 * h[2]), 9'(h[1]), 9'(h[2]), 9'(h[0]), h[4][0], 4'(h[3]), 17'(h[6]),
            16'(h[7]), 16'(h[8]), 4'(h[9]), 16'(h[10]), 32'(h[12]), 32'(h[13]), 2'(h[11]),
            4'($countones(h[5])), 16'(slot_number[s])};
  endfunction

  assign ctx_now = {ctx_m, ctx_rb_start, ctx_rb_num, ctx_carrier_rb, ctx_comb, ctx_l1,
                    ctx_gap_recip, ctx_gain, ctx_idft_radix, ctx_idft_passes, ctx_idft_shift,
                    ctx_idft_aux, ctx_mod, ctx_n_data, ctx_slot};

  // front end b: holds the first data subcarrier of a slot until the phase is known
  assign ds_ready = random_ready & !(ds_valid && ds_first && ds_number == 4'd0 && phi_pending)
                    & !(ds_valid && ds_final && ds_last && final_hold != 0);

  // and holds the last data subcarrier of a slot for a while, as a full IDFT would
  always @(negedge clk) begin
    random_ready <= (zs_slot == 0) ? 1'b1 : ($urandom_range(4) != 0);
    if (!(ds_valid && ds_final && ds_last)) begin
      final_hold <= 60;
    end else if (final_hold != 0) begin
      final_hold <= final_hold - 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (cap_tvalid && cap_tready) begin
        beats_taken++;
      end
      if (cap_tvalid && !cap_tready) begin
        stall_cycles++;
      end
      // the emission sums of a slot are complete some cycles after its last subcarrier
      if (em_valid && em_sym_end) begin
        em_symbols++;
        if (em_symbols == 2 + $countones(slots[em_slot].header[5])) begin
          emission_done_slot = em_slot;
          em_slot++;
          em_symbols = 0;
        end
      end
      if (evt_format_error) begin
        $display("ERROR format error on a well-formed stream");
        errors++;
      end

      // despread elements
      if (zs_valid) begin
        while (zs_slot < slots.size() && zs_index >= slots[zs_slot].despread_values.size()) begin
          zs_slot++;
          zs_index = 0;
        end
        if (zs_slot >= slots.size()) begin
          $display("ERROR unexpected zs_valid");
          errors++;
        end else begin
          if ({zs_start, zs_last, zs_second, zs_data}
              !== slots[zs_slot].despread_values[zs_index][34:0]) begin
            $display("ERROR slot %0d element %0d: got %b%b%b %h, expected %h", zs_slot, zs_index,
                     zs_start, zs_last, zs_second, zs_data,
                     slots[zs_slot].despread_values[zs_index]);
            errors++;
          end
          if (handshake_cycle[zs_slot].exists(slots[zs_slot].despread_beats[zs_index])) begin
            int latency;
            latency = int'(cycle - handshake_cycle[zs_slot][slots[zs_slot].despread_beats[zs_index]]);
            zs_latency_min = latency < zs_latency_min ? latency : zs_latency_min;
            zs_latency_max = latency > zs_latency_max ? latency : zs_latency_max;
          end
          if (zs_last && zs_second) begin
            phi_wait = 40;
          end
          zs_index++;
          zs_count++;
        end
      end
      // every data subcarrier of the slots before has been taken when a slot's first element shows
      if (zs_valid && zs_start && zs_slot > 0 && zs_slot - 1 != cut_slot
          && !(ds_slot >= zs_slot || (ds_slot == zs_slot - 1
                                      && ds_index == slots[ds_slot].data.size()))) begin
        $display("ERROR slot %0d starts its elements before slot %0d's data is taken", zs_slot,
                 zs_slot - 1);
        errors++;
      end
      if (zs_valid && zs_start) begin
        phi_pending <= 1'b1;
      end else if (phi_wait > 0) begin
        phi_wait--;
        if (phi_wait == 0) begin
          phi_pending <= 1'b0;
        end
      end
      if (start_check) begin
        ctx_expected = context_of(zs_slot);
        if (ctx_now !== ctx_expected) begin
          $display("ERROR slot %0d context: got %h, expected %h", zs_slot, ctx_now, ctx_expected);
          errors++;
        end
        ctx_count++;
      end

      // data subcarriers, timed from the cycle each first shows on ds_valid
      if (ds_valid && !ds_waiting) begin
        ds_shown = cycle;
      end
      if (ds_valid && ds_ready) begin
        while (ds_slot < slots.size() && ds_index >= slots[ds_slot].data.size()) begin
          ds_slot++;
          ds_index = 0;
        end
        if (ds_slot >= slots.size()) begin
          $display("ERROR unexpected ds_valid");
          errors++;
        end else begin
          if ({ds_first, ds_last, ds_pos, ds_number, ds_final, ds_data}
              !== slots[ds_slot].data[ds_index]) begin
            $display("ERROR slot %0d data %0d: got %b%b %h %h %b %h, expected %h", ds_slot,
                     ds_index, ds_first, ds_last, ds_pos, ds_number, ds_final, ds_data,
                     slots[ds_slot].data[ds_index]);
            errors++;
          end
          if (handshake_cycle[ds_slot].exists(slots[ds_slot].data_beats[ds_index])) begin
            int latency;
            latency = int'(ds_shown - handshake_cycle[ds_slot][slots[ds_slot].data_beats[ds_index]]);
            if (ds_index == 0) begin
              ds_latency_min = latency < ds_latency_min ? latency : ds_latency_min;
            end
            ds_latency_max = latency > ds_latency_max ? latency : ds_latency_max;
          end
          if (ds_final && ds_last) begin
            last_ds_slot = ds_slot;
          end
          ds_index++;
          ds_count++;
        end
      end
    end
    start_check <= rst_n & zs_valid & zs_start;
    ds_waiting <= ds_valid & !ds_ready;
  end

  task automatic set_registers(input int h [26]);
    reg_carrier_rb <= 9'(h[0]);
    reg_rb_start <= 9'(h[1]);
    reg_rb_num <= 9'(h[2]);
    reg_l1 <= 4'(h[3]);
    reg_comb <= h[4][0];
    reg_data_pos <= 14'(h[5]);
    reg_gap_recip <= 17'(h[6]);
    reg_gain <= 16'(h[7]);
    reg_idft_radix <= 16'(h[8]);
    reg_idft_passes <= 4'(h[9]);
    reg_idft_shift <= 16'(h[10]);
    reg_mod <= 2'(h[11]);
    reg_idft_aux <= {32'(h[12]), 32'(h[13])};
    for (int s = 0; s < 2; s++) begin
      reg_dmrs_q[s] <= 11'(h[14 + 5 * s]);
      reg_dmrs_nzc[s] <= 11'(h[15 + 5 * s]);
      reg_dmrs_table_mode[s] <= h[16 + 5 * s][0];
      reg_dmrs_recip[s] <= 23'(h[17 + 5 * s]);
      reg_dmrs_cs[s] <= 16'(h[18 + 5 * s]);
    end
  endtask

  // res_if: reads each slot's table once its data has gone, then reports it sent
  int read_handshakes = 0;
  logic [6:0] read_requests [$];
  int reading = -1;

  always @(posedge clk) begin
    if (rst_n && emis_rd_valid && emis_rd_ready) begin
      read_requests.push_back(emis_rd_addr);
      read_handshakes++;
    end
    if (rst_n && emis_rd_data_valid) begin
      if (read_requests.size() == 0) begin
        $display("ERROR emission response without a request");
        errors++;
      end else begin
        if (emis_rd_data !== slots[reading].words[read_requests[0]]) begin
          $display("ERROR slot %0d emission word %0d: got %h, expected %h", reading,
                   read_requests[0], emis_rd_data, slots[reading].words[read_requests[0]]);
          errors++;
        end
        void'(read_requests.pop_front());
        words_checked++;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (finished < emission_done_slot || (finished + 1 < started && finished + 1 == cut_slot)) begin
        reading = finished + 1;
        if (reading != cut_slot) begin
          repeat ($urandom_range(30, 300)) @(negedge clk);
          foreach (slots[reading].words[w]) begin
            int handshakes_seen;
            handshakes_seen = read_handshakes;
            emis_rd_valid <= 1'b1;
            emis_rd_table <= slot_number[reading][0];
            emis_rd_addr <= 7'(w);
            @(negedge clk);
            while (read_handshakes == handshakes_seen) begin
              @(negedge clk);
            end
            emis_rd_valid <= 1'b0;
          end
          repeat (3) @(negedge clk);
          emis_table_sent <= 1'b1;
          emis_sent_table <= slot_number[reading][0];
          @(negedge clk);
          emis_table_sent <= 1'b0;
        end
        finished = reading;
      end
    end
  end

  initial begin
    int file;
    int kind;
    int value;
    int flag [6];
    logic [127:0] wide;
    slot_t slot;
    int per_symbol;
    int taken;
    int next_number;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      if ($fscanf(file, "%d", kind) != 1) begin
        $fatal(1, "unparsed vector line");
      end
      if (kind == 2) begin
        break;
      end
      case (kind)
        0: begin
          slot.beats.delete();
          slot.despread_values.delete();
          slot.despread_beats.delete();
          slot.data.delete();
          slot.data_beats.delete();
          slot.words.delete();
          for (int i = 0; i < 26; i++) begin
            if ($fscanf(file, "%h", slot.header[i]) != 1) begin
              $fatal(1, "unparsed header");
            end
          end
        end
        6: begin
          for (int i = 0; i < 64; i++) begin
            if ($fscanf(file, "%h", slot.tables[i]) != 1) begin
              $fatal(1, "unparsed table");
            end
          end
        end
        1: begin
          if ($fscanf(file, "%h", wide) != 1) begin
            $fatal(1, "unparsed beat");
          end
          slot.beats.push_back(wide);
        end
        4: begin
          if ($fscanf(file, "%h %h %h %h %h", value, flag[0], flag[1], flag[2], flag[3]) != 5) begin
            $fatal(1, "unparsed element");
          end
          slot.despread_values.push_back({1'b0, flag[0][0], flag[1][0], flag[2][0], 32'(value)});
          slot.despread_beats.push_back(flag[3]);
        end
        5: begin
          if ($fscanf(file, "%h %h %h %h %h %h %h", value, flag[0], flag[1], flag[2], flag[3],
                      flag[4], flag[5]) != 7) begin
            $fatal(1, "unparsed data subcarrier");
          end
          slot.data.push_back({flag[0][0], flag[1][0], 4'(flag[2]), 4'(flag[3]), flag[4][0],
                               32'(value)});
          slot.data_beats.push_back(flag[5]);
        end
        7: begin
          if ($fscanf(file, "%h", wide) != 1) begin
            $fatal(1, "unparsed emission word");
          end
          slot.words.push_back(wide);
        end
        default: begin
          slots.push_back(slot);
        end
      endcase
    end

    repeat (6) @(negedge clk);
    rst_early_n <= 1'b1;
    repeat (3) @(negedge clk);
    next_number = 0;
    foreach (slots[s]) begin
      per_symbol = 3 * slots[s].header[0];
      set_registers(slots[s].header);
      reg_enable <= 1'b1;
      slot_number[s] = next_number;
      next_number++;
      foreach (slots[s].beats[b]) begin
        if (b != 0 && s != 0) begin
          repeat ($urandom_range(7) == 0 ? $urandom_range(1, 6) : 0) @(negedge clk);
        end
        cap_tvalid <= 1'b1;
        cap_tdata <= slots[s].beats[b];
        cap_tuser <= b == 0;
        cap_tlast <= b % per_symbol == per_symbol - 1;
        taken = beats_taken;
        @(negedge clk);
        while (beats_taken == taken) begin
          @(negedge clk);
        end
        handshake_cycle[s][b] = cycle - 1;
        cap_tvalid <= 1'b0;
        cap_tdata <= 'x;
        if (b == 0) begin
          started = s + 1;
          for (int t = 0; t < 2; t++) begin
            for (int n = 0; n < 32; n++) begin
              phase_table[t][n] = 12'(slots[s].tables[32 * t + n]);
            end
          end
          // software writes the next slot's values while this one runs
          if (s + 1 < slots.size()) begin
            fork
              begin
                repeat (3) @(negedge clk);
                set_registers(slots[s + 1].header);
              end
            join_none
          end
        end
        if (slots[s].header[25] != 0 && b == 2 * per_symbol + 1) begin
          // a core reset in the first data symbol drops the slot and restarts the numbering
          cut_slot = s;
          @(negedge clk);
          rst_early_n <= 1'b0;
          repeat (4) @(negedge clk);
          rst_early_n <= 1'b1;
          zs_slot = s + 1;
          zs_index = 0;
          ds_slot = s + 1;
          ds_index = 0;
          last_ds_slot = s;
          em_slot = s + 1;
          em_symbols = 0;
          phi_pending <= 1'b0;
          next_number = 0;
          while (finished < s) begin
            @(negedge clk);
          end
          break;
        end
      end
    end
    while (finished < slots.size() - 1) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    if (ds_count == 0 || zs_count == 0 || ctx_count == 0 || words_checked == 0) begin
      $display("ERROR nothing checked");
      errors++;
    end
    if (st_capture_busy) begin
      $display("ERROR capture busy when idle");
      errors++;
    end
    $display("front_a: %0d slots, %0d beats, %0d stalled cycles, %0d despread, %0d contexts, %0d data, %0d emission words, %0d errors",
             slots.size(), beats_taken, stall_cycles, zs_count, ctx_count, ds_count,
             words_checked, errors);
    $display("FIGURE beat_to_despread_cycles min %0d max %0d", zs_latency_min, zs_latency_max);
    $display("FIGURE beat_to_data_cycles min %0d max %0d", ds_latency_min, ds_latency_max);
    if (errors != 0) begin
      $display("FAIL front_a");
      $fatal(1);
    end
    $display("PASS front_a");
    $finish;
  end

endmodule

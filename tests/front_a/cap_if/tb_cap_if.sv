module tb_cap_if;

  logic         clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_core_early_n;
  logic         rst_core_sync_n;
  logic [127:0] cap_tdata;
  logic         cap_tvalid = 1'b0;
  logic         cap_tlast;
  logic         cap_tuser;
  logic         cap_tready;
  logic [8:0]   reg_carrier_rb = '0;
  logic [13:0]  reg_data_pos = '0;
  logic         start_allowed = 1'b0;
  logic         slot_start;
  logic         in_slot;
  logic         evt_format_error;
  logic         sc_valid;
  logic [31:0]  sc_data;
  logic         sc_first;
  logic         sc_sym_end;
  logic         sc_slot_end;
  logic         sc_ready = 1'b0;

  localparam int MAX_SLOTS = 256;

  typedef struct {
    int           kind;
    logic [127:0] data;
    int           last;
    int           user;
    int           gap;
    int           in_slot;
    int           error;
    int           first;
    int           sym_end;
    int           slot_end;
    int           reset_delay;
    int           reset_hold;
    int           restart_mode;
    int           restart_gap;
    int           drain;
    int           carrier_rb;
    int           data_pos;
    int           slot;
  } beat_t;

  beat_t        beats [$];
  logic [35:0]  expected [$];
  int           expected_slot [$];
  int           slots_total;
  int           errors = 0;
  int           checked = 0;
  int           slot_starts = 0;
  int           format_errors = 0;
  int           handshakes = 0;
  int           stalls = 0;
  int           reset_cycles = 0;
  logic         allowed_before = 1'b0;
  logic         reset_before = 1'b0;

  // the beat on the pins, and per slot what was taken and what came out
  int           offered = -1;
  int           slot_length [MAX_SLOTS];
  int           slot_taken [MAX_SLOTS];
  int           slot_out [MAX_SLOTS];
  bit           slot_cut [MAX_SLOTS];
  int           last_taken_slot = -1;

  // format errors that a reset may clear before they are flagged
  longint       error_edges [$];
  int           errors_certain = 0;
  int           errors_possible = 0;

  // pin timing of the reset in progress, in edges counted from the first
  longint       edge_count = 0;
  longint       fall_edge = -1;
  longint       rise_edge = -1;
  bit           pulse_running = 1'b0;
  bit           close_pending = 1'b0;
  int           resets = 0;
  int           reset_edges = 0;
  int           taken_after_fall = 0;
  int           offered_in_reset = 0;

  // the first errors are printed, and every one after the run
  bit           print_all = 1'b0;
  longint       last_progress = 0;

  always #1 clk = !clk;

  function automatic void fail(input string message);
    if (errors < 20 || print_all)
      $display("ERROR %s", message);
    errors++;
  endfunction

  // the core's reset as the slice's top makes it from the pin
  reset_sync #(
    .PIPELINED (1'b1)
  ) u_rst_core (
    .clk         (clk),
    .rst_n_pin   (rst_core_n),
    .test_mode   (1'b0),
    .rst_early_n (rst_core_early_n),
    .rst_n       (rst_core_sync_n)
  );

  cap_if dut (
    .clk              (clk),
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
    .in_slot          (in_slot),
    .evt_format_error (evt_format_error),
    .sc_valid         (sc_valid),
    .sc_data          (sc_data),
    .sc_first         (sc_first),
    .sc_sym_end       (sc_sym_end),
    .sc_slot_end      (sc_slot_end),
    .sc_ready         (sc_ready)
  );

  // what a reset takes: every slot with a beat still inside the unit, and the slot being taken
  function automatic void cut_slots();
    while (expected.size() != 0) begin
      slot_cut[expected_slot[0]] = 1'b1;
      void'(expected.pop_front());
      void'(expected_slot.pop_front());
    end
    if (last_taken_slot >= 0 && slot_taken[last_taken_slot] < slot_length[last_taken_slot])
      slot_cut[last_taken_slot] = 1'b1;
  endfunction

  always @(posedge clk) begin
    edge_count++;

    // no port takes a beat while the logic behind it is in reset
    if (rst_core_sync_n !== 1'b1) begin
      reset_edges++;
      offered_in_reset += int'(cap_tvalid);
      if (cap_tready !== 1'b0) begin
        fail($sformatf("cap_tready %b at edge %0d with the core reset asserted", cap_tready, edge_count));
      end
    end

    if (fall_edge >= 0 && rise_edge < 0 && cap_tvalid && cap_tready)
      taken_after_fall++;

    if (!rst_core_sync_n) begin
      if (!reset_before)
        cut_slots();
      reset_cycles = 0;
      if (reset_before && sc_valid) begin
        fail($sformatf("sc_valid high at edge %0d in a core reset", edge_count));
      end
    end else begin
      reset_cycles++;
      if (cap_tready && reset_cycles <= 2) begin
        fail($sformatf("cap_tready high %0d cycles after reset", reset_cycles));
      end
      if (sc_valid && sc_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected subcarrier %h", sc_data));
        end else begin
          if ({sc_first, sc_sym_end, sc_slot_end, sc_data} !== expected[0][34:0]) begin
            fail($sformatf("subcarrier %0d of slot %0d: got %b%b%b %h, expected %b %h", checked,
                     expected_slot[0], sc_first, sc_sym_end, sc_slot_end, sc_data,
                     expected[0][34:32], expected[0][31:0]));
          end
          slot_out[expected_slot[0]]++;
          last_progress = edge_count;
          void'(expected.pop_front());
          void'(expected_slot.pop_front());
          checked++;
        end
      end
      slot_starts += int'(slot_start);
      format_errors += int'(evt_format_error);
    end

    // an error beat is flagged unless the core reset reaches it within two edges
    if (!rst_core_sync_n) begin
      errors_possible += error_edges.size();
      error_edges.delete();
    end
    while (error_edges.size() != 0 && error_edges[0] + 2 <= edge_count) begin
      void'(error_edges.pop_front());
      errors_certain++;
    end

    if (cap_tvalid && cap_tready) begin
      handshakes++;
      last_progress = edge_count;
      if (offered >= 0 && rst_core_sync_n) begin
        if (beats[offered].in_slot != 0) begin
          slot_taken[beats[offered].slot]++;
          last_taken_slot = beats[offered].slot;
          for (int i = 0; i < 4; i++) begin
            expected.push_back({1'b0, 1'(beats[offered].first != 0 && i == 0),
                                1'(beats[offered].sym_end != 0 && i == 3),
                                1'(beats[offered].slot_end != 0 && i == 3),
                                beats[offered].data[32 * i +: 32]});
            expected_slot.push_back(beats[offered].slot);
          end
        end
        if (beats[offered].error != 0)
          error_edges.push_back(edge_count);
      end
      if (!in_slot && !allowed_before && rst_core_sync_n) begin
        fail("a beat was taken outside a slot while the start was not allowed");
      end
    end
    if (cap_tvalid && !cap_tready) begin
      stalls++;
    end
    allowed_before <= start_allowed;
    reset_before = !rst_core_sync_n;
  end

  // every slot that no reset cut: each beat taken came out, and the slot was whole
  function automatic void summarize();
    int uncut = 0;
    int cut = 0;
    int started = 0;
    int beats_uncut = 0;
    int out_uncut = 0;

    print_all = 1'b1;
    for (int s = 0; s < slots_total; s++) begin
      if (slot_taken[s] == 0)
        continue;
      started++;
      if (slot_cut[s]) begin
        cut++;
        continue;
      end
      uncut++;
      beats_uncut += slot_taken[s];
      out_uncut += slot_out[s] / 4;
      if (slot_taken[s] != slot_length[s] || slot_out[s] != 4 * slot_taken[s]) begin
        fail($sformatf("slot %0d: %0d of %0d beats taken and %0d subcarriers out, and no reset cut it",
                 s, slot_taken[s], slot_length[s], slot_out[s]));
      end
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d subcarriers never came out", expected.size()));
    end
    if (slot_starts < uncut || slot_starts > started) begin
      fail($sformatf("%0d slot starts, %0d to %0d expected", slot_starts, uncut, started));
    end
    errors_certain += error_edges.size();
    if (format_errors < errors_certain || format_errors > errors_certain + errors_possible) begin
      fail($sformatf("%0d format errors, %0d to %0d expected", format_errors, errors_certain,
               errors_certain + errors_possible));
    end
    $display("cap_if: %0d subcarriers checked, %0d beats, %0d stalled cycles, %0d slot starts, %0d format errors, %0d errors",
             checked, handshakes, stalls, slot_starts, format_errors, errors);
    $display("cap_if: %0d core resets, %0d edges with the reset asserted and cap_tready low, %0d of them with a beat offered",
             resets, reset_edges, offered_in_reset);
    $display("cap_if: %0d beats taken between a pin fall and the close", taken_after_fall);
    $display("cap_if: %0d slots whole, %0d beats taken and %0d out in them, %0d slots cut by a reset",
             uncut, beats_uncut, out_uncut, cut);
    if (errors != 0 || checked == 0 || uncut == 0 || cut == 0 || beats_uncut != out_uncut) begin
      $display("FAIL cap_if");
      $fatal(1);
    end
  endfunction

  // watchdog, since a lost beat can leave the source or the drain waiting for ever
  always @(negedge clk) begin
    if (edge_count - last_progress > 50000) begin
      print_all = 1'b1;
      fail($sformatf("no beat taken and no subcarrier out for 50000 cycles, at edge %0d with %0d subcarriers due",
                     edge_count, expected.size()));
      summarize();
      $display("FAIL cap_if");
      $fatal(1);
    end
  end

  // backpressure from the sequencer
  always @(negedge clk) begin
    sc_ready <= $urandom_range(9) != 0;
  end

  // the sequencer lowers the start permission after each slot start, and now and then anyway
  initial begin
    forever begin
      @(negedge clk);
      if (slot_start) begin
        start_allowed <= 1'b0;
        repeat ($urandom_range(1, 30)) @(negedge clk);
      end
      start_allowed <= $urandom_range(19) != 0;
    end
  end

  // a core reset on the pin, from a negedge; held for at least four cycles
  task automatic reset_pulse(input int delay, input int hold);
    pulse_running = 1'b1;
    repeat (delay) @(negedge clk);
    fall_edge = edge_count;
    rise_edge = -1;
    close_pending = 1'b1;
    resets++;
    rst_core_n <= 1'b0;
    repeat (hold) @(negedge clk);
    rise_edge = edge_count;
    rst_core_n <= 1'b1;
    pulse_running = 1'b0;
  endtask

  // the port is closed from the third edge after the pin falls, so the source may drop its beat
  function automatic bit port_closed();
    return close_pending && fall_edge >= 0 && edge_count >= fall_edge + 3;
  endfunction

  initial begin
    int file;
    int kind;
    beat_t beat;
    int taken;
    int b;
    int slot = -1;
    int restart_mode = -1;
    int restart_gap = 0;
    bit skip_gap = 1'b0;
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
        if ($fscanf(file, "%h", slots_total) != 1) begin
          $fatal(1, "unparsed end line");
        end
        break;
      end
      beat = '{default: 0};
      beat.kind = kind;
      if (kind == 0) begin
        if ($fscanf(file, "%h %h %h", beat.carrier_rb, beat.data_pos, beat.slot) != 3) begin
          $fatal(1, "unparsed slot line");
        end
        slot = beat.slot;
        slot_length[slot] = 0;
      end else if (kind == 1) begin
        if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h", beat.data, beat.last, beat.user,
                    beat.gap, beat.in_slot, beat.error, beat.first, beat.sym_end, beat.slot_end,
                    beat.reset_delay, beat.reset_hold, beat.restart_mode, beat.restart_gap) != 13) begin
          $fatal(1, "unparsed beat line");
        end
        beat.slot = slot;
        if (beat.in_slot != 0)
          slot_length[slot]++;
      end else if (kind == 4) begin
        if ($fscanf(file, "%h %h %h", beat.reset_hold, beat.drain, beat.restart_gap) != 3) begin
          $fatal(1, "unparsed idle reset line");
        end
      end else begin
        $fatal(1, "unknown vector kind %0d", kind);
      end
      beats.push_back(beat);
    end
    if (slots_total > MAX_SLOTS) begin
      $fatal(1, "%0d slots, at most %0d", slots_total, MAX_SLOTS);
    end

    // power-on reset from the pin
    repeat (5) @(negedge clk);
    rst_core_n <= 1'b1;

    b = 0;
    while (b < beats.size()) begin
      // the port has closed for a reset: the rest of the slot is dropped at the source
      if (port_closed()) begin
        close_pending = 1'b0;
        while (b < beats.size() && beats[b].kind == 1 && beats[b].in_slot != 0) begin
          b++;
        end
        if (restart_mode == 1) begin
          cap_tvalid <= 1'b0;
          offered = -1;
          wait (!pulse_running);
          // the core reset ends three edges after the pin rises
          while (edge_count < rise_edge + 3 + restart_gap) begin
            @(negedge clk);
          end
        end
        restart_mode = -1;
        skip_gap = 1'b1;
        continue;
      end

      if (beats[b].kind == 0) begin
        reg_carrier_rb <= 9'(beats[b].carrier_rb);
        reg_data_pos <= 14'(beats[b].data_pos);
        b++;
        continue;
      end

      if (beats[b].kind == 4) begin
        // a reset with the stream idle, after the output has drained or not
        cap_tvalid <= 1'b0;
        offered = -1;
        wait (!pulse_running);
        if (beats[b].drain != 0) begin
          while (expected.size() != 0) begin
            @(negedge clk);
          end
        end
        @(negedge clk);
        restart_mode = 1;
        restart_gap = beats[b].restart_gap;
        fork
          reset_pulse(0, beats[b].reset_hold);
        join_none
        while (!port_closed()) begin
          @(negedge clk);
        end
        b++;
        continue;
      end

      // the gap before a beat, cut short when the port closes
      if (!skip_gap) begin
        for (int g = 0; g < beats[b].gap && !port_closed(); g++) begin
          cap_tvalid <= 1'b0;
          offered = -1;
          @(negedge clk);
        end
        if (port_closed()) begin
          continue;
        end
      end

      skip_gap = 1'b0;

      // offer the beat; a reset attached to it starts from this negedge
      if (beats[b].reset_hold != 0) begin
        wait (!pulse_running);
        restart_mode = beats[b].restart_mode;
        restart_gap = beats[b].restart_gap;
        fork
          reset_pulse(beats[b].reset_delay, beats[b].reset_hold);
        join_none
      end
      cap_tvalid <= 1'b1;
      cap_tdata <= beats[b].data;
      cap_tlast <= beats[b].last[0];
      cap_tuser <= beats[b].user[0];
      offered = b;
      taken = handshakes;
      @(negedge clk);
      while (handshakes == taken && !port_closed()) begin
        @(negedge clk);
      end
      if (handshakes == taken) begin
        // dropped at the close, the next slot's first beat follows at once in mode 0
        continue;
      end
      cap_tvalid <= 1'b0;
      cap_tdata <= 'x;
      cap_tlast <= 1'bx;
      cap_tuser <= 1'bx;
      offered = -1;
      b++;
    end

    cap_tvalid <= 1'b0;
    offered = -1;
    wait (!pulse_running);
    repeat (400) @(negedge clk);

    summarize();
    $display("PASS cap_if");
    $finish;
  end

endmodule

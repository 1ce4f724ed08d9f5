module tb_cap_if;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_early_n = 1'b0;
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

  typedef struct {
    int          kind;
    logic [127:0] data;
    int          last;
    int          user;
    int          gap;
    int          in_slot;
    int          reset_here;
    int          error;
    int          carrier_rb;
    int          data_pos;
    int          slot;
  } beat_t;

  beat_t        beats [$];
  logic [35:0]  expected [$];
  int           expected_slot [$];
  int           slots_expected;
  int           errors_expected;
  int           errors = 0;
  int           checked = 0;
  int           slot_starts = 0;
  int           format_errors = 0;
  int           handshakes = 0;
  int           stalls = 0;
  int           reset_cycles = 0;
  logic         allowed_before = 1'b0;
  int           current_slot = -1;

  always #1 clk = !clk;

  // the core reset follows the early reset by one flop, as in the reset synchronizer
  always @(posedge clk) rst_n <= rst_early_n;

  cap_if dut (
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

  // output stream and the ready rules
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles = 0;
      if (cap_tready) begin
        $display("ERROR cap_tready high in reset");
        errors++;
      end
    end else begin
      reset_cycles++;
      if (cap_tready && reset_cycles <= 2) begin
        $display("ERROR cap_tready high %0d cycles after reset", reset_cycles);
        errors++;
      end
      if (sc_valid && sc_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR unexpected subcarrier %h", sc_data);
          errors++;
        end else begin
          if ({sc_first, sc_sym_end, sc_slot_end, sc_data} !== expected[0][34:0]) begin
            $display("ERROR subcarrier %0d: got %b%b%b %h, expected %b %h", checked, sc_first,
                     sc_sym_end, sc_slot_end, sc_data, expected[0][34:32], expected[0][31:0]);
            errors++;
          end
          void'(expected.pop_front());
          void'(expected_slot.pop_front());
          checked++;
        end
      end
      if (cap_tvalid && cap_tready) begin
        handshakes++;
        if (!in_slot && !allowed_before) begin
          $display("ERROR a beat was taken outside a slot while the start was not allowed");
          errors++;
        end
      end
      if (cap_tvalid && !cap_tready) begin
        stalls++;
      end
      slot_starts += int'(slot_start);
      format_errors += int'(evt_format_error);
    end
    allowed_before <= start_allowed;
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

  initial begin
    int file;
    int kind;
    beat_t beat;
    int slot_value;
    logic [31:0] data;
    int first;
    int sym_end;
    int slot_end;
    int total;
    int taken;
    int first_pending;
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
        if ($fscanf(file, "%h %h", slots_expected, errors_expected) != 2) begin
          $fatal(1, "unparsed end line");
        end
        break;
      end
      beat.kind = kind;
      if (kind == 0) begin
        if ($fscanf(file, "%h %h %h", beat.carrier_rb, beat.data_pos, beat.slot) != 3) begin
          $fatal(1, "unparsed slot line");
        end
        beats.push_back(beat);
      end else if (kind == 1) begin
        if ($fscanf(file, "%h %h %h %h %h %h %h", beat.data, beat.last, beat.user, beat.gap,
                    beat.in_slot, beat.reset_here, beat.error) != 7) begin
          $fatal(1, "unparsed beat line");
        end
        beats.push_back(beat);
      end else begin
        if ($fscanf(file, "%h %h %h %h %h", slot_value, data, first, sym_end, slot_end) != 5) begin
          $fatal(1, "unparsed subcarrier line");
        end
        expected.push_back({1'b0, first[0], sym_end[0], slot_end[0], data});
        expected_slot.push_back(slot_value);
      end
    end
    total = expected.size();

    repeat (5) @(negedge clk);
    rst_early_n <= 1'b1;
    foreach (beats[b]) begin
      if (beats[b].kind == 0) begin
        reg_carrier_rb <= 9'(beats[b].carrier_rb);
        reg_data_pos <= 14'(beats[b].data_pos);
        current_slot = beats[b].slot;
        first_pending = 1;
        continue;
      end
      repeat (beats[b].gap) @(negedge clk);
      cap_tvalid <= 1'b1;
      cap_tdata <= beats[b].data;
      cap_tlast <= beats[b].last[0];
      cap_tuser <= beats[b].user[0];
      taken = handshakes;
      @(negedge clk);
      while (handshakes == taken) begin
        @(negedge clk);
      end
      cap_tvalid <= 1'b0;
      cap_tdata <= 'x;
      cap_tlast <= 1'bx;
      cap_tuser <= 1'bx;
      if (beats[b].in_slot != 0 && first_pending != 0) begin
        first_pending = 0;
        // a later write does not reach the slot already started
        fork
          begin
            repeat (2) @(negedge clk);
            reg_carrier_rb <= 9'($urandom_range(1, 275));
            reg_data_pos <= 14'($urandom);
          end
        join_none
      end
      if (beats[b].reset_here != 0) begin
        // the reset drops the rest of this slot, also what is still buffered
        rst_early_n <= 1'b0;
        repeat (4) @(negedge clk);
        while (expected_slot.size() != 0 && expected_slot[0] == current_slot) begin
          void'(expected.pop_front());
          void'(expected_slot.pop_front());
          total--;
        end
        rst_early_n <= 1'b1;
      end
    end
    repeat (200) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d subcarriers never came out", expected.size());
      errors++;
    end
    if (slot_starts != slots_expected) begin
      $display("ERROR %0d slot starts, %0d expected", slot_starts, slots_expected);
      errors++;
    end
    if (format_errors != errors_expected) begin
      $display("ERROR %0d format errors, %0d expected", format_errors, errors_expected);
      errors++;
    end
    $display("cap_if: %0d subcarriers checked, %0d beats, %0d stalled cycles, %0d slots, %0d format errors, %0d errors",
             checked, handshakes, stalls, slot_starts, format_errors, errors);
    if (errors != 0 || checked == 0 || checked != total) begin
      $display("FAIL cap_if");
      $fatal(1);
    end
    $display("PASS cap_if");
    $finish;
  end

endmodule

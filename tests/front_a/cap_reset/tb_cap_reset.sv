module tb_cap_reset;

  logic         clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_core_early_n;
  logic         rst_core_sync_n;
  logic [127:0] cap_tdata = '0;
  logic         cap_tvalid = 1'b0;
  logic         cap_tlast = 1'b0;
  logic         cap_tuser = 1'b0;
  logic         cap_tready;
  logic [8:0]   reg_carrier_rb = '0;
  logic [13:0]  reg_data_pos = '0;
  logic         start_allowed = 1'b1;
  logic         slot_start;
  logic         in_slot;
  logic         evt_format_error;
  logic         sc_valid;
  logic [31:0]  sc_data;
  logic         sc_first;
  logic         sc_sym_end;
  logic         sc_slot_end;

  localparam int MAX_SLOTS = 64;
  localparam int MAX_BEATS = 64;

  int           beats_per_symbol;
  int           beats_per_slot;
  logic [127:0] slot_data [MAX_SLOTS][MAX_BEATS];
  int           slot_taken [MAX_SLOTS];
  int           slot_out [MAX_SLOTS];
  bit           slot_cut [MAX_SLOTS];
  int           slots = 0;

  // the beat on the pins, as the monitor books it
  int           offer_slot = -1;
  int           offer_index = 0;
  bit           offer_in_slot = 1'b0;
  bit           offer_error = 1'b0;

  logic [35:0]  expected [$];
  int           expected_slot [$];
  int           errors = 0;
  int           handshakes = 0;
  bit           reset_before = 1'b0;

  // edges counted from the first; the pin changes at a negedge, so edge F + k is the k-th after it
  longint       edge_count = 0;
  longint       fall_edge = -1;
  longint       rise_edge = -1;
  bit           pulse_running = 1'b0;
  bit           expect_open = 1'b0;
  int           reset_edges = 0;

  // what one run saw
  string        taken_open;
  longint       first_ready = -1;
  longint       first_taken = -1;
  longint       reset_from = -1;
  longint       reset_to = -1;
  longint       closed_from = -1;
  int           starts_after = 0;
  int           format_errors_after = 0;

  always #1 clk = !clk;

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
    .sc_ready         (1'b1)
  );

  function automatic void fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  always @(posedge clk) begin
    longint after_fall;
    bit     reset_expected;
    bit     closed_expected;

    edge_count++;

    // no port takes a beat while the logic behind it is in reset
    if (rst_core_sync_n !== 1'b1) begin
      reset_edges++;
      if (cap_tready !== 1'b0)
        fail($sformatf("cap_tready %b at edge %0d with the core reset asserted", cap_tready, edge_count));
    end

    // the reset takes effect and ends three edges after the pin; cap_tready is low from the
    // fourth edge after the fall to the fifth after the rise, and high at the sixth
    if (fall_edge >= 0 && (rise_edge < 0 || edge_count <= rise_edge + 8)) begin
      after_fall = edge_count - fall_edge;
      reset_expected = after_fall >= 4 && (rise_edge < 0 || edge_count <= rise_edge + 3);
      closed_expected = after_fall >= 4 && (rise_edge < 0 || edge_count <= rise_edge + 5);
      if (rst_core_sync_n !== !reset_expected)
        fail($sformatf("core reset %s at edge F+%0d, pin rise at %0d", rst_core_sync_n ? "clear" : "asserted",
                       after_fall, rise_edge < 0 ? -1 : rise_edge - fall_edge));
      if (!rst_core_sync_n) begin
        if (reset_from < 0)
          reset_from = after_fall;
        reset_to = after_fall;
      end
      if (!cap_tready && closed_from < 0 && after_fall >= 1)
        closed_from = after_fall;
      if (closed_expected && cap_tready !== 1'b0)
        fail($sformatf("cap_tready high at edge F+%0d", after_fall));
      if (expect_open && after_fall <= 3 && cap_tready !== 1'b1)
        fail($sformatf("cap_tready low at edge F+%0d with the port idle and before it closes", after_fall));
      if (rise_edge >= 0 && edge_count == rise_edge + 6 && cap_tready !== 1'b1)
        fail("cap_tready still low at edge R+6, with the start allowed and the buffer empty");
      if (rise_edge >= 0 && edge_count > rise_edge && cap_tready && first_ready < 0)
        first_ready = edge_count - rise_edge;
      if (cap_tvalid && cap_tready) begin
        if (rise_edge < 0)
          taken_open = {taken_open, $sformatf(" F+%0d", after_fall)};
        else if (first_taken < 0)
          first_taken = edge_count - rise_edge;
      end
    end

    if (!rst_core_sync_n) begin
      // the reset drops every slot with a beat still inside the unit
      if (!reset_before) begin
        while (expected.size() != 0) begin
          slot_cut[expected_slot[0]] = 1'b1;
          void'(expected.pop_front());
          void'(expected_slot.pop_front());
        end
      end else if (sc_valid) begin
        fail($sformatf("sc_valid high at edge %0d in a core reset", edge_count));
      end
    end else if (sc_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected subcarrier %h at edge %0d", sc_data, edge_count));
      end else begin
        if ({sc_first, sc_sym_end, sc_slot_end, sc_data} !== expected[0][34:0])
          fail($sformatf("slot %0d subcarrier %0d: got %b%b%b %h, expected %b %h", expected_slot[0],
                         slot_out[expected_slot[0]], sc_first, sc_sym_end, sc_slot_end, sc_data,
                         expected[0][34:32], expected[0][31:0]));
        slot_out[expected_slot[0]]++;
        void'(expected.pop_front());
        void'(expected_slot.pop_front());
      end
    end
    if (rise_edge >= 0 && edge_count > rise_edge + 3 && rst_core_sync_n) begin
      starts_after += int'(slot_start);
      format_errors_after += int'(evt_format_error);
    end

    if (cap_tvalid && cap_tready) begin
      handshakes++;
      if (offer_slot >= 0 && offer_in_slot && rst_core_sync_n) begin
        slot_taken[offer_slot]++;
        for (int i = 0; i < 4; i++) begin
          expected.push_back({1'b0, 1'(offer_index == 0 && i == 0),
                              1'(offer_index % beats_per_symbol == beats_per_symbol - 1 && i == 3),
                              1'(offer_index == beats_per_slot - 1 && i == 3),
                              slot_data[offer_slot][offer_index][32 * i +: 32]});
          expected_slot.push_back(offer_slot);
        end
      end
    end
    reset_before = !rst_core_sync_n;
  end

  function automatic int new_slot();
    for (int b = 0; b < beats_per_slot; b++)
      slot_data[slots][b] = {$urandom, $urandom, $urandom, $urandom};
    slot_taken[slots] = 0;
    slot_out[slots] = 0;
    slot_cut[slots] = 1'b0;
    slots++;
    return slots - 1;
  endfunction

  task automatic reset_pulse(input int hold);
    pulse_running = 1'b1;
    fall_edge = edge_count;
    rise_edge = -1;
    rst_core_n <= 1'b0;
    repeat (hold) @(negedge clk);
    rise_edge = edge_count;
    rst_core_n <= 1'b1;
    pulse_running = 1'b0;
  endtask

  // a wait that a lost beat could make endless gives up after 2000 cycles
  function automatic bit stuck(inout int waited);
    waited++;
    if (waited == 2000)
      fail($sformatf("still waiting at edge %0d after 2000 cycles", edge_count));
    return waited >= 2000;
  endfunction

  function automatic bit port_closed();
    return fall_edge >= 0 && edge_count >= fall_edge + 3;
  endfunction

  function automatic void present(input int slot, input int index);
    offer_slot = slot;
    offer_index = index;
    offer_in_slot = 1'b1;
    offer_error = 1'b0;
    cap_tvalid <= 1'b1;
    cap_tdata <= slot_data[slot][index];
    cap_tuser <= index == 0;
    cap_tlast <= index % beats_per_symbol == beats_per_symbol - 1;
  endfunction

  // offer one beat from a negedge until it is taken, or until the port closes when abort is set
  task automatic send_beat(input int slot, input int index, input bit abort, output bit taken);
    int taken_before = handshakes;
    int waited = 0;
    present(slot, index);
    @(negedge clk);
    while (handshakes == taken_before && !(abort && port_closed()) && !stuck(waited))
      @(negedge clk);
    taken = handshakes != taken_before;
  endtask

  task automatic idle_source();
    cap_tvalid <= 1'b0;
    cap_tuser <= 1'b0;
    cap_tlast <= 1'b0;
    offer_slot = -1;
  endtask

  task automatic run_case(input string name, input int phase, input int when, input int hold,
                          input int source, input int gap);
    int     cut;
    int     next;
    int     index = 0;
    int     next_from = 0;
    bit     taken;
    bit     holding;
    bit     stray = 1'b0;
    longint expected_take;
    int     errors_before = errors;
    string  source_name;
    string  fall_name;
    int     waited;

    // start from an idle, drained unit with the port open
    idle_source();
    start_allowed <= 1'b1;
    waited = 0;
    while ((expected.size() != 0 || !cap_tready || pulse_running) && !stuck(waited))
      @(negedge clk);
    expected.delete();
    expected_slot.delete();
    repeat (3) @(negedge clk);
    fall_edge = -1;
    rise_edge = -1;
    taken_open = "";
    first_ready = -1;
    first_taken = -1;
    reset_from = -1;
    reset_to = -1;
    closed_from = -1;
    starts_after = 0;
    format_errors_after = 0;
    expect_open = phase < 0;

    // the pin falls with the beat of the given phase held, the rest of the slot following it
    cut = new_slot();
    if (phase == 0 && when == 0) begin
      // a slot's first beat waits at the port while a start is not allowed
      start_allowed <= 1'b0;
      repeat (3) @(negedge clk);
    end
    if (phase >= 0) begin
      for (index = 0; index < phase; index++)
        send_beat(cut, index, 1'b0, taken);
      if (when != 0) begin
        // cap_tready seen high at a negedge takes the beat at the next edge
        present(cut, phase);
        while (!cap_tready)
          @(negedge clk);
      end
    end
    fork
      reset_pulse(hold);
    join_none
    if (phase >= 0) begin
      for (index = phase; index < beats_per_slot; index++) begin
        send_beat(cut, index, 1'b1, taken);
        if (!taken)
          break;
      end
      if (index == beats_per_slot)
        idle_source();
    end
    while (!port_closed())
      @(negedge clk);
    holding = phase >= 0 && index < beats_per_slot;
    start_allowed <= 1'b1;

    // after the close
    next = new_slot();
    if (source == 2 && holding) begin
      if (index == 0) begin
        // the held first beat starts the slot again after the reset
        slot_data[next] = slot_data[cut];
        offer_slot = next;
        next_from = 1;
      end else begin
        // a beat with cap_tuser clear outside a slot is dropped
        offer_in_slot = 1'b0;
        offer_error = 1'b1;
        stray = 1'b1;
      end
      begin
        int taken_before = handshakes;
        @(negedge clk);
        waited = 0;
        while (handshakes == taken_before && !stuck(waited))
          @(negedge clk);
      end
    end else if (source == 1) begin
      idle_source();
      wait (!pulse_running);
      while (edge_count < rise_edge + 3 + gap)
        @(negedge clk);
    end
    for (int b = next_from; b < beats_per_slot; b++)
      send_beat(next, b, 1'b0, taken);
    idle_source();
    waited = 0;
    while (expected.size() != 0 && !stuck(waited))
      @(negedge clk);
    repeat (10) @(negedge clk);

    // timing against the specification, then the slot after the reset
    expected_take = source == 1 ? (4 + gap > 6 ? 4 + gap : 6) : 6;
    if (reset_from != 4 || reset_to != hold + 3)
      fail($sformatf("%s: core reset asserted F+%0d to F+%0d, expected F+4 to F+%0d", name, reset_from,
                     reset_to, hold + 3));
    if (first_ready != 6)
      fail($sformatf("%s: cap_tready first high at R+%0d, expected R+6", name, first_ready));
    if (first_taken != expected_take)
      fail($sformatf("%s: first beat after the reset taken at R+%0d, expected R+%0d", name, first_taken,
                     expected_take));
    if (slot_cut[next] || slot_taken[next] != beats_per_slot || slot_out[next] != 4 * beats_per_slot)
      fail($sformatf("%s: slot after the reset %0d beats taken, %0d subcarriers out, expected %0d and %0d",
                     name, slot_taken[next], slot_out[next], beats_per_slot, 4 * beats_per_slot));
    if (starts_after != 1 || format_errors_after != int'(stray))
      fail($sformatf("%s: %0d slot starts and %0d format errors after the reset, expected 1 and %0d", name,
                     starts_after, format_errors_after, int'(stray)));

    fall_name = when != 0 ? " as the port takes it," : ",";
    source_name = source == 0 ? "next slot at the close" : source == 1 ?
                  $sformatf("next slot %0d cycles after the reset ends", gap) :
                  !holding ? "nothing held at the close, next slot" :
                  stray ? "cut beat held, dropped" : "held first beat";
    $display("cap_reset: %s%s pin low %0d cycles, %s: taken while open%s, reset F+%0d to R+%0d, closed from F+%0d, cap_tready R+%0d, first beat R+%0d, slot %0d beats %0d subcarriers, %0d errors",
             name, fall_name, hold, source_name, taken_open == "" ? " none" : taken_open, reset_from,
             reset_to + fall_edge - rise_edge, closed_from, first_ready, first_taken, slot_taken[next],
             slot_out[next], errors - errors_before);
  endtask

  initial begin
    int    file;
    int    carrier_rb;
    int    data_pos;
    string name;
    int    phase;
    int    when;
    int    hold;
    int    source;
    int    gap;
    int    runs = 0;
    string path;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%h %h", carrier_rb, data_pos) != 2)
      $fatal(1, "unparsed slot shape");
    beats_per_symbol = 3 * carrier_rb;
    beats_per_slot = beats_per_symbol * (2 + $countones(data_pos));
    if (beats_per_slot > MAX_BEATS)
      $fatal(1, "%0d beats a slot, at most %0d", beats_per_slot, MAX_BEATS);
    reg_carrier_rb = 9'(carrier_rb);
    reg_data_pos = 14'(data_pos);

    // power-on reset from the pin
    repeat (5) @(negedge clk);
    rst_core_n <= 1'b1;
    repeat (10) @(negedge clk);

    forever begin
      if ($fscanf(file, "%s %d %d %d %d %d", name, phase, when, hold, source, gap) != 6)
        $fatal(1, "unparsed run line");
      if (name == "end")
        break;
      if (slots + 2 > MAX_SLOTS)
        $fatal(1, "too many runs");
      run_case(name, phase, when, hold, source, gap);
      runs++;
    end

    $display("cap_reset: %0d runs, %0d edges with the core reset asserted and cap_tready low, %0d errors", runs,
             reset_edges, errors);
    if (errors != 0 || runs == 0) begin
      $display("FAIL cap_reset");
      $fatal(1);
    end
    $display("PASS cap_reset");
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL cap_reset: time-out");
    $fatal(1);
  end

endmodule

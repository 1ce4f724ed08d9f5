module cap_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  input  logic [127:0] cap_tdata,
  input  logic         cap_tvalid,
  input  logic         cap_tlast,
  input  logic         cap_tuser,
  output logic         cap_tready,

  input  logic [8:0]   reg_carrier_rb,
  input  logic [13:0]  reg_data_pos,
  input  logic         start_allowed,

  output logic         slot_start,
  output logic         in_slot,
  output logic         evt_format_error,

  output logic         sc_valid,
  output logic [31:0]  sc_data,
  output logic         sc_first,
  output logic         sc_sym_end,
  output logic         sc_slot_end,
  input  logic         sc_ready
);

  // input registers, loaded every cycle
  logic [127:0] in_data;
  logic         in_tvalid;
  logic         in_tready;
  logic         in_last;
  logic         in_user;
  logic         in_valid;
  logic         in_slot_beat;
  logic         in_first;
  logic         in_symbol_end;
  logic         in_slot_end;

  // beat accounting, one stage behind the pins
  logic         counted;
  logic [9:0]   beat_count;
  logic [3:0]   symbol_count;
  logic         ends_now;
  logic         ends_next;
  logic [9:0]   last_beat;
  logic [3:0]   last_symbol;
  logic [8:0]   carrier_rb;
  logic [13:0]  data_pos;
  logic [3:0]   data_symbols;
  logic         slot_ends;
  logic         in_slot_next;
  logic         in_slot_after;

  // skid buffer
  logic [127:0] buffer_data [2];
  logic [1:0]   buffer_first;
  logic [1:0]   buffer_sym_end;
  logic [1:0]   buffer_slot_end;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic         push;
  logic         pop;
  logic         ready_next;
  logic         ready;
  logic         awake;

  // serializer
  logic [1:0]   lane;
  logic         advance;
  logic [127:0] head_data;

  // every pin straight into a flop, cap_tready straight from one
  assign cap_tready = ready;

  always_ff @(posedge clk) begin
    in_data <= cap_tdata;
    in_tvalid <= cap_tvalid;
    in_last <= cap_tlast;
    in_user <= cap_tuser;
    in_tready <= ready;
  end

  // in_slot holds the state before the beat in the input register
  assign in_valid = in_tvalid & in_tready;
  assign in_slot_beat = in_slot | in_user;
  assign in_first = !in_slot;

  // counters hold the position of the next slot beat to reach the input register
  assign counted = in_valid & in_slot_beat;
  assign in_symbol_end = !in_first & (beat_count == last_beat);
  assign in_slot_end = in_symbol_end & (symbol_count == last_symbol);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      symbol_count <= '0;
    end else if (counted && in_first) begin
      beat_count <= 10'd1;
      symbol_count <= '0;
    end else if (counted && in_symbol_end) begin
      beat_count <= '0;
      symbol_count <= symbol_count + 4'd1;
    end else if (counted) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  always_comb begin
    in_slot_next = in_slot;
    if (in_valid) begin
      if (in_slot) begin
        in_slot_next = !in_slot_end;
      end else begin
        in_slot_next = in_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slot <= 1'b0;
    end else begin
      in_slot <= in_slot_next;
    end
  end

  // slot lengths, copied with the slot context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= in_valid & in_slot_beat & in_first;
    end
  end

  always_comb begin
    data_symbols = '0;
    for (int b = 0; b < 14; b++) begin
      data_symbols = data_symbols + {3'd0, data_pos[b]};
    end
  end

  // reset, so that the lengths seen before a slot's own arrive never match its second beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_rb <= '0;
      data_pos <= '0;
    end else if (slot_start) begin
      carrier_rb <= reg_carrier_rb;
      data_pos <= reg_data_pos;
    end
  end

  always_ff @(posedge clk) begin
    last_beat <= {carrier_rb, 1'b0} + {1'b0, carrier_rb} - 10'd1;
    last_symbol <= 4'd1 + data_symbols;
  end

  // format checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_format_error <= 1'b0;
    end else begin
      evt_format_error <= in_valid & (!in_slot_beat
                                      | (in_user & !in_first)
                                      | (in_last != in_symbol_end));
    end
  end

  // whether a beat at the pins would end the slot, from flops only; a symbol is at least three beats
  assign ends_now = (beat_count == last_beat) & (symbol_count == last_symbol);
  assign ends_next = (beat_count + 10'd1 == last_beat) & (symbol_count == last_symbol);
  assign slot_ends = counted ? (!in_first & ends_next) : ends_now;

  // ready is decided without the pins, so a beat is assumed at every edge where cap_tready is
  // high. A cycle with no beat offered can then cost one cycle of cap_tready.
  assign in_slot_after = in_slot_next & !(ready & slot_ends);

  // two-entry skid buffer
  assign push = in_valid & in_slot_beat;
  assign advance = (buffer_count != 2'd0) & (!sc_valid | sc_ready);
  assign pop = advance & (lane == 2'd3);
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};
  assign ready_next = ({1'b0, buffer_count_next} + {2'b0, ready} < 3'd2)
                      & (in_slot_after | start_allowed) & awake;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[write_pointer] <= in_data;
      buffer_first[write_pointer] <= in_first;
      buffer_sym_end[write_pointer] <= in_symbol_end;
      buffer_slot_end[write_pointer] <= in_slot_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_count <= '0;
      awake <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      buffer_count <= buffer_count_next;
      awake <= 1'b1;
    end
  end

  // the early reset is the core reset one cycle ahead, so the port closes an edge before the
  // logic behind it is cleared, and opens only after awake has risen
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // one subcarrier a cycle
  assign head_data = buffer_data[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
      sc_valid <= 1'b0;
    end else begin
      if (advance) begin
        lane <= lane + 2'd1;
      end
      if (advance) begin
        sc_valid <= 1'b1;
      end else if (sc_ready) begin
        sc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sc_data <= head_data[32 * lane +: 32];
      sc_first <= buffer_first[read_pointer] & (lane == 2'd0);
      sc_sym_end <= buffer_sym_end[read_pointer] & (lane == 2'd3);
      sc_slot_end <= buffer_slot_end[read_pointer] & (lane == 2'd3);
    end
  end

endmodule

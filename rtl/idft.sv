module idft #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // load, from the equalizer, frequency order
  input  logic        load_start,
  input  logic [11:0] cfg_m,
  input  logic [15:0] cfg_radix,
  input  logic [3:0]  cfg_passes,
  input  logic [15:0] cfg_shift,
  input  logic [63:0] cfg_aux,
  input  logic [15:0] cfg_tag,
  output logic        load_ready,
  input  logic        load_valid,
  input  logic [31:0] load_data,

  // unload, to the EVM unit, storage order
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [11:0] out_index,
  output logic        out_last,
  output logic [15:0] out_tag,
  input  logic        out_ready,
  output logic        busy
);

  localparam int PAIRS = LANES / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] LOADED = 2'd2;
  localparam logic [1:0] TRANSFORM = 2'd3;

  logic gated_clk;

  // symbol held by each buffer for loading and transform, and its result
  logic [1:0]  symbol_state [2];
  logic [11:0] symbol_m [2];
  logic [15:0] symbol_radix [2];
  logic [3:0]  symbol_passes [2];
  logic [15:0] symbol_shift [2];
  logic [31:0] symbol_recip [2];
  logic [15:0] symbol_tag [2];
  logic [1:0]  result_pending;
  logic [11:0] result_m [2];
  logic [15:0] result_radix [2];
  logic [3:0]  result_passes [2];
  logic [15:0] result_tag [2];
  logic        load_buffer;
  logic        transform_buffer;
  logic        unload_buffer;
  logic        slot_phase;

  logic        load_accept;
  logic        load_active;
  logic        load_finished;
  logic        load_write_valid;
  logic [2:0]  load_write_bank;
  logic [7:0]  load_write_row;
  logic [63:0] load_write_word;
  logic [8:0]  rows_free;

  logic        unload_start;
  logic        unload_active;
  logic        unload_finished;
  logic [8:0]  unload_rows_done;
  logic        unload_read_valid;
  logic [2:0]  unload_read_bank;
  logic [7:0]  unload_read_row;
  logic [2:0]  unload_data_bank;
  logic [63:0] unload_word;

  logic        transform_start;
  logic        transform_start_held;
  logic        unload_start_held;
  logic        sequencer_busy;
  logic        sequencer_done;

  // clock gate, kept running through reset
  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (busy | load_start | load_valid),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  assign busy = (symbol_state[0] != EMPTY) | (symbol_state[1] != EMPTY) | (result_pending != 2'b00)
              | load_active | unload_active | sequencer_busy;

  // loads write in odd slots, the unload reads in even slots
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  // buffer states
  assign transform_start = !sequencer_busy && !sequencer_done && !transform_start_held
                         && (symbol_state[transform_buffer] == LOADED) && !result_pending[transform_buffer];
  assign unload_start = !unload_active && !unload_finished && !unload_start_held
                      && result_pending[unload_buffer];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      symbol_state[0] <= EMPTY;
      symbol_state[1] <= EMPTY;
      result_pending <= 2'b00;
      load_buffer <= 1'b0;
      transform_buffer <= 1'b0;
      unload_buffer <= 1'b0;
      transform_start_held <= 1'b0;
      unload_start_held <= 1'b0;
    end else begin
      transform_start_held <= transform_start;
      unload_start_held <= unload_start;
      if (load_accept) begin
        symbol_state[load_buffer] <= LOADING;
      end
      if (load_finished) begin
        symbol_state[load_buffer] <= LOADED;
        load_buffer <= ~load_buffer;
      end
      if (transform_start) begin
        symbol_state[transform_buffer] <= TRANSFORM;
      end
      if (sequencer_done) begin
        symbol_state[transform_buffer] <= EMPTY;
        result_pending[transform_buffer] <= 1'b1;
        transform_buffer <= ~transform_buffer;
      end
      if (unload_finished) begin
        result_pending[unload_buffer] <= 1'b0;
        unload_buffer <= ~unload_buffer;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_accept) begin
      symbol_m[load_buffer] <= cfg_m;
      symbol_radix[load_buffer] <= cfg_radix;
      symbol_passes[load_buffer] <= cfg_passes;
      symbol_shift[load_buffer] <= cfg_shift;
      symbol_recip[load_buffer] <= cfg_aux[31:0];
      symbol_tag[load_buffer] <= cfg_tag;
    end
    if (sequencer_done) begin
      result_m[transform_buffer] <= symbol_m[transform_buffer];
      result_radix[transform_buffer] <= symbol_radix[transform_buffer];
      result_passes[transform_buffer] <= symbol_passes[transform_buffer];
      result_tag[transform_buffer] <= symbol_tag[transform_buffer];
    end
  end

  // load into the idle buffer, behind its unload
  assign rows_free = !result_pending[load_buffer] ? 9'd256
                   : (unload_active && unload_buffer == load_buffer) ? unload_rows_done : 9'd0;

  idft_load u_load (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .load_start  (load_start),
    .cfg_m       (cfg_m),
    .cfg_radix   (cfg_radix),
    .cfg_passes  (cfg_passes),
    .load_ready  (load_ready),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .slot_free   (symbol_state[load_buffer] == EMPTY),
    .rows_free   (rows_free),
    .write_slot  (slot_phase),
    .accept      (load_accept),
    .loading     (load_active),
    .finished    (load_finished),
    .write_valid (load_write_valid),
    .write_bank  (load_write_bank),
    .write_row   (load_write_row),
    .write_word  (load_write_word)
  );

  // unload in storage order
  idft_unload u_unload (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (unload_start),
    .cfg_m      (result_m[unload_buffer]),
    .cfg_radix  (result_radix[unload_buffer]),
    .cfg_passes (result_passes[unload_buffer]),
    .cfg_tag    (result_tag[unload_buffer]),
    .active     (unload_active),
    .finished   (unload_finished),
    .rows_done  (unload_rows_done),
    .issue_slot (slot_phase),
    .read_valid (unload_read_valid),
    .read_bank  (unload_read_bank),
    .read_row   (unload_read_row),
    .data_bank  (unload_data_bank),
    .read_word  (unload_word),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_index  (out_index),
    .out_last   (out_last),
    .out_tag    (out_tag),
    .out_ready  (out_ready)
  );

  // transform
  localparam int CLASSES = (LANES == 6) ? 4 : 2;
  localparam int CLASS_BITS = $clog2(CLASSES);

  function automatic logic [CLASS_BITS-1:0] bank_class(input logic [2:0] bank);
    return (CLASSES == 4) ? CLASS_BITS'({bank[2], bank[0]}) : CLASS_BITS'(bank[2]);
  endfunction

  logic        twiddle_valid;
  logic [23:0] twiddle_theta;
  logic [2:0]  twiddle_m;
  logic [23:0] twiddle_offset [LANES];
  logic [7:0]  seq_ce;
  logic [7:0]  seq_we;
  logic [7:0]  seq_row [8];
  logic [1:0]  write_pair [CLASSES];
  logic        write_last;
  logic        write_lane;
  logic [PAIRS-1:0] land_valid;
  logic [2:0]  land_bank [PAIRS];
  logic        land_first;
  logic        land_lane;
  logic        land_last;
  logic [1:0]  land_radix;
  logic [1:0]  land_shift;

  idft_sequencer #(
    .LANES   (LANES),
    .CLASSES (CLASSES)
  ) u_sequencer (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .start          (transform_start),
    .cfg_m          (symbol_m[transform_buffer]),
    .cfg_radix      (symbol_radix[transform_buffer]),
    .cfg_passes     (symbol_passes[transform_buffer]),
    .cfg_shift      (symbol_shift[transform_buffer]),
    .cfg_recip      (symbol_recip[transform_buffer]),
    .busy           (sequencer_busy),
    .done           (sequencer_done),
    .twiddle_valid  (twiddle_valid),
    .twiddle_theta  (twiddle_theta),
    .twiddle_m      (twiddle_m),
    .twiddle_offset (twiddle_offset),
    .bank_ce        (seq_ce),
    .bank_we        (seq_we),
    .bank_row       (seq_row),
    .write_pair     (write_pair),
    .write_last     (write_last),
    .write_lane     (write_lane),
    .land_valid     (land_valid),
    .land_bank      (land_bank),
    .land_first     (land_first),
    .land_lane      (land_lane),
    .land_last      (land_last),
    .land_radix     (land_radix),
    .land_shift     (land_shift)
  );

  // read data: each class of banks has a one-hot select per buffer, owned by the transform
  // in its buffer and by the unload in the other
  logic [63:0] bank_rdata [2][8];
  logic [7:0]  read_select [2];
  logic [63:0] class_read [2][CLASSES];
  logic [63:0] transform_read [CLASSES];
  logic [63:0] pair_read [PAIRS];
  logic [7:0]  land_select;
  logic [7:0]  unload_select;

  always_comb begin
    land_select = '0;
    for (int q = 0; q < PAIRS; q++) begin
      if (land_valid[q]) begin
        land_select[land_bank[q]] = 1'b1;
      end
    end
    unload_select = '0;
    unload_select[unload_data_bank] = 1'b1;
    for (int x = 0; x < 2; x++) begin
      read_select[x] = (symbol_state[x] == TRANSFORM) ? land_select : unload_select;
      for (int c = 0; c < CLASSES; c++) begin
        class_read[x][c] = '0;
        for (int b = 0; b < 8; b++) begin
          if (bank_class(3'(b)) == CLASS_BITS'(c)) begin
            class_read[x][c] = class_read[x][c] | (bank_rdata[x][b] & {64{read_select[x][b]}});
          end
        end
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      transform_read[c] = class_read[transform_buffer][c];
    end
    unload_word = '0;
    for (int c = 0; c < CLASSES; c++) begin
      unload_word = unload_word | class_read[unload_buffer][c];
    end
  end

  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    assign pair_read[q] = transform_read[bank_class(land_bank[q])];
  end

  // lanes, two to a pair
  logic [31:0] lane_out [LANES];
  logic [31:0] lane_hold [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    idft_lane #(
      .HALF (1'(l % 2)),
      .SWAP (1'((l / 2) % 2))
    ) u_lane (
      .clk            (gated_clk),
      .rst_n          (rst_n),
      .land_valid     (land_valid[l/2] && (!land_last || land_lane == 1'(l % 2))),
      .land_first     (land_first),
      .land_word      (pair_read[l/2]),
      .land_radix     (land_radix),
      .land_last      (land_last),
      .land_shift     (land_shift),
      .twiddle_valid  (twiddle_valid),
      .twiddle_theta  (twiddle_theta),
      .twiddle_offset (twiddle_offset[l]),
      .twiddle_m      (twiddle_m),
      .out_point      (lane_out[l]),
      .hold_point     (lane_hold[l])
    );
  end

  // write data: one bus per class, from the pair that writes into that class
  logic [63:0] pair_write [PAIRS];
  logic [63:0] class_write [CLASSES];

  for (genvar q = 0; q < PAIRS; q++) begin : g_write
    assign pair_write[q] = !write_last ? {lane_out[2*q+1], lane_out[2*q]}
                         : write_lane ? {lane_out[2*q+1], lane_hold[2*q+1]}
                         : {lane_out[2*q], lane_hold[2*q]};
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    assign class_write[c] = pair_write[write_pair[c][$clog2(PAIRS)-1:0]];
  end

  // bank ports: the transform owns its buffer, load and unload share the other
  logic        bank_ce [2][8];
  logic        bank_we [2][8];
  logic [7:0]  bank_addr [2][8];
  logic [63:0] bank_wdata [2][8];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 8; b++) begin
        logic load_hit;
        logic unload_hit;
        load_hit = load_write_valid && slot_phase && (load_buffer == 1'(x)) && (load_write_bank == 3'(b));
        unload_hit = unload_read_valid && (unload_buffer == 1'(x)) && (unload_read_bank == 3'(b));
        if (symbol_state[x] == TRANSFORM) begin
          bank_ce[x][b] = seq_ce[b];
          bank_we[x][b] = seq_we[b];
          bank_addr[x][b] = seq_row[b];
          bank_wdata[x][b] = class_write[bank_class(3'(b))];
        end else begin
          bank_ce[x][b] = load_hit | unload_hit;
          bank_we[x][b] = load_hit;
          bank_addr[x][b] = load_hit ? load_write_row : unload_read_row;
          bank_wdata[x][b] = load_write_word;
        end
      end
    end
  end

  sram_256x64 u_buf0_bank0 (
    .clk   (gated_clk),
    .ce    (bank_ce[0][0]),
    .we    (bank_we[0][0]),
    .addr  (bank_addr[0][0]),
    .wdata (bank_wdata[0][0]),
    .rdata (bank_rdata[0][0])
  );

  sram_256x64 u_buf0_bank1 (
    .clk   (gated_clk),
    .ce    (bank_ce[0][1]),
    .we    (bank_we[0][1]),
    .addr  (bank_addr[0][1]),
    .wdata (bank_wdata[0][1]),
    .rdata (bank_rdata[0][1])
  );

  sram_256x64 u_buf0_bank2 (
    .clk   (gated_clk),
    .ce    (bank_ce[0][2]),
    .we    (bank_we[0][2]),
    .addr  (bank_addr[0][2]),
    .wdata (bank_wdata[0][2]),
    .rdata (bank_rdata[0][2])
  );

  sram_256x64 u_buf0_bank3 (
    .clk   (gated_clk),
    .ce    (bank_ce[0][3]),
    .we    (bank_we[0][3]),
    .addr  (bank_addr[0][3]),
    .wdata (bank_wdata[0][3]),
    .rdata (bank_rdata[0][3])
  );

  sram_256x64 u_buf0_bank4 (
    .clk   (gated_clk),
    .ce    (bank_ce[0][4]),
    .we    (bank_we[0][4]),
    .addr  (bank_addr[0][4]),
    .wdata (bank_wdata[0][4]),
    .rdata (bank_rdata[0][4])
  );

  sram_256x64 u_buf0_bank5 (
    .clk   (gated_clk),
    .ce    (bank_ce[0][5]),
    .we    (bank_we[0][5]),
    .addr  (bank_addr[0][5]),
    .wdata (bank_wdata[0][5]),
    .rdata (bank_rdata[0][5])
  );

  sram_256x64 u_buf0_bank6 (
    .clk   (gated_clk),
    .ce    (bank_ce[0][6]),
    .we    (bank_we[0][6]),
    .addr  (bank_addr[0][6]),
    .wdata (bank_wdata[0][6]),
    .rdata (bank_rdata[0][6])
  );

  sram_256x64 u_buf0_bank7 (
    .clk   (gated_clk),
    .ce    (bank_ce[0][7]),
    .we    (bank_we[0][7]),
    .addr  (bank_addr[0][7]),
    .wdata (bank_wdata[0][7]),
    .rdata (bank_rdata[0][7])
  );

  sram_256x64 u_buf1_bank0 (
    .clk   (gated_clk),
    .ce    (bank_ce[1][0]),
    .we    (bank_we[1][0]),
    .addr  (bank_addr[1][0]),
    .wdata (bank_wdata[1][0]),
    .rdata (bank_rdata[1][0])
  );

  sram_256x64 u_buf1_bank1 (
    .clk   (gated_clk),
    .ce    (bank_ce[1][1]),
    .we    (bank_we[1][1]),
    .addr  (bank_addr[1][1]),
    .wdata (bank_wdata[1][1]),
    .rdata (bank_rdata[1][1])
  );

  sram_256x64 u_buf1_bank2 (
    .clk   (gated_clk),
    .ce    (bank_ce[1][2]),
    .we    (bank_we[1][2]),
    .addr  (bank_addr[1][2]),
    .wdata (bank_wdata[1][2]),
    .rdata (bank_rdata[1][2])
  );

  sram_256x64 u_buf1_bank3 (
    .clk   (gated_clk),
    .ce    (bank_ce[1][3]),
    .we    (bank_we[1][3]),
    .addr  (bank_addr[1][3]),
    .wdata (bank_wdata[1][3]),
    .rdata (bank_rdata[1][3])
  );

  sram_256x64 u_buf1_bank4 (
    .clk   (gated_clk),
    .ce    (bank_ce[1][4]),
    .we    (bank_we[1][4]),
    .addr  (bank_addr[1][4]),
    .wdata (bank_wdata[1][4]),
    .rdata (bank_rdata[1][4])
  );

  sram_256x64 u_buf1_bank5 (
    .clk   (gated_clk),
    .ce    (bank_ce[1][5]),
    .we    (bank_we[1][5]),
    .addr  (bank_addr[1][5]),
    .wdata (bank_wdata[1][5]),
    .rdata (bank_rdata[1][5])
  );

  sram_256x64 u_buf1_bank6 (
    .clk   (gated_clk),
    .ce    (bank_ce[1][6]),
    .we    (bank_we[1][6]),
    .addr  (bank_addr[1][6]),
    .wdata (bank_wdata[1][6]),
    .rdata (bank_rdata[1][6])
  );

  sram_256x64 u_buf1_bank7 (
    .clk   (gated_clk),
    .ce    (bank_ce[1][7]),
    .we    (bank_we[1][7]),
    .addr  (bank_addr[1][7]),
    .wdata (bank_wdata[1][7]),
    .rdata (bank_rdata[1][7])
  );

endmodule

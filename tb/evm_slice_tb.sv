`timescale 1ns/1ps

module evm_slice_tb;

  localparam int REG_DEPTH = 4096;
  localparam int CAP_DEPTH = 65536;
  localparam int RES_DEPTH = 16384;
  localparam int MAX_SLOTS = 64;
  localparam int MAX_ERRORS = 8;
  localparam int REG_TIMEOUT = 400;
  localparam int POLL_TIMEOUT = 60000;

  // the design's default LANES, which the bench cannot read through the ports
  localparam int LANES = 4;
  localparam int FULL_BAND_SIZE = 3240;

  localparam logic [31:0] ID_VALUE = 32'h4C45_5631;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_ARM = 16'h0005;
  localparam logic [15:0] ADDR_CARRIER_RB = 16'h0010;
  localparam logic [15:0] ADDR_MODE = 16'h0019;
  localparam logic [15:0] ADDR_IDFT_AUX1 = 16'h001F;
  localparam logic [15:0] ADDR_DMRS0_TABLE = 16'h0040;
  localparam logic [15:0] ADDR_DMRS1_TABLE = 16'h0060;

  localparam logic [31:0] IRQ_SLOT_DONE = 32'h1;
  localparam logic [31:0] IRQ_FORMAT_ERROR = 32'h2;
  localparam logic [31:0] IRQ_SET_TAKEN = 32'h4;
  localparam logic [31:0] IRQ_SLOTS_DONE = IRQ_SLOT_DONE | IRQ_SET_TAKEN;

  // register map
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
  } field_t;

  field_t rw_registers [] = '{
    '{16'h0001, 32'h0000_0001},
    '{16'h0004, 32'h0000_0007},
    '{16'h0010, 32'h0000_01FF},
    '{16'h0011, 32'h01FF_01FF},
    '{16'h0012, 32'h0000_01FF},
    '{16'h0013, 32'h0000_3FFF},
    '{16'h0014, 32'h0001_FFFF},
    '{16'h0015, 32'h0000_FFFF},
    '{16'h0016, 32'h000F_FFFF},
    '{16'h0017, 32'h0000_FFFF},
    '{16'h0018, 32'h0000_0003},
    '{16'h001E, 32'hFFFF_FFFF},
    '{16'h0020, 32'h87FF_07FF},
    '{16'h0021, 32'h007F_FFFF},
    '{16'h0022, 32'h0000_FFFF},
    '{16'h0024, 32'h87FF_07FF},
    '{16'h0025, 32'h007F_FFFF},
    '{16'h0026, 32'h0000_FFFF}
  };

  logic [15:0] unmapped [] = '{
    16'h0006, 16'h0008, 16'h000F, 16'h001A, 16'h001D, 16'h0023, 16'h0027, 16'h0030, 16'h003F,
    16'h0080, 16'h0081, 16'h00A0, 16'h00FF, 16'h0100, 16'h0101, 16'h0110, 16'h0140, 16'h0200,
    16'h0400, 16'h0800, 16'h1001, 16'h1010, 16'h2000, 16'h4004, 16'h8000, 16'h8040, 16'hFFFF
  };

  // ports
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] cap_tdata = '0;
  logic         cap_tvalid = 1'b0;
  logic         cap_tlast = 1'b0;
  logic         cap_tuser = 1'b0;
  logic         cap_tready;
  logic [127:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic [1:0]   res_tuser;
  logic         res_tready = 1'b0;
  logic         rp_req = 1'b0;
  logic         rp_we = 1'b0;
  logic [15:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic [31:0]  rp_rdata;
  logic         rp_ack;
  logic         rp_irq;

  evm_slice dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cap_tdata  (cap_tdata),
    .cap_tvalid (cap_tvalid),
    .cap_tlast  (cap_tlast),
    .cap_tuser  (cap_tuser),
    .cap_tready (cap_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser),
    .res_tready (res_tready),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_rdata   (rp_rdata),
    .rp_ack     (rp_ack),
    .rp_irq     (rp_irq)
  );

  // run options, with the record file of the revision under test
  string test_name = "";
  string case_name = "";
  string records = "res.hex";
  int seed = 1;
  real core_period = 1.0;

  // clk_reg is 10 ns within 0.4%, so that its phase against clk_core drifts through every alignment
  real reg_period = 10.037;

  // clocks
  longint core_cycle = 0;
  longint reg_cycle = 0;
  event core_sample;
  event reg_sample;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever begin
        clk_core = 1'b0;
        #(core_period / 4.0);
        ->core_sample;
        #(core_period / 4.0);
        clk_core = 1'b1;
        core_cycle = core_cycle + 1;
        #(core_period / 2.0);
      end
      begin
        #3.217;
        forever begin
          clk_reg = 1'b0;
          #(reg_period / 4.0);
          ->reg_sample;
          #(reg_period / 4.0);
          clk_reg = 1'b1;
          reg_cycle = reg_cycle + 1;
          #(reg_period / 2.0);
        end
      end
    join_none
  end

  // failure reporting
  int errors = 0;

  task automatic finish_fail(input string reason);
    $display("BENCH FAIL: %s (%0d errors, core cycle %0d)", reason, errors, core_cycle);
    $error("evm_slice bench failed: %s", reason);
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0t, core cycle %0d: %s", $time, core_cycle, message);
    if (errors >= MAX_ERRORS)
      finish_fail("too many errors");
  endtask

  // case files
  logic [31:0]  count_mem [0:2];
  logic [63:0]  regs_mem [0:REG_DEPTH-1];
  logic [129:0] cap_mem [0:CAP_DEPTH-1];
  logic [130:0] res_mem [0:RES_DEPTH-1];
  int num_regs = 0;
  int num_cap = 0;
  int num_res = 0;
  int num_slots = 0;
  string next_case = "";
  int slot_first [0:MAX_SLOTS];
  int symbol_beats = 0;
  int res_slot [0:RES_DEPTH-1];
  int res_beat [0:RES_DEPTH-1];

  // a case is appended to what is loaded; a case that follows another starts from the reset
  // values of the slot registers, which the bench writes ahead of the case's own
  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    string names [4] = '{"count.hex", "regs.hex", "cap.hex", records};
    int file;
    int regs_base;
    int cap_base = num_cap;
    int res_base = num_res;
    int slot_base = num_slots;
    int lines_regs;
    int lines_cap;
    int lines_res;
    int slot = slot_base;
    int beat = 0;

    foreach (names[i]) begin
      file = $fopen({folder, names[i]}, "r");
      if (file == 0)
        finish_fail({"missing case file ", folder, names[i]});
      $fclose(file);
    end

    count_mem[0] = '0;
    count_mem[1] = '0;
    count_mem[2] = '0;
    $readmemh({folder, "count.hex"}, count_mem);
    lines_regs = int'(count_mem[0]);
    lines_cap = int'(count_mem[1]);
    lines_res = int'(count_mem[2]);
    if (num_regs + lines_regs + 32 > REG_DEPTH || cap_base + lines_cap > CAP_DEPTH || res_base + lines_res > RES_DEPTH)
      finish_fail($sformatf("case %s is larger than the bench's arrays", name));
    if (lines_cap == 0 || lines_res == 0)
      finish_fail($sformatf("case %s has no capture or result lines", name));

    if (slot_base > 0) begin
      foreach (rw_registers[i])
        if (rw_registers[i].address >= ADDR_CARRIER_RB) begin
          regs_mem[num_regs] = {8'(slot_base), 8'h00, rw_registers[i].address, 32'h0};
          num_regs = num_regs + 1;
        end
      regs_mem[num_regs] = {8'(slot_base), 8'h00, ADDR_IDFT_AUX1, 32'h0};
      num_regs = num_regs + 1;
    end
    regs_base = num_regs;

    // lines left all ones were not read
    for (int i = regs_base; i < regs_base + lines_regs; i++)
      regs_mem[i] = '1;
    for (int i = cap_base; i < cap_base + lines_cap; i++)
      cap_mem[i] = '1;
    for (int i = res_base; i < res_base + lines_res; i++)
      res_mem[i] = '1;
    if (lines_regs > 0)
      $readmemh({folder, "regs.hex"}, regs_mem, regs_base, regs_base + lines_regs - 1);
    $readmemh({folder, "cap.hex"}, cap_mem, cap_base, cap_base + lines_cap - 1);
    $readmemh({folder, records}, res_mem, res_base, res_base + lines_res - 1);
    num_regs = regs_base + lines_regs;
    num_cap = cap_base + lines_cap;
    num_res = res_base + lines_res;

    // slots and symbols of the capture stream
    for (int i = cap_base; i < num_cap; i++) begin
      if (&cap_mem[i])
        finish_fail($sformatf("%s: cap.hex line %0d is missing", name, i - cap_base + 1));
      if (cap_mem[i][129]) begin
        if (num_slots >= MAX_SLOTS)
          finish_fail("too many slots");
        slot_first[num_slots] = i;
        num_slots = num_slots + 1;
      end
      if (cap_mem[i][128] && symbol_beats == 0)
        symbol_beats = i + 1;
    end
    slot_first[num_slots] = num_cap;
    if (slot_first[slot_base] != cap_base)
      finish_fail($sformatf("%s: cap.hex does not start with a slot's first beat", name));

    // record of each expected beat, with slot numbers counted on from the case before
    for (int i = res_base; i < num_res; i++) begin
      if (&res_mem[i])
        finish_fail($sformatf("%s: %s line %0d is missing", name, records, i - res_base + 1));
      res_slot[i] = slot;
      res_beat[i] = beat;
      if (beat == 0 && res_mem[i][130:129] == 2'd0)
        res_mem[i][119:104] = res_mem[i][119:104] + 16'(slot_base);
      if (beat == 0 && res_mem[i][130:129] == 2'd1)
        res_mem[i][111:96] = res_mem[i][111:96] + 16'(slot_base);
      if (res_mem[i][128]) begin
        beat = 0;
        if (res_mem[i][130:129] == 2'd2)
          slot = slot + 1;
      end else begin
        beat = beat + 1;
      end
    end
    if (slot != num_slots)
      finish_fail($sformatf("%s: %s holds %0d emission tables for %0d slots", name, records, slot - slot_base,
                            num_slots - slot_base));

    for (int i = regs_base; i < num_regs; i++) begin
      if (int'(regs_mem[i][63:56]) >= num_slots - slot_base)
        finish_fail($sformatf("%s: regs.hex line %0d is not a write of a slot in the case", name, i - regs_base + 1));
      regs_mem[i][63:56] = regs_mem[i][63:56] + 8'(slot_base);
    end

    $display("case %s: %0d slots, %0d register writes, %0d capture beats, %0d result beats",
             name, num_slots - slot_base, lines_regs, lines_cap, lines_res);
  endtask

  // shared state
  bit armed = 1'b0;
  bit core_reset_window = 1'b0;
  bit reg_reset_window = 1'b0;
  longint last_progress = 0;
  int slot_started = -1;
  int regs_done = -1;
  bit enable_requested = 1'b0;
  bit arm_requested = 1'b0;
  longint arm_request_cycle = 0;
  longint arm_ack_cycle = 0;

  // result stream
  int res_index = 0;
  int res_total = 0;
  int tables_sent = 0;
  int symbol_records_seen = 0;
  int res_stall_percent = 0;
  int res_hold_cycles = 0;
  bit res_hold = 1'b0;
  bit res_hold_after_table = 1'b0;
  longint symbol_record_cycle [0:MAX_SLOTS-1][0:15];
  int symbol_record_size [0:MAX_SLOTS-1];
  int symbol_record_count [0:MAX_SLOTS-1];

  function automatic logic [130:0] expected_beat(input int index);
    int pass = index / num_res;
    int line = index % num_res;
    logic [130:0] beat = res_mem[line];
    logic [15:0] number;

    // slot numbers continue over repeats of the case
    if (res_beat[line] == 0 && beat[130:129] == 2'd0) begin
      number = beat[119:104] + 16'(pass * num_slots);
      beat[119:104] = number;
    end
    if (res_beat[line] == 0 && beat[130:129] == 2'd1) begin
      number = beat[111:96] + 16'(pass * num_slots);
      beat[111:96] = number;
    end
    return beat;
  endfunction

  function automatic logic [1:0] expected_kind(input int index);
    return res_mem[index % num_res][130:129];
  endfunction

  function automatic string record_name(input logic [1:0] kind);
    case (kind)
      2'd0: return "symbol record";
      2'd1: return "slot record";
      2'd2: return "emission table";
      default: return "unknown record";
    endcase
  endfunction

  task automatic take_result_beat();
    logic [130:0] received = {res_tuser, res_tlast, res_tdata};
    logic [130:0] expected;
    int line;
    int slot;

    last_progress = core_cycle;
    if (res_index >= res_total) begin
      fail($sformatf("extra result beat %0d: tuser %0d tlast %0d data %032h",
                     res_index, res_tuser, res_tlast, res_tdata));
      res_index = res_index + 1;
      return;
    end

    expected = expected_beat(res_index);
    line = res_index % num_res;
    slot = (res_index / num_res) * num_slots + res_slot[line];
    if (received !== expected) begin
      $display("MISMATCH result beat %0d: slot %0d, %s beat %0d", res_index, slot,
               record_name(expected[130:129]), res_beat[line]);
      $display("  expected tuser %0d tlast %0d data %032h", expected[130:129], expected[128], expected[127:0]);
      $display("  received tuser %0d tlast %0d data %032h", received[130:129], received[128], received[127:0]);
      $display("  differing data bits %032h", expected[127:0] ^ received[127:0]);
      fail("result beat differs from the model");
    end

    // symbol timing for the workload figure
    if (expected[130:129] == 2'd0 && res_beat[line] == 0 && slot < MAX_SLOTS) begin
      if (symbol_record_count[slot] < 16)
        symbol_record_cycle[slot][symbol_record_count[slot]] = core_cycle;
      symbol_record_count[slot] = symbol_record_count[slot] + 1;
      symbol_records_seen = symbol_records_seen + 1;
    end
    if (expected[130:129] == 2'd0 && res_beat[line] == 1 && slot < MAX_SLOTS)
      symbol_record_size[slot] = int'(expected[55:44]);
    if (expected[130:129] == 2'd2 && expected[128]) begin
      tables_sent = tables_sent + 1;
      if (res_hold_after_table)
        res_hold = 1'b1;
    end
    res_index = res_index + 1;
  endtask

  function automatic bit next_ready();
    if (res_hold)
      return 1'b0;
    if (res_hold_cycles > 0) begin
      res_hold_cycles = res_hold_cycles - 1;
      return 1'b0;
    end
    if (res_stall_percent == 0)
      return 1'b1;

    // occasional long stalls, besides the beat-by-beat ones
    if ($urandom_range(9999) < 2) begin
      res_hold_cycles = $urandom_range(3000, 300);
      return 1'b0;
    end
    return $urandom_range(99) >= res_stall_percent;
  endfunction

  // sampled at the clock edge, before the design's flops change; res_tready changes after it
  logic [130:0] res_held = '0;
  bit res_waiting = 1'b0;

  always @(posedge clk_core) begin
    if (armed && !core_reset_window) begin
      if (res_waiting && (!res_tvalid || {res_tuser, res_tlast, res_tdata} !== res_held))
        fail("result stream changed a beat before it transferred");
      if (res_tvalid && res_tready)
        take_result_beat();
      res_waiting = res_tvalid && !res_tready;
      res_held = {res_tuser, res_tlast, res_tdata};
    end else begin
      res_waiting = 1'b0;
    end
    res_tready <= armed && next_ready();
  end

  // register port
  bit reg_busy = 1'b0;
  bit reg_read_transfer = 1'b0;
  longint reg_request_cycle = 0;
  longint reg_ack_cycle = 0;
  realtime reg_request_time = 0;
  realtime ack_rise_time = 0;

  always @(posedge rp_ack)
    ack_rise_time = $realtime;

  initial begin : register_monitor
    bit ack_before = 1'b0;
    logic [31:0] data_before = '0;

    forever begin
      @(reg_sample);
      if (!armed || reg_reset_window) begin
        ack_before = 1'b0;
        continue;
      end
      if (rp_ack && !ack_before && !rp_req)
        fail("rp_ack rose without a request");
      if (!rp_ack && ack_before && rp_req)
        fail("rp_ack fell while the request was held");
      if (rp_ack && ack_before && reg_read_transfer && rp_rdata !== data_before)
        fail("rp_rdata changed while rp_ack was high");
      ack_before = rp_ack;
      data_before = rp_rdata;
    end
  end

  task automatic reg_lock();
    while (reg_busy)
      @(negedge clk_reg);
    reg_busy = 1'b1;
  endtask

  // a reset of clk_reg alone, from a negedge of clk_reg; it returns at the sample before the first
  // cycle after the reset ends, with the request dropped as the host would
  task automatic reg_reset_pulse(input string phase);
    longint fall = reg_cycle;

    $display("register port reset %s at core cycle %0d", phase, core_cycle);
    rst_reg_n = 1'b0;
    reg_reset_window = 1'b1;
    while (reg_cycle < fall + 10) begin
      @(reg_sample);
      if (reg_cycle >= fall + 3 && (rp_ack !== 1'b0 || rp_irq !== 1'b0))
        fail($sformatf("rp_ack %b rp_irq %b during a register port reset", rp_ack, rp_irq));
      @(negedge clk_reg);
      if (reg_cycle >= fall + 5)
        rp_req = 1'b0;
    end
    rst_reg_n = 1'b1;
    fall = reg_cycle;
    while (reg_cycle < fall + 2) begin
      @(reg_sample);
      if (rp_ack !== 1'b0 || rp_irq !== 1'b0)
        fail($sformatf("rp_ack %b rp_irq %b at the end of a register port reset", rp_ack, rp_irq));
      if (reg_cycle < fall + 2)
        @(negedge clk_reg);
    end
    reg_reset_window = 1'b0;
  endtask

  // one four-phase transfer; inject_phase 1, 2 or 3 resets clk_reg alone with the request in flight,
  // with the acknowledge high, or with the request dropped and the acknowledge still high
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input int inject_phase, output logic [31:0] read_data, output bit completed);
    longint start;

    completed = 1'b0;
    read_data = '0;
    @(negedge clk_reg);
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    reg_read_transfer = !write;
    reg_request_cycle = core_cycle;
    reg_request_time = $realtime;
    if (write && address == ADDR_CTRL && data[0])
      enable_requested = 1'b1;
    if (write && address == ADDR_ARM && data[0]) begin
      arm_requested = 1'b1;
      arm_request_cycle = core_cycle;
    end

    if (inject_phase == 1) begin
      repeat ($urandom_range(3, 1))
        @(negedge clk_reg);
      reg_reset_pulse("with the request in flight");
      return;
    end

    start = reg_cycle;
    forever begin
      @(reg_sample);
      if (rp_ack)
        break;
      if (reg_cycle - start > REG_TIMEOUT)
        finish_fail($sformatf("no rp_ack for address 0x%04h", address));
      @(negedge clk_reg);
    end
    read_data = rp_rdata;
    reg_ack_cycle = core_cycle;
    if (write && address == ADDR_ARM && data[0])
      arm_ack_cycle = core_cycle;
    last_progress = core_cycle;

    if (inject_phase == 2) begin
      @(negedge clk_reg);
      reg_reset_pulse("with rp_ack high");
      return;
    end

    @(negedge clk_reg);
    rp_req = 1'b0;
    rp_we = 1'(($urandom_range(1)));
    rp_addr = 16'($urandom);
    rp_wdata = $urandom;

    if (inject_phase == 3) begin
      @(negedge clk_reg);
      reg_reset_pulse("with the request dropped");
      return;
    end

    start = reg_cycle;
    forever begin
      @(reg_sample);
      if (!rp_ack)
        break;
      if (reg_cycle - start > REG_TIMEOUT)
        finish_fail($sformatf("rp_ack stays high after address 0x%04h", address));
      @(negedge clk_reg);
    end
    completed = 1'b1;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    bit completed;

    reg_lock();
    reg_transfer(write, address, data, 0, read_data, completed);
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;

    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: address 0x%04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // a transfer cut by a register port reset, then a read of ID in the first cycle after the reset
  // ends, then the transfer again
  task automatic reg_access_with_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                       input int inject_phase, output logic [31:0] read_data);
    bit completed;
    logic [31:0] id;

    reg_lock();
    reg_transfer(write, address, data, inject_phase, read_data, completed);
    reg_transfer(1'b0, ADDR_ID, '0, 0, id, completed);
    if (id !== ID_VALUE)
      fail($sformatf("first read after a register port reset gives %08h", id));
    reg_transfer(write, address, data, 0, read_data, completed);
    reg_busy = 1'b0;
  endtask

  // rp_irq once the synchronizer has settled
  task automatic irq_expect(input bit level, input string what);
    repeat (4)
      @(negedge clk_reg);
    @(reg_sample);
    if (rp_irq !== level)
      fail($sformatf("%s: rp_irq is %b, expected %b", what, rp_irq, level));
  endtask

  // case registers; slot s is written after slot s-1 has started, the enable goes last and ARM after it
  task automatic write_slot_registers(input int slot, input int gap = 0, input bit arm = 1'b1);
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < num_regs; i++)
        if (int'(regs_mem[i][63:56]) == slot && ((regs_mem[i][47:32] == ADDR_CTRL) == (pass == 1))) begin
          reg_write(regs_mem[i][47:32], regs_mem[i][31:0]);
          repeat (gap)
            @(core_sample);
        end
    if (arm)
      reg_write(ADDR_ARM, 32'h1);
  endtask

  int reg_reset_slot = -1;

  task automatic write_case_registers(input int repeat_index, input int first, input int last);
    for (int slot = first; slot <= last; slot++) begin
      int global_slot = repeat_index * num_slots + slot;
      logic [31:0] ignored;
      bit first_write = 1'b1;

      if (global_slot > 0)
        wait (slot_started >= global_slot - 1);
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < num_regs; i++)
          if (int'(regs_mem[i][63:56]) == slot && ((regs_mem[i][47:32] == ADDR_CTRL) == (pass == 1))) begin
            if (global_slot == reg_reset_slot && first_write)
              reg_access_with_reset(1'b1, regs_mem[i][47:32], regs_mem[i][31:0], 1, ignored);
            else
              reg_write(regs_mem[i][47:32], regs_mem[i][31:0]);
            first_write = 1'b0;
          end
      reg_write(ADDR_ARM, 32'h1);
      regs_done = global_slot;
    end
  endtask

  // capture stream
  int cap_gap_percent = 0;
  int cap_gap_longest = 0;
  bit cap_abort = 1'b0;
  int cap_pause_after = -1;
  bit cap_paused = 1'b0;
  bit [1:0] flag_override [int];
  bit first_offer_early = 1'b0;
  bit offer_early = 1'b0;
  bit capture_running = 1'b0;
  longint start_offered [int];
  longint start_accepted [int];
  longint dmrs_end [int];
  longint slot_end [int];

  // every accepted last beat, for the symbol times; a symbol is at full rate when each of its beats,
  // from the one after the last beat before it, was offered in the cycle after the beat ahead of it
  // was accepted or held until it was
  longint symbol_end [$];
  int symbol_slot [$];
  int symbol_number [$];
  int symbol_beat_count [$];
  bit symbol_full_rate [$];
  bit capture_gap = 1'b1;

  task automatic offer_beat(input logic [129:0] beat, output bit accepted);
    accepted = 1'b0;
    @(negedge clk_core);
    {cap_tuser, cap_tlast, cap_tdata} = beat;
    cap_tvalid = 1'b1;
    forever begin
      @(core_sample);
      if (cap_tready && !core_reset_window) begin
        accepted = 1'b1;
        last_progress = core_cycle;
        return;
      end
      if (cap_abort)
        return;
      @(negedge clk_core);
    end
  endtask

  task automatic capture_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      cap_tvalid = 1'b0;
      capture_gap = 1'b1;
    end
  endtask

  function automatic logic [129:0] stray_beat();
    return {2'b00, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // beats first to last-1 of the case; returns early on cap_abort
  task automatic drive_capture(input int repeat_index, input int first, input int last);
    int global_slot = 0;
    int symbols_ended = 0;
    int beats = 0;

    capture_running = 1'b1;
    capture_gap = 1'b1;
    for (int i = first; i < last; i++) begin
      logic [129:0] beat = cap_mem[i];
      bit accepted;
      bit slot_start = cap_mem[i][129];
      longint offered;

      if (flag_override.exists(i))
        beat[129:128] = flag_override[i];
      if (slot_start) begin
        for (int slot = 0; slot < num_slots; slot++)
          if (slot_first[slot] == i)
            global_slot = repeat_index * num_slots + slot;
        symbols_ended = 0;
        if (!offer_early && !(first_offer_early && global_slot == 0))
          while (regs_done < global_slot) begin
            @(negedge clk_core);
            cap_tvalid = 1'b0;
            capture_gap = 1'b1;
            if (cap_abort) begin
              capture_running = 1'b0;
              return;
            end
          end
      end
      if (cap_gap_percent > 0 && $urandom_range(99) < cap_gap_percent)
        capture_idle($urandom_range(cap_gap_longest, 1));

      offered = core_cycle;
      offer_beat(beat, accepted);
      if (!accepted) begin
        capture_running = 1'b0;
        return;
      end

      if (slot_start) begin
        if (!enable_requested)
          fail("a slot's first beat was accepted before ENABLE was written");
        if (!arm_requested)
          fail($sformatf("slot %0d's first beat was accepted before ARM was written", global_slot));
        if (tables_sent < global_slot - 1)
          fail($sformatf("slot %0d started before the emission table of slot %0d was sent",
                         global_slot, global_slot - 2));
        arm_requested = 1'b0;
        start_offered[global_slot] = offered;
        start_accepted[global_slot] = core_cycle;
        slot_started = global_slot;
      end
      beats = beats + 1;
      if (cap_mem[i][128]) begin
        symbol_end.push_back(core_cycle);
        symbol_slot.push_back(global_slot);
        symbol_number.push_back(symbols_ended);
        symbol_beat_count.push_back(beats);
        symbol_full_rate.push_back(!capture_gap);
        capture_gap = 1'b0;
        beats = 0;
        symbols_ended = symbols_ended + 1;
        if (symbols_ended == 2)
          dmrs_end[global_slot] = core_cycle;
      end
      if (i + 1 == last || cap_mem[i + 1][129])
        slot_end[global_slot] = core_cycle;
      if (i == cap_pause_after) begin
        cap_paused = 1'b1;
        capture_idle(1);
        wait (!cap_paused);
      end
    end
    capture_idle(1);
    capture_running = 1'b0;
  endtask

  // common steps
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (12)
      @(negedge clk_reg);

    // both resets have acted by now
    @(reg_sample);
    if (rp_ack !== 1'b0 || rp_irq !== 1'b0)
      fail($sformatf("rp_ack %b rp_irq %b during the power-on reset", rp_ack, rp_irq));
    @(core_sample);
    if (cap_tready !== 1'b0 || res_tvalid !== 1'b0)
      fail($sformatf("cap_tready %b res_tvalid %b during the power-on reset", cap_tready, res_tvalid));
    $asserton;

    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (6)
      @(negedge clk_reg);
    armed = 1'b1;
    last_progress = core_cycle;
  endtask

  task automatic wait_results(input int total);
    while (res_index < total)
      @(core_sample);
  endtask

  task automatic finish_checks(input int slots_done, input logic [31:0] irq_status);
    logic [31:0] enable;

    repeat (2000)
      @(core_sample);
    if (res_index != res_total)
      fail($sformatf("%0d result beats received, %0d expected", res_index, res_total));
    reg_expect(ADDR_STATUS, {16'(slots_done), 16'h0000}, "STATUS after the last slot");
    reg_expect(ADDR_IRQ_STATUS, irq_status, "IRQ_STATUS after the last slot");
    reg_read(ADDR_IRQ_ENABLE, enable);
    irq_expect(|(irq_status & enable), "rp_irq after the last slot");
    reg_expect(ADDR_ID, ID_VALUE, "ID after the last slot");
  endtask

  task automatic run_case_plain(input int repeats);
    res_total = num_res * repeats;
    for (int r = 0; r < repeats; r++)
      fork
        write_case_registers(r, 0, num_slots - 1);
        drive_capture(r, 0, num_cap);
      join
    wait_results(res_total);
  endtask

  function automatic string symbol_name(input int index);
    if (symbol_number[index] < 2)
      return $sformatf("slot %0d DMRS symbol %0d", symbol_slot[index], symbol_number[index]);
    return $sformatf("slot %0d data symbol %0d", symbol_slot[index], symbol_number[index] - 2);
  endfunction

  function automatic longint symbol_time(input int index);
    return symbol_end[index] - symbol_end[index - 1];
  endfunction

  // the longest capture time of any symbol of the full-band slots, each from the accepted last beat
  // of the symbol before to its own; the run's first symbol has none before it and is left out
  task automatic report_workload();
    longint longest [3] = '{0, 0, 0};
    int longest_index = 0;
    int measured = 0;

    for (int index = 0; index < symbol_end.size(); index++) begin
      int kind = symbol_number[index] < 2 ? 0 : symbol_number[index] == 2 ? 1 : 2;

      if (symbol_slot[index] >= MAX_SLOTS || symbol_record_size[symbol_slot[index]] != FULL_BAND_SIZE)
        continue;
      if (index == 0) begin
        $display("%s has no symbol before it and is left out", symbol_name(index));
        continue;
      end
      if (!symbol_full_rate[index]) begin
        fail($sformatf("%s was not offered at full rate", symbol_name(index)));
        continue;
      end
      measured = measured + 1;
      if (symbol_time(index) > longest[kind])
        longest[kind] = symbol_time(index);
      if (longest_index == 0 || symbol_time(index) > symbol_time(longest_index))
        longest_index = index;
    end
    if (measured == 0)
      fail("no symbol of a full-band slot to measure");
    else begin
      $display("capture time over %0d full-band symbols: DMRS symbols up to %0d, first data symbols up to %0d, other data symbols up to %0d cycles",
               measured, longest[0], longest[1], longest[2]);
      $display("longest: %s, %0d cycles", symbol_name(longest_index), symbol_time(longest_index));
      $display("FIGURE symbol_cycles %0d", symbol_time(longest_index));
      $display("FIGURE lanes %0d", LANES);
    end
  endtask

  // runs
  task automatic test_workload();
    run_case_plain(1);
    report_workload();
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  task automatic test_case();
    run_case_plain(1);
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  // a symbol at full rate takes one subcarrier a cycle, and waits besides as the specification gives
  // (Interface, Capture stream): at a slot's first beat for the last data subcarrier of the slot
  // before, at a slot's first data symbol for the phase between the DMRS symbols and then for the
  // first weights, and at every data symbol's first allocated subcarrier for its common phase
  localparam int CYCLES_PER_BEAT = 4;
  localparam int SLOT_TURN_WAIT = 2;
  localparam int PHASE_WAIT = 150;
  localparam int FIRST_WEIGHTS_WAIT = 47;
  localparam int COMMON_PHASE_WAIT = 71;
  localparam int SYMBOL_CYCLES_LIMIT = 8900;
  localparam int SYMBOL_CYCLES_LIMIT_AT_4_LANES = 6000;

  // every symbol of the case offered at full rate, each from the accepted last beat of the symbol
  // before to its own; the case must keep every data symbol clear of a wait for an IDFT buffer
  task automatic test_symbol_times();
    run_case_plain(1);
    $display("%s has no symbol before it and is left out", symbol_name(0));
    for (int index = 1; index < symbol_end.size(); index++) begin
      longint bound = CYCLES_PER_BEAT * symbol_beat_count[index];

      if (symbol_number[index] == 0)
        bound = bound + SLOT_TURN_WAIT;
      if (symbol_number[index] == 2)
        bound = bound + PHASE_WAIT + FIRST_WEIGHTS_WAIT;
      if (symbol_number[index] >= 2)
        bound = bound + COMMON_PHASE_WAIT;
      $display("%s: %0d cycles, bound %0d", symbol_name(index), symbol_time(index), bound);
      if (!symbol_full_rate[index])
        fail($sformatf("%s was not offered at full rate", symbol_name(index)));
      else if (symbol_time(index) > bound || symbol_time(index) > SYMBOL_CYCLES_LIMIT
               || symbol_time(index) * LANES > 4 * SYMBOL_CYCLES_LIMIT_AT_4_LANES)
        fail($sformatf("%s took %0d cycles, over its bound of %0d or the symbol's %0d (%0d at four lanes)",
                       symbol_name(index), symbol_time(index), bound, SYMBOL_CYCLES_LIMIT,
                       SYMBOL_CYCLES_LIMIT_AT_4_LANES));
    end
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  // random gaps and backpressure, and the result stream held at the first table until the capture
  // has waited 500 cycles
  task automatic test_stalls();
    cap_gap_percent = 20;
    cap_gap_longest = 12;
    res_stall_percent = 30;
    res_total = num_res;
    fork
      write_case_registers(0, 0, num_slots - 1);
      drive_capture(0, 0, num_cap);
      begin
        longint stalled = 0;

        wait (res_index > 0 && tables_sent == 0 && expected_kind(res_index) == 2'd2);
        res_hold = 1'b1;
        while (stalled < 500 && capture_running) begin
          @(core_sample);
          if (cap_tvalid && !cap_tready)
            stalled = stalled + 1;
        end
        $display("result stream held at the first emission table until the capture waited %0d cycles", stalled);
        res_hold = 1'b0;
      end
    join
    wait_results(res_total);
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  function automatic logic [31:0] table_value(input int entry, input int salt);
    return 32'((entry * 1657 + salt * 433 + 91) % 4096);
  endfunction

  task automatic check_reset_values(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_STATUS, '0, what);
    reg_expect(ADDR_IRQ_STATUS, '0, what);
    reg_expect(ADDR_MODE, '0, what);
    foreach (rw_registers[i])
      reg_expect(rw_registers[i].address, '0, what);
    reg_expect(ADDR_IDFT_AUX1, '0, what);
    for (int n = 0; n < 32; n++) begin
      reg_expect(ADDR_DMRS0_TABLE + 16'(n), '0, what);
      reg_expect(ADDR_DMRS1_TABLE + 16'(n), '0, what);
    end
  endtask

  task automatic check_register_file();
    logic [31:0] patterns [] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [31:0] value;

    check_reset_values("reset value");
    reg_expect(ADDR_ARM, '0, "reset value");

    // read-write fields, with unused bits reading zero
    foreach (patterns[p])
      foreach (rw_registers[i]) begin
        reg_write(rw_registers[i].address, patterns[p]);
        reg_expect(rw_registers[i].address, patterns[p] & rw_registers[i].mask, "read-back");
      end

    // IDFT_AUX1 is reserved: it may keep any bits written and must read zero after a zero
    foreach (patterns[p]) begin
      reg_write(ADDR_IDFT_AUX1, patterns[p]);
      reg_read(ADDR_IDFT_AUX1, value);
      if ((value & ~patterns[p]) != 0)
        fail($sformatf("IDFT_AUX1 reads %08h after %08h", value, patterns[p]));
    end

    // phase tables, each entry its own value
    for (int salt = 0; salt < 2; salt++) begin
      for (int n = 0; n < 32; n++) begin
        reg_write(ADDR_DMRS0_TABLE + 16'(n), table_value(n, salt) | 32'hFFFF_F000);
        reg_write(ADDR_DMRS1_TABLE + 16'(n), table_value(n + 32, salt));
      end
      for (int n = 0; n < 32; n++) begin
        reg_expect(ADDR_DMRS0_TABLE + 16'(n), table_value(n, salt), "phase table");
        reg_expect(ADDR_DMRS1_TABLE + 16'(n), table_value(n + 32, salt), "phase table");
      end
    end

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_MODE, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, '0, "STATUS after a write");
    reg_expect(ADDR_MODE, '0, "MODE after a write");
    reg_expect(ADDR_IRQ_STATUS, '0, "IRQ_STATUS after a write at idle");

    // ARM is set by a write of 1 alone and cleared only by a slot start or a core reset
    reg_write(ADDR_ARM, 32'hFFFF_FFFE);
    reg_expect(ADDR_ARM, '0, "ARM after a write of 0");
    reg_write(ADDR_ARM, 32'h1);
    reg_expect(ADDR_ARM, 32'h1, "ARM after a write of 1");
    reg_write(ADDR_ARM, '0);
    reg_expect(ADDR_ARM, 32'h1, "ARM after a write of 0 while armed");

    // unmapped addresses read zero and alias nothing
    foreach (rw_registers[i])
      reg_write(rw_registers[i].address, 32'(i * 32'h0101_0101 + 32'h0000_1001));
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], '0, "unmapped address");
    end
    foreach (rw_registers[i])
      reg_expect(rw_registers[i].address, 32'(i * 32'h0101_0101 + 32'h0000_1001) & rw_registers[i].mask,
                 "register after writes to unmapped addresses");
    for (int n = 0; n < 32; n++)
      reg_expect(ADDR_DMRS1_TABLE + 16'(n), table_value(n + 32, 1), "phase table after unmapped writes");

    foreach (rw_registers[i])
      reg_write(rw_registers[i].address, '0);
    reg_expect(ADDR_CTRL, '0, "CTRL cleared");
    irq_expect(1'b0, "rp_irq with nothing pending");
  endtask

  // the slot twice: writes during the first slot must not reach it, STATUS while the capture and
  // the result stream wait
  task automatic check_slot_context();
    logic [31:0] value;

    res_total = 2 * num_res;
    symbol_records_seen = 0;
    fork
      begin
        logic [31:0] saved [0:31];
        logic [31:0] enable_before;
        logic [31:0] irq_value;

        write_case_registers(0, 0, num_slots - 1);
        wait (slot_started >= num_slots - 1);

        // the start took the set: ARM reads 0 and SET_TAKEN is set, raises rp_irq and clears
        reg_expect(ADDR_ARM, '0, "ARM after the slot start that took the set");
        reg_read(ADDR_IRQ_STATUS, irq_value);
        if (irq_value[2] !== 1'b1)
          fail($sformatf("SET_TAKEN clear after a slot start (IRQ_STATUS %08h)", irq_value));
        reg_read(ADDR_IRQ_ENABLE, enable_before);
        reg_write(ADDR_IRQ_ENABLE, IRQ_SET_TAKEN);
        irq_expect(1'b1, "SET_TAKEN enabled");
        reg_write(ADDR_IRQ_STATUS, IRQ_SET_TAKEN);
        irq_expect(1'b0, "SET_TAKEN cleared");
        reg_read(ADDR_IRQ_STATUS, irq_value);
        if (irq_value[2] !== 1'b0)
          fail($sformatf("SET_TAKEN not cleared by a write of 1 (IRQ_STATUS %08h)", irq_value));
        reg_write(ADDR_IRQ_ENABLE, enable_before);

        foreach (rw_registers[i])
          if (rw_registers[i].address >= ADDR_CARRIER_RB) begin
            reg_read(rw_registers[i].address, saved[i]);
            reg_write(rw_registers[i].address, ~32'(i * 32'h0305_0709));
            reg_expect(rw_registers[i].address, ~32'(i * 32'h0305_0709) & rw_registers[i].mask,
                       "slot register written during a slot");
          end
        foreach (rw_registers[i])
          if (rw_registers[i].address >= ADDR_CARRIER_RB)
            reg_write(rw_registers[i].address, saved[i]);
        for (int slot = 0; slot < num_slots; slot++) begin
          if (slot > 0)
            wait (slot_started >= num_slots + slot - 1);
          write_slot_registers(slot);
          regs_done = num_slots + slot;
        end
      end
      begin
        drive_capture(0, 0, num_cap);
        cap_pause_after = (slot_first[num_slots - 1] + num_cap) / 2;
        res_hold_after_table = 1'b1;
        drive_capture(1, 0, num_cap);
      end
      begin
        wait (cap_paused);
        reg_read(ADDR_STATUS, value);
        if (value[0] !== 1'b1)
          fail($sformatf("STATUS %08h: capture busy is clear in the middle of a slot", value));
        cap_paused = 1'b0;
      end
      begin
        bit waiting;
        int sent;

        wait (res_hold);
        repeat (50)
          @(core_sample);
        waiting = res_tvalid;
        sent = tables_sent;
        reg_read(ADDR_STATUS, value);
        if (value[31:16] !== 16'(sent))
          fail($sformatf("STATUS %08h after %0d emission tables", value, sent));
        if (waiting && value[2] !== 1'b1)
          fail($sformatf("STATUS %08h: result busy is clear with a record waiting", value));
        res_hold_after_table = 1'b0;
        res_hold = 1'b0;
      end
    join
    wait_results(res_total);
  endtask

  task automatic test_registers();
    check_register_file();
    check_slot_context();
    finish_checks(2 * num_slots, IRQ_SLOTS_DONE);
  endtask

  // capture format errors, the interrupt and IRQ_STATUS write-one-to-clear
  task automatic expect_format_error(input string what);
    logic [31:0] value;

    repeat (20)
      @(core_sample);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("FORMAT_ERROR not set after %s (IRQ_STATUS %08h)", what, value));
    reg_write(ADDR_IRQ_STATUS, IRQ_FORMAT_ERROR);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b0)
      fail($sformatf("FORMAT_ERROR not cleared after %s (IRQ_STATUS %08h)", what, value));
  endtask

  task automatic send_stray_beat();
    bit accepted;

    offer_beat(stray_beat(), accepted);
    capture_idle(1);
  endtask

  // a stray beat at every offset around a write that clears FORMAT_ERROR; the bit must read as set
  // whenever the beat came after the write was acknowledged
  task automatic check_clear_against_set();
    logic [31:0] value;
    bit seen_set = 1'b0;
    int first_set = -1;

    for (int offset = 0; offset <= 60; offset += 2) begin
      longint accepted_cycle = 0;
      longint ack_cycle = 0;

      send_stray_beat();
      expect_format_error_only_set();
      fork
        begin
          reg_write(ADDR_IRQ_STATUS, IRQ_FORMAT_ERROR);
          ack_cycle = reg_ack_cycle;
        end
        begin
          wait (rp_req);
          while (core_cycle < reg_request_cycle + offset)
            @(core_sample);
          send_stray_beat();
          accepted_cycle = core_cycle;
        end
      join
      reg_read(ADDR_IRQ_STATUS, value);
      if (accepted_cycle > ack_cycle && value[1] !== 1'b1)
        fail($sformatf("FORMAT_ERROR lost: stray beat at cycle %0d, clear acknowledged at %0d",
                       accepted_cycle, ack_cycle));
      if (value[1] === 1'b1 && !seen_set) begin
        seen_set = 1'b1;
        first_set = offset;
      end
      reg_write(ADDR_IRQ_STATUS, IRQ_FORMAT_ERROR);
    end
    if (!seen_set)
      fail("FORMAT_ERROR never survived a clear");
    else
      $display("a stray beat %0d cycles after the clearing request is the first to leave FORMAT_ERROR set", first_set);
  endtask

  task automatic expect_format_error_only_set();
    logic [31:0] value;

    repeat (20)
      @(core_sample);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("FORMAT_ERROR not set by a stray beat (IRQ_STATUS %08h)", value));
  endtask

  task automatic test_format_errors();
    logic [31:0] value;
    int second_symbol = slot_first[0] + symbol_beats;

    // a stray beat before any slot, with the interrupt masked, then enabled; beats outside a slot
    // are taken only while a slot could start, so the slice is enabled and armed first
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_ARM, 32'h1);
    send_stray_beat();
    repeat (20)
      @(core_sample);
    reg_expect(ADDR_IRQ_STATUS, IRQ_FORMAT_ERROR, "stray beat before the first slot");
    irq_expect(1'b0, "FORMAT_ERROR masked");
    reg_write(ADDR_IRQ_ENABLE, IRQ_FORMAT_ERROR);
    irq_expect(1'b1, "FORMAT_ERROR enabled");
    reg_write(ADDR_IRQ_STATUS, IRQ_SLOT_DONE);
    reg_expect(ADDR_IRQ_STATUS, IRQ_FORMAT_ERROR, "clearing SLOT_DONE alone");
    irq_expect(1'b1, "FORMAT_ERROR after clearing SLOT_DONE");
    reg_write(ADDR_IRQ_STATUS, IRQ_FORMAT_ERROR);
    reg_expect(ADDR_IRQ_STATUS, '0, "clearing FORMAT_ERROR");
    irq_expect(1'b0, "FORMAT_ERROR cleared");

    check_clear_against_set();

    // the case with wrong flags in its first slot, which must change nothing but FORMAT_ERROR
    flag_override[1] = 2'b10;
    flag_override[second_symbol - 1] = 2'b00;
    flag_override[second_symbol + 1] = 2'b01;
    res_total = num_res;
    write_case_registers(0, 0, 0);
    reg_write(ADDR_IRQ_ENABLE, IRQ_SLOT_DONE | IRQ_FORMAT_ERROR);
    fork
      write_case_registers(0, 1, num_slots - 1);
    join_none

    drive_capture(0, 0, 2);
    expect_format_error("cap_tuser inside a slot");
    drive_capture(0, 2, second_symbol);
    expect_format_error("a missing cap_tlast");
    drive_capture(0, second_symbol, second_symbol + 2);
    expect_format_error("cap_tlast inside a symbol");
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS %08h: capture busy is clear in the middle of a slot", value));
    drive_capture(0, second_symbol + 2, num_cap);
    wait_results(res_total);
    reg_write(ADDR_ARM, 32'h1);
    send_stray_beat();
    expect_format_error("a stray beat after the slots");
    reg_expect(ADDR_ARM, 32'h1, "ARM after a stray beat");
    irq_expect(1'b1, "SLOT_DONE enabled");
    reg_write(ADDR_IRQ_STATUS, IRQ_SLOT_DONE);
    irq_expect(1'b0, "SLOT_DONE cleared");
    reg_write(ADDR_IRQ_ENABLE, '0);
    finish_checks(num_slots, IRQ_SET_TAKEN);
  endtask

  // core reset alone: the pin falls at a negedge; cap_tready and res_tvalid are checked from the
  // third clk_core edge after it falls to the fifth after it rises, since the core reset ends three
  // edges after the pin and the capture port opens two edges later
  longint core_reset_end = 0;

  task automatic core_reset_pulse(input int cycles, input string where);
    longint fall = core_cycle;
    longint rise;

    $display("core reset %s at core cycle %0d", where, core_cycle);
    rst_core_n = 1'b0;
    while (core_cycle < fall + cycles) begin
      @(core_sample);
      if (core_cycle >= fall + 3) begin
        core_reset_window = 1'b1;
        if (cap_tready !== 1'b0 || res_tvalid !== 1'b0)
          fail($sformatf("cap_tready %b res_tvalid %b during a core reset", cap_tready, res_tvalid));
      end
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    rise = core_cycle;
    core_reset_end = rise + 3;

    // the core starts over
    res_index = 0;
    tables_sent = 0;
    symbol_records_seen = 0;
    slot_started = -1;
    regs_done = -1;
    enable_requested = 1'b0;
    arm_requested = 1'b0;
    for (int slot = 0; slot < MAX_SLOTS; slot++)
      symbol_record_count[slot] = 0;

    while (core_cycle < rise + 5) begin
      @(core_sample);
      if (cap_tready !== 1'b0 || res_tvalid !== 1'b0)
        fail($sformatf("cap_tready %b res_tvalid %b within five cycles of a core reset", cap_tready, res_tvalid));
      @(negedge clk_core);
    end
    core_reset_window = 1'b0;
  endtask

  task automatic hold_beat(input logic [129:0] beat);
    @(negedge clk_core);
    {cap_tuser, cap_tlast, cap_tdata} = beat;
    cap_tvalid = 1'b1;
  endtask

  // a core reset with a beat held, then the case from its start: its first beat is offered from
  // inside the reset on, the registers are read from the first clk_reg cycle after it and then
  // written, the enable last
  task automatic reset_and_restart(input int cycles, input string where, input logic [129:0] held);
    hold_beat(held);
    first_offer_early = 1'b1;
    fork
      begin
        core_reset_pulse(cycles, where);
        res_total = num_res;
      end
      begin
        wait (rst_core_n == 1'b0);
        wait (rst_core_n == 1'b1);
        wait (core_cycle >= core_reset_end);
        reg_expect(ADDR_CTRL, '0, "CTRL after a core reset");
        reg_expect(ADDR_CARRIER_RB, '0, "CARRIER_RB after a core reset");
        reg_expect(ADDR_IRQ_ENABLE, '0, "IRQ_ENABLE after a core reset");
        reg_expect(ADDR_STATUS, '0, "STATUS after a core reset");
        reg_expect(ADDR_IRQ_STATUS, '0, "IRQ_STATUS after a core reset");
        reg_expect(ADDR_ARM, '0, "ARM after a core reset");
        write_case_registers(0, 0, num_slots - 1);
      end
      begin
        wait (core_reset_window);
        drive_capture(0, 0, num_cap);
      end
    join
    first_offer_early = 1'b0;
    wait_results(res_total);
  endtask

  task automatic test_core_reset();
    int midpoint = slot_first[0] + symbol_beats + symbol_beats / 2;
    int reset_delay = 200;

    void'($value$plusargs("reset_delay=%d", reset_delay));

    // in the second DMRS symbol of the first slot, with the IDFT idle and its clock gated; a read
    // raised during the reset is served after it
    res_total = num_res;
    write_slot_registers(0);
    regs_done = 0;
    drive_capture(0, 0, midpoint);
    reg_expect(ADDR_STATUS, 32'h0000_0001, "STATUS in the DMRS symbols of the first slot");
    reg_write(ADDR_ARM, 32'h1);
    reg_expect(ADDR_ARM, 32'h1, "ARM written during a slot");
    fork
      reset_and_restart(40, "in the DMRS symbols", cap_mem[midpoint]);
      begin
        wait (rst_core_n == 1'b0);
        repeat (4)
          @(core_sample);
        reg_expect(ADDR_ID, ID_VALUE, "read raised during a core reset");
      end
    join
    repeat (2000)
      @(core_sample);
    reg_expect(ADDR_STATUS, {16'(num_slots), 16'h0000}, "STATUS after the slots that follow a core reset");

    // the first slot again, reset a while after its first symbol record, in a transform; in a
    // transform-bound slot a delay longer than the symbol period less the unload also cuts an unload
    res_total = 2 * num_res;
    symbol_records_seen = 0;
    fork
      begin
        write_slot_registers(0);
        regs_done = num_slots;
      end
      drive_capture(1, 0, slot_first[1]);
      begin
        logic [31:0] value;

        wait (symbol_records_seen >= 1);
        fork
          repeat (reset_delay)
            @(core_sample);
          reg_read(ADDR_STATUS, value);
        join
        if (value[1] !== 1'b1)
          fail($sformatf("STATUS %08h: IDFT busy is clear where the reset was meant to cut a transform", value));
        cap_abort = 1'b1;
        wait (!capture_running);
        cap_abort = 1'b0;
        reset_and_restart(20, "during a transform and an unload", cap_mem[slot_first[1] - 1]);
      end
    join
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  // one write with the core reset pin falling at a given time after its request and held low for five
  // core cycles, then the read after the reset has ended
  task automatic write_against_reset(input logic [15:0] address, input logic [31:0] value, input realtime offset,
                                     output logic [31:0] read_back);
    logic [31:0] ignored;
    bit completed;
    longint rise;

    reg_write(address, '0);
    reg_lock();
    fork
      reg_transfer(1'b1, address, value, 0, ignored, completed);
      begin
        wait (rp_req);
        #(offset);
        rst_core_n = 1'b0;
        #(5 * core_period);
        rst_core_n = 1'b1;
      end
    join
    reg_busy = 1'b0;
    rise = core_cycle;
    while (core_cycle < rise + 4)
      @(core_sample);
    reg_read(address, read_back);
  endtask

  // the reset falls at every quarter core cycle from the request to the host's sample of rp_ack, the
  // clk_reg edge after the one at which rp_ack rises; the write must stand for every fall before that
  // sample. clk_reg runs at exactly ten core cycles, so every transfer has the phase of the first
  task automatic test_reset_write();
    logic [15:0] addresses [2] = '{16'h0015, ADDR_IRQ_ENABLE};
    string names [2] = '{"GAIN", "IRQ_ENABLE"};
    realtime step = core_period / 4.0;

    foreach (addresses[r]) begin
      logic [31:0] value;
      realtime sample;
      int points = 0;
      int lost = 0;
      realtime first_lost = 0;
      realtime last_lost = 0;
      bit at_sample = 1'b0;

      // the handshake without a reset
      reg_write(addresses[r], '0);
      reg_write(addresses[r], 32'h5);
      sample = $rtoi((ack_rise_time + reg_period - reg_request_time) * 1000.0 + 0.5) / 1000.0;
      reg_expect(addresses[r], 32'h5, {names[r], " without a reset"});

      for (int n = 0; n * step <= sample; n++) begin
        write_against_reset(addresses[r], 32'h5, n * step, value);
        if (value !== 32'h5 && value !== 32'h0)
          fail($sformatf("%s reads %08h after a write of 5 and a core reset", names[r], value));
        if (n * step < sample) begin
          points = points + 1;
          if (value !== 32'h5) begin
            if (lost == 0)
              first_lost = n * step;
            last_lost = n * step;
            lost = lost + 1;
          end
        end else begin
          at_sample = value === 32'h5;
        end
      end
      $display("%s: host samples rp_ack %0.2f ns after the request, the write stands after %0d of %0d core resets before it, and %0s after one at it",
               names[r], sample, points - lost, points, at_sample ? "also" : "not");
      if (lost > 0)
        fail($sformatf("%s write lost by %0d core resets falling %0.2f to %0.2f ns after the request",
                       names[r], lost, first_lost, last_lost));
    end
  endtask

  // register port reset alone, with the core's slots running on
  task automatic test_reg_reset();
    logic [31:0] value;

    res_total = num_res;
    reg_reset_slot = num_slots > 1 ? 1 : -1;
    fork
      write_case_registers(0, 0, num_slots - 1);
      drive_capture(0, 0, num_cap);
      begin
        wait (slot_started >= 0 && regs_done >= 0);
        reg_access_with_reset(1'b1, ADDR_IRQ_ENABLE, IRQ_SLOT_DONE, 1, value);
        reg_access_with_reset(1'b0, ADDR_IRQ_ENABLE, '0, 2, value);
        if (value !== IRQ_SLOT_DONE)
          fail($sformatf("IRQ_ENABLE reads %08h after a register port reset", value));
      end
    join
    wait_results(res_total);
    irq_expect(1'b1, "SLOT_DONE before a register port reset");
    reg_access_with_reset(1'b0, ADDR_IRQ_STATUS, '0, 3, value);
    if (value !== IRQ_SLOTS_DONE)
      fail($sformatf("IRQ_STATUS reads %08h after a register port reset", value));
    irq_expect(1'b1, "SLOT_DONE after a register port reset");
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  // software's loop: poll IRQ_STATUS for the start that took slot's set, clear SET_TAKEN, and
  // expect ARM to read 0 before the next set is written
  task automatic wait_set_taken(input int slot);
    logic [31:0] value;
    longint start = core_cycle;

    forever begin
      reg_read(ADDR_IRQ_STATUS, value);
      if (value[2] === 1'b1)
        break;
      if (core_cycle - start > POLL_TIMEOUT)
        finish_fail($sformatf("SET_TAKEN not set for slot %0d", slot));
    end
    if (slot_started < slot)
      fail($sformatf("SET_TAKEN set before the first beat of slot %0d was accepted", slot));
    reg_write(ADDR_IRQ_STATUS, IRQ_SET_TAKEN);
    reg_expect(ADDR_ARM, '0, "ARM after SET_TAKEN");
  endtask

  // every first beat is offered as soon as the slot before has ended; odd slots' sets are written
  // slowly and only half before their first beat waits, even slots' sets at once after SET_TAKEN,
  // while the slot before still runs
  task automatic test_arming();
    int write_gap = 200;
    int arm_latency_limit = 200;
    longint arm_request [int];
    longint arm_ack [int];
    int slow_slots = 0;

    res_total = num_res;
    offer_early = 1'b1;
    fork
      for (int slot = 0; slot < num_slots; slot++) begin
        logic [31:0] value;
        bit slow = slot % 2 == 1;
        int total = 0;
        int written = 0;

        if (slot > 0)
          wait_set_taken(slot - 1);
        for (int i = 0; i < num_regs; i++)
          if (int'(regs_mem[i][63:56]) == slot)
            total = total + 1;
        for (int pass = 0; pass < 2; pass++)
          for (int i = 0; i < num_regs; i++)
            if (int'(regs_mem[i][63:56]) == slot && ((regs_mem[i][47:32] == ADDR_CTRL) == (pass == 1))) begin
              if (slow && written == total / 2) begin
                longint start = core_cycle;

                while (!(cap_tvalid && cap_tuser && !cap_tready)) begin
                  @(core_sample);
                  if (core_cycle - start > POLL_TIMEOUT)
                    finish_fail($sformatf("the first beat of slot %0d is never offered", slot));
                end
              end
              reg_write(regs_mem[i][47:32], regs_mem[i][31:0]);
              written = written + 1;
              if (slow)
                repeat (write_gap)
                  @(core_sample);
            end

        if (slow) begin
          @(core_sample);
          if (!(cap_tvalid && cap_tuser && !cap_tready) || slot_started >= slot)
            fail($sformatf("the first beat of slot %0d was not waiting while its set was written", slot));
          reg_read(ADDR_IRQ_STATUS, value);
          if (value[2] !== 1'b0)
            fail($sformatf("SET_TAKEN set while the first beat of slot %0d waits for ARM (IRQ_STATUS %08h)",
                           slot, value));
          slow_slots = slow_slots + 1;
        end
        reg_write(ADDR_ARM, 32'h1);
        arm_request[slot] = arm_request_cycle;
        arm_ack[slot] = arm_ack_cycle;
        regs_done = slot;
      end
      drive_capture(0, 0, num_cap);
    join
    wait_results(res_total);

    if (slow_slots == 0)
      fail("no slot was written slowly");
    for (int slot = 1; slot < num_slots; slot += 2) begin
      longint held = start_accepted[slot] - start_offered[slot];
      longint latency = start_accepted[slot] - arm_ack[slot];

      $display("slot %0d: first beat held %0d cycles, taken %0d cycles after ARM was acknowledged",
               slot, held, latency);
      if (start_accepted[slot] <= arm_request[slot])
        fail($sformatf("slot %0d started before its ARM write was requested", slot));
      if (latency > arm_latency_limit)
        fail($sformatf("slot %0d started %0d cycles after its ARM write", slot, latency));
    end
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  // the result stream stops for 2,000 cycles at or near each slot's emission table: before its
  // slot record, at its first beat, in its middle and at its last beat, in turn; the next slot's
  // capture, which adds into the other table, must feel the stall
  task automatic test_table_stall();
    int hold_cycles = 2000;
    int table_first [int];
    int table_beats = 0;
    longint next_slot_waits = 0;
    longint first_beat_waits = 0;

    for (int i = 0; i < num_res; i++)
      if (res_mem[i][130:129] == 2'd2) begin
        if (!table_first.exists(res_slot[i]))
          table_first[res_slot[i]] = i;
        if (res_slot[i] == 0)
          table_beats = table_beats + 1;
      end
    if (table_first.size() != num_slots || table_beats < 4)
      finish_fail("case has no emission table to stall");

    res_total = num_res;
    fork
      write_case_registers(0, 0, num_slots - 1);
      drive_capture(0, 0, num_cap);
      for (int slot = 0; slot < num_slots; slot++) begin
        int offsets [4] = '{-2, 0, table_beats / 2, table_beats - 1};
        int target = table_first[slot] + offsets[slot % 4];
        longint hold_start;

        while (res_index < target || !res_tvalid)
          @(core_sample);
        res_hold_cycles = hold_cycles;
        hold_start = core_cycle;
        $display("slot %0d: result stream held from table beat %0d, %0d cycles after the data symbol was loaded",
                 slot, offsets[slot % 4], hold_start - slot_end[slot]);
        while (core_cycle < hold_start + hold_cycles) begin
          @(core_sample);
          if (cap_tvalid && !cap_tready && slot_started == slot + 1)
            next_slot_waits = next_slot_waits + 1;
          if (cap_tvalid && cap_tuser && !cap_tready)
            first_beat_waits = first_beat_waits + 1;
        end
      end
    join
    wait_results(res_total);
    $display("capture held %0d cycles inside the next slot and %0d cycles at a first beat by the stalls",
             next_slot_waits, first_beat_waits);
    if (next_slot_waits == 0)
      fail("no stall reached the capture of the next slot");
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  // each set, phase tables included, is written right after SET_TAKEN, and must be complete
  // before the running slot's second DMRS symbol ends
  task automatic test_table_swap();
    longint set_done [int];

    for (int slot = 1; slot < num_slots; slot++) begin
      bit tables_written [2] = '{1'b0, 1'b0};

      for (int i = 0; i < num_regs; i++)
        if (int'(regs_mem[i][63:56]) == slot)
          for (int d = 0; d < 2; d++)
            if (regs_mem[i][47:32] >= ADDR_DMRS0_TABLE + 16'(32 * d) && regs_mem[i][47:32] < ADDR_DMRS0_TABLE + 16'(32 * d + 32))
              tables_written[d] = 1'b1;
      if (!tables_written[0] || !tables_written[1])
        finish_fail($sformatf("case gives slot %0d no new phase table for each DMRS symbol", slot));
    end

    res_total = num_res;
    fork
      for (int slot = 0; slot < num_slots; slot++) begin
        if (slot > 0)
          wait_set_taken(slot - 1);
        write_slot_registers(slot);
        set_done[slot] = core_cycle;
        regs_done = slot;
      end
      drive_capture(0, 0, num_cap);
    join
    wait_results(res_total);

    for (int slot = 1; slot < num_slots; slot++) begin
      $display("slot %0d: set written %0d cycles after slot %0d started, its second DMRS symbol ended at %0d",
               slot, set_done[slot] - start_accepted[slot - 1], slot - 1,
               dmrs_end[slot - 1] - start_accepted[slot - 1]);
      if (set_done[slot] >= dmrs_end[slot - 1])
        fail($sformatf("the set of slot %0d was written after the DMRS symbols of slot %0d", slot, slot - 1));
    end
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  // each set is written as soon as SET_TAKEN shows that the slot before has started. The run fails
  // unless every set is complete before the slot before unloads its first symbol and every slot
  // starts before the slot before unloads its last, because only then is each symbol decided after
  // the next set has changed the registers, and the last also after the next slot start
  task automatic test_back_to_back();
    longint set_done [int];

    res_total = num_res;
    fork
      for (int slot = 0; slot < num_slots; slot++) begin
        if (slot > 0)
          wait_set_taken(slot - 1);
        write_slot_registers(slot);
        set_done[slot] = core_cycle;
        regs_done = slot;
      end
      drive_capture(0, 0, num_cap);
    join
    wait_results(res_total);

    for (int slot = 1; slot < num_slots; slot++) begin
      int previous = slot - 1;
      int size = symbol_record_size[previous];
      int count = symbol_record_count[previous] < 16 ? symbol_record_count[previous] : 16;
      longint first_unload;
      longint last_unload;

      if (count == 0) begin
        fail($sformatf("slot %0d has no symbol record", previous));
        continue;
      end
      first_unload = symbol_record_cycle[previous][0] - size;
      last_unload = symbol_record_cycle[previous][count - 1] - size;
      $display("slot %0d: set complete %0d cycles and slot started %0d cycles before slot %0d unloaded its first and last symbols",
               slot, first_unload - set_done[slot], last_unload - start_accepted[slot], previous);
      if (set_done[slot] >= first_unload)
        fail($sformatf("the set of slot %0d was complete only after slot %0d began to unload", slot, previous));
      if (start_accepted[slot] >= last_unload)
        fail($sformatf("slot %0d started after slot %0d began to unload its last symbol", slot, previous));
    end
    finish_checks(num_slots, IRQ_SLOTS_DONE);
  endtask

  // watchdog
  longint run_limit = 0;
  longint quiet_limit = 60000;

  always @(posedge clk_core)
    if (run_limit > 0 && core_cycle[9:0] == 10'd0
        && (core_cycle > run_limit || (armed && core_cycle - last_progress > quiet_limit && !res_hold))) begin
      $display("result beat %0d of %0d, slot %0d started, registers of slot %0d written, capture valid %b ready %b",
               res_index, res_total, slot_started, regs_done, cap_tvalid, cap_tready);
      if (core_cycle > run_limit)
        finish_fail($sformatf("time-out after %0d cycles", core_cycle));
      finish_fail($sformatf("no beat or register transfer for %0d cycles", quiet_limit));
    end

  // the design's assertions are judged only once the power-on reset has acted, because the reset
  // synchronizers start from random values and may leave the core out of reset on random state for
  // its first edges
  initial begin : main
    $assertoff;
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      symbol_record_count[slot] = 0;
      symbol_record_size[slot] = 0;
    end
    if (!$value$plusargs("test=%s", test_name) || !$value$plusargs("case=%s", case_name))
      finish_fail("+test and +case are needed");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("records=%s", records));
    void'($urandom(seed));
    if (test_name == "reset_write")
      reg_period = 10.0;
    $display("run test=%s case=%s seed=%0d records=%s, clk_core %0.3f ns, clk_reg %0.3f ns",
             test_name, case_name, seed, records, core_period, reg_period);
    load_case(case_name);
    if ($value$plusargs("then=%s", next_case))
      load_case(next_case);
    run_limit = 300000 + 40 * longint'(num_cap) + 2000 * longint'(num_res);

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "case": test_case();
      "stalls": test_stalls();
      "registers": test_registers();
      "format_errors": test_format_errors();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "arming": test_arming();
      "table_stall": test_table_stall();
      "table_swap": test_table_swap();
      "back_to_back": test_back_to_back();
      "symbol_times": test_symbol_times();
      "reset_write": test_reset_write();
      default: finish_fail({"unknown test ", test_name});
    endcase

    if (errors > 0)
      finish_fail("errors above");
    $display("%0d result beats checked at core cycle %0d", res_index, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

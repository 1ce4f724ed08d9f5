`timescale 1ns/1ps

module reset_4state_tb;

  reg          clk_core = 1'b0;
  reg          clk_reg = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          rst_reg_n = 1'b0;
  reg  [127:0] cap_tdata = 128'h0;
  reg          cap_tvalid = 1'b0;
  reg          cap_tlast = 1'b0;
  reg          cap_tuser = 1'b0;
  wire         cap_tready;
  wire [127:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  wire [1:0]   res_tuser;
  reg          res_tready = 1'b1;
  reg          rp_req = 1'b0;
  reg          rp_we = 1'b0;
  reg  [15:0]  rp_addr = 16'h0;
  reg  [31:0]  rp_wdata = 32'h0;
  wire [31:0]  rp_rdata;
  wire         rp_ack;
  wire         rp_irq;
  wire [15:0]  scan_out;

  evm_slice dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0),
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

  always #0.5 clk_core = !clk_core;

  initial begin
    #3.217;
    forever #5.0185 clk_reg = !clk_reg;
  end

  // clock-gate models count themselves and their unknown enables on this event
  event check_gates;
  integer gates = 0;
  integer gates_checked = 0;
  integer unknown_enables = 0;
  integer errors = 0;
  integer checks = 0;
  integer results = 0;

  always @(posedge clk_core)
    if (res_tvalid === 1'b1 && res_tready)
      results = results + 1;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic stop(input string message);
    $display("ERROR at %0t: %s", $time, message);
    $display("RESET 4-STATE FAIL: %s", message);
    $finish;
  endtask

  task automatic check_core(input string what);
    integer count_before;

    checks = checks + 1;
    if (^{cap_tready, res_tvalid, res_tlast, res_tuser} === 1'bx)
      fail($sformatf("%s: cap_tready %b res_tvalid %b res_tlast %b res_tuser %b",
                     what, cap_tready, res_tvalid, res_tlast, res_tuser));
    count_before = gates_checked;
    unknown_enables = 0;
    ->check_gates;
    #0.01;
    if (gates_checked - count_before != gates)
      fail($sformatf("%s: %0d of %0d clock gates answered", what, gates_checked - count_before, gates));
    if (unknown_enables != 0)
      fail($sformatf("%s: %0d clock-gate enables unknown", what, unknown_enables));
  endtask

  task automatic check_reg(input string what);
    checks = checks + 1;
    if (^{rp_ack, rp_irq} === 1'bx)
      fail($sformatf("%s: rp_ack %b rp_irq %b", what, rp_ack, rp_irq));
  endtask

  // in the reset once it has acted, and in each of the first 40 cycles after it
  task automatic core_reset(input integer cycles, input string what);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles)
      @(negedge clk_core);
    check_core({what, ", core reset asserted"});
    rst_core_n = 1'b1;
    for (int cycle = 1; cycle <= 40; cycle++) begin
      @(negedge clk_core);
      if (cycle >= 3)
        check_core($sformatf("%s, cycle %0d after the core reset", what, cycle));
    end
  endtask

  task automatic reg_reset(input integer cycles, input string what);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (cycles)
      @(negedge clk_reg);
    check_reg({what, ", register port reset asserted"});
    rp_req = 1'b0;
    rst_reg_n = 1'b1;
    for (int cycle = 1; cycle <= 6; cycle++) begin
      @(negedge clk_reg);
      if (cycle >= 3)
        check_reg($sformatf("%s, cycle %0d after the register port reset", what, cycle));
    end
  endtask

  // traffic from the short case
  reg [31:0]  count_mem [0:2];
  reg [63:0]  regs_mem [0:255];
  reg [129:0] cap_mem [0:1023];

  task automatic reg_write(input [15:0] address, input [31:0] data);
    integer waited;

    @(negedge clk_reg);
    rp_we = 1'b1;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    waited = 0;
    while (rp_ack !== 1'b1 && waited < 100) begin
      @(negedge clk_reg);
      waited = waited + 1;
    end
    rp_req = 1'b0;
    while (rp_ack !== 1'b0 && waited < 200) begin
      @(negedge clk_reg);
      waited = waited + 1;
    end
    if (waited >= 100)
      stop($sformatf("register write to 0x%04h not acknowledged", address));
  endtask

  // the slot's registers without the phase tables, the enable and then ARM last
  task automatic program_slot();
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < count_mem[0]; i++)
        if (regs_mem[i][47:32] < 16'h0040 && ((regs_mem[i][47:32] == 16'h0001) == (pass == 1)))
          reg_write(regs_mem[i][47:32], regs_mem[i][31:0]);
    reg_write(16'h0005, 32'h1);
  endtask

  task automatic send_beats(input integer first, input integer last);
    integer waited;

    for (int i = first; i < last; i++) begin
      @(negedge clk_core);
      {cap_tuser, cap_tlast, cap_tdata} = cap_mem[i];
      cap_tvalid = 1'b1;
      waited = 0;
      @(posedge clk_core);
      while (cap_tready !== 1'b1 && waited < 20000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (waited >= 20000)
        stop($sformatf("capture beat %0d not accepted", i));
    end
    @(negedge clk_core);
    cap_tvalid = 1'b0;
  endtask

  initial begin
    integer symbol;

    if (!$value$plusargs("gates=%d", gates) || gates == 0) begin
      $display("RESET 4-STATE FAIL: +gates is needed");
      $finish;
    end
    $readmemh("tests/cases/short/count.hex", count_mem);
    $readmemh("tests/cases/short/regs.hex", regs_mem, 0, count_mem[0] - 1);
    $readmemh("tests/cases/short/cap.hex", cap_mem, 0, count_mem[1] - 1);
    for (symbol = 0; !cap_mem[symbol][128]; symbol++);
    symbol = symbol + 1;

    // power-up, both resets
    repeat (16)
      @(negedge clk_reg);
    check_core("power-up, both resets asserted");
    check_reg("power-up, both resets asserted");
    rst_reg_n = 1'b1;
    fork
      core_reset(1, "power-up");
      begin
        repeat (6)
          @(negedge clk_reg);
        check_reg("power-up, after the register port reset");
      end
    join

    // core alone in the first data symbol, with the front end and the IDFT running
    program_slot();
    send_beats(0, 2 * symbol + symbol / 2);
    core_reset(20, "core alone in mid-slot");

    // register port alone in the middle of a write, with the slot running
    program_slot();
    fork
      send_beats(0, count_mem[1]);
      begin
        @(negedge clk_reg);
        rp_we = 1'b1;
        rp_addr = 16'h0004;
        rp_wdata = 32'h3;
        rp_req = 1'b1;
        repeat (2)
          @(negedge clk_reg);
        reg_reset(8, "register port alone in mid-write");
        reg_write(16'h0004, 32'h3);
      end
    join

    // core alone with every unit idle and its clock gated
    fork : slot_end
      wait (results >= count_mem[2]);
      begin
        repeat (50000)
          @(negedge clk_core);
        stop("the slot's results did not come out");
      end
    join_any
    disable slot_end;
    repeat (500)
      @(negedge clk_core);
    core_reset(20, "core alone while idle");

    // both in mid-slot
    program_slot();
    send_beats(0, 2 * symbol + symbol / 2);
    fork
      core_reset(20, "both in mid-slot");
      reg_reset(4, "both in mid-slot");
    join

    $display("%0d checks of %0d clock gates and the control outputs", checks, gates);
    if (errors != 0)
      $display("RESET 4-STATE FAIL: %0d errors", errors);
    else
      $display("RESET 4-STATE PASS");
    $finish;
  end

  initial begin
    #100000;
    stop("time-out");
  end

endmodule

`timescale 1ps/1ps

module regs_tb;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_FLAT = 2;
  localparam int OP_TABLE = 3;
  localparam int OP_RESET = 4;
  localparam int OP_EVENT = 5;
  localparam int OP_STATUS = 6;
  localparam int OP_HELD = 7;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              acc_valid = 1'b0;
  logic              acc_we = 1'b0;
  logic [15:0]       acc_addr = '0;
  logic [31:0]       acc_wdata = '0;
  logic [31:0]       acc_rdata;
  logic              reg_enable;
  logic [8:0]        reg_carrier_rb;
  logic [8:0]        reg_rb_start;
  logic [8:0]        reg_rb_num;
  logic [3:0]        reg_l1;
  logic [3:0]        reg_l2;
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
  logic              table_sel = 1'b0;
  logic [4:0]        table_index = '0;
  logic [11:0]       table_phase;
  logic              slot_start = 1'b0;
  logic              evt_slot_done = 1'b0;
  logic              evt_format_error = 1'b0;
  logic [2:0]        busy = '0;
  logic              irq;

  logic [319:0]      flat;
  int                errors = 0;
  int                checks = 0;

  always #500 clk = ~clk;

  regs u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .st_capture_busy     (busy[0]),
    .st_idft_busy        (busy[1]),
    .st_result_busy      (busy[2]),
    .irq                 (irq)
  );

  assign flat = 320'({reg_enable, reg_carrier_rb, reg_rb_start, reg_rb_num, reg_l1, reg_l2, reg_comb,
                      reg_data_pos, reg_gap_recip, reg_gain, reg_idft_radix, reg_idft_passes, reg_idft_shift,
                      reg_mod, reg_idft_aux, reg_dmrs_q, reg_dmrs_nzc, reg_dmrs_table_mode, reg_dmrs_recip,
                      reg_dmrs_cs, irq});

  task automatic check(input string what, input logic [319:0] got, input logic [319:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("regs: mismatch %s: got %h expected %h", what, got, expected);
      end
    end
  endtask

  initial begin
    int fd;
    int op;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] aux;
    logic [319:0] expected;
    int count = 0;

    fd = $fopen("regs_ops.hex", "r");
    if (fd == 0) begin
      $display("regs: cannot open regs_ops.hex");
      $finish;
    end

    repeat (3) @(posedge clk);
    #100 rst_n = 1'b1;

    while ($fscanf(fd, "%h %h %h %h %h\n", op, address, data, aux, expected) == 5) begin
      count++;
      @(negedge clk);
      case (op)
        OP_WRITE: begin
          acc_valid = 1'b1;
          acc_we = 1'b1;
          acc_addr = address;
          acc_wdata = data;
          evt_slot_done = aux[0];
          evt_format_error = aux[1];
          slot_start = aux[2];
          @(negedge clk);
          acc_valid = 1'b0;
          acc_we = 1'b0;
          acc_addr = $urandom();
          acc_wdata = $urandom();
          evt_slot_done = 1'b0;
          evt_format_error = 1'b0;
          slot_start = 1'b0;
        end
        OP_READ: begin
          acc_valid = 1'b1;
          acc_we = 1'b0;
          acc_addr = address;
          acc_wdata = $urandom();
          @(negedge clk);
          acc_valid = 1'b0;
          acc_addr = $urandom();
          check($sformatf("read %h", address), 320'(acc_rdata), expected);
        end
        OP_HELD: begin
          check("held read data", 320'(acc_rdata), expected);
        end
        OP_FLAT: begin
          repeat (2) @(negedge clk);
          check("register outputs", flat, expected);
        end
        OP_TABLE: begin
          table_sel = address[0];
          table_index = data[4:0];
          #10 check($sformatf("slot table %0d entry %0d", address[0], data[4:0]), 320'(table_phase), expected);
        end
        OP_RESET: begin
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
        OP_EVENT: begin
          evt_slot_done = aux[0];
          evt_format_error = aux[1];
          slot_start = aux[2];
          @(negedge clk);
          evt_slot_done = 1'b0;
          evt_format_error = 1'b0;
          slot_start = 1'b0;
        end
        OP_STATUS: begin
          busy = data[2:0];
        end
        default: begin
          errors++;
          $display("regs: unknown operation %0d", op);
        end
      endcase
    end
    $fclose(fd);

    if (count < 100) begin
      errors++;
      $display("regs: only %0d operations read", count);
    end
    $display("regs: %0d operations, %0d checks, %0d errors", count, checks, errors);
    $finish;
  end

endmodule

module regs (
  input  logic              clk,
  input  logic              rst_n,

  // access from the register port
  input  logic              acc_valid,
  input  logic              acc_we,
  input  logic [15:0]       acc_addr,
  input  logic [31:0]       acc_wdata,
  output logic [31:0]       acc_rdata,

  // register values; reg_enable is ENABLE while the slot set is armed
  output logic              reg_enable,
  output logic [8:0]        reg_carrier_rb,
  output logic [8:0]        reg_rb_start,
  output logic [8:0]        reg_rb_num,
  output logic [3:0]        reg_l1,
  output logic [3:0]        reg_l2,
  output logic              reg_comb,
  output logic [13:0]       reg_data_pos,
  output logic [16:0]       reg_gap_recip,
  output logic [15:0]       reg_gain,
  output logic [15:0]       reg_idft_radix,
  output logic [3:0]        reg_idft_passes,
  output logic [15:0]       reg_idft_shift,
  output logic [1:0]        reg_mod,
  output logic [63:0]       reg_idft_aux,
  output logic [1:0][10:0]  reg_dmrs_q,
  output logic [1:0][10:0]  reg_dmrs_nzc,
  output logic [1:0]        reg_dmrs_table_mode,
  output logic [1:0][22:0]  reg_dmrs_recip,
  output logic [1:0][15:0]  reg_dmrs_cs,

  // phase tables for the dmrs generator
  input  logic              table_sel,
  input  logic [4:0]        table_index,
  output logic [11:0]       table_phase,

  // events and status
  input  logic              slot_start,
  input  logic              evt_slot_done,
  input  logic              evt_format_error,
  input  logic              st_capture_busy,
  input  logic              st_idft_busy,
  input  logic              st_result_busy,
  output logic              irq
);

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0004;
  localparam logic [15:0] ADDR_ARM         = 16'h0005;
  localparam logic [15:0] ADDR_CARRIER_RB  = 16'h0010;
  localparam logic [15:0] ADDR_ALLOC       = 16'h0011;
  localparam logic [15:0] ADDR_SYMBOLS     = 16'h0012;
  localparam logic [15:0] ADDR_DATA_POS    = 16'h0013;
  localparam logic [15:0] ADDR_GAP_RECIP   = 16'h0014;
  localparam logic [15:0] ADDR_GAIN        = 16'h0015;
  localparam logic [15:0] ADDR_IDFT_RADIX  = 16'h0016;
  localparam logic [15:0] ADDR_IDFT_SHIFT  = 16'h0017;
  localparam logic [15:0] ADDR_MOD         = 16'h0018;
  localparam logic [15:0] ADDR_MODE        = 16'h0019;
  localparam logic [15:0] ADDR_IDFT_AUX0   = 16'h001E;
  localparam logic [15:0] ADDR_IDFT_AUX1   = 16'h001F;
  localparam logic [15:0] ADDR_DMRS0_ZC    = 16'h0020;
  localparam logic [15:0] ADDR_DMRS0_RECIP = 16'h0021;
  localparam logic [15:0] ADDR_DMRS0_CS    = 16'h0022;
  localparam logic [15:0] ADDR_DMRS1_ZC    = 16'h0024;
  localparam logic [15:0] ADDR_DMRS1_RECIP = 16'h0025;
  localparam logic [15:0] ADDR_DMRS1_CS    = 16'h0026;

  localparam logic [31:0] ID_VALUE = 32'h4C45_5631;

  logic              write;
  logic              table_write;
  logic              enable;
  logic              enable_next;
  logic              armed;
  logic              armed_next;
  logic [2:0]        irq_status;
  logic [2:0]        irq_enable;
  logic [2:0]        irq_clear;
  logic [15:0]       slots_completed;
  logic [11:0]       phase_table [2][32];
  logic [11:0]       slot_table [2][32];
  logic [31:0]       read_value;
  logic [11:0]       table_read;

  assign write = acc_valid & acc_we;
  assign table_write = write & (acc_addr[15:6] == 10'd1);

  // control and interrupt registers
  assign irq_clear = (write && acc_addr == ADDR_IRQ_STATUS) ? acc_wdata[2:0] : 3'b000;
  assign enable_next = (write && acc_addr == ADDR_CTRL) ? acc_wdata[0] : enable;

  // a write of 1 in the cycle of the slot start is lost, as it belongs to the set being taken
  always_comb begin
    armed_next = armed;
    if (slot_start) begin
      armed_next = 1'b0;
    end else if (write && acc_addr == ADDR_ARM && acc_wdata[0]) begin
      armed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      armed <= 1'b0;
      reg_enable <= 1'b0;
      irq_enable <= '0;
      irq_status <= '0;
      slots_completed <= '0;
      irq <= 1'b0;
    end else begin
      enable <= enable_next;
      armed <= armed_next;
      reg_enable <= enable_next & armed_next;
      if (write && acc_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= acc_wdata[2:0];
      end
      // an event in the cycle of a clearing write keeps its bit set
      irq_status <= (irq_status & ~irq_clear) | {slot_start, evt_format_error, evt_slot_done};
      if (evt_slot_done) begin
        slots_completed <= slots_completed + 16'd1;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // slot registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_carrier_rb <= '0;
      reg_rb_start <= '0;
      reg_rb_num <= '0;
      reg_l1 <= '0;
      reg_l2 <= '0;
      reg_comb <= 1'b0;
      reg_data_pos <= '0;
      reg_gap_recip <= '0;
      reg_gain <= '0;
      reg_idft_radix <= '0;
      reg_idft_passes <= '0;
      reg_idft_shift <= '0;
      reg_mod <= '0;
      reg_idft_aux <= '0;
      reg_dmrs_q <= '0;
      reg_dmrs_nzc <= '0;
      reg_dmrs_table_mode <= '0;
      reg_dmrs_recip <= '0;
      reg_dmrs_cs <= '0;
    end else if (write) begin
      case (acc_addr)
        ADDR_CARRIER_RB: begin
          reg_carrier_rb <= acc_wdata[8:0];
        end
        ADDR_ALLOC: begin
          reg_rb_start <= acc_wdata[8:0];
          reg_rb_num <= acc_wdata[24:16];
        end
        ADDR_SYMBOLS: begin
          reg_l1 <= acc_wdata[3:0];
          reg_l2 <= acc_wdata[7:4];
          reg_comb <= acc_wdata[8];
        end
        ADDR_DATA_POS: begin
          reg_data_pos <= acc_wdata[13:0];
        end
        ADDR_GAP_RECIP: begin
          reg_gap_recip <= acc_wdata[16:0];
        end
        ADDR_GAIN: begin
          reg_gain <= acc_wdata[15:0];
        end
        ADDR_IDFT_RADIX: begin
          reg_idft_radix <= acc_wdata[15:0];
          reg_idft_passes <= acc_wdata[19:16];
        end
        ADDR_IDFT_SHIFT: begin
          reg_idft_shift <= acc_wdata[15:0];
        end
        ADDR_MOD: begin
          reg_mod <= acc_wdata[1:0];
        end
        ADDR_IDFT_AUX0: begin
          reg_idft_aux[31:0] <= acc_wdata;
        end
        ADDR_IDFT_AUX1: begin
          reg_idft_aux[63:32] <= acc_wdata;
        end
        ADDR_DMRS0_ZC: begin
          reg_dmrs_q[0] <= acc_wdata[10:0];
          reg_dmrs_nzc[0] <= acc_wdata[26:16];
          reg_dmrs_table_mode[0] <= acc_wdata[31];
        end
        ADDR_DMRS0_RECIP: begin
          reg_dmrs_recip[0] <= acc_wdata[22:0];
        end
        ADDR_DMRS0_CS: begin
          reg_dmrs_cs[0] <= acc_wdata[15:0];
        end
        ADDR_DMRS1_ZC: begin
          reg_dmrs_q[1] <= acc_wdata[10:0];
          reg_dmrs_nzc[1] <= acc_wdata[26:16];
          reg_dmrs_table_mode[1] <= acc_wdata[31];
        end
        ADDR_DMRS1_RECIP: begin
          reg_dmrs_recip[1] <= acc_wdata[22:0];
        end
        ADDR_DMRS1_CS: begin
          reg_dmrs_cs[1] <= acc_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // phase tables
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int n = 0; n < 32; n++) begin
        if (!rst_n) begin
          phase_table[t][n] <= '0;
        end else if (table_write && acc_addr[5] == t[0] && acc_addr[4:0] == n[4:0]) begin
          phase_table[t][n] <= acc_wdata[11:0];
        end
      end
    end
  end

  // slot copy for the dmrs generator
  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_table <= phase_table;
    end
  end

  assign table_phase = slot_table[table_sel][table_index];

  // read back
  assign table_read = phase_table[acc_addr[5]][acc_addr[4:0]];

  always_comb begin
    read_value = '0;
    if (acc_addr[15:6] == 10'd1) begin
      read_value[11:0] = table_read;
    end else begin
      case (acc_addr)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end
        ADDR_CTRL: begin
          read_value[0] = enable;
        end
        ADDR_STATUS: begin
          read_value[0] = st_capture_busy;
          read_value[1] = st_idft_busy;
          read_value[2] = st_result_busy;
          read_value[31:16] = slots_completed;
        end
        ADDR_IRQ_STATUS: begin
          read_value[2:0] = irq_status;
        end
        ADDR_IRQ_ENABLE: begin
          read_value[2:0] = irq_enable;
        end
        ADDR_ARM: begin
          read_value[0] = armed;
        end
        ADDR_CARRIER_RB: begin
          read_value[8:0] = reg_carrier_rb;
        end
        ADDR_ALLOC: begin
          read_value[8:0] = reg_rb_start;
          read_value[24:16] = reg_rb_num;
        end
        ADDR_SYMBOLS: begin
          read_value[3:0] = reg_l1;
          read_value[7:4] = reg_l2;
          read_value[8] = reg_comb;
        end
        ADDR_DATA_POS: begin
          read_value[13:0] = reg_data_pos;
        end
        ADDR_GAP_RECIP: begin
          read_value[16:0] = reg_gap_recip;
        end
        ADDR_GAIN: begin
          read_value[15:0] = reg_gain;
        end
        ADDR_IDFT_RADIX: begin
          read_value[15:0] = reg_idft_radix;
          read_value[19:16] = reg_idft_passes;
        end
        ADDR_IDFT_SHIFT: begin
          read_value[15:0] = reg_idft_shift;
        end
        ADDR_MOD: begin
          read_value[1:0] = reg_mod;
        end
        // reserved for the pi/2-BPSK mode bit of revision C
        ADDR_MODE: begin
          read_value = '0;
        end
        ADDR_IDFT_AUX0: begin
          read_value = reg_idft_aux[31:0];
        end
        ADDR_IDFT_AUX1: begin
          read_value = reg_idft_aux[63:32];
        end
        ADDR_DMRS0_ZC: begin
          read_value[10:0] = reg_dmrs_q[0];
          read_value[26:16] = reg_dmrs_nzc[0];
          read_value[31] = reg_dmrs_table_mode[0];
        end
        ADDR_DMRS0_RECIP: begin
          read_value[22:0] = reg_dmrs_recip[0];
        end
        ADDR_DMRS0_CS: begin
          read_value[15:0] = reg_dmrs_cs[0];
        end
        ADDR_DMRS1_ZC: begin
          read_value[10:0] = reg_dmrs_q[1];
          read_value[26:16] = reg_dmrs_nzc[1];
          read_value[31] = reg_dmrs_table_mode[1];
        end
        ADDR_DMRS1_RECIP: begin
          read_value[22:0] = reg_dmrs_recip[1];
        end
        ADDR_DMRS1_CS: begin
          read_value[15:0] = reg_dmrs_cs[1];
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  // read data holds until the next read, so the port can sample it from the other clock
  always_ff @(posedge clk) begin
    if (acc_valid && !acc_we) begin
      acc_rdata <= read_value;
    end
  end

endmodule

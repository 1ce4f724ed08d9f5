module rp_if (
  // register port, clk_reg
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,
  output logic        rp_ack,
  output logic        rp_irq,

  // register file access, clk_core
  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        irq
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_CAPTURE,
    PORT_ACK
  } port_state_t;

  // clk_reg side
  port_state_t port_state;
  logic        req_cdc;
  logic        ack_synced;
  logic        irq_synced;
  logic [31:0] rdata_cdc;

  // clk_core side
  logic        port_ready;
  logic        req_synced;
  logic        accept;
  logic        access_wait;
  logic        ack_cdc;
  logic        replay;
  logic        we_cdc;
  logic [15:0] addr_cdc;
  logic [31:0] wdata_cdc;

  // synchronizers
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_cdc),
    .q   (req_synced)
  );

  sync_2ff u_port_reset_sync (
    .clk (clk),
    .d   (rst_reg_n),
    .q   (port_ready)
  );

  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .d   (ack_cdc),
    .q   (ack_synced)
  );

  sync_2ff u_irq_sync (
    .clk (clk_reg),
    .d   (irq),
    .q   (irq_synced)
  );

  // port handshake
  // the request to the core stays up until the host lowers rp_req, so the core holds a transfer until
  // the host has shown that it has the acknowledge, and a core reset before then applies a write again
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      port_state <= PORT_IDLE;
      req_cdc <= 1'b0;
      rp_ack <= 1'b0;
      rp_irq <= 1'b0;
    end else begin
      rp_irq <= irq_synced;
      case (port_state)
        PORT_IDLE: begin
          if (rp_req && !ack_synced) begin
            req_cdc <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ack_synced) begin
            port_state <= PORT_CAPTURE;
          end
        end
        PORT_CAPTURE: begin
          rp_ack <= 1'b1;
          port_state <= PORT_ACK;
        end
        default: begin
          if (!rp_req) begin
            req_cdc <= 1'b0;
          end
          if (!req_cdc && !ack_synced) begin
            rp_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // read data captured a cycle before rp_ack rises
  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_REQUEST && ack_synced) begin
      rdata_cdc <= acc_rdata;
    end
  end

  assign rp_rdata = rdata_cdc;

  // core access
  assign accept = port_ready & req_synced & !ack_cdc & !acc_valid & !access_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      access_wait <= 1'b0;
    end else begin
      acc_valid <= accept | replay;
      access_wait <= acc_valid;
    end
  end

  // address, write flag and data are held by the host while the request is up
  always_ff @(posedge clk) begin
    if (accept) begin
      we_cdc <= rp_we;
      addr_cdc <= rp_addr;
      wdata_cdc <= rp_wdata;
    end
  end

  assign acc_we = we_cdc;
  assign acc_addr = addr_cdc;
  assign acc_wdata = wdata_cdc;

  // acknowledge
  // a core reset freezes the handshake, so a transfer in flight completes after it, and a write whose
  // request is still up is applied again because the reset has cleared its register. the port reset,
  // synchronized into this domain, clears the handshake
  always_ff @(posedge clk) begin
    if (!port_ready) begin
      ack_cdc <= 1'b0;
      replay <= 1'b0;
    end else if (!rst_n) begin
      replay <= ack_cdc & we_cdc;
    end else begin
      ack_cdc <= req_synced & (ack_cdc | access_wait);
      replay <= 1'b0;
    end
  end

endmodule

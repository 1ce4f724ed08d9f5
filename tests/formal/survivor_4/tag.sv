module tag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         out_valid,
  input  logic [31:0]  out_data,
  input  logic [11:0]  out_index,
  input  logic         out_last,
  input  logic [15:0]  out_tag,
  input  logic         si_valid,
  input  logic [15:0]  si_phi,
  input  logic [15:0]  si_slot,
  input  logic [3:0]   si_n_data,
  input  logic [8:0]   si_carrier_rb,
  input  logic [8:0]   si_rb_start,
  input  logic [8:0]   si_rb_num,
  input  logic         emis_rd_ready,
  input  logic         emis_rd_data_valid,
  input  logic [127:0] emis_rd_data,
  input  logic         res_tready
);

  localparam logic [2:0] SYMBOL_HEAD = 3'd1;
  localparam logic [2:0] SYMBOL_TAIL = 3'd2;

  logic checking;

  formal_environment u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  logic         out_ready;
  logic         sr_valid;
  logic         sr_ready;
  logic [47:0]  sr_err_sum;
  logic [47:0]  sr_ref_sum;
  logic [31:0]  sr_peak;
  logic [11:0]  sr_peak_index;
  logic [15:0]  sr_tag;

  evm u_evm (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .out_valid (out_valid), .out_data (out_data),
    .out_index (out_index), .out_last (out_last), .out_tag (out_tag), .out_ready (out_ready),
    .sr_valid (sr_valid), .sr_ready (sr_ready), .sr_err_sum (sr_err_sum), .sr_ref_sum (sr_ref_sum),
    .sr_peak (sr_peak), .sr_peak_index (sr_peak_index), .sr_tag (sr_tag)
  );

  res_if u_res_if (
    .clk (clk), .rst_n (rst_n), .si_valid (si_valid), .si_phi (si_phi), .si_slot (si_slot),
    .si_n_data (si_n_data), .si_carrier_rb (si_carrier_rb), .si_rb_start (si_rb_start),
    .si_rb_num (si_rb_num), .sr_valid (sr_valid), .sr_ready (sr_ready), .sr_err_sum (sr_err_sum),
    .sr_ref_sum (sr_ref_sum), .sr_peak (sr_peak), .sr_peak_index (sr_peak_index), .sr_tag (sr_tag),
    .emis_rd_ready (emis_rd_ready), .emis_rd_data_valid (emis_rd_data_valid),
    .emis_rd_data (emis_rd_data), .res_tready (res_tready)
  );

  // registers of evm and res_if, tied to these wires after flattening
  logic       closing;
  logic [7:1] valid;
  logic [7:1] last;
  logic       finish;
  logic       flush;
  logic [2:0] record_state;

  // sr_tag as the mutant loads it, at points taken, which open the unit's gate
  logic        take;
  logic [15:0] mutant_tag;

  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      mutant_tag <= out_tag;
    end
  end

  // res_if reads sr_tag in its symbol record states alone, and the wrong variant compares in
  // every cycle once a first result has been taken
  logic reading;
  logic result_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (checking && sr_valid && sr_ready) begin
      result_seen <= 1'b1;
    end
  end

`ifdef WRONG
  assign reading = result_seen;
`else
  assign reading = (record_state == SYMBOL_HEAD) || (record_state == SYMBOL_TAIL);
`endif

  always @* begin
    if (checking && reading) begin
      assert (mutant_tag == sr_tag);
    end
  end

  always @* cover (checking && record_state == SYMBOL_TAIL && sr_ready);

  // invariants that close the induction
`ifndef WRONG
  logic [8:0] in_flight;

  assign in_flight = {valid & last, finish, flush};

  always @* begin
    if (checking) begin
      if (closing) begin
        assert (!out_ready && mutant_tag == sr_tag);
      end
      if (sr_valid) begin
        assert (closing);
      end
      if (|in_flight) begin
        assert (closing && !sr_valid && $onehot(in_flight));
      end
      if (reading) begin
        assert (sr_valid);
      end
    end
  end
`endif

endmodule

module address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        zs_valid,
  input  logic        zs_start,
  input  logic        zs_second,
  input  logic        zs_last,
  input  logic [31:0] zs_data,
  input  logic [11:0] ctx_m,
  input  logic        ctx_comb,
  input  logic [15:0] ctx_gain,
  input  logic        norm_take,
  input  logic        phi_rot_valid,
  input  logic [15:0] phi_cos,
  input  logic [15:0] phi_sin,
  input  logic        sym_begin,
  input  logic        w_take
);

  logic checking;

  formal_environment u_environment (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  chest u_chest (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .zs_valid (zs_valid), .zs_start (zs_start),
    .zs_second (zs_second), .zs_last (zs_last), .zs_data (zs_data), .ctx_m (ctx_m),
    .ctx_comb (ctx_comb), .ctx_gain (ctx_gain), .norm_take (norm_take), .phi_rot_valid (phi_rot_valid),
    .phi_cos (phi_cos), .phi_sin (phi_sin), .sym_begin (sym_begin), .w_take (w_take)
  );

  // bank 1's address as the mutant loads it: its gate opens on a load alone, not in a reset
  logic       load;
  logic [7:0] mutant_address;

  assign load = (u_chest.unit_enable && u_chest.address_load[1]) || test_mode;

  always_ff @(posedge clk) begin
    if (load) begin
      mutant_address <= u_chest.next_address;
    end
  end

  // a load out of reset, after which both versions hold the same address
  logic loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  // chest asserts in its own RTL that a weight fetch never meets a DMRS read, which rests on the
  // timing of eq and the despreader across slots, so a task that assumes it proves nothing
`ifdef FETCH_APART
  always @* begin
    if (u_chest.dmrs_read) begin
      assume (!u_chest.fetch_read);
    end
  end
`endif

  // the macro takes its address only with its chip enable, and the wrong variant compares it in
  // every cycle
  logic compared;

`ifdef WRONG
  assign compared = 1'b1;
`else
  assign compared = u_chest.mem_ce[1];
`endif

  always @* begin
    if (checking && compared) begin
      assert (mutant_address == u_chest.g_address[1].address);
    end
  end

  // invariants that close the induction, left out of the bounded search for a port difference
`ifndef WRONG
`ifndef BOUNDED
  always @* begin
    if (checking) begin
      if (loaded) begin
        assert (mutant_address == u_chest.g_address[1].address);
      end
      if (!u_chest.g_address[1].u_address_gate.rst_n_q) begin
        assert (!loaded);
      end
      if (u_chest.mem_ce[1]) begin
        assert (loaded);
      end
      if (u_chest.dmrs_return[1] && u_chest.read_odd[1] && u_chest.read_macro[1] == 2'd1) begin
        assert (loaded);
      end
      if (u_chest.dmrs_return[2] && u_chest.read_odd[2] && u_chest.read_macro[2] == 2'd1) begin
        assert (loaded);
      end
    end
  end
`endif
`endif

endmodule

module reset_sync #(
  parameter bit PIPELINED = 1'b0
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic rst_n_synced;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_synced)
  );

  // scan controls the reset directly from the pin
  assign rst_early_n = test_mode ? rst_n_pin : rst_n_synced;

  // one more flop after the synchronizer, so that rst_early_n leads rst_n by a cycle at both ends
  if (PIPELINED) begin : g_pipeline
    logic rst_n_late;

    always_ff @(posedge clk)
      rst_n_late <= rst_n_synced;

    assign rst_n = test_mode ? rst_n_pin : rst_n_late;
  end else begin : g_direct
    assign rst_n = test_mode ? rst_n_pin : rst_n_synced;
  end

endmodule

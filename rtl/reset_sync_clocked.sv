// ===========================================================================
// reset_sync_clocked.sv: reset synchronizer asserted and released on clk
// ===========================================================================

module reset_sync_clocked (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Not reset: both stages sample the reset, so it reaches the flops behind
  // them on a clk edge, asserted as well as released. The clock runs through
  // every reset, and the shortest reset covers both stages.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan test drives the reset straight from the port
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule

// ============================================================================
// hrr_reset_sync.sv
// Three-stage reset synchronizer, active-high outputs
// ============================================================================

module hrr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_port,
  output logic rst_logic
);

  logic stage1;

  // No reset on these flops: the ASAP7 scan flops have no asynchronous
  // clear, so the pin is sampled like any other asynchronous level.
  always_ff @(posedge clk) begin
    stage1    <= ~rst_n_in;
    rst_port  <= stage1;
    rst_logic <= rst_port;
  end

endmodule

// ============================================================================
// hrr_reset_local.sv
// Local core reset registers of one unit
// ============================================================================

module hrr_reset_local #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_local
);

  // Every copy samples the same input, so synthesis would merge the copies
  // into one register and rebuild the wide net. keep stops the merge.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      rst_local[i] <= rst_in;
    end
  end

endmodule

// ============================================================================
// hrr_xbar.sv
// Crossbar from the lane A registers to nine outputs
// ============================================================================

module hrr_xbar
  import hrr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_logic,
  input  logic                                   scan_en,

  // lanes and selects
  input  logic [LANES-1:0][RECORD_BITS-1:0]      a_record,
  input  logic [OUTPUTS-1:0][LANES-1:0]          select,
  input  logic [BINS-1:0]                        second,
  input  logic [2:0]                             spill_bin,

  // X registers
  output logic [OUTPUTS-1:0]                     x_valid,
  output logic [BINS-1:0]                        x_second,
  output logic [2:0]                             x_spill_bin,
  output logic [OUTPUTS-1:0][RECORD_BITS-1:0]    x_record
);

  // ==========================================================================
  // Record multiplexers
  // ==========================================================================

  logic [OUTPUTS-1:0][RECORD_BITS-1:0] chosen;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_mux
    logic [LANES-1:0] lanes;

    assign lanes = select[o];

    always_comb begin
      chosen[o] = '0;
      for (int n = 0; n < LANES; n++) begin
        chosen[o] = chosen[o] | ({RECORD_BITS{lanes[n]}} & a_record[n]);
      end
    end
  end

  // ==========================================================================
  // X registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      x_valid <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        x_valid[o] <= |select[o];
      end
    end
  end

  // qualified by x_valid
  always_ff @(posedge clk) begin
    x_second    <= second;
    x_spill_bin <= spill_bin;
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic                   x_clk;
    logic [RECORD_BITS-1:0] record;

    hrr_clock_gate u_gate (
      .clk     (clk),
      .en      (|select[o]),
      .test_en (scan_en),
      .gclk    (x_clk)
    );

    always_ff @(posedge x_clk) begin
      record <= chosen[o];
    end

    assign x_record[o] = record;
  end

endmodule

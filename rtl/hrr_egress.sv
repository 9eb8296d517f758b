// ============================================================================
// hrr_egress.sv
// Egress skid driving one engine port
// ============================================================================

module hrr_egress
  import hrr_pkg::*;
#(
  parameter int SKID_DEPTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_port,
  input  logic                   rst_logic,
  input  logic                   scan_en,

  // bin
  input  logic                   push,
  input  logic [RECORD_BITS-1:0] push_record,
  output logic                   taken,

  // engine port
  output logic                   egr_valid,
  input  logic                   egr_ready,
  output logic [63:0]            egr_key,
  output logic [63:0]            egr_payload
);

  // ==========================================================================
  // Skid entries
  // ==========================================================================

  // Entry 0 drives the port, and a record handed over at an edge must leave
  // the port flops at that same edge. egr_ready reaches each entry's clock
  // gate enable alone, rather than a select on every bit of the entry, since
  // it arrives 420 ps into the cycle. Credits go back through the registered
  // handshake.
  logic [SKID_DEPTH:0]                      valid;
  logic [SKID_DEPTH-1:0]                    valid_next;
  logic [SKID_DEPTH-1:0]                    load;
  logic [SKID_DEPTH-1:0]                    entry_clk;
  logic [SKID_DEPTH-1:0][RECORD_BITS-1:0]   entry;
  logic                                     pop;

  assign valid[SKID_DEPTH] = 1'b0;
  assign pop               = valid[0] & egr_ready;

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (pop) begin
        valid_next[i] = valid[i+1] | (push & valid[i]);
      end else if (i == 0) begin
        valid_next[i] = valid[i] | push;
      end else begin
        valid_next[i] = valid[i] | (push & valid[i-1]);
      end
      load[i] = valid_next[i] & (pop | ~valid[i]);
    end
  end

  // held low from the second core reset stage until the skid's own reset ends
  always_ff @(posedge clk) begin
    if (rst_port || rst_logic) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= valid_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      taken <= 1'b0;
    end else begin
      taken <= pop;
    end
  end

  assign valid[0] = egr_valid;

  if (SKID_DEPTH > 1) begin : g_tail
    logic [SKID_DEPTH-1:1] tail_valid;

    always_ff @(posedge clk) begin
      if (rst_logic) begin
        tail_valid <= '0;
      end else begin
        tail_valid <= valid_next[SKID_DEPTH-1:1];
      end
    end

    assign valid[SKID_DEPTH-1:1] = tail_valid;
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic [RECORD_BITS-1:0] record;

    hrr_clock_gate u_gate (
      .clk     (clk),
      .en      (load[i]),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    if (i == SKID_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        record <= push_record;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk[i]) begin
        record <= valid[i+1] ? entry[i+1] : push_record;
      end
    end

    assign entry[i] = record;
  end

  // ==========================================================================
  // Engine port
  // ==========================================================================

  assign egr_key     = entry[0][63:0];
  assign egr_payload = entry[0][127:64];

endmodule

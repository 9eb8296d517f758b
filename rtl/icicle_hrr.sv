// ============================================================================
// icicle_hrr.sv
// Hash-partitioned record router, top level
// ============================================================================

module icicle_hrr #(
  parameter int SKID_DEPTH = 3
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  // ingress lanes
  input  logic [7:0]   ing_valid,
  output logic [7:0]   ing_ready,
  input  logic [511:0] ing_key,
  input  logic [511:0] ing_payload,

  // egress engines
  output logic [7:0]   egr_valid,
  input  logic [7:0]   egr_ready,
  output logic [511:0] egr_key,
  output logic [511:0] egr_payload,

  // AXI4 write address
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 write data
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 write response
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 read address
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // register ring
  input  logic         ring_i_valid,
  input  logic [49:0]  ring_i_flit,
  output logic         ring_o_valid,
  output logic [49:0]  ring_o_flit,
  input  logic [3:0]   ring_node_id,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

endmodule

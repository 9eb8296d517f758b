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

  import hrr_pkg::*;

  // ==========================================================================
  // Resets and write phase
  // ==========================================================================

  logic rst_core_port;
  logic rst_core_logic;
  logic rst_ring_port;
  logic rst_ring_logic;
  logic phase;

  hrr_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_port  (rst_core_port),
    .rst_logic (rst_core_logic)
  );

  hrr_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .rst_port  (rst_ring_port),
    .rst_logic (rst_ring_logic)
  );

  // ==========================================================================
  // Local core resets
  // ==========================================================================

  // The third core stage feeds one register per unit, or more where a unit
  // holds many reset loads. Every local reset is one cycle behind the third
  // stage, so all units leave reset at the same edge.
  logic       rst_phase;
  logic [2:0] rst_alloc;
  logic       rst_xbar;
  logic       rst_spill_wr;
  logic       rst_spill_rd;
  logic       rst_config;
  logic [3:0] rst_counter;

  hrr_reset_local u_reset_phase (
    .clk       (clk_core),
    .rst_in    (rst_core_logic),
    .rst_local (rst_phase)
  );

  hrr_reset_local #(
    .COPIES (3)
  ) u_reset_alloc (
    .clk       (clk_core),
    .rst_in    (rst_core_logic),
    .rst_local (rst_alloc)
  );

  hrr_reset_local u_reset_xbar (
    .clk       (clk_core),
    .rst_in    (rst_core_logic),
    .rst_local (rst_xbar)
  );

  hrr_reset_local u_reset_spill_wr (
    .clk       (clk_core),
    .rst_in    (rst_core_logic),
    .rst_local (rst_spill_wr)
  );

  hrr_reset_local u_reset_spill_rd (
    .clk       (clk_core),
    .rst_in    (rst_core_logic),
    .rst_local (rst_spill_rd)
  );

  hrr_reset_local u_reset_config (
    .clk       (clk_core),
    .rst_in    (rst_core_logic),
    .rst_local (rst_config)
  );

  hrr_reset_local #(
    .COPIES (4)
  ) u_reset_counter (
    .clk       (clk_core),
    .rst_in    (rst_core_logic),
    .rst_local (rst_counter)
  );

  always_ff @(posedge clk_core) begin
    if (rst_phase) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Configuration and register ring
  // ==========================================================================

  logic [63:0]                  cfg_seed;
  logic [BINS-1:0][40:0]        cfg_base;
  logic [BINS-1:0][11:0]        cfg_size;
  logic                         cfg_loaded;
  logic                         cfg_valid;
  logic [BINS-1:0]              ev_granted;
  logic [BINS-1:0]              ev_spilled;
  logic [BINS-1:0]              ev_axi_err_wr;
  logic [BINS-1:0]              ev_axi_err_rd;

  logic [63:0]                  bank_seed;
  logic [BINS-1:0][40:0]        bank_base;
  logic [BINS-1:0][11:0]        bank_size;
  logic                         bank_start;
  logic                         bank_busy;
  logic                         core_want;
  logic [BINS-1:0][31:0]        mirror_granted;
  logic [BINS-1:0][31:0]        mirror_spilled;
  logic [BINS-1:0][31:0]        mirror_axierr;

  hrr_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_port       (rst_ring_port),
    .rst_logic      (rst_ring_logic),
    .scan_en        (scan_en),
    .ring_i_valid   (ring_i_valid),
    .ring_i_flit    (ring_i_flit),
    .ring_o_valid   (ring_o_valid),
    .ring_o_flit    (ring_o_flit),
    .ring_node_id   (ring_node_id),
    .bank_seed      (bank_seed),
    .bank_base      (bank_base),
    .bank_size      (bank_size),
    .bank_start     (bank_start),
    .bank_busy      (bank_busy),
    .core_want      (core_want),
    .mirror_granted (mirror_granted),
    .mirror_spilled (mirror_spilled),
    .mirror_axierr  (mirror_axierr)
  );

  hrr_cfg_cdc u_cfg_cdc (
    .clk_core       (clk_core),
    .rst_core_port  (rst_core_port),
    .rst_core_logic (rst_config),
    .rst_counter    (rst_counter),
    .scan_en        (scan_en),
    .cfg_seed       (cfg_seed),
    .cfg_base       (cfg_base),
    .cfg_size       (cfg_size),
    .cfg_loaded     (cfg_loaded),
    .cfg_valid      (cfg_valid),
    .ev_granted     (ev_granted),
    .ev_spilled     (ev_spilled),
    .ev_axi_err_wr  (ev_axi_err_wr),
    .ev_axi_err_rd  (ev_axi_err_rd),
    .clk_ring       (clk_ring),
    .rst_ring_port  (rst_ring_port),
    .rst_ring_logic (rst_ring_logic),
    .bank_seed      (bank_seed),
    .bank_base      (bank_base),
    .bank_size      (bank_size),
    .bank_start     (bank_start),
    .bank_busy      (bank_busy),
    .core_want      (core_want),
    .mirror_granted (mirror_granted),
    .mirror_spilled (mirror_spilled),
    .mirror_axierr  (mirror_axierr)
  );

  // ==========================================================================
  // Ingress lanes
  // ==========================================================================

  logic [LANES-1:0]                   h_valid;
  logic [LANES-1:0][2:0]              h_home;
  logic [LANES-1:0]                   grant;
  logic [LANES-1:0][RECORD_BITS-1:0]  a_record;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic rst_lane;

    hrr_reset_local u_reset (
      .clk       (clk_core),
      .rst_in    (rst_core_logic),
      .rst_local (rst_lane)
    );

    hrr_ingress u_ingress (
      .clk         (clk_core),
      .rst_port    (rst_core_port),
      .rst_logic   (rst_lane),
      .scan_en     (scan_en),
      .cfg_valid   (cfg_valid),
      .cfg_seed    (cfg_seed),
      .ing_valid   (ing_valid[n]),
      .ing_ready   (ing_ready[n]),
      .ing_key     (ing_key[64*n +: 64]),
      .ing_payload (ing_payload[64*n +: 64]),
      .h_valid     (h_valid[n]),
      .h_home      (h_home[n]),
      .grant       (grant[n]),
      .a_record    (a_record[n])
    );
  end

  // ==========================================================================
  // Allocator and crossbar
  // ==========================================================================

  logic [OUTPUTS-1:0][LANES-1:0]        select;
  logic [BINS-1:0]                      second;
  logic [2:0]                           spill_bin;
  logic [BINS-1:0]                      word_freed;
  logic [BINS-1:0]                      free4;
  logic [BINS-1:0][40:0]                act_base;
  logic [BINS-1:0][11:0]                act_size;
  logic [BINS-1:0]                      apply;

  logic                                 credit_valid;
  logic [2:0]                           credit_bin;
  logic [1:0]                           credit_count;
  logic                                 rsv_valid;
  logic [2:0]                           rsv_bin;
  logic [2:0]                           rsv_words;
  logic                                 refill_valid;
  logic [2:0]                           refill_bin;
  logic [1:0]                           refill_count;
  logic [255:0]                         refill_word;

  logic [OUTPUTS-1:0]                   x_valid;
  logic [BINS-1:0]                      x_second;
  logic [2:0]                           x_spill_bin;
  logic [OUTPUTS-1:0][RECORD_BITS-1:0]  x_record;

  hrr_alloc u_alloc (
    .clk          (clk_core),
    .rst_logic    (rst_alloc[0]),
    .rst_state    (rst_alloc[2:1]),
    .scan_en      (scan_en),
    .h_valid      (h_valid),
    .h_home       (h_home),
    .grant        (grant),
    .select       (select),
    .second       (second),
    .spill_bin    (spill_bin),
    .word_freed   (word_freed),
    .credit_valid (credit_valid),
    .credit_bin   (credit_bin),
    .credit_count (credit_count),
    .free4        (free4),
    .rsv_valid    (rsv_valid),
    .rsv_bin      (rsv_bin),
    .rsv_words    (rsv_words),
    .refill_valid (refill_valid),
    .refill_bin   (refill_bin),
    .refill_count (refill_count),
    .cfg_loaded   (cfg_loaded),
    .cfg_base     (cfg_base),
    .cfg_size     (cfg_size),
    .act_base     (act_base),
    .act_size     (act_size),
    .apply        (apply),
    .ev_granted   (ev_granted),
    .ev_spilled   (ev_spilled)
  );

  hrr_xbar u_xbar (
    .clk         (clk_core),
    .rst_logic   (rst_xbar),
    .scan_en     (scan_en),
    .a_record    (a_record),
    .select      (select),
    .second      (second),
    .spill_bin   (spill_bin),
    .x_valid     (x_valid),
    .x_second    (x_second),
    .x_spill_bin (x_spill_bin),
    .x_record    (x_record)
  );

  // ==========================================================================
  // Bins and egress
  // ==========================================================================

  logic [BINS-1:0]                      out_valid;
  logic [BINS-1:0][RECORD_BITS-1:0]     out_record;
  logic [BINS-1:0]                      out_taken;

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic rst_bin;
    logic rst_egress;

    hrr_reset_local u_reset_bin (
      .clk       (clk_core),
      .rst_in    (rst_core_logic),
      .rst_local (rst_bin)
    );

    hrr_reset_local u_reset_egress (
      .clk       (clk_core),
      .rst_in    (rst_core_logic),
      .rst_local (rst_egress)
    );

    hrr_bin #(
      .SKID_DEPTH (SKID_DEPTH)
    ) u_bin (
      .clk          (clk_core),
      .rst_logic    (rst_bin),
      .scan_en      (scan_en),
      .phase        (phase),
      .x_valid      (x_valid[b]),
      .x_second     (x_second[b]),
      .x_record     (x_record[b]),
      .refill_valid (refill_valid & (refill_bin == 3'(b))),
      .refill_two   (refill_count[1]),
      .refill_word  (refill_word),
      .word_freed   (word_freed[b]),
      .out_valid    (out_valid[b]),
      .out_record   (out_record[b]),
      .out_taken    (out_taken[b])
    );

    hrr_egress #(
      .SKID_DEPTH (SKID_DEPTH)
    ) u_egress (
      .clk         (clk_core),
      .rst_port    (rst_core_port),
      .rst_logic   (rst_egress),
      .scan_en     (scan_en),
      .push        (out_valid[b]),
      .push_record (out_record[b]),
      .taken       (out_taken[b]),
      .egr_valid   (egr_valid[b]),
      .egr_ready   (egr_ready[b]),
      .egr_key     (egr_key[64*b +: 64]),
      .egr_payload (egr_payload[64*b +: 64])
    );
  end

  // ==========================================================================
  // Spill engine
  // ==========================================================================

  logic [BINS-1:0][14:0]                ack_pos;
  logic [BINS-1:0]                      ack_lap;

  hrr_spill_wr u_spill_wr (
    .clk          (clk_core),
    .rst_port     (rst_core_port),
    .rst_logic    (rst_spill_wr),
    .scan_en      (scan_en),
    .spill_valid  (x_valid[SPILL_OUTPUT]),
    .spill_bin    (x_spill_bin),
    .spill_record (x_record[SPILL_OUTPUT]),
    .credit_valid (credit_valid),
    .credit_bin   (credit_bin),
    .credit_count (credit_count),
    .act_base     (act_base),
    .act_size     (act_size),
    .apply        (apply),
    .ack_pos      (ack_pos),
    .ack_lap      (ack_lap),
    .ev_axi_err   (ev_axi_err_wr),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready)
  );

  hrr_spill_rd u_spill_rd (
    .clk          (clk_core),
    .rst_port     (rst_core_port),
    .rst_logic    (rst_spill_rd),
    .scan_en      (scan_en),
    .phase        (phase),
    .act_base     (act_base),
    .act_size     (act_size),
    .apply        (apply),
    .ack_pos      (ack_pos),
    .ack_lap      (ack_lap),
    .free4        (free4),
    .rsv_valid    (rsv_valid),
    .rsv_bin      (rsv_bin),
    .rsv_words    (rsv_words),
    .refill_valid (refill_valid),
    .refill_bin   (refill_bin),
    .refill_count (refill_count),
    .refill_word  (refill_word),
    .ev_axi_err   (ev_axi_err_rd),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready)
  );

endmodule

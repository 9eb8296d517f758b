// ============================================================================
// hrr_cfg_cdc.sv
// Configuration transfer and counter snapshot crossing
// ============================================================================

module hrr_cfg_cdc (
  // core side
  input  logic             clk_core,
  input  logic             rst_core_port,
  input  logic             rst_core_logic,
  input  logic [3:0]       rst_counter,
  input  logic             scan_en,
  output logic [63:0]      cfg_seed,
  output logic [7:0][40:0] cfg_base,
  output logic [7:0][11:0] cfg_size,
  output logic             cfg_loaded,
  output logic             cfg_valid,
  input  logic [7:0]       ev_granted,
  input  logic [7:0]       ev_spilled,
  input  logic [7:0]       ev_axi_err_wr,
  input  logic [7:0]       ev_axi_err_rd,

  // ring side
  input  logic             clk_ring,
  input  logic             rst_ring_port,
  input  logic             rst_ring_logic,
  input  logic [63:0]      bank_seed,
  input  logic [7:0][40:0] bank_base,
  input  logic [7:0][11:0] bank_size,
  input  logic             bank_start,
  output logic             bank_busy,
  output logic             core_want,
  output logic [7:0][31:0] mirror_granted,
  output logic [7:0][31:0] mirror_spilled,
  output logic [7:0][31:0] mirror_axierr
);

  // The request and acknowledge flops of both handshakes face the other
  // domain, so they take the port stage of their reset like the port flops.
  // On a ring reset the request therefore falls one clk_ring cycle before the
  // bank returns to its defaults, and the bank never changes under a high
  // request.

  // ==========================================================================
  // Configuration handshake, ring side
  // ==========================================================================

  logic config_request;
  logic config_ack;
  logic core_request;
  logic config_ack_ring;

  hrr_sync #(
    .WIDTH (2)
  ) u_config_ring_sync (
    .clk (clk_ring),
    .rst (rst_ring_logic),
    .d   ({core_request, config_ack}),
    .q   ({core_want, config_ack_ring})
  );

  always_ff @(posedge clk_ring) begin
    if (rst_ring_port) begin
      config_request <= 1'b0;
    end else if (bank_start) begin
      config_request <= 1'b1;
    end else if (config_ack_ring) begin
      config_request <= 1'b0;
    end
  end

  assign bank_busy = config_request | config_ack_ring;

  // ==========================================================================
  // Configuration handshake, core side
  // ==========================================================================

  logic config_request_core;
  logic config_answer;
  logic config_armed;
  logic config_load;

  // This synchronizer has no reset, so the core sees the true request level
  // as soon as it leaves reset.
  hrr_sync u_config_core_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (config_request),
    .q   (config_request_core)
  );

  // A request already high when the core leaves reset may belong to a
  // transfer that a ring reset is about to abandon. It is acknowledged without
  // a load, and the core request then brings the bank again. Only a request
  // seen to rise after the release is loaded, and never a falling one.
  // Both reset stages mask the answer, for the same reason as the snapshot
  // take below.
  assign config_answer = config_request_core & ~config_ack & ~rst_core_port & ~rst_core_logic;
  assign config_load   = config_answer & config_armed;

  always_ff @(posedge clk_core) begin
    if (rst_core_port) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_answer | (config_ack & config_request_core);
    end
  end

  // The request rises only once the core logic is out of reset, so a ring
  // reset asserted before the core reset ends always reaches the ring before
  // a transfer for this request can start.
  always_ff @(posedge clk_core) begin
    if (rst_core_logic) begin
      config_armed <= 1'b0;
      core_request <= 1'b0;
      cfg_loaded   <= 1'b0;
      cfg_valid    <= 1'b0;
    end else begin
      config_armed <= config_armed | ~config_request_core;
      core_request <= ~cfg_valid & ~config_load;
      cfg_loaded   <= config_load;
      cfg_valid    <= cfg_valid | config_load;
    end
  end

  // The shadow registers have no reset. They are loaded before cfg_valid
  // rises, and nothing reads them before that.
  logic shadow_clock;

  hrr_clock_gate u_shadow_gate (
    .clk     (clk_core),
    .en      (config_load),
    .test_en (scan_en),
    .gclk    (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    cfg_seed <= bank_seed;
    cfg_base <= bank_base;
    cfg_size <= bank_size;
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [7:0][31:0] granted;
  logic [7:0][31:0] spilled;
  logic [7:0][31:0] axierr;

  // Counters read 0 after a core reset, so their gates open for the reset.
  for (genvar b = 0; b < 8; b++) begin : g_counter
    logic        rst_count;
    logic        granted_clock;
    logic        spilled_clock;
    logic        axierr_clock;
    logic [1:0]  axierr_step;
    logic [31:0] granted_count;
    logic [31:0] spilled_count;
    logic [31:0] axierr_count;

    assign rst_count   = rst_counter[b / 2];
    assign axierr_step = {1'b0, ev_axi_err_wr[b]} + {1'b0, ev_axi_err_rd[b]};

    hrr_clock_gate u_granted_gate (
      .clk     (clk_core),
      .en      (ev_granted[b] | rst_count),
      .test_en (scan_en),
      .gclk    (granted_clock)
    );

    hrr_clock_gate u_spilled_gate (
      .clk     (clk_core),
      .en      (ev_spilled[b] | rst_count),
      .test_en (scan_en),
      .gclk    (spilled_clock)
    );

    hrr_clock_gate u_axierr_gate (
      .clk     (clk_core),
      .en      (ev_axi_err_wr[b] | ev_axi_err_rd[b] | rst_count),
      .test_en (scan_en),
      .gclk    (axierr_clock)
    );

    always_ff @(posedge granted_clock) begin
      if (rst_count) begin
        granted_count <= '0;
      end else begin
        granted_count <= granted_count + 32'd1;
      end
    end

    always_ff @(posedge spilled_clock) begin
      if (rst_count) begin
        spilled_count <= '0;
      end else begin
        spilled_count <= spilled_count + 32'd1;
      end
    end

    always_ff @(posedge axierr_clock) begin
      if (rst_count) begin
        axierr_count <= '0;
      end else begin
        axierr_count <= axierr_count + 32'(axierr_step);
      end
    end

    assign granted[b] = granted_count;
    assign spilled[b] = spilled_count;
    assign axierr[b]  = axierr_count;
  end

  // ==========================================================================
  // Snapshot handshake, core side
  // ==========================================================================

  logic snapshot_request;
  logic snapshot_request_core;
  logic snapshot_ack;
  logic snapshot_take;

  hrr_sync u_snapshot_core_sync (
    .clk (clk_core),
    .rst (rst_core_logic),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  // The acknowledge clears in the port reset stage, a cycle or more before
  // rst_core_logic asserts, so the take is masked by both stages. Otherwise
  // the snapshot reloads while the ring may still be copying it.
  assign snapshot_take = snapshot_request_core & ~snapshot_ack & ~rst_core_port & ~rst_core_logic;

  always_ff @(posedge clk_core) begin
    if (rst_core_port) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_take | (snapshot_ack & snapshot_request_core);
    end
  end

  // The snapshot has no reset. A core reset must not change it while the
  // ring may still act on an acknowledge raised before the reset.
  logic [7:0][31:0] snapshot_granted;
  logic [7:0][31:0] snapshot_spilled;
  logic [7:0][31:0] snapshot_axierr;
  logic             snapshot_clock;

  hrr_clock_gate u_snapshot_gate (
    .clk     (clk_core),
    .en      (snapshot_take),
    .test_en (scan_en),
    .gclk    (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_granted <= granted;
    snapshot_spilled <= spilled;
    snapshot_axierr  <= axierr;
  end

  // ==========================================================================
  // Snapshot handshake, ring side
  // ==========================================================================

  logic snapshot_ack_ring;
  logic mirror_load;

  hrr_sync u_snapshot_ring_sync (
    .clk (clk_ring),
    .rst (rst_ring_logic),
    .d   (snapshot_ack),
    .q   (snapshot_ack_ring)
  );

  assign mirror_load = snapshot_request & snapshot_ack_ring;

  always_ff @(posedge clk_ring) begin
    if (rst_ring_port) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~snapshot_ack_ring;
    end
  end

  // mirror registers
  logic [7:0][31:0] stored_granted;
  logic [7:0][31:0] stored_spilled;
  logic [7:0][31:0] stored_axierr;
  logic             mirror_clock;

  hrr_clock_gate u_mirror_gate (
    .clk     (clk_ring),
    .en      (mirror_load | rst_ring_logic),
    .test_en (scan_en),
    .gclk    (mirror_clock)
  );

  always_ff @(posedge mirror_clock) begin
    if (rst_ring_logic) begin
      stored_granted <= '0;
      stored_spilled <= '0;
      stored_axierr  <= '0;
    end else begin
      stored_granted <= snapshot_granted;
      stored_spilled <= snapshot_spilled;
      stored_axierr  <= snapshot_axierr;
    end
  end

  // A read in the cycle of a mirror load takes the arriving snapshot. One
  // handshake round takes six clk_ring cycles, and without this bypass a
  // read just before the next load would see a snapshot almost nine cycles
  // old.
  assign mirror_granted = mirror_load ? snapshot_granted : stored_granted;
  assign mirror_spilled = mirror_load ? snapshot_spilled : stored_spilled;
  assign mirror_axierr  = mirror_load ? snapshot_axierr  : stored_axierr;

endmodule

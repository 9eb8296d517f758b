// ============================================================================
// cdc_reset_tb.sv
// Crossing loads kept clear of core reset pulses
// ============================================================================

`timescale 1ps / 1ps

module cdc_reset_tb;

  localparam int CORE_HALF_LOW  = 472;
  localparam int CORE_HALF_HIGH = 471;
  localparam int CORE_PERIOD    = CORE_HALF_LOW + CORE_HALF_HIGH;
  localparam int RING_HALF      = 5000;
  localparam int POWER_UP_PS    = 60000;
  localparam int OPEN_LIMIT_PS  = 2000000;

  // The specification's minimum length of the core reset
  localparam int CORE_RESET_PS  = 40000;

  // Each pulse falls a random time after ingress has opened again. Every
  // core reset restarts both handshakes, so a fixed interval would meet
  // them in the same phase each time. The range covers two rounds of the
  // snapshot handshake, and the picosecond steps spread the falls over both
  // clock periods.
  localparam int DELAY_MIN_PS   = 20000;
  localparam int DELAY_RANGE_PS = 120000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core     = 1'b0;
  logic         clk_ring     = 1'b0;
  logic         rst_core_n   = 1'b0;
  logic         rst_ring_n   = 1'b0;
  logic         scan_en      = 1'b0;
  logic [16:0]  scan_in      = '0;
  wire  [16:0]  scan_out;

  logic [7:0]   ing_valid    = '0;
  wire  [7:0]   ing_ready;
  logic [511:0] ing_key      = '0;
  logic [511:0] ing_payload  = '0;
  wire  [7:0]   egr_valid;
  logic [7:0]   egr_ready    = '1;
  wire  [511:0] egr_key;
  wire  [511:0] egr_payload;

  wire  [3:0]   axi_awid;
  wire  [47:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire          axi_awvalid;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_wvalid;
  wire          axi_bready;
  wire  [3:0]   axi_arid;
  wire  [47:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire          axi_arvalid;
  wire          axi_rready;
  logic         axi_awready  = 1'b1;
  logic         axi_wready   = 1'b1;
  logic [3:0]   axi_bid      = '0;
  logic [1:0]   axi_bresp    = '0;
  logic         axi_bvalid   = 1'b0;
  logic         axi_arready  = 1'b1;
  logic [3:0]   axi_rid      = '0;
  logic [255:0] axi_rdata    = '0;
  logic [1:0]   axi_rresp    = '0;
  logic         axi_rlast    = 1'b0;
  logic         axi_rvalid   = 1'b0;

  logic         ring_i_valid = 1'b0;
  logic [49:0]  ring_i_flit  = '0;
  wire          ring_o_valid;
  wire  [49:0]  ring_o_flit;
  logic [3:0]   ring_node_id = 4'd5;

  icicle_hrr dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int ring_phase_ps;

  initial begin
    forever begin
      #CORE_HALF_LOW  clk_core = 1'b1;
      #CORE_HALF_HIGH clk_core = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) begin
      ring_phase_ps = 3217;
    end
    #(ring_phase_ps);
    forever begin
      #RING_HALF clk_ring = ~clk_ring;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // records on every lane, every engine ready
  bit traffic;

  always @(posedge clk_core) begin
    if (traffic) begin
      for (int l = 0; l < 8; l++) begin
        if (!ing_valid[l] || ing_ready[l]) begin
          ing_valid[l]            <= 1'b1;
          ing_key[64*l +: 64]     <= {$urandom(), $urandom()};
          ing_payload[64*l +: 64] <= {$urandom(), $urandom()};
        end
      end
    end
  end

  // A seed write and a commit in turn keep a transfer pending at all times,
  // so that the configuration handshake runs back to back.
  localparam logic [1:0] CMD_WRITE    = 2'd2;
  localparam logic [7:0] ADDR_COMMIT  = 8'h01;
  localparam logic [7:0] ADDR_SEED_LO = 8'h02;

  bit          ring_traffic;
  bit          ring_commit;
  logic [31:0] ring_seed;

  always @(posedge clk_ring) begin
    if (ring_traffic) begin
      ring_i_valid <= 1'b1;
      if (ring_commit) begin
        ring_i_flit <= {ring_node_id, CMD_WRITE, 4'b0000, ADDR_COMMIT, 32'h1};
      end else begin
        ring_i_flit <= {ring_node_id, CMD_WRITE, 4'b0000, ADDR_SEED_LO, ring_seed};
        ring_seed   <= ring_seed + 32'h0101_0101;
      end
      ring_commit <= !ring_commit;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    failures;
  int    snapshot_faults;
  int    shadow_faults;
  int    mirror_faults;
  string first_failure;
  bit    armed;
  int    pulse;
  int    edges_after_fall;

  task automatic failure(string text);
    if (failures < 10) begin
      $display("FAIL %s", text);
    end
    if (failures == 0) begin
      first_failure = text;
    end
    failures++;
  endtask

  always @(posedge clk_core) edges_after_fall++;

  // Loads under the port reset. A load is a pulse of the group's gated
  // clock. The port reset is read in the low phase before the edge, which
  // is the level that the edge samples, and the load is judged in the low
  // phase after it.
  bit port_before;
  bit snapshot_loaded;
  bit shadow_loaded;
  int snapshot_loads;
  int shadow_loads;

  always @(posedge dut.u_cfg_cdc.u_snapshot_gate.gclk) snapshot_loaded = 1'b1;
  always @(posedge dut.u_cfg_cdc.u_shadow_gate.gclk) shadow_loaded = 1'b1;

  always @(negedge clk_core) begin
    if (armed) begin
      snapshot_loads += snapshot_loaded;
      shadow_loads   += shadow_loaded;
      if (port_before && snapshot_loaded) begin
        snapshot_faults++;
        failure($sformatf("cdc: snapshot loaded at %0t ps, clk_core edge %0d after the fall of pulse %0d, with rst_core_port asserted",
                          $time - CORE_HALF_HIGH, edges_after_fall, pulse));
      end
      if (port_before && shadow_loaded) begin
        shadow_faults++;
        failure($sformatf("cdc: shadow registers loaded at %0t ps, clk_core edge %0d after the fall of pulse %0d, with rst_core_port asserted",
                          $time - CORE_HALF_HIGH, edges_after_fall, pulse));
      end
    end
    port_before     = dut.rst_core_port;
    snapshot_loaded = 1'b0;
    shadow_loaded   = 1'b0;
  end

  // Snapshot changes against mirror loads. A change at the edge of a mirror
  // load can come later in the same time step, so each load is judged at
  // the next clk_ring falling edge.
  time snapshot_changes [$];
  time mirror_time;
  bit  mirror_pending;
  int  mirror_loads;

  always @(dut.u_cfg_cdc.snapshot_granted or dut.u_cfg_cdc.snapshot_spilled or
           dut.u_cfg_cdc.snapshot_axierr) begin
    snapshot_changes.push_back($time);
    if (snapshot_changes.size() > 8) void'(snapshot_changes.pop_front());
  end

  always @(posedge dut.u_cfg_cdc.u_mirror_gate.gclk) begin
    if (armed) begin
      mirror_time    = $time;
      mirror_pending = 1'b1;
      mirror_loads++;
    end
  end

  always @(negedge clk_ring) begin
    if (mirror_pending) begin
      foreach (snapshot_changes[i]) begin
        if (snapshot_changes[i] <= mirror_time && mirror_time - snapshot_changes[i] < CORE_PERIOD) begin
          mirror_faults++;
          failure($sformatf("cdc: snapshot changed %0d ps before the mirror load at %0t ps (pulse %0d)",
                            mirror_time - snapshot_changes[i], mirror_time, pulse));
        end
      end
      mirror_pending = 1'b0;
    end
  end

  // falls with the ack and the ring's request both high
  int snapshot_phase_falls;
  int config_phase_falls;
  bit opened;

  always @(negedge rst_core_n) begin
    edges_after_fall = 0;
    if (armed) begin
      snapshot_phase_falls += dut.u_cfg_cdc.snapshot_ack && dut.u_cfg_cdc.snapshot_request;
      config_phase_falls   += dut.u_cfg_cdc.config_ack && dut.u_cfg_cdc.config_request;
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n && ing_ready === 8'hFF) opened = 1'b1;
  end

  // ==========================================================================
  // Self-test inputs
  // ==========================================================================

  // +force=snapshot or +force=shadow opens that group's clock gate for one
  // edge inside the port reset of pulse +force_pulse. +force=mirror loads
  // the snapshot at the last clk_core edge before the first mirror load
  // after ingress opens again.
  string force_kind;
  int    force_pulse;

  task automatic force_in_reset();
    wait (dut.rst_core_port === 1'b1);
    @(negedge clk_core);
    if (force_kind == "snapshot") force dut.u_cfg_cdc.u_snapshot_gate.en = 1'b1;
    else                          force dut.u_cfg_cdc.u_shadow_gate.en = 1'b1;
    @(posedge clk_core);
    #1;
    release dut.u_cfg_cdc.u_snapshot_gate.en;
    release dut.u_cfg_cdc.u_shadow_gate.en;
  endtask

  task automatic force_before_mirror();
    time ring_edge;
    do begin
      @(negedge clk_ring);
    end while (!opened || dut.u_cfg_cdc.u_mirror_gate.en !== 1'b1);
    ring_edge = $time + RING_HALF;
    do begin
      @(negedge clk_core);
    end while ($time + CORE_HALF_LOW + CORE_PERIOD <= ring_edge);
    force dut.u_cfg_cdc.u_snapshot_gate.en = 1'b1;
    @(posedge clk_core);
    #1;
    release dut.u_cfg_cdc.u_snapshot_gate.en;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int pulses;
  int random_state;

  initial begin
    time start;
    int  delay;
    int  minimum;

    failures             = 0;
    snapshot_faults      = 0;
    shadow_faults        = 0;
    mirror_faults        = 0;
    armed                = 1'b0;
    pulse                = -1;
    edges_after_fall     = 0;
    port_before          = 1'b0;
    snapshot_loaded      = 1'b0;
    shadow_loaded        = 1'b0;
    snapshot_loads       = 0;
    shadow_loads         = 0;
    mirror_pending       = 1'b0;
    mirror_loads         = 0;
    snapshot_phase_falls = 0;
    config_phase_falls   = 0;
    opened               = 1'b0;
    traffic              = 1'b0;
    ring_traffic         = 1'b0;
    ring_commit          = 1'b0;
    ring_seed            = 32'h1234_5678;
    if (!$value$plusargs("pulses=%d", pulses)) pulses = 200;
    if (!$value$plusargs("force=%s", force_kind)) force_kind = "";
    if (!$value$plusargs("force_pulse=%d", force_pulse)) force_pulse = 1;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    $display("cdc: %0d rst_core_n pulses of %0d ps, %0d to %0d ps after ingress opens, clk_ring phase %0d ps",
             pulses, CORE_RESET_PS, DELAY_MIN_PS, DELAY_MIN_PS + DELAY_RANGE_PS, ring_phase_ps);
    if (force_kind != "") begin
      $display("cdc: %s load forced at pulse %0d", force_kind, force_pulse);
    end

    // power-up
    #(POWER_UP_PS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_traffic = 1'b1;
    traffic      = 1'b1;
    start = $time;
    while (!opened && $time - start < OPEN_LIMIT_PS) @(posedge clk_core);
    if (!opened) begin
      failure("cdc: ingress never opened after power-up");
    end

    // pulses
    armed = 1'b1;
    for (int i = 0; i < pulses; i++) begin
      start = $time;
      while (!opened && $time - start < OPEN_LIMIT_PS) @(negedge clk_core);
      if (!opened) begin
        failure($sformatf("cdc: ingress did not open after pulse %0d", i - 1));
        break;
      end
      delay = DELAY_MIN_PS + {$random(random_state)} % DELAY_RANGE_PS;
      #(delay);

      pulse      = i;
      opened     = 1'b0;
      rst_core_n = 1'b0;
      if (force_kind == "mirror" && i == force_pulse) begin
        fork
          force_before_mirror();
        join_none
      end
      if ((force_kind == "snapshot" || force_kind == "shadow") && i == force_pulse) begin
        fork
          force_in_reset();
        join_none
      end
      #(CORE_RESET_PS);
      rst_core_n = 1'b1;
    end

    // the last pulse's load and a few more handshake rounds
    start = $time;
    while (!opened && $time - start < OPEN_LIMIT_PS) @(negedge clk_core);
    if (!opened) begin
      failure($sformatf("cdc: ingress did not open after pulse %0d", pulses - 1));
    end
    #(DELAY_MIN_PS + DELAY_RANGE_PS);

    minimum = pulses / 8;
    $display("cdc: falls in the acknowledge phase: %0d of the snapshot handshake, %0d of the configuration handshake",
             snapshot_phase_falls, config_phase_falls);
    $display("cdc: %0d snapshot loads, %0d shadow loads, %0d mirror loads", snapshot_loads, shadow_loads,
             mirror_loads);
    $display("cdc: %0d snapshot loads and %0d shadow loads under rst_core_port, %0d snapshot changes just before a mirror load",
             snapshot_faults, shadow_faults, mirror_faults);
    if (snapshot_phase_falls < minimum || config_phase_falls < minimum) begin
      failure($sformatf("cdc: fewer than %0d of %0d pulses fell in an acknowledge phase", minimum, pulses));
    end
    if (shadow_loads < pulses || mirror_loads < pulses || snapshot_loads < pulses) begin
      failure($sformatf("cdc: %0d snapshot, %0d shadow and %0d mirror loads, at least %0d of each expected",
                        snapshot_loads, shadow_loads, mirror_loads, pulses));
    end

    if (failures == 0) begin
      $display("PASS cdc: no snapshot or shadow load under rst_core_port and no snapshot change within %0d ps of a mirror load over %0d pulses",
               CORE_PERIOD, pulses);
    end else begin
      $display("FAIL %s (%0d faults)", first_failure, failures);
    end
    $finish(0);
  end

endmodule

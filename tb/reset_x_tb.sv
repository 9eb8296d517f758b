// ============================================================================
// reset_x_tb.sv
// Control outputs known after reset from unknown state
// ============================================================================

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CORE_HALF_LOW  = 472;
  localparam int CORE_HALF_HIGH = 471;
  localparam int RING_HALF      = 5000;
  localparam int SETTLE_PS      = 20000;
  localparam int RUN_PS         = 2000000;
  localparam int PORT_EDGES     = 3;
  localparam int LOGIC_EDGES    = 4;

  // The specification's minimum length of each reset
  localparam int CORE_RESET_PS  = 40000;
  localparam int RING_RESET_PS  = 40000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Every input is driven from time 0, so all X comes from the state.
  logic         clk_core     = 1'b0;
  logic         clk_ring     = 1'b0;
  logic         rst_core_n   = 1'b1;
  logic         rst_ring_n   = 1'b1;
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
  int core_edges;

  initial begin
    forever begin
      #CORE_HALF_LOW  clk_core = 1'b1;
      #CORE_HALF_HIGH clk_core = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) begin
      ring_phase_ps = 1234;
    end
    #(ring_phase_ps);
    forever begin
      #RING_HALF clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) core_edges++;

  // ==========================================================================
  // Output groups
  // ==========================================================================

  localparam int CORE_CONTROLS = 22;
  localparam int WLAST_BIT     = 3;

  wire [CORE_CONTROLS-1:0] core_control = {ing_ready, egr_valid, axi_awvalid, axi_wvalid,
                                           axi_wlast, axi_bready, axi_arvalid, axi_rready};

  function automatic string core_control_name(int bit_index);
    string names [6] = '{"axi_rready", "axi_arvalid", "axi_bready", "axi_wlast",
                         "axi_wvalid", "axi_awvalid"};
    if (bit_index < 6) begin
      return names[bit_index];
    end else if (bit_index < 14) begin
      return $sformatf("egr_valid[%0d]", bit_index - 6);
    end
    return $sformatf("ing_ready[%0d]", bit_index - 14);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The port flops take reset from the second synchronizer stage, and the
  // rest of the logic (axi_wlast among it) one edge later.
  logic [CORE_CONTROLS-1:0] core_armed = '0;
  bit    ring_armed;
  int    failures;
  string first_failure;
  int    checks;

  task automatic failure(string text);
    if (failures < 10) begin
      $display("FAIL %s", text);
    end
    if (failures == 0) begin
      first_failure = text;
    end
    failures++;
  endtask

  always @(negedge clk_core) begin
    if (core_armed != '0) begin
      checks++;
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if (core_armed[i] && $isunknown(core_control[i])) begin
          failure($sformatf("reset: %s is %b at %0t ps", core_control_name(i), core_control[i], $time));
        end
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_armed && $isunknown(ring_o_valid)) begin
      failure($sformatf("reset: ring_o_valid is %b at %0t ps", ring_o_valid, $time));
    end
  end

  // Pulse lengths, from the pins themselves
  time core_fall;
  time ring_fall;
  int  core_pulses;
  int  ring_pulses;

  always @(negedge rst_core_n) core_fall = $time;
  always @(negedge rst_ring_n) ring_fall = $time;

  always @(posedge rst_core_n) begin
    if (core_fall > 0) begin
      core_pulses++;
      if ($time - core_fall != CORE_RESET_PS) begin
        failure($sformatf("reset: rst_core_n held low for %0d ps, the minimum is %0d ps",
                          $time - core_fall, CORE_RESET_PS));
      end
    end
  end

  always @(posedge rst_ring_n) begin
    if (ring_fall > 0) begin
      ring_pulses++;
      if ($time - ring_fall != RING_RESET_PS) begin
        failure($sformatf("reset: rst_ring_n held low for %0d ps, the minimum is %0d ps",
                          $time - ring_fall, RING_RESET_PS));
      end
    end
  end

  task automatic report_data(string name, logic [511:0] value, int width);
    int unknown = 0;
    for (int i = 0; i < width; i++) begin
      unknown += $isunknown(value[i]);
    end
    if (unknown > 0) begin
      $display("info: %-12s %4d of %4d bits X or Z", name, unknown, width);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each reset is one pulse of the minimum length. +ring_delay_ps moves the
  // ring pulse later (or earlier, if negative) than the core pulse, and
  // +ring_lead_ps starts it that long before the core pulse ends.
  int ring_delay_ps;
  int ring_lead_ps;
  int core_release_edge;

  task automatic pulse_core(int delay_ps);
    #(delay_ps);
    rst_core_n = 1'b0;
    fork
      #CORE_RESET_PS rst_core_n = 1'b1;
      begin
        repeat (PORT_EDGES) @(posedge clk_core);
        #1 core_armed = ~(CORE_CONTROLS'(1) << WLAST_BIT);
        repeat (LOGIC_EDGES - PORT_EDGES) @(posedge clk_core);
        #1 core_armed = '1;
      end
    join
    core_release_edge = core_edges;
  endtask

  task automatic pulse_ring(int delay_ps);
    #(delay_ps);
    rst_ring_n = 1'b0;
    fork
      #RING_RESET_PS rst_ring_n = 1'b1;
      begin
        repeat (PORT_EDGES) @(posedge clk_ring);
        #1 ring_armed = 1'b1;
      end
    join
  endtask

  initial begin
    int ready_edge;

    failures    = 0;
    checks      = 0;
    core_edges  = 0;
    core_fall   = 0;
    ring_fall   = 0;
    core_pulses = 0;
    ring_pulses = 0;
    if (!$value$plusargs("ring_delay_ps=%d", ring_delay_ps)) begin
      ring_delay_ps = 0;
    end
    if ($value$plusargs("ring_lead_ps=%d", ring_lead_ps)) begin
      ring_delay_ps = CORE_RESET_PS - ring_lead_ps;
    end
    $display("reset: rst_core_n low for %0d ps, rst_ring_n for %0d ps, clk_ring phase %0d ps, ring pulse %0d ps after core",
             CORE_RESET_PS, RING_RESET_PS, ring_phase_ps, ring_delay_ps);

    fork
      pulse_core(SETTLE_PS + (ring_delay_ps < 0 ? -ring_delay_ps : 0));
      pulse_ring(SETTLE_PS + (ring_delay_ps > 0 ? ring_delay_ps : 0));
    join

    ready_edge = -1;
    repeat (RUN_PS / (CORE_HALF_LOW + CORE_HALF_HIGH)) begin
      @(negedge clk_core);
      if (ready_edge < 0 && ing_ready === '1) begin
        ready_edge = core_edges;
      end
    end

    if (ready_edge < 0) begin
      $display("info: ing_ready is %b at the end", ing_ready);
    end else begin
      $display("info: ing_ready high %0d clk_core edges after the core release",
               ready_edge - core_release_edge);
    end
    report_data("egr_key", egr_key, 512);
    report_data("egr_payload", egr_payload, 512);
    report_data("axi_awid", 512'(axi_awid), 4);
    report_data("axi_awaddr", 512'(axi_awaddr), 48);
    report_data("axi_awlen", 512'(axi_awlen), 8);
    report_data("axi_wdata", 512'(axi_wdata), 256);
    report_data("axi_wstrb", 512'(axi_wstrb), 32);
    report_data("axi_arid", 512'(axi_arid), 4);
    report_data("axi_araddr", 512'(axi_araddr), 48);
    report_data("axi_arlen", 512'(axi_arlen), 8);
    report_data("ring_o_flit", 512'(ring_o_flit), 50);

    if (checks == 0) begin
      failure("reset: no cycle was checked");
    end
    if (core_pulses != 1 || ring_pulses != 1) begin
      failure($sformatf("reset: %0d rst_core_n and %0d rst_ring_n pulses, one of each expected",
                        core_pulses, ring_pulses));
    end
    if (failures == 0) begin
      $display("PASS reset: control outputs known from %0d edges after assertion to %0d ns after release",
               PORT_EDGES, RUN_PS / 1000);
    end else begin
      $display("FAIL %s (%0d faults)", first_failure, failures);
    end
    $finish(0);
  end

endmodule

// ============================================================================
// hrr_tb.sv
// Self-checking top-level testbench of the record router
// ============================================================================

`timescale 1ns/1ps

module hrr_tb;
  import hrr_ref_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam real RING_PERIOD   = 10.0;

  // The specification's minimum length of each reset
  localparam real CORE_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 40.0;

  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;

  logic [7:0]   ing_valid;
  logic [7:0]   ing_ready;
  logic [511:0] ing_key;
  logic [511:0] ing_payload;

  logic [7:0]   egr_valid;
  logic [7:0]   egr_ready;
  logic [511:0] egr_key;
  logic [511:0] egr_payload;

  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         ring_i_valid;
  logic [49:0]  ring_i_flit;
  logic         ring_o_valid;
  logic [49:0]  ring_o_flit;
  logic [3:0]   ring_node_id;

  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  icicle_hrr dut (.*);

  hrr_axi_mem u_mem (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  real core_period;
  real core_high;

  // The core half periods alternate between whole picoseconds so that the
  // period stays exact at 1 ps resolution.
  initial begin
    core_period = 0.943;
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    clk_core  = 1'b0;
    forever begin
      #(core_period - core_high) clk_core = 1'b1;
      #(core_high)               clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.217;
    forever begin
      #(RING_PERIOD / 2.0) clk_ring = 1'b1;
      #(RING_PERIOD / 2.0) clk_ring = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  hrr_ring_model regs;
  string         test_name;
  bit            run_over = 1'b0;
  int unsigned   run_seed;

  longint        cycle;
  longint        ring_cycle;
  int            core_reset_edges;
  int            core_release_edges;
  int            ring_reset_edges;
  int            ring_release_edges;
  realtime       core_release_time;
  realtime       ring_release_time;
  bit            core_waits_for_ring;
  longint        core_release_ring;
  int            ring_edges_after_core;
  longint        first_open_after_reset;
  int            closed_ring_edges_min;

  // reset pulses of the reset runs, timed at the pins
  bit            exact_resets;
  realtime       core_fall;
  realtime       ring_fall;
  int            core_pulses;
  int            ring_pulses;

  // Port outputs are undefined at power-up. They are judged from the fourth
  // edge after the first assertion of their domain's reset, which samples
  // the value loaded at the third edge.
  bit            core_ports_defined;
  bit            ring_ports_defined;

  // Seed seen by the core: records accepted inside the window may use
  // either. The window opens at the core cycle in which the commit flit is
  // executed and closes at the one in which COMMIT is read idle.
  logic [63:0]   seed_old;
  logic [63:0]   seed_new;
  longint        window_start;
  longint        window_end;
  bit            seed_armed;

  // lane generators
  typedef enum int {
    GEN_OFF,
    GEN_ROWS,
    GEN_RANDOM,
    GEN_HOT,
    GEN_DIRECTED
  } gen_mode_t;

  gen_mode_t     lane_mode   [LANES];
  int unsigned   lane_seq    [LANES];
  int            lane_label  [LANES];
  int            lane_row    [LANES];
  int            lane_quiet  [LANES];
  int            lane_busy   [LANES];
  longint        lane_last_accept [LANES];
  logic [63:0]   directed_key   [LANES][$];
  int            directed_label [LANES][$];
  int            perm_table  [64][LANES];
  logic [63:0]   key_pool    [ENGINES][32];
  logic [63:0]   pool_seed;
  int unsigned   offer_pct;
  bit            bursty;
  logic [7:0]    hot_engines;
  int unsigned   hot_pct;
  logic [7:0]    random_engines;
  logic [63:0]   hot_key;
  int            accepted_total;

  // egress engines, a held engine still taking egr_allow records
  int unsigned   egr_ready_pct [ENGINES];
  logic [7:0]    egr_hold;
  int            egr_allow [ENGINES];
  logic [7:0]    egr_waiting;
  logic [127:0]  egr_held [ENGINES];

  // measurements
  longint        first_delivery;
  longint        window_from;
  longint        window_to;
  int            window_count;
  int            window_accepted;
  int            measure_engine;
  bit            measure_spilled;
  int            latency_worst [4][2];
  int            latency_best  [4][2];
  int            latency_count [4][2];
  logic [7:0]    flow_engines;
  longint        flow_from;
  int            flow_count [ENGINES];
  longint        label_left [int];

  // AXI bursts per bin since the start of the run
  int            aw_seen [ENGINES];
  int            ar_seen [ENGINES];
  longint        aw_last [ENGINES];
  longint        ar_last [ENGINES];

  // counter history per ring cycle, for the age of a snapshot
  int unsigned   hist_delivered [32][ENGINES];
  int unsigned   hist_slots     [32][ENGINES];
  int unsigned   hist_errors    [32][ENGINES];

  // ring agent
  logic [49:0]   ring_send_flit   [$];
  int            ring_send_ticket [$];
  int            ring_next_ticket;
  int            ring_driven_ticket;
  logic [49:0]   ring_result  [int];
  longint        ring_exec_cycle [int];
  bit            ring_background;
  bit            ring_probe;
  longint        last_commit_ring;
  longint        prev_commit_ring;
  int            commit_count;

  // expectation for the flit sampled at the previous ring edge
  bit            exp_valid;
  bit            exp_optional;
  logic [49:0]   exp_flit;
  read_kind_t    exp_kind;
  int            exp_bin;
  int            exp_ticket;
  longint        exp_ring_cycle;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [63:0] random_key();
    return {$urandom(), $urandom()};
  endfunction

  function automatic void build_key_pool(logic [63:0] seed);
    int filled [ENGINES];
    int left = ENGINES * 32;
    foreach (filled[e]) filled[e] = 0;
    while (left > 0) begin
      logic [63:0] key  = random_key();
      int          home = int'(home_of(key, seed));
      if (filled[home] < 32) begin
        key_pool[home][filled[home]] = key;
        filled[home]++;
        left--;
      end
    end
    pool_seed = seed;
  endfunction

  // Each row is a random permutation, so a row names eight different engines.
  function automatic void build_rows();
    for (int row = 0; row < 64; row++) begin
      for (int l = 0; l < LANES; l++) perm_table[row][l] = l;
      for (int l = LANES - 1; l > 0; l--) begin
        int j = int'($urandom_range(l));
        int t = perm_table[row][l];
        perm_table[row][l] = perm_table[row][j];
        perm_table[row][j] = t;
      end
    end
  endfunction

  function automatic logic [63:0] key_for(int engine);
    return key_pool[engine][$urandom_range(31)];
  endfunction

  function automatic logic [7:0] engines_for(logic [63:0] key, longint at);
    logic [7:0] mask = 8'h01 << home_of(key, seed_new);
    if (at < window_start) begin
      mask = 8'h01 << home_of(key, seed_old);
    end
    else if (at <= window_end) begin
      mask |= 8'h01 << home_of(key, seed_old);
    end
    return mask;
  endfunction

  function automatic int pick_engine(logic [7:0] allowed);
    int engine;
    do begin
      engine = int'($urandom_range(ENGINES - 1));
    end while (!allowed[engine]);
    return engine;
  endfunction

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // ==========================================================================
  // Ingress lanes and egress engines
  // ==========================================================================

  function automatic bit next_offer(int lane, output logic [63:0] key, output int label);
    label = -1;
    key   = '0;
    case (lane_mode[lane])
      GEN_ROWS: begin
        key = key_for(perm_table[lane_row[lane] % 64][lane]);
        lane_row[lane]++;
        return 1'b1;
      end
      GEN_HOT: begin
        key = hot_key;
        return chance(offer_pct);
      end
      GEN_RANDOM: begin
        if (bursty) begin
          if (lane_quiet[lane] > 0) begin
            lane_quiet[lane]--;
            return 1'b0;
          end
          if (lane_busy[lane] == 0) begin
            lane_busy[lane]  = int'($urandom_range(80, 10));
            lane_quiet[lane] = chance(50) ? int'($urandom_range(40, 17)) : int'($urandom_range(6));
            return 1'b0;
          end
          lane_busy[lane]--;
        end
        if (!chance(offer_pct)) return 1'b0;
        if (hot_engines != 0 && chance(hot_pct)) key = key_for(pick_engine(hot_engines));
        else if (random_engines != 8'hFF) key = key_for(pick_engine(random_engines));
        else key = random_key();
        return 1'b1;
      end
      GEN_DIRECTED: begin
        if (directed_key[lane].size() == 0) return 1'b0;
        key   = directed_key[lane].pop_front();
        label = directed_label[lane].pop_front();
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic core_edge();
    cycle++;

    // reset edge counts
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end
    else begin
      if (core_reset_edges > 0) begin
        scoreboard.clear();
        foreach (hist_delivered[i, e]) begin
          hist_delivered[i][e] = 0;
          hist_slots[i][e]     = 0;
          hist_errors[i][e]    = 0;
        end
        core_release_time   = $realtime;
        core_waits_for_ring = !rst_ring_n;
      end
      core_reset_edges = 0;
      core_release_edges++;
    end
    if (core_reset_edges >= 4) core_ports_defined = 1'b1;

    if (core_ports_defined) core_monitor();

    // a bin that holds no record takes the newest loaded ring
    if (rst_core_n && ring_set_loaded) begin
      for (int b = 0; b < ENGINES; b++) begin
        if (scoreboard.outstanding_for(b) == 0) ring_required[b] = ring_serial[0][b];
      end
    end

    // next offers
    for (int l = 0; l < LANES; l++) begin
      if (!ing_valid[l] || ing_ready[l]) begin
        logic [63:0] key;
        int          label;
        if (next_offer(l, key, label)) begin
          ing_valid[l]             <= 1'b1;
          ing_key[64*l +: 64]      <= key;
          ing_payload[64*l +: 64]  <= make_payload(l, lane_seq[l], 28'($urandom()));
          lane_label[l]             = label;
          lane_seq[l]++;
        end
        else begin
          ing_valid[l] <= 1'b0;
        end
      end
    end

    // next engine readiness
    for (int e = 0; e < ENGINES; e++) begin
      egr_ready[e] <= (!egr_hold[e] || egr_allow[e] > 0) && chance(egr_ready_pct[e]);
    end
  endtask

  // Checks of the clk_core outputs at one edge, from the edge at which
  // they are defined.
  function automatic void core_monitor();
    // closed ports
    if (!rst_core_n && core_reset_edges >= 4) begin
      if (ing_ready != 8'h00) begin
        fail($sformatf("ing_ready %02h open %0d cycles into the core reset",
                       ing_ready, core_reset_edges - 1));
      end
      if (egr_valid != 8'h00) begin
        fail($sformatf("egr_valid %02h high %0d cycles into the core reset",
                       egr_valid, core_reset_edges - 1));
      end
    end
    // The first load after a core reset comes at least three clk_ring
    // edges after the release, and ingress opens only after it.
    if (rst_core_n && ring_edges_after_core < 3 && ing_ready != 8'h00) begin
      fail($sformatf("ing_ready %02h open %0d clk_ring edges after the core reset",
                     ing_ready, ring_edges_after_core));
    end
    if (rst_core_n && first_open_after_reset < 0 && ing_ready != 8'h00) begin
      first_open_after_reset = cycle;
      if (ring_edges_after_core < closed_ring_edges_min) closed_ring_edges_min = ring_edges_after_core;
    end
    if (rst_core_n && core_release_edges >= 6 && !axi_bready) begin
      fail($sformatf("axi_bready low %0d cycles after the core reset", core_release_edges));
    end

    // AXI bursts per bin
    if (rst_core_n && axi_awvalid && axi_awready) begin
      aw_seen[axi_awid[2:0]]++;
      aw_last[axi_awid[2:0]] = cycle;
    end
    if (rst_core_n && axi_arvalid && axi_arready) begin
      ar_seen[axi_arid[2:0]]++;
      ar_last[axi_arid[2:0]] = cycle;
    end
    if (core_waits_for_ring) begin
      if (rst_ring_n && ring_release_edges >= 2) begin
        core_waits_for_ring = 1'b0;
      end
      else if (ing_ready != 8'h00 && rst_core_n) begin
        fail("ing_ready open while the ring node that holds the configuration is in reset");
      end
    end

    // accepted records
    for (int l = 0; l < LANES; l++) begin
      if (ing_valid[l] && ing_ready[l] && !(core_reset_edges >= 4)) begin
        record_t record;
        record.key      = ing_key[64*l +: 64];
        record.payload  = ing_payload[64*l +: 64];
        record.lane     = l;
        record.seq      = payload_seq(record.payload);
        record.engines  = engines_for(record.key, cycle);
        record.accepted = cycle;
        record.spilled  = 1'b0;
        record.label    = lane_label[l];
        scoreboard.accept(record);
        lane_last_accept[l] = cycle;
        accepted_total++;
        if (cycle >= window_from && cycle < window_to &&
            (measure_engine < 0 || record.engines[measure_engine])) begin
          window_accepted++;
        end
      end
    end

    // delivered records
    for (int e = 0; e < ENGINES; e++) begin
      logic [127:0] shown = {egr_payload[64*e +: 64], egr_key[64*e +: 64]};
      if (egr_waiting[e] && core_reset_edges == 0 && (!egr_valid[e] || shown != egr_held[e])) begin
        fail($sformatf("engine %0d record changed or withdrawn before egr_ready", e));
      end
      egr_waiting[e] = egr_valid[e] && !egr_ready[e] && rst_core_n;
      egr_held[e]    = shown;

      if (egr_valid[e] && egr_ready[e] && !(core_reset_edges >= 4)) begin
        record_t record;
        if (scoreboard.deliver(e, egr_key[64*e +: 64], egr_payload[64*e +: 64], record)) begin
          if (first_delivery < 0) first_delivery = cycle;
          if (cycle >= window_from && cycle < window_to &&
              (measure_engine < 0 || measure_engine == e) &&
              (!measure_spilled || record.spilled)) begin
            window_count++;
          end
          if (record.label >= 1 && record.label <= 3) begin
            int latency = int'(cycle - record.accepted) - 1;
            int phase   = int'(record.accepted % 2);
            latency_count[record.label][phase]++;
            if (latency > latency_worst[record.label][phase]) begin
              latency_worst[record.label][phase] = latency;
            end
            if (latency < latency_best[record.label][phase]) begin
              latency_best[record.label][phase] = latency;
            end
          end
          if (flow_engines[e] && record.accepted >= flow_from) flow_count[e]++;
          if (record.label >= 10) label_left[record.label] = cycle;
        end
        if (egr_hold[e] && egr_allow[e] > 0) egr_allow[e]--;
      end
    end
  endfunction

  always @(posedge clk_core) core_edge();

  always @(posedge rst_core_n) begin
    core_release_ring      = ring_cycle;
    ring_edges_after_core  = 0;
    first_open_after_reset = -1;
  end

  // Pulse lengths, from the pins themselves
  function automatic void check_pulse(string name, realtime length, real minimum);
    if (length < minimum - 0.001 || length > minimum + 0.001) begin
      fail($sformatf("%s held low for %0.3f ns, the minimum is %0.3f ns", name, length, minimum));
    end
  endfunction

  always @(negedge rst_core_n) core_fall = $realtime;
  always @(negedge rst_ring_n) ring_fall = $realtime;

  always @(posedge rst_core_n) begin
    if (exact_resets) begin
      check_pulse("rst_core_n", $realtime - core_fall, CORE_RESET_NS);
      core_pulses++;
    end
  end

  always @(posedge rst_ring_n) begin
    if (exact_resets) begin
      check_pulse("rst_ring_n", $realtime - ring_fall, RING_RESET_NS);
      ring_pulses++;
    end
  end

  // ==========================================================================
  // Ring agent
  // ==========================================================================

  function automatic bit counters_settled();
    return rst_core_n && rst_ring_n &&
           ($realtime - core_release_time) > 12 * RING_PERIOD &&
           ($realtime - ring_release_time) > 12 * RING_PERIOD;
  endfunction

  function automatic void check_read(logic [49:0] flit);
    logic [31:0] data  = flit_data(flit);
    int          aged  = int'((exp_ring_cycle - 8) % 32);
    int          older = int'((exp_ring_cycle - 9) % 32);
    int unsigned low;
    int unsigned high;

    case (exp_kind)
      READ_COMMIT: begin
        if (data[31:2] != '0) begin
          fail($sformatf("COMMIT reads %08h, reserved bits set", data));
        end
        if (exp_ring_cycle == last_commit_ring + 1 && !data[0]) begin
          fail("COMMIT busy bit low in the ring cycle after a commit");
        end
        if (exp_ring_cycle == last_commit_ring + 1 && prev_commit_ring == last_commit_ring - 1 &&
            !data[1]) begin
          fail("COMMIT pending bit low after a commit during a transfer");
        end
        // A core reset holds the transfer, so the bound then counts from
        // the core's release.
        if (rst_core_n && data[1:0] != 2'b00 &&
            exp_ring_cycle - (last_commit_ring > core_release_ring ? last_commit_ring
                                                                   : core_release_ring) > 30) begin
          fail($sformatf("COMMIT reads %0b %0d ring cycles after the last commit",
                         data[1:0], exp_ring_cycle - last_commit_ring));
        end
      end
      READ_STATUS: begin
        if (data[31:8] != '0) begin
          fail($sformatf("STATUS reads %08h, reserved bits set", data));
        end
        if (counters_settled()) begin
          for (int b = 0; b < ENGINES; b++) begin
            if (hist_errors[older][b] > 0 && !data[b]) begin
              fail($sformatf("STATUS bit %0d low after %0d error responses", b, hist_errors[older][b]));
            end
            if (mem_errors[b] == 0 && data[b]) begin
              fail($sformatf("STATUS bit %0d set without an error response", b));
            end
          end
        end
      end
      READ_GRANTED, READ_SPILLED, READ_AXIERR: begin
        if (counters_settled()) begin
          string name;
          if (exp_kind == READ_GRANTED) begin
            name = "GRANTED";
            low  = hist_delivered[aged][exp_bin];
            high = scoreboard.delivered[exp_bin] + scoreboard.outstanding_for(exp_bin);
          end
          else if (exp_kind == READ_SPILLED) begin
            name = "SPILLED";
            low  = hist_slots[aged][exp_bin];
            high = mem_slots_written[exp_bin] + scoreboard.outstanding_for(exp_bin);
          end
          else begin
            name = "AXIERR";
            low  = hist_errors[older][exp_bin];
            high = mem_errors[exp_bin];
          end
          if (data < low || data > high) begin
            fail($sformatf("%s[%0d] reads %0d, expected %0d to %0d", name, exp_bin, data, low, high));
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic ring_edge();
    ring_cycle++;

    ring_edges_after_core++;
    if (!rst_ring_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
    end
    else begin
      if (ring_reset_edges > 0) ring_release_time = $realtime;
      ring_reset_edges = 0;
      ring_release_edges++;
    end

    for (int b = 0; b < ENGINES; b++) begin
      hist_delivered[ring_cycle % 32][b] = scoreboard.delivered[b];
      hist_slots[ring_cycle % 32][b]     = mem_slots_written[b];
      hist_errors[ring_cycle % 32][b]    = mem_errors[b];
    end

    if (ring_reset_edges >= 4) ring_ports_defined = 1'b1;

    // returned flit
    if (ring_ports_defined && exp_valid) begin
      if (!ring_o_valid) begin
        if (!exp_optional) begin
          fail($sformatf("ring flit %013h lost in the node", exp_flit));
        end
      end
      else if (flit_cmd(exp_flit) != flit_cmd(ring_o_flit) ||
               exp_flit[49:32] != ring_o_flit[49:32] ||
               (exp_kind == READ_EXACT && exp_flit[31:0] != ring_o_flit[31:0])) begin
        fail($sformatf("ring returns %013h, expected %013h", ring_o_flit, exp_flit));
      end
      else begin
        check_read(ring_o_flit);
      end
      if (exp_ticket >= 0) begin
        ring_result[exp_ticket] = ring_o_flit;
      end
    end
    else if (ring_ports_defined && ring_o_valid) begin
      // Low in the reset from the value of its third edge. Before that, a
      // high valid with no flit due is a spurious flit.
      if (!rst_ring_n ? ring_reset_edges >= 4 : ring_release_edges <= 3) begin
        fail($sformatf("ring_o_valid high in the ring reset (edge %0d after the assertion, %0d after the release)",
                       ring_reset_edges, ring_release_edges));
      end
      else begin
        fail($sformatf("ring_o_valid high without a flit (ring_o_flit %013h)", ring_o_flit));
      end
    end

    // Flit arriving now. From the third edge after the assertion of the
    // ring reset it is dropped, and within two edges of the assertion or
    // three of the release it may be dropped or handled.
    exp_valid      = 1'b0;
    exp_optional   = 1'b0;
    exp_kind       = READ_EXACT;
    exp_ticket     = ring_driven_ticket;
    exp_ring_cycle = ring_cycle;
    if (exp_ticket >= 0) ring_exec_cycle[exp_ticket] = cycle;
    if (ring_i_valid) begin
      if (!rst_ring_n && ring_reset_edges >= 3) begin
        if (exp_ticket >= 0) begin
          ring_result[exp_ticket] = 'x;
        end
      end
      else begin
        bit commit = 1'b0;
        exp_valid    = 1'b1;
        exp_optional = !rst_ring_n || ring_release_edges <= 3;
        exp_flit     = ring_i_flit;
        if (flit_node(ring_i_flit) == ring_node_id && !flit_done(ring_i_flit) &&
            (flit_cmd(ring_i_flit) == CMD_READ || flit_cmd(ring_i_flit) == CMD_WRITE)) begin
          regs.execute(ring_i_flit, exp_flit, exp_kind, exp_bin, commit);
        end
        if (commit) begin
          prev_commit_ring = last_commit_ring;
          last_commit_ring = ring_cycle;
          commit_count++;
          if (seed_armed) begin
            window_start = cycle;
            seed_armed   = 1'b0;
          end
        end
      end
    end

    // next flit
    ring_driven_ticket = -1;
    if (ring_send_flit.size() > 0) begin
      ring_i_valid      <= 1'b1;
      ring_i_flit       <= ring_send_flit.pop_front();
      ring_driven_ticket = ring_send_ticket.pop_front();
    end
    else if (ring_probe) begin
      ring_i_valid <= 1'b1;
      ring_i_flit  <= make_flit(ring_node_id, CMD_READ, ADDR_ID, 32'($urandom()));
    end
    else if (ring_background && chance(50)) begin
      logic [49:0] flit = {$urandom(), $urandom()};
      if (flit_node(flit) == ring_node_id) flit[49:46] = ring_node_id + 4'd1;
      ring_i_valid <= 1'b1;
      ring_i_flit  <= flit;
    end
    else begin
      ring_i_valid <= 1'b0;
      ring_i_flit  <= {$urandom(), $urandom()};
    end
  endtask

  always @(posedge clk_ring) ring_edge();

  task automatic ring_issue(logic [49:0] flit, output int ticket);
    ticket = ring_next_ticket++;
    ring_send_flit.push_back(flit);
    ring_send_ticket.push_back(ticket);
  endtask

  task automatic ring_wait(int ticket, output logic [49:0] flit);
    int guard = 0;
    while (!ring_result.exists(ticket)) begin
      @(posedge clk_ring);
      guard++;
      if (guard > 2000) begin
        fail("ring access never returned");
        return;
      end
    end
    flit = ring_result[ticket];
    ring_result.delete(ticket);
  endtask

  // Core cycle at the ring edge at which the flit of a ticket arrived.
  function automatic longint executed_at(int ticket);
    longint at = ring_exec_cycle.exists(ticket) ? ring_exec_cycle[ticket] : cycle;
    ring_exec_cycle.delete(ticket);
    return at;
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    int          ticket;
    logic [49:0] flit;
    ring_issue(make_flit(ring_node_id, CMD_WRITE, address, data), ticket);
    ring_wait(ticket, flit);
    void'(executed_at(ticket));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    longint at;
    ring_read_at(address, data, at);
  endtask

  task automatic ring_read_at(logic [7:0] address, output logic [31:0] data, output longint at);
    int          ticket;
    logic [49:0] flit;
    ring_issue(make_flit(ring_node_id, CMD_READ, address, 32'($urandom())), ticket);
    ring_wait(ticket, flit);
    data = flit_data(flit);
    at   = executed_at(ticket);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic write_config(logic [63:0] seed, logic [47:0] base [ENGINES],
                              int unsigned units [ENGINES]);
    int          ticket;
    logic [49:0] flit;
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_LO, seed[31:0]), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_HI, seed[63:32]), ticket);
    for (int b = 0; b < ENGINES; b++) begin
      ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_BIN + 8'(4*b), {base[b][31:7], 7'b0}), ticket);
      ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_BIN + 8'(4*b + 1), {16'h0, base[b][47:32]}), ticket);
      ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_BIN + 8'(4*b + 2), units[b]), ticket);
    end
    ring_wait(ticket, flit);
  endtask

  // A seed change takes effect for the scoreboard with the next commit.
  function automatic void expect_seed(logic [63:0] seed);
    seed_old     = seed_new;
    seed_new     = seed;
    window_start = 64'h7FFF_FFFF_FFFF_FFFF;
    window_end   = 64'h7FFF_FFFF_FFFF_FFFF;
    seed_armed   = 1'b1;
  endfunction

  // Polls COMMIT until it reads idle and closes the seed window there.
  task automatic wait_commit_idle();
    logic [31:0] status;
    longint      at;
    int          polls = 0;
    do begin
      ring_read_at(ADDR_COMMIT, status, at);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 60);
    if (status[1:0] != 2'b00) fail("COMMIT stays busy");
    ring_set_loaded = 1'b1;
    if (window_end > at) window_end = at;
    if (seed_new != pool_seed) build_key_pool(seed_new);
  endtask

  // Commits the working registers and polls COMMIT until the set is loaded.
  task automatic commit_config();
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];

    for (int b = 0; b < ENGINES; b++) begin
      base[b]  = regs.base(b);
      units[b] = regs.size[b];
    end
    ring_set_loaded = 1'b0;
    push_ring_set(base, units);
    if (regs.seed() != seed_new) expect_seed(regs.seed());
    ring_write(ADDR_COMMIT, 32'h1);
    wait_commit_idle();
  endtask

  task automatic configure(logic [63:0] seed, logic [47:0] base [ENGINES],
                           int unsigned units [ENGINES]);
    write_config(seed, base, units);
    commit_config();
  endtask

  function automatic void default_rings(output logic [47:0] base [ENGINES],
                                        output int unsigned units [ENGINES], input int unsigned size);
    for (int b = 0; b < ENGINES; b++) begin
      base[b]  = 48'h0100_0000_0000 + 48'(b) * 48'h0010_0000;
      units[b] = size;
    end
  endfunction

  // The core loads the default set after a reset of both domains.
  function automatic void core_took_defaults();
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    foreach (base[b]) begin
      base[b]  = '0;
      units[b] = 0;
    end
    push_ring_set(base, units);
    ring_set_loaded = 1'b1;
    seed_old     = '0;
    seed_new     = '0;
    window_start = 0;
    window_end   = -1;
    seed_armed   = 1'b0;
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  function automatic void lanes(gen_mode_t mode);
    foreach (lane_mode[l]) lane_mode[l] = mode;
  endfunction

  function automatic void engines_ready(int unsigned percent);
    foreach (egr_ready_pct[e]) egr_ready_pct[e] = percent;
    egr_hold = 8'h00;
  endfunction

  function automatic void memory_plain();
    mem_aw_ready_pct     = 100;
    mem_w_ready_pct      = 100;
    mem_ar_ready_pct     = 100;
    mem_b_valid_pct      = 100;
    mem_r_valid_pct      = 100;
    mem_long_stall_pml   = 0;
    mem_read_latency     = '{20, 20};
    mem_write_latency    = '{4, 4};
    mem_b_error_pct      = 0;
    mem_r_error_pct      = 0;
    mem_reorder          = 1'b1;
    mem_interleave       = 1'b0;
    mem_w_after_aw       = 1'b0;
    mem_write_hold       = 1'b0;
    mem_aw_hold          = 1'b0;
    mem_stray_pct        = 0;
    mem_stray_b_bins     = 8'h00;
    mem_stray_r_bins     = 8'h00;
    mem_stray_late       = 0;
  endfunction

  function automatic void start_window(int engine, bit spilled_only, longint from, longint length);
    measure_engine  = engine;
    measure_spilled = spilled_only;
    window_from     = from;
    window_to       = from + length;
    window_count    = 0;
    window_accepted = 0;
  endfunction

  task automatic wait_lanes_open(int limit);
    int waited = 0;
    while (ing_ready != 8'hFF && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (ing_ready != 8'hFF) fail($sformatf("ing_ready %02h after %0d cycles", ing_ready, limit));
  endtask

  // Stops the lanes, frees every engine and waits until every accepted
  // record has left.
  task automatic drain(int limit);
    int waited = 0;
    lanes(GEN_OFF);
    engines_ready(100);
    while ((scoreboard.outstanding() != 0 || ing_valid != 8'h00) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (scoreboard.outstanding() != 0) begin
      fail($sformatf("%0d records never left the router", scoreboard.outstanding()));
      scoreboard.report_pending(8);
    end
  endtask

  // After a drain every counter is exact, and every ring slot written has
  // been read back.
  task automatic check_counters();
    logic [31:0] value;
    wait_ring(12);
    for (int b = 0; b < ENGINES; b++) begin
      ring_read(ADDR_COUNT + 8'(4*b), value);
      if (value != scoreboard.delivered[b]) begin
        fail($sformatf("GRANTED[%0d] is %0d after the drain, %0d records were delivered",
                       b, value, scoreboard.delivered[b]));
      end
      ring_read(ADDR_COUNT + 8'(4*b + 1), value);
      if (value != mem_slots_written[b]) begin
        fail($sformatf("SPILLED[%0d] is %0d after the drain, %0d ring slots were written",
                       b, value, mem_slots_written[b]));
      end
      ring_read(ADDR_COUNT + 8'(4*b + 2), value);
      if (value != mem_errors[b]) begin
        fail($sformatf("AXIERR[%0d] is %0d after the drain, %0d error responses were given",
                       b, value, mem_errors[b]));
      end
    end
    ring_read(ADDR_STATUS, value);
    for (int b = 0; b < ENGINES; b++) begin
      if (value[b] != (mem_errors[b] != 0)) begin
        fail($sformatf("STATUS bit %0d is %0b with %0d error responses", b, value[b], mem_errors[b]));
      end
    end
    if (mem_slots_held != 0) begin
      fail($sformatf("%0d ring slots written but never read back", mem_slots_held));
    end
  endtask

  task automatic power_up();
    #0.2;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(RING_RESET_NS) rst_ring_n = 1'b1;
    join
  endtask

  task automatic startup(logic [63:0] seed, int unsigned ring_units);
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    logic [31:0] value;

    wait_core(2);
    power_up();
    regs.reset();
    core_took_defaults();
    wait_ring(6);
    ring_read(ADDR_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
    default_rings(base, units, ring_units);
    configure(seed, base, units);
    wait_lanes_open(400);
  endtask

  task automatic finish_run();
    if (run_over) return;
    run_over = 1'b1;
    $display("records accepted %0d, delivered %0d, AXI write bursts %0d, read bursts %0d, commits %0d",
             accepted_total, scoreboard.total_delivered, mem_write_bursts, mem_read_bursts, commit_count);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d failed checks in test %s", error_count, test_name);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Eight lanes every cycle, each row of keys naming eight different
  // engines, every engine ready. The window opens 64 cycles after the first
  // delivery and counts every record delivered in the next 2048 cycles.
  task automatic test_workload();
    startup(64'h5EED_0000_C0FF_EE11, 16);
    lanes(GEN_ROWS);
    while (first_delivery < 0) @(posedge clk_core);
    start_window(-1, 1'b0, first_delivery + 64, 2048);
    while (cycle < window_to) @(posedge clk_core);
    $display("FIGURE records_per_cycle %0.3f", real'(window_count) / 2048.0);
    drain(2000);
    check_counters();
  endtask

  // One key on every lane, its engine stalled until the bin is full and 300
  // records are in the ring, then released while the lanes keep offering.
  // In spill state every record accepted enters the ring and every record
  // delivered leaves it. Both are counted over the 1000 cycles that start
  // 400 cycles after the release, when the bin's own records are gone, and
  // the figure is the smaller rate, since a backlog can hide a slow side.
  // The run ends with late write responses.
  task automatic test_hotkey();
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    int          hot;
    longint      released;
    longint      stopped;
    int          written;
    int          slow;

    startup(64'h0000_0000_0000_0000, 16);
    default_rings(base, units, 16);
    hot_key       = 64'h0123_4567_89AB_CDEF;
    hot           = int'(home_of(hot_key, 64'h0));
    units[hot]    = 512;
    configure(64'h0, base, units);
    mem_read_latency = '{100, 100};

    egr_hold[hot] = 1'b1;
    offer_pct     = 100;
    lanes(GEN_HOT);
    while (mem_slots_written[hot] < 300) @(posedge clk_core);

    egr_hold[hot] = 1'b0;
    released = cycle;
    start_window(hot, 1'b1, released + 400, 1000);
    while (cycle < window_to) @(posedge clk_core);
    $display("records entering the ring %0.3f per cycle, leaving it %0.3f per cycle",
             real'(window_accepted) / 1000.0, real'(window_count) / 1000.0);
    $display("FIGURE spill_records_per_cycle %0.3f",
             real'(window_count < window_accepted ? window_count : window_accepted) / 1000.0);

    lanes(GEN_OFF);
    stopped = cycle;
    drain(6000);
    $display("ring of engine %0d drained %0d cycles after the lanes stopped", hot, cycle - stopped);

    // the bin has left spill state, so a new record enters it directly
    written = mem_slots_written[hot];
    directed_key[0].push_back(hot_key);
    directed_label[0].push_back(-1);
    lane_mode[0] = GEN_DIRECTED;
    wait_core(60);
    drain(200);
    if (mem_slots_written[hot] != written) begin
      fail($sformatf("engine %0d still spills after its ring drained", hot));
    end
    check_counters();

    // Write responses come 150 to 300 cycles late while the hot bin spills
    // at one record per cycle and a second full bin takes a record every 10
    // to 40 cycles. The master then keeps its 16 write bursts outstanding,
    // with lengths from one to eight slots. AWREADY is held low now and then
    // for about 150 cycles, so that bursts of both bins queue behind it.
    slow        = (hot + 4) % ENGINES;
    units[slow] = 32;
    configure(64'h0, base, units);
    mem_write_latency = '{150, 300};
    egr_hold[hot]  = 1'b1;
    egr_hold[slow] = 1'b1;
    lanes(GEN_HOT);
    lane_mode[7] = GEN_DIRECTED;
    for (int k = 0; k < BIN_RECORDS + HELD_BELOW; k++) begin
      directed_key[7].push_back(key_for(slow));
      directed_label[7].push_back(-1);
    end
    while (directed_key[7].size() != 0) @(posedge clk_core);
    for (int k = 0; k < 120; k++) begin
      mem_aw_hold = k % 40 >= 34;
      directed_key[7].push_back(key_for(slow));
      directed_label[7].push_back(-1);
      wait_core(int'($urandom_range(40, 10)));
    end
    mem_aw_hold = 1'b0;
    lanes(GEN_OFF);
    $display("most write bursts outstanding with late responses: %0d", mem_most_writes);
    if (mem_most_writes != MAX_WRITES) begin
      fail($sformatf("at most %0d write bursts outstanding with responses 150 to 300 cycles late, %0d expected",
                     mem_most_writes, MAX_WRITES));
    end
    mem_write_latency = '{4, 4};
    drain(8000);
    check_counters();
  endtask

  // Isolated records and pairs of two records of one lane for one engine in
  // consecutive cycles. Trials are 25 or 26 cycles apart, so both write-slot
  // phases are met for every case. Labels: 1 alone, 2 first, 3 second. The
  // bench does not see the bin's phase, so the table must hold for one of
  // the two mappings of acceptance parity to phase.
  task automatic test_latency();
    int    worst = 0;
    string name [4] = '{"", "alone", "first of pair", "second of pair"};
    int    table_write [4] = '{0, 8, 8, 9};
    int    table_read  [4] = '{0, 9, 9, 8};
    int    write_parity = -1;

    startup(64'h1234_5678_9ABC_DEF0, 4);
    lanes(GEN_DIRECTED);
    for (int trial = 0; trial < 96; trial++) begin
      int engine = trial % ENGINES;
      int lane   = (trial / 3) % LANES;
      if (trial % 3 == 0) begin
        directed_key[lane].push_back(key_for(engine));
        directed_label[lane].push_back(1);
      end
      else begin
        directed_key[lane].push_back(key_for(engine));
        directed_label[lane].push_back(2);
        directed_key[lane].push_back(key_for(engine));
        directed_label[lane].push_back(3);
      end
      wait_core(25 + trial % 2);
    end
    drain(200);

    for (int label = 1; label <= 3; label++) begin
      for (int phase = 0; phase < 2; phase++) begin
        $display("latency %-15s phase %0d: worst %0d cycles over %0d records",
                 name[label], phase, latency_worst[label][phase], latency_count[label][phase]);
        if (latency_count[label][phase] == 0) begin
          fail($sformatf("no %s record was measured at phase %0d", name[label], phase));
        end
        if (latency_best[label][phase] != latency_worst[label][phase]) begin
          fail($sformatf("latency of %s record at phase %0d varies from %0d to %0d cycles",
                         name[label], phase, latency_best[label][phase], latency_worst[label][phase]));
        end
        if (latency_worst[label][phase] > worst) worst = latency_worst[label][phase];
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      bit match = 1'b1;
      for (int label = 1; label <= 3; label++) begin
        if (latency_worst[label][parity] != table_write[label] ||
            latency_worst[label][1 - parity] != table_read[label]) begin
          match = 1'b0;
        end
      end
      if (match) write_parity = parity;
    end
    if (write_parity < 0) begin
      fail("latencies do not match the table of the specification for either write-slot phase");
    end
    else begin
      $display("latencies match the table with the write slot at edge 5 for acceptance parity %0d",
               write_parity);
    end
    $display("FIGURE latency_cycles %0d", worst);
    check_counters();
  endtask

  // Random traffic with bursts and gaps, stalled engines, slow, reordered
  // and failing memory, and rings small enough to fill.
  task automatic test_random(int variant);
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    logic [31:0] value;

    startup({$urandom(), $urandom()}, 2);
    default_rings(base, units, 2);
    for (int b = 0; b < ENGINES; b++) units[b] = $urandom_range(4, 1);
    if (variant == 2) units[5] = 0;
    configure(seed_new, base, units);

    mem_aw_ready_pct   = 70;
    mem_w_ready_pct    = 75;
    mem_ar_ready_pct   = 70;
    mem_b_valid_pct    = 80;
    mem_r_valid_pct    = 85;
    mem_long_stall_pml = 3;
    mem_read_latency   = '{10, 120};
    mem_write_latency  = '{2, 40};
    mem_b_error_pct    = 6;
    mem_r_error_pct    = 6;
    mem_interleave     = variant == 2;
    mem_w_after_aw     = variant == 1;
    mem_stray_pct      = 2;

    offer_pct   = 75;
    bursty      = 1'b1;
    hot_engines = variant == 1 ? 8'b0001_0010 : 8'b0100_1000;
    hot_pct     = 40;
    lanes(GEN_RANDOM);
    engines_ready(85);
    ring_background = 1'b1;

    for (int step = 0; step < 24; step++) begin
      int engine = int'($urandom_range(ENGINES - 1));
      egr_hold = 8'h00;
      if (step % 2 == 0) begin
        egr_hold = hot_engines | (8'h01 << engine);
      end
      for (int k = 0; k < 8; k++) begin
        ring_read(ADDR_COUNT + 8'($urandom_range(31)), value);
        ring_read(ADDR_STATUS, value);
      end
      wait_core(int'($urandom_range(200, 60)));

      // rings move while bins spill
      if (variant == 2 && step == 10) begin
        for (int b = 0; b < ENGINES; b++) begin
          base[b]  = base[b] + 48'h0000_0800_0000;
          units[b] = $urandom_range(3, 1);
        end
        configure(seed_new, base, units);
      end

      // a quiet spell empties the bins, so that they take their new rings
      if (variant == 2 && step == 14) begin
        lanes(GEN_OFF);
        egr_hold = 8'h00;
        wait_core(600);
        lanes(GEN_RANDOM);
      end
    end

    ring_background = 1'b0;
    memory_plain();
    drain(20000);
    check_counters();
    $display("longest AXI write stall %0d cycles, %0d stray responses, ring moves per bin %p",
             mem_longest_stall, mem_strays, mem_ring_moves);
  endtask

  // Register map, pass-through, commit rules, seed change under traffic and
  // counters read while they count.
  task automatic test_ring();
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    logic [31:0] value;
    logic [31:0] status;
    logic [49:0] flit;
    int          ticket;
    logic [63:0] seed_a = 64'hA5A5_0001_F00D_0001;
    logic [63:0] seed_b = 64'h0BAD_CAFE_1357_9BDF;
    logic [63:0] seed_c = 64'h7777_1111_2222_3333;
    logic [63:0] seed_d = 64'h0F0F_9999_4321_8765;

    ring_node_id = 4'hA;
    wait_core(2);
    power_up();
    regs.reset();
    core_took_defaults();
    wait_ring(6);

    // every address at reset
    for (int address = 0; address < 256; address++) begin
      ring_issue(make_flit(ring_node_id, CMD_READ, 8'(address), 32'($urandom())), ticket);
    end
    ring_wait(ticket, flit);

    // read and write back, masks
    for (int b = 0; b < ENGINES; b++) begin
      for (int offset = 0; offset < 3; offset++) begin
        ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_BIN + 8'(4*b + offset), $urandom()), ticket);
      end
    end
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_LO, $urandom()), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_HI, $urandom()), ticket);
    for (int address = 0; address < 256; address++) begin
      if (address < 8'h40) begin
        ring_issue(make_flit(ring_node_id, CMD_READ, 8'(address), 32'($urandom())), ticket);
      end
    end
    ring_wait(ticket, flit);

    // read-only and unmapped writes
    foreach (regs.size[b]) begin
      ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_COUNT + 8'(4*b + ($urandom() % 4)), $urandom()), ticket);
      ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_BIN + 8'(4*b + 3), $urandom()), ticket);
    end
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_ID, $urandom()), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_STATUS, $urandom()), ticket);
    for (int k = 0; k < 24; k++) begin
      logic [7:0] address = 8'($urandom_range(255, 96));
      ring_issue(make_flit(ring_node_id, CMD_WRITE, address, $urandom()), ticket);
      ring_issue(make_flit(ring_node_id, CMD_READ, 8'($urandom_range(15, 5)), $urandom()), ticket);
    end
    for (int address = 0; address < 8'h30; address++) begin
      ring_issue(make_flit(ring_node_id, CMD_READ, 8'(address), 32'($urandom())), ticket);
    end
    ring_wait(ticket, flit);

    // pass-through mixed with own flits, back to back
    for (int k = 0; k < 64; k++) begin
      logic [49:0] other = {$urandom(), $urandom()};
      case (k % 4)
        0: if (flit_node(other) == ring_node_id) other[49:46] = ~ring_node_id;
        1: begin
          other[49:46] = ring_node_id;
          other[43]    = 1'b1;
        end
        2: begin
          other[49:46] = ring_node_id;
          other[45:44] = k % 8 == 2 ? CMD_NONE : CMD_RESERVED;
        end
        default: other = make_flit(ring_node_id, CMD_READ, ADDR_SEED_LO + 8'(k % 2), $urandom());
      endcase
      ring_issue(other, ticket);
    end
    ring_wait(ticket, flit);

    // a read and a write of one register in consecutive flits
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_LO, 32'h1111_2222), ticket);
    ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_SEED_LO, 32'h0), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_LO, 32'h3333_4444), ticket);
    ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_SEED_LO, 32'h0), ticket);
    ring_wait(ticket, flit);
    if (flit_data(flit) != 32'h3333_4444) fail("SEED_LO read after write returns old data");

    // bring up, then traffic with counters read while counting
    default_rings(base, units, 4);
    configure(seed_a, base, units);
    wait_lanes_open(400);
    offer_pct = 40;
    lanes(GEN_RANDOM);
    engines_ready(90);
    for (int k = 0; k < 40; k++) begin
      ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_COUNT + 8'($urandom_range(31)), 32'h0), ticket);
    end
    ring_wait(ticket, flit);

    // a seed written but not committed does not apply
    ring_write(ADDR_SEED_LO, seed_b[31:0]);
    ring_write(ADDR_SEED_HI, seed_b[63:32]);
    wait_core(300);

    // two commits back to back: the second waits behind the first
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_COMMIT, 32'h0), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_COMMIT, 32'h0), ticket);
    ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_COMMIT, 32'h0), ticket);
    expect_seed(seed_b);
    ring_wait(ticket, flit);
    wait_commit_idle();
    wait_core(400);

    // a register written during a transfer leaves the bank alone
    ring_write(ADDR_SEED_LO, seed_c[31:0]);
    ring_write(ADDR_SEED_HI, seed_c[63:32]);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_COMMIT, 32'h0), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_LO, seed_a[31:0]), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_HI, seed_a[63:32]), ticket);
    expect_seed(seed_c);
    ring_wait(ticket, flit);
    wait_commit_idle();
    for (int k = 0; k < 40; k++) begin
      ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_COUNT + 8'($urandom_range(31)), 32'h0), ticket);
      ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_STATUS, 32'h0), ticket);
    end
    ring_wait(ticket, flit);

    // Writes made behind a pending commit go with it. The lanes are quiet,
    // because the first transfer carries a third seed (seed_a, written
    // after the last commit).
    lanes(GEN_OFF);
    wait_core(40);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_COMMIT, 32'h0), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_COMMIT, 32'h0), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_LO, seed_d[31:0]), ticket);
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_SEED_HI, seed_d[63:32]), ticket);
    ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_COMMIT, 32'h0), ticket);
    ring_wait(ticket, flit);
    if (!flit_data(flit)[1]) begin
      fail("seed writes behind a pending commit not exercised: COMMIT no longer pending after them");
    end
    wait_commit_idle();
    seed_old     = seed_d;
    seed_new     = seed_d;
    window_start = 0;
    window_end   = -1;
    build_key_pool(seed_d);
    lanes(GEN_RANDOM);
    wait_core(300);

    drain(2000);
    check_counters();
  endtask

  // Checks the spill grant order of two full bins first. Then fills bin A at
  // one record per cycle with its engine stalled and a ring of one unit, and
  // bin B with a ring of size 0. HELD_BELOW records of each leave the bin for
  // the read word and the skid before it fills.
  task automatic test_fill();
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    logic [31:0] value;
    int          engine_a = 5;
    int          engine_b = 2;
    int          first_spilled;
    int          stalled;

    startup(64'h0F11_0000_0000_0001, 4);
    default_rings(base, units, 4);
    units[engine_a] = 1;
    units[engine_b] = 0;
    configure(seed_new, base, units);
    spill_order();

    // bin A and its ring fill, then the lane stops
    egr_hold[engine_a] = 1'b1;
    for (int k = 0; k < 200; k++) begin
      directed_key[0].push_back(key_for(engine_a));
      directed_label[0].push_back(-1);
    end
    lane_mode[0] = GEN_DIRECTED;
    offer_pct      = 50;
    random_engines = ~((8'h01 << engine_a) | (8'h01 << engine_b));
    lane_mode[3]   = GEN_RANDOM;
    stalled = 0;
    while (stalled < 150) begin
      @(posedge clk_core);
      stalled = (ing_valid[0] && !ing_ready[0]) ? stalled + 1 : 0;
      if (cycle > 20000) break;
    end
    if (stalled < 150) fail("lane 0 never stalled behind a full bin and a full ring");

    first_spilled = -1;
    foreach (scoreboard.pending[id]) begin
      if (scoreboard.pending[id].lane == 0 && scoreboard.pending[id].spilled &&
          (first_spilled < 0 || int'(scoreboard.pending[id].seq) < first_spilled)) begin
        first_spilled = int'(scoreboard.pending[id].seq);
      end
    end
    $display("engine %0d: first spilled record is number %0d, ring slots written %0d",
             engine_a, first_spilled, mem_slots_written[engine_a]);
    if (first_spilled != BIN_RECORDS + HELD_BELOW) begin
      fail($sformatf("first spill of bin %0d after %0d records, expected %0d in the bin and %0d below it",
                     engine_a, first_spilled, BIN_RECORDS, HELD_BELOW));
    end
    if (mem_slots_written[engine_a] != 8) begin
      fail($sformatf("ring of one unit took %0d records", mem_slots_written[engine_a]));
    end
    wait_ring(12);
    ring_read(ADDR_COUNT + 8'(4*engine_a + 1), value);
    if (value != 8) fail($sformatf("SPILLED[%0d] reads %0d with its ring full", engine_a, value));
    ring_read(ADDR_COUNT + 8'(4*engine_a), value);
    if (value != BIN_RECORDS + HELD_BELOW + 8) begin
      fail($sformatf("GRANTED[%0d] reads %0d with bin and ring full", engine_a, value));
    end

    egr_hold[engine_a] = 1'b0;
    while (directed_key[0].size() != 0) @(posedge clk_core);
    wait_core(300);

    // bin B with a ring of size 0 holds its lane, then drains and resumes
    egr_hold[engine_b] = 1'b1;
    for (int k = 0; k < 180; k++) begin
      directed_key[1].push_back(key_for(engine_b));
      directed_label[1].push_back(-1);
    end
    lane_mode[1] = GEN_DIRECTED;
    stalled = 0;
    while (stalled < 150) begin
      @(posedge clk_core);
      stalled = (ing_valid[1] && !ing_ready[1]) ? stalled + 1 : 0;
      if (cycle > 40000) break;
    end
    if (stalled < 150) fail("lane 1 never stalled behind a full bin with a ring of size 0");
    if (mem_slots_written[engine_b] != 0) fail("a ring of size 0 was written");
    wait_ring(12);
    ring_read(ADDR_COUNT + 8'(4*engine_b), value);
    if (value != BIN_RECORDS + HELD_BELOW) begin
      fail($sformatf("GRANTED[%0d] reads %0d with the bin full and no ring", engine_b, value));
    end
    ring_read(ADDR_COUNT + 8'(4*engine_b + 1), value);
    if (value != 0) fail($sformatf("SPILLED[%0d] reads %0d with a ring of size 0", engine_b, value));

    egr_hold[engine_b] = 1'b0;
    while (directed_key[1].size() != 0) @(posedge clk_core);
    for (int k = 0; k < 40; k++) begin
      directed_key[1].push_back(key_for(engine_b));
      directed_label[1].push_back(-1);
      directed_key[2].push_back(key_for(engine_b));
      directed_label[2].push_back(-1);
    end
    lane_mode[2] = GEN_DIRECTED;
    wait_core(200);
    drain(3000);
    if (mem_slots_written[engine_b] != 0) fail("a ring of size 0 was written");
    check_counters();
  endtask

  // Bins 6 and 3 are filled with their engines stalled, and no record has
  // been spilled since the reset, so the spill output's pointer is at lane 0.
  // Records on lanes 1 and 4 for bin 6 and on lanes 3 and 6 for bin 3 then
  // reach H together. Lane 1 is granted first and starts bin 6's spill. Bin
  // 3 is full, so its records request spill in the next cycle as well, and
  // the grants follow lanes 3, 4 and 6. Engine 3 must receive lane 3's
  // record ahead of lane 6's.
  task automatic spill_order();
    int lane   [4] = '{1, 3, 4, 6};
    int engine [4] = '{6, 3, 6, 3};
    int taken;

    egr_hold[3] = 1'b1;
    egr_hold[6] = 1'b1;
    for (int k = 0; k < BIN_RECORDS + HELD_BELOW; k++) begin
      directed_key[1].push_back(key_for(6));
      directed_label[1].push_back(-1);
      directed_key[3].push_back(key_for(3));
      directed_label[3].push_back(-1);
    end
    foreach (lane[i]) lane_mode[lane[i]] = GEN_DIRECTED;
    while (directed_key[1].size() != 0 || directed_key[3].size() != 0 || ing_valid != 8'h00) begin
      @(posedge clk_core);
    end
    wait_core(40);
    if (mem_slots_written[3] != 0 || mem_slots_written[6] != 0) begin
      fail("bins 3 and 6 spilled before they held their full count");
    end

    foreach (lane[i]) begin
      directed_key[lane[i]].push_back(key_for(engine[i]));
      directed_label[lane[i]].push_back(10 + i);
    end
    wait_core(100);
    if (mem_slots_written[3] != 2 || mem_slots_written[6] != 2) begin
      fail($sformatf("spill order: rings of bins 3 and 6 took %0d and %0d records, expected 2 each",
                     mem_slots_written[3], mem_slots_written[6]));
    end

    egr_hold[3] = 1'b0;
    egr_hold[6] = 1'b0;
    wait_delivered(3, 1000, "spill order", taken);
    wait_delivered(6, 1000, "spill order", taken);
    if (!label_left.exists(11) || !label_left.exists(13) || label_left[11] > label_left[13]) begin
      fail("spill order: engine 3 received lane 6's record ahead of lane 3's");
    end
    else begin
      $display("spill order: engine 3 received lane 3's record %0d cycles ahead of lane 6's",
               label_left[13] - label_left[11]);
    end
    foreach (lane[i]) lane_mode[lane[i]] = GEN_OFF;
    wait_core(100);
  endtask

  task automatic wait_spilled_all(int unsigned count);
    int unsigned least;
    do begin
      @(posedge clk_core);
      least = mem_slots_written[0];
      for (int b = 1; b < ENGINES; b++) begin
        if (mem_slots_written[b] < least) least = mem_slots_written[b];
      end
    end while (least < count && cycle < 20000);
    if (least < count) begin
      fail($sformatf("not every bin spilled %0d records with every engine stalled", count));
    end
  endtask

  // Takes the rate over the last 256 cycles in every cycle, as the smaller
  // of the records accepted and delivered, since a backlog can hide a slow
  // side. Returns the cycles from the given start to the first window at 8
  // records per cycle, or -1 if none comes within the limit.
  task automatic watch_rate(longint start, int limit, output longint recovered, output real best);
    longint      accepted  [256];
    longint      delivered [256];
    int unsigned written   [ENGINES];
    real         rate;

    foreach (accepted[k]) begin
      accepted[k]  = accepted_total;
      delivered[k] = scoreboard.total_delivered;
    end
    written   = mem_slots_written;
    best      = 0.0;
    recovered = -1;
    for (int k = 1; recovered < 0 && cycle < start + limit; k++) begin
      longint count;
      @(posedge clk_core);
      count = scoreboard.total_delivered - delivered[k % 256];
      if (accepted_total - accepted[k % 256] < count) count = accepted_total - accepted[k % 256];
      accepted[k % 256]  = accepted_total;
      delivered[k % 256] = scoreboard.total_delivered;
      rate = real'(count) / 256.0;
      if (k >= 256 && rate > best) best = rate;
      if (k >= 256 && count == 8 * 256) recovered = cycle - 256 - start;
      if (k % 256 == 0 || recovered >= 0) begin
        string spilling = "";
        foreach (written[b]) spilling = {spilling, $sformatf(" %0d", mem_slots_written[b] - written[b])};
        written = mem_slots_written;
        $display("  %5d cycles after the release: %0.3f records per cycle, spilled per bin%s",
                 cycle - start, rate, spilling);
      end
    end
    $display("at most %0.3f records per cycle over 256 cycles, %0d cycles after the release, longest AXI write stall %0d",
             best, cycle - start, mem_longest_stall);
  endtask

  // Every engine stalls until every bin has spilled. While every bin spills,
  // the write channels stop, GRANTED and SPILLED are read together and each
  // bin's write credit is counted. Then all engines are released while the
  // rows continue and the memory stalls AW, W or both for 40 to 60 cycles at
  // a time. The router must then reach 8 records per cycle over 256 cycles
  // and hold that rate over the next 1024.
  task automatic test_multispill();
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    longint      released;
    longint      recovered;
    real         best;
    real         held;
    int          engine_deep = 6;
    int          engine_free = 1;

    startup(64'h3C3C_5A5A_0000_1111, 64);
    egr_hold = 8'hFF;
    lanes(GEN_ROWS);
    wait_spilled_all(8);

    // Both write channels and then AWREADY alone stop for 200 cycles while
    // every bin spills, so that every bin's write staging fills and the
    // bins restart in the order of their queued bursts.
    mem_write_hold = 1'b1;
    wait_core(200);
    mem_write_hold = 1'b0;
    wait_core(100);
    mem_aw_hold = 1'b1;
    wait_core(200);
    mem_aw_hold = 1'b0;
    wait_core(100);

    // Every bin now takes its records through spill alone, and each grant
    // counts in GRANTED and SPILLED in one cycle. With every lane offering
    // one bin's key, GRANTED read one flit ahead of SPILLED exceeds it by
    // at most the records that the bin took directly.
    for (int e = 0; e < ENGINES; e++) begin
      int          ticket [8];
      logic [49:0] flit;
      logic [31:0] granted;
      hot_key   = key_for(e);
      offer_pct = 100;
      lanes(GEN_HOT);
      wait_core(20);
      foreach (ticket[k]) begin
        ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_COUNT + 8'(4*e + k % 2), 32'h0), ticket[k]);
      end
      foreach (ticket[k]) begin
        ring_wait(ticket[k], flit);
        void'(executed_at(ticket[k]));
        if (k % 2 == 0) begin
          granted = flit_data(flit);
        end
        else if (int'(granted) - int'(flit_data(flit)) > BIN_RECORDS + HELD_BELOW) begin
          fail($sformatf("GRANTED[%0d] %0d and SPILLED[%0d] %0d read in consecutive flits differ by more than the %0d records in the bin",
                         e, granted, e, flit_data(flit), BIN_RECORDS + HELD_BELOW));
        end
      end
    end

    // Write credit of every bin, twice over. With both write channels held
    // and every lane offering the bin's key, the bin takes the 16 slots of
    // its write staging and at most two beats more, read towards W.
    for (int pass = 0; pass < 2; pass++) begin
      for (int e = 0; e < ENGINES; e++) begin
        int unsigned granted;
        int unsigned spilled;
        int unsigned written;
        int          held;
        hot_key = key_for(e);
        lanes(GEN_HOT);
        wait_core(20);
        mem_write_hold = 1'b1;
        wait_core(60);
        read_counts(e, granted, spilled);
        written = mem_slots_written[e] + mem_w_slots;
        foreach (mem_slots_written[b]) written -= mem_slots_written[b];
        held = int'(spilled) - int'(written);
        if (held < 16 || held > 20) begin
          fail($sformatf("%0d records granted to spill for bin %0d ahead of the W channel, expected 16 to 20",
                         held, e));
        end
        lanes(GEN_OFF);
        mem_write_hold = 1'b0;
        wait_core(60);
      end
    end
    lanes(GEN_ROWS);
    wait_spilled_all(40);

    // A lone spilling bin may keep spilling while its arrivals match its
    // refill, so the long write stalls are held to the first 1500 cycles
    // and the rate is judged after them.
    mem_long_stall_pml = 6;
    engines_ready(100);
    released = cycle;
    wait_core(1500);
    mem_long_stall_pml = 0;

    // The drain leaves the lanes on different rows, and rows that differ no
    // longer name eight engines per cycle. Stop offering until every lane is
    // idle, then restart all lanes on one row before the rate is taken.
    lanes(GEN_OFF);
    while (ing_valid != 8'h00) @(posedge clk_core);
    wait_core(40);
    begin
      int row = 0;
      foreach (lane_row[l]) if (lane_row[l] > row) row = lane_row[l];
      foreach (lane_row[l]) lane_row[l] = row;
    end
    lanes(GEN_ROWS);
    watch_rate(released, 6000, recovered, best);
    $display("FIGURE multispill_records_per_cycle %0.3f", best);
    if (recovered >= 0) $display("FIGURE multispill_recovery_cycles %0d", recovered);

    // the rate holds, also while a bin stays in spill state
    held = 0.0;
    if (recovered >= 0) begin
      int unsigned written [ENGINES];
      string       spilling = "";
      written = mem_slots_written;
      start_window(-1, 1'b0, cycle + 1, 1024);
      while (cycle < window_to) @(posedge clk_core);
      held = real'(window_count < window_accepted ? window_count : window_accepted) / 1024.0;
      foreach (written[b]) spilling = {spilling, $sformatf(" %0d", mem_slots_written[b] - written[b])};
      $display("%0.3f records per cycle over the next 1024 cycles, spilled per bin%s", held, spilling);
    end
    drain(6000);

    // a stalled engine with a deep ring and a spilling engine that is freed
    default_rings(base, units, 4);
    units[engine_deep] = 64;
    units[engine_free] = 8;
    configure(seed_new, base, units);
    egr_hold       = (8'h01 << engine_deep) | (8'h01 << engine_free);
    random_engines = egr_hold;
    hot_engines    = 8'h00;
    offer_pct      = 100;
    bursty         = 1'b0;
    lanes(GEN_RANDOM);
    begin
      int unsigned deep_start = mem_slots_written[engine_deep];
      int unsigned free_start = mem_slots_written[engine_free];
      while ((mem_slots_written[engine_deep] < deep_start + 200 ||
              mem_slots_written[engine_free] < free_start + 48) && cycle < released + 30000) begin
        @(posedge clk_core);
      end
    end
    lanes(GEN_OFF);
    wait_core(20);
    egr_hold[engine_free] = 1'b0;
    released = cycle;
    while (scoreboard.outstanding_for(engine_free) != 0 && cycle < released + 4000) begin
      @(posedge clk_core);
    end
    if (scoreboard.outstanding_for(engine_free) != 0) begin
      fail($sformatf("engine %0d still waits for %0d records while engine %0d is stalled",
                     engine_free, scoreboard.outstanding_for(engine_free), engine_deep));
    end
    drain(8000);
    check_counters();

    // judged last, so that a shortfall leaves the other checks running
    if (recovered < 0) begin
      fail($sformatf("throughput reaches at most %0.3f records per cycle over 256 cycles after every bin spilled, 8.0 required",
                     best));
    end
    else if (held < 8.0) begin
      fail($sformatf("throughput falls to %0.3f records per cycle after reaching 8.0", held));
    end
  endtask

  // ==========================================================================
  // Cases of the spill protocol models
  // ==========================================================================

  // Each case plays one counterexample of the Murphi models at full size, on
  // lanes and engines of its own, and ends with every record delivered.
  logic [47:0]   case_base  [ENGINES];
  int unsigned   case_units [ENGINES];

  function automatic void feed(int lane, int engine, int count);
    for (int k = 0; k < count; k++) begin
      directed_key[lane].push_back(key_for(engine));
      directed_label[lane].push_back(-1);
    end
    lane_mode[lane] = GEN_DIRECTED;
  endfunction

  function automatic void stop_feed(int lane);
    directed_key[lane].delete();
    directed_label[lane].delete();
  endfunction

  task automatic set_ring(int bin, int unsigned units, logic [47:0] base);
    case_units[bin] = units;
    case_base[bin]  = base;
    configure(seed_new, case_base, case_units);
  endtask

  task automatic wait_spilled(int engine, int unsigned count, int limit, string what);
    longint deadline = cycle + limit;
    while (mem_slots_written[engine] < count && cycle < deadline) @(posedge clk_core);
    if (mem_slots_written[engine] < count) begin
      fail($sformatf("%s: ring of bin %0d took %0d records in %0d cycles, %0d expected",
                     what, engine, mem_slots_written[engine], limit, count));
    end
  endtask

  task automatic wait_stalled(int lane, int length, int limit, string what);
    longint deadline = cycle + limit;
    int     stalled = 0;
    while (stalled < length && cycle < deadline) begin
      @(posedge clk_core);
      stalled = (ing_valid[lane] && !ing_ready[lane]) ? stalled + 1 : 0;
    end
    if (stalled < length) fail($sformatf("%s: lane %0d never stalled", what, lane));
  endtask

  // Returns the cycles that the engine took to receive every record.
  task automatic wait_delivered(int engine, int limit, string what, output int taken);
    longint start = cycle;
    while ((scoreboard.outstanding_for(engine) != 0 || directed_key[engine].size() != 0) &&
           cycle < start + limit) begin
      @(posedge clk_core);
    end
    taken = int'(cycle - start);
    if (scoreboard.outstanding_for(engine) != 0) begin
      fail($sformatf("%s: engine %0d still waits for %0d records after %0d cycles",
                     what, engine, scoreboard.outstanding_for(engine), limit));
    end
  endtask

  // Counters are read once the snapshot is younger than the last change.
  task automatic read_counts(int bin, output int unsigned granted, output int unsigned spilled);
    logic [31:0] value;
    wait_ring(10);
    ring_read(ADDR_COUNT + 8'(4*bin), value);
    granted = value;
    ring_read(ADDR_COUNT + 8'(4*bin + 1), value);
    spilled = value;
  endtask

  function automatic int spilled_waiting(int engine);
    int count = 0;
    foreach (scoreboard.pending[id]) begin
      if (scoreboard.pending[id].engines == (8'h01 << engine) && scoreboard.pending[id].spilled) count++;
    end
    return count;
  endfunction

  // Case 1, spill gating. Three bins spill, their engines are freed with the
  // lanes quiet, and after 100 cycles each bin has lost at least 50 words
  // to its engine and gained at most its 32 ring words, so none is full.
  // The lanes then offer a record per cycle to each bin. The records wait
  // in H and refill empties the rings at one word (at least one record)
  // every second cycle over all bins, so within 2 Q + Lr + 64 cycles for Q
  // records in the rings, read latency Lr and 64 cycles of AR, R and refill
  // steps, two of the bins have left spill state. The last one may spill
  // again as the only spilling bin while its records keep coming, and it
  // leaves once they stop, within 2 N + 16 + Lw + Lr + 64 cycles for its N
  // records (with the 16-cycle flush and write latency Lw).
  task automatic case_spill_gating();
    int          group     [3] = '{1, 2, 7};
    logic [7:0]  mask      = 8'b1000_0110;
    int unsigned start     [3];
    int unsigned spilled_a [3];
    int unsigned spilled_b [3];
    int unsigned granted;
    int          queued;
    int          waiting   = 0;
    int          bound;
    int          active;
    int          last_bin;
    longint      t0;
    longint      latest;
    int          taken;

    foreach (group[i]) begin
      case_units[group[i]] = 16;
      start[i] = mem_slots_written[group[i]];
    end
    configure(seed_new, case_base, case_units);

    egr_hold |= mask;
    foreach (group[i]) feed(group[i], group[i], BIN_RECORDS + HELD_BELOW + 64);
    foreach (group[i]) wait_spilled(group[i], start[i] + 64, 4000, "case 1");
    do begin
      @(posedge clk_core);
      queued = 0;
      foreach (group[i]) queued += directed_key[group[i]].size() + ing_valid[group[i]];
    end while (queued != 0);
    wait_core(60);

    egr_hold &= ~mask;
    wait_core(100);
    foreach (group[i]) waiting += spilled_waiting(group[i]);
    bound = 2 * waiting + int'(mem_read_latency[1]) + 64;
    t0    = cycle;
    foreach (group[i]) feed(group[i], group[i], 2000);
    while (cycle < t0 + bound) @(posedge clk_core);

    // at most one bin still spills after the bound
    watch_bins(group, spilled_a, spilled_b, 400, active, last_bin, latest);
    $display("case 1: %0d records in three rings, %0d bins still spilling %0d cycles after the gate",
             waiting, active, bound);
    if (active > 1) begin
      fail($sformatf("case 1: %0d of the bins that spilled together still spill %0d cycles after the gate",
                     active, bound));
    end
    foreach (group[i]) begin
      if (group[i] != last_bin && flow_count[group[i]] == 0) begin
        fail($sformatf("case 1: engine %0d receives no record after its bin left spill state", group[i]));
      end
    end

    // the last one leaves once its records stop
    foreach (group[i]) stop_feed(group[i]);
    wait_core(4);
    t0    = cycle;
    bound = 16 + int'(mem_write_latency[1]) + int'(mem_read_latency[1]) + 64;
    foreach (group[i]) bound += 2 * scoreboard.outstanding_for(group[i]);
    while (cycle < t0 + bound) @(posedge clk_core);
    watch_bins(group, spilled_a, spilled_b, 200, active, last_bin, latest);
    $display("case 1: lanes stopped, last burst %0d cycles later, bound %0d", latest - t0, bound);
    if (active != 0) begin
      fail($sformatf("case 1: bin %0d still spills %0d cycles after its records stopped", last_bin, bound));
    end
    foreach (group[i]) wait_delivered(group[i], 2000, "case 1", taken);
  endtask

  // Watches a group of bins for a window: bursts, SPILLED and records that
  // reach their engines. Returns the number of bins that still spill.
  task automatic watch_bins(int group [3], output int unsigned spilled_a [3],
                            output int unsigned spilled_b [3], input int length,
                            output int active, output int last_bin, output longint latest);
    int          aw_mark [3];
    int          ar_mark [3];
    int unsigned granted;

    foreach (group[i]) begin
      aw_mark[i] = aw_seen[group[i]];
      ar_mark[i] = ar_seen[group[i]];
      flow_count[group[i]] = 0;
      flow_engines[group[i]] = 1'b1;
    end
    flow_from = cycle;
    foreach (group[i]) read_counts(group[i], granted, spilled_a[i]);
    wait_core(length);
    foreach (group[i]) read_counts(group[i], granted, spilled_b[i]);
    flow_engines = 8'h00;

    active   = 0;
    last_bin = -1;
    latest   = 0;
    foreach (group[i]) begin
      int b = group[i];
      if (aw_last[b] > latest) latest = aw_last[b];
      if (ar_last[b] > latest) latest = ar_last[b];
      if (aw_seen[b] != aw_mark[i] || ar_seen[b] != ar_mark[i] || spilled_b[i] != spilled_a[i]) begin
        active++;
        last_bin = b;
        $display("  bin %0d: %0d write and %0d read bursts, SPILLED %0d to %0d, %0d records delivered",
                 b, aw_seen[b] - aw_mark[i], ar_seen[b] - ar_mark[i], spilled_a[i], spilled_b[i],
                 flow_count[b]);
      end
    end
  endtask

  // Case 2, write credit. Bin 2 is full and spilling when the memory holds
  // AWREADY and WREADY low for 60 cycles while its lane offers a record in
  // every cycle. A second, longer stall shows the credit limit: records
  // granted to spill and not yet accepted on W are exactly the 16 slots of
  // write staging. A third stall holds AWREADY alone.
  task automatic case_write_credit();
    int          engine = 2;
    int unsigned written_before;
    int unsigned w_slots_before;
    int unsigned granted;
    int unsigned spilled;
    int unsigned accepted;
    int          offered;
    int          held;
    int          taken;

    case_units[engine] = 32;
    configure(seed_new, case_base, case_units);
    written_before = mem_slots_written[engine];
    w_slots_before = mem_w_slots;

    egr_hold[engine] = 1'b1;
    feed(engine, engine, BIN_RECORDS + HELD_BELOW + 8);
    wait_spilled(engine, written_before + 8, 2000, "case 2");
    feed(engine, engine, 120);
    wait_core(4);

    mem_write_hold = 1'b1;
    accepted = scoreboard.outstanding_for(engine) + scoreboard.delivered[engine];
    offered  = 0;
    repeat (60) begin
      @(posedge clk_core);
      if (ing_valid[engine]) offered++;
    end
    mem_write_hold = 1'b0;
    accepted = scoreboard.outstanding_for(engine) + scoreboard.delivered[engine] - accepted;
    $display("case 2: write channels stalled 60 cycles, lane offered in %0d of them, %0d records accepted",
             offered, accepted);
    if (offered != 60) fail($sformatf("case 2: lane offered in only %0d of the 60 stalled cycles", offered));
    wait_core(100);

    feed(engine, engine, 80);
    mem_write_hold = 1'b1;
    wait_core(200);
    read_counts(engine, granted, spilled);
    held = int'(spilled) - int'(written_before + (mem_w_slots - w_slots_before));
    mem_write_hold = 1'b0;
    $display("case 2: %0d records granted to spill and not accepted on W during a long stall", held);
    // 16 staging slots, plus two beats read out of staging towards W
    if (held < 16 || held > 20) begin
      fail($sformatf("case 2: %0d records granted to spill for bin %0d ahead of the W channel, expected 16 to 20",
                     held, engine));
    end

    // AWREADY alone held low. A lone record at an even slot leaves on W
    // behind its waiting address, and the next 16 records fill write
    // staging. The last of them is at an even slot again, and its lone
    // write shares a staging word with the first, which is still unread.
    stop_feed(engine);
    while (ing_valid[engine]) @(posedge clk_core);
    wait_core(200);
    if (mem_next_odd[engine]) begin
      feed(engine, engine, 1);
      wait_core(200);
    end
    written_before = mem_slots_written[engine];
    w_slots_before = mem_w_slots;
    mem_aw_hold = 1'b1;
    feed(engine, engine, 1);
    wait_core(60);
    feed(engine, engine, 17);
    wait_core(100);
    read_counts(engine, granted, spilled);
    held = int'(spilled) - int'(written_before + (mem_w_slots - w_slots_before));
    mem_aw_hold = 1'b0;
    $display("case 2: %0d records granted to spill and not accepted on W with AWREADY held low", held);
    if (held < 16 || held > 20) begin
      fail($sformatf("case 2: %0d records granted to spill for bin %0d ahead of the W channel with AW stalled, expected 16 to 20",
                     held, engine));
    end

    stop_feed(engine);
    egr_hold[engine] = 1'b0;
    wait_delivered(engine, 3000, "case 2", taken);
  endtask

  // Case 3, reserve before reading. Bins 0 and 3 spill, ring 0 holds more
  // acknowledged records than the 16 refill staging blocks can carry, and
  // engine 0 stays stopped. Bin 0 has no free word, so it is never read,
  // and bin 3 refills and drains within 2 N + Lr + 200 cycles for its N
  // records (one record per two cycles at worst, the read latency, and the
  // write flush, write response and refill steps).
  task automatic case_reserve();
    int          deep  = 0;
    int          other = 3;
    int unsigned start_deep;
    int unsigned start_other;
    int          reads_deep;
    int          records;
    int          taken;

    case_units[deep]  = 64;
    case_units[other] = 8;
    configure(seed_new, case_base, case_units);
    start_deep  = mem_slots_written[deep];
    start_other = mem_slots_written[other];
    reads_deep  = ar_seen[deep];

    egr_hold[deep]  = 1'b1;
    egr_hold[other] = 1'b1;
    feed(deep, deep, BIN_RECORDS + HELD_BELOW + 240);
    feed(other, other, BIN_RECORDS + HELD_BELOW + 48);
    wait_spilled(deep, start_deep + 240, 4000, "case 3");
    wait_spilled(other, start_other + 48, 4000, "case 3");
    wait_core(60);
    $display("case 3: ring of bin %0d holds %0d records, ring of bin %0d holds %0d",
             deep, mem_held_bin[deep], other, mem_held_bin[other]);
    if (mem_held_bin[deep] < 128) begin
      fail($sformatf("case 3: ring of bin %0d holds only %0d records", deep, mem_held_bin[deep]));
    end

    egr_hold[other] = 1'b0;
    feed(other, other, 100);
    records = scoreboard.outstanding_for(other) + 100;
    wait_delivered(other, 2 * records + int'(mem_read_latency[1]) + 200, "case 3", taken);
    $display("case 3: engine %0d received %0d records in %0d cycles with engine %0d stopped",
             other, records, taken, deep);
    if (ar_seen[deep] != reads_deep) begin
      fail($sformatf("case 3: %0d read bursts for bin %0d while it had no free word",
                     ar_seen[deep] - reads_deep, deep));
    end

    egr_hold[deep] = 1'b0;
    wait_delivered(deep, 3000, "case 3", taken);
  endtask

  // Case 4, slot positions. Bin 4 spills, then records arrive 21 to 23
  // cycles apart, so the 16-cycle timer writes each alone in half a beat,
  // and the other half of the beat comes in a later burst. Freed during
  // the slow arrivals, the engine refills from half-acknowledged beats,
  // which are read again for their second slot.
  task automatic case_slot_positions();
    int          engine = 4;
    int unsigned written;
    int unsigned halves;
    int unsigned rereads;
    int          taken;

    case_units[engine] = 4;
    configure(seed_new, case_base, case_units);
    written = mem_slots_written[engine];

    egr_hold[engine] = 1'b1;
    feed(engine, engine, BIN_RECORDS + HELD_BELOW + 12);
    wait_spilled(engine, written + 12, 2000, "case 4");
    wait_core(40);
    written = mem_slots_written[engine];
    halves  = mem_half_beats[engine];
    rereads = mem_reread_beats[engine];

    for (int k = 0; k < 30; k++) begin
      if (k == 6) egr_hold[engine] = 1'b0;
      feed(engine, engine, 1);
      wait_core(21 + k % 3);
    end
    wait_delivered(engine, 2000, "case 4", taken);

    written = mem_slots_written[engine] - written;
    halves  = mem_half_beats[engine] - halves;
    rereads = mem_reread_beats[engine] - rereads;
    $display("case 4: %0d lone records spilled, %0d half beats written, %0d beats read again",
             written, halves, rereads);
    if (halves != written) begin
      fail($sformatf("case 4: %0d lone records were written in %0d half beats", written, halves));
    end
    if (written < 2 || rereads == 0) begin
      fail("case 4: no half-written beat was read again for its second slot");
    end
  endtask

  // Case 5, bin entry only at spill_count 0. Bin 5 fills, its ring of one
  // unit fills, and the next record waits in H. The engine then takes two
  // records, which frees a bin word, and later eight more. The records
  // granted directly to the bin (GRANTED - SPILLED) must stay at 132 while
  // the ring holds records.
  task automatic case_bin_entry();
    int          engine = 5;
    int unsigned written;
    int unsigned granted_base;
    int unsigned spilled_base;
    int unsigned granted;
    int unsigned spilled;
    int          taken;

    case_units[engine] = 1;
    configure(seed_new, case_base, case_units);
    written = mem_slots_written[engine];
    read_counts(engine, granted_base, spilled_base);

    egr_hold[engine] = 1'b1;
    feed(engine, engine, BIN_RECORDS + HELD_BELOW + 8 + 6);
    wait_spilled(engine, written + 8, 2000, "case 5");
    wait_stalled(engine, 100, 2000, "case 5");
    read_counts(engine, granted, spilled);
    if (granted - spilled - (granted_base - spilled_base) != BIN_RECORDS + HELD_BELOW ||
        spilled - spilled_base != 8) begin
      fail($sformatf("case 5: bin %0d and its ring took %0d and %0d records, expected %0d and 8",
                     engine, granted - spilled - (granted_base - spilled_base),
                     spilled - spilled_base, BIN_RECORDS + HELD_BELOW));
    end

    egr_allow[engine] = 2;
    while (egr_allow[engine] != 0) @(posedge clk_core);
    wait_core(300);
    read_counts(engine, granted, spilled);
    $display("case 5: after a word was freed, %0d records went to the bin and %0d to the ring",
             granted - spilled - (granted_base - spilled_base), spilled - spilled_base);
    if (granted - spilled - (granted_base - spilled_base) != BIN_RECORDS + HELD_BELOW) begin
      fail($sformatf("case 5: a waiting record entered bin %0d while its ring held records", engine));
    end

    // four more words let refill read the ring, and the waiting records spill
    egr_allow[engine] = 8;
    while (egr_allow[engine] != 0) @(posedge clk_core);
    wait_core(300);
    read_counts(engine, granted, spilled);
    $display("case 5: after four more words, %0d records went to the bin and %0d to the ring",
             granted - spilled - (granted_base - spilled_base), spilled - spilled_base);
    if (granted - spilled - (granted_base - spilled_base) != BIN_RECORDS + HELD_BELOW) begin
      fail($sformatf("case 5: a waiting record entered bin %0d while its ring held records", engine));
    end

    stop_feed(engine);
    egr_hold[engine] = 1'b0;
    wait_delivered(engine, 2000, "case 5", taken);
  endtask

  // Case 6, ring change only at spill_count 0. Bin 6 holds 40 records in a
  // ring of eight units when a commit moves it to two units elsewhere, so
  // its write position lies beyond the new ring's end. Later spills go to
  // the old ring until it is empty, and the next spill starts the new ring
  // at position 0. The memory model checks every burst against the ring in
  // effect.
  task automatic case_ring_change();
    int          engine = 6;
    int unsigned written;
    int unsigned moves;
    int          taken;

    case_units[engine] = 8;
    configure(seed_new, case_base, case_units);
    written = mem_slots_written[engine];

    egr_hold[engine] = 1'b1;
    feed(engine, engine, BIN_RECORDS + HELD_BELOW + 40);
    wait_spilled(engine, written + 40, 2000, "case 6");
    wait_core(40);

    moves = mem_ring_moves[engine];
    set_ring(engine, 2, 48'h0100_8000_0000);
    feed(engine, engine, 8);
    wait_spilled(engine, written + 48, 2000, "case 6");
    wait_core(40);
    if (mem_ring_moves[engine] != moves) begin
      fail($sformatf("case 6: bin %0d moved to its new ring while spilling", engine));
    end
    egr_hold[engine] = 1'b0;
    wait_delivered(engine, 2000, "case 6", taken);

    egr_hold[engine] = 1'b1;
    feed(engine, engine, BIN_RECORDS + HELD_BELOW + 24);
    wait_spilled(engine, written + 48 + 16, 2000, "case 6");
    wait_stalled(engine, 60, 2000, "case 6");
    $display("case 6: bin %0d moved rings %0d times, %0d records in the new ring",
             engine, mem_ring_moves[engine] - moves, mem_slots_written[engine] - written - 48);
    if (mem_ring_moves[engine] != moves + 1) begin
      fail($sformatf("case 6: bin %0d never wrote its new ring", engine));
    end
    stop_feed(engine);
    egr_hold[engine] = 1'b0;
    wait_delivered(engine, 2000, "case 6", taken);
  endtask

  task automatic test_model_cases();
    startup(64'h6D0D_E1CA_5E5E_0001, 4);
    default_rings(case_base, case_units, 4);
    case_spill_gating();
    case_reserve();
    case_slot_positions();
    case_bin_entry();
    case_ring_change();
    case_write_credit();
    drain(2000);
    check_counters();
  endtask

  // ==========================================================================
  // Stray responses
  // ==========================================================================

  // Each stray case must be reached at least this many times, so that a
  // test that stops reaching one fails.
  localparam int unsigned STRAY_HITS = 10;

  function automatic void check_hits(string name, string what, int unsigned hits);
    $display("%s: %0d %s", name, hits, what);
    if (hits < STRAY_HITS) begin
      fail($sformatf("%s: %0d %s, at least %0d expected", name, hits, what, STRAY_HITS));
    end
  endfunction

  // Bin 1 for B responses, or bin 0 for R beats, has the only ring, of eight
  // units. Its engine stalls until the bin spills, then lane 0 offers one of
  // its records in every third cycle, so that the bin stays in spill state
  // and writes and reads its ring in bursts. Write responses come 2 cycles
  // after the last W beat and read data 2 cycles after the AR. In each cycle
  // in which no burst of the bin can take a response at the next edge, the
  // memory shows a stray response with the bin's ID and an error. A write
  // burst that meets a stray while open is answered 10 cycles after its last
  // W beat instead, so that its slots are read back early if a stray was
  // taken as its response.
  //
  // Each AW of the bin waits while strays pass, and is then taken with a
  // stray after its last W beat, with that beat or before it, or at an edge
  // without a stray. Each AR is taken with a stray, after one or at an edge
  // without one. A stray after the AW and before or with the last W beat
  // comes when the burst's W beats follow its AW handshake. No stray may
  // count in AXIERR, acknowledge a ring slot or put a record into the bin.
  task automatic test_stray(bit read_side);
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    int          bin  = read_side ? 0 : 1;
    string       name = read_side ? "stray_read" : "stray_write";
    string       kind = read_side ? "R beats" : "B responses";
    int unsigned strays;
    int unsigned ahead;
    int unsigned at_address [3];
    int unsigned at_read_address;
    int unsigned before_data [2];
    int unsigned writes;
    int unsigned reads;
    int          taken;

    startup(64'h0057_0A7B_0000_0001, 0);
    default_rings(base, units, 0);
    units[bin] = 8;
    configure(seed_new, base, units);

    mem_write_latency = '{2, 2};
    mem_read_latency  = '{2, 2};
    mem_stray_late    = 10;
    if (read_side) mem_stray_r_bins = 8'h01 << bin;
    else           mem_stray_b_bins = 8'h01 << bin;
    strays          = mem_bin_strays;
    ahead           = read_side ? mem_r_strays_ahead : mem_b_strays_ahead;
    at_address      = mem_b_strays_at_address;
    at_read_address = mem_r_strays_at_address;
    before_data     = mem_b_strays_before_data;
    writes          = mem_write_bursts;
    reads           = mem_read_bursts;

    egr_hold[bin] = 1'b1;
    feed(0, bin, BIN_RECORDS + HELD_BELOW + 16);
    wait_spilled(bin, 16, 2000, name);
    egr_hold[bin] = 1'b0;

    for (int k = 0; k < 900; k++) begin
      feed(0, bin, 1);
      wait_core(3);
    end
    wait_delivered(bin, 2000, name, taken);

    // counts of this test
    strays          = mem_bin_strays - strays;
    ahead           = (read_side ? mem_r_strays_ahead : mem_b_strays_ahead) - ahead;
    writes          = mem_write_bursts - writes;
    reads           = mem_read_bursts - reads;
    at_read_address = mem_r_strays_at_address - at_read_address;
    foreach (at_address[k]) at_address[k] = mem_b_strays_at_address[k] - at_address[k];
    foreach (before_data[k]) before_data[k] = mem_b_strays_before_data[k] - before_data[k];

    $display("%s: %0d stray %s with ID %0d taken, %0d of them while an address of ID %0d waited; %0d write and %0d read bursts",
             name, strays, kind, bin, ahead, bin, writes, reads);
    if (writes < 20 || reads < 20) begin
      fail($sformatf("%s: bin %0d wrote %0d and read %0d bursts, 20 of each expected", name, bin, writes, reads));
    end
    if (ahead == 0) begin
      fail($sformatf("%s: no stray with ID %0d was taken while an address of that ID waited", name, bin));
    end
    if (read_side) begin
      check_hits(name, "strays taken at the AR handshake of their ID", at_read_address);
    end
    else begin
      check_hits(name, "strays taken at the AW handshake of their ID, after its last W beat", at_address[0]);
      check_hits(name, "strays taken at the AW handshake of their ID, with its last W beat", at_address[1]);
      check_hits(name, "strays taken at the AW handshake of their ID, before its last W beat", at_address[2]);
      check_hits(name, "strays taken after the AW handshake of their ID, before its last W beat", before_data[0]);
      check_hits(name, "strays taken after the AW handshake of their ID, with its last W beat", before_data[1]);
    end

    memory_plain();
    drain(2000);
    check_counters();
  endtask

  // Each reset is held for exactly its minimum length. An access reaches the
  // ports at the first edge of each clock after it ends.
  task automatic check_access(string name);
    fork
      begin
        @(posedge clk_core);
        if (ing_valid != 8'hFF) begin
          fail($sformatf("ing_valid %02h at the first clk_core edge after %s rises", ing_valid, name));
        end
      end
      begin
        @(posedge clk_ring);
        if (!ring_i_valid) fail($sformatf("no ring flit at the first clk_ring edge after %s rises", name));
      end
    join
  endtask

  task automatic pulse_core(real delay);
    #(delay);
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    fork
      check_access("rst_core_n");
    join_none
  endtask

  task automatic pulse_ring(real delay);
    #(delay);
    rst_ring_n = 1'b0;
    regs.reset();
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
    fork
      check_access("rst_ring_n");
    join_none
  endtask

  // Ring cycles from now to the last in which COMMIT reads busy, read in
  // consecutive flits.
  task automatic busy_cycles(output int count);
    int          ticket [32];
    logic [49:0] flit;
    foreach (ticket[k]) begin
      ring_issue(make_flit(ring_node_id, CMD_READ, ADDR_COMMIT, 32'h0), ticket[k]);
    end
    count = 0;
    foreach (ticket[k]) begin
      ring_wait(ticket[k], flit);
      void'(executed_at(ticket[k]));
      if (flit_data(flit)[0]) count = k + 1;
    end
  endtask

  // Resets in mid-traffic at successive clk_core cycles after the start of
  // a configuration transfer, with every port busy until they end. A
  // transfer starts with a commit of the same set, or in every second
  // iteration with the core's own request after a reset of the core alone.
  // Mode 0 resets the core alone, 1 the ring alone, 2 both, with the two
  // pulses together or one of them started 7 to 28 ns after the other. The
  // seed moves every home, so a core left on the default set is seen.
  task automatic test_reset(int mode);
    localparam int OFFSETS = 128;
    logic [47:0] base  [ENGINES];
    int unsigned units [ENGINES];
    logic [31:0] value;
    int          ticket;
    logic [63:0] seed = 64'h1357_9BDF_2468_ACE0;
    int          parity [2] = '{0, 0};
    int          iterations;
    int          commits;
    int          commit_busy;
    int          request_busy;
    longint      released;
    bit          open;

    if (!$value$plusargs("resets=%d", iterations)) iterations = 2 * OFFSETS;
    startup(seed, 8);
    default_rings(base, units, 8);
    exact_resets = 1'b1;

    // the offsets must cover every transfer
    ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_COMMIT, 32'h0), ticket);
    busy_cycles(commit_busy);
    lanes(GEN_ROWS);
    ring_probe = 1'b1;
    wait_ring(20);
    pulse_core(0.0);
    busy_cycles(request_busy);
    ring_probe = 1'b0;
    wait_lanes_open(400);
    $display("transfers end %0d clk_ring cycles after a commit and %0d after a core reset, resets spread over %0d clk_core cycles",
             commit_busy, request_busy, OFFSETS);
    if ((commit_busy > request_busy ? commit_busy : request_busy) * RING_PERIOD > OFFSETS * core_period) begin
      fail("the resets do not reach the end of every transfer");
    end

    ring_background  = 1'b1;
    mem_read_latency = '{20, 60};
    mem_write_latency = '{4, 30};

    for (int i = 0; i < iterations; i++) begin
      int  offset = (i / 2) % OFFSETS;
      real delay  = 7.0 * (1 + i % 4);

      // traffic with a stalled engine, so that the state is random
      offer_pct   = 70;
      bursty      = 1'b0;
      hot_engines = 8'h01 << (i % ENGINES);
      hot_pct     = 50;
      lanes(GEN_RANDOM);
      engines_ready(80);
      egr_hold    = 8'h01 << (i % ENGINES);
      wait_core(int'($urandom_range(260, 140)));

      // the stalled engine resumes, so that its ring refills across the reset
      egr_hold = 8'h00;

      // a transfer starts
      if (i % 2 == 0) begin
        commits = commit_count;
        ring_issue(make_flit(ring_node_id, CMD_WRITE, ADDR_COMMIT, 32'h0), ticket);
        while (commit_count == commits) @(posedge clk_core);
        if (mode == 0) parity[commit_count % 2]++;
      end
      else begin
        #0.2;
        lanes(GEN_ROWS);
        engines_ready(100);
        ring_probe = 1'b1;
        pulse_core(0.0);

        // A ring reset that abandons this transfer leaves the core on the
        // default set until the next commit.
        if (mode == 1) begin
          seed_old     = '0;
          window_start = cycle;
          window_end   = 64'h7FFF_FFFF_FFFF_FFFF;
        end
      end
      wait_core(offset);

      // reset, with every port busy until it ends
      #0.2;
      lanes(GEN_ROWS);
      engines_ready(100);
      ring_probe = 1'b1;
      fork
        begin
          if (mode != 1) pulse_core(mode == 2 && i % 3 == 2 ? delay : 0.0);
        end
        begin
          if (mode != 0) pulse_ring(mode == 2 && i % 3 == 1 ? delay : 0.0);
        end
      join
      released = cycle;
      if (mode == 2) core_took_defaults();
      wait_ring(6);
      ring_probe = 1'b0;

      // software sets the ring node up again after its reset
      if (mode != 0) begin
        ring_read(ADDR_SEED_LO, value);
        ring_read(ADDR_BIN + 8'd14, value);
        configure(seed, base, units);
      end

      // every lane takes records again
      open = 1'b0;
      while (!open && cycle < released + 1500) begin
        @(posedge clk_core);
        open = 1'b1;
        foreach (lane_last_accept[l]) begin
          if (lane_last_accept[l] <= released) open = 1'b0;
        end
      end
      if (!open) fail($sformatf("a lane stays closed after reset %0d", i));

      lanes(GEN_RANDOM);
      hot_engines = 8'h00;
      wait_core(100);
      drain(6000);
      if (i % 16 == 15) check_counters();
    end

    ring_background = 1'b0;
    $display("%0d core resets, %0d of them with AXI transfers under way, %0d ring resets, %0d AXI bursts in the run",
             core_pulses, mem_resets_busy, ring_pulses, mem_bursts_run);
    if (mode == 0) begin
      $display("core resets after an even number of commits %0d, after an odd number %0d",
               parity[0], parity[1]);
    end
    if (mode != 1) begin
      $display("ingress opened at the earliest %0d clk_ring edges after a core reset",
               closed_ring_edges_min);
    end
    $display("pulse lengths checked at the pins against %0.3f ns (rst_core_n) and %0.3f ns (rst_ring_n)",
             CORE_RESET_NS, RING_RESET_NS);
    $display("most AXI bursts outstanding: %0d writes, %0d reads", mem_most_writes, mem_most_reads);
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  logic [103:0] crc_vectors [8];
  string        test_list [$];

  initial begin
    // quiet inputs
    rst_core_n   = 1'b0;
    rst_ring_n   = 1'b0;
    ing_valid    = '0;
    ing_key      = '0;
    ing_payload  = '0;
    egr_ready    = '0;
    ring_i_valid = 1'b0;
    ring_i_flit  = '0;
    ring_node_id = 4'h3;
    scan_en      = 1'b0;
    scan_in      = '0;

    // bench state
    regs               = new();
    cycle              = 0;
    ring_cycle         = 0;
    core_reset_edges   = 0;
    core_release_edges = 0;
    ring_reset_edges   = 0;
    ring_release_edges = 0;
    core_release_time  = 0;
    ring_release_time  = 0;
    core_waits_for_ring = 1'b0;
    core_release_ring  = 0;
    ring_edges_after_core = 0;
    first_open_after_reset = -1;
    closed_ring_edges_min  = 1000;
    exact_resets       = 1'b0;
    core_fall          = 0;
    ring_fall          = 0;
    core_pulses        = 0;
    ring_pulses        = 0;
    core_ports_defined = 1'b0;
    ring_ports_defined = 1'b0;
    seed_armed         = 1'b0;
    seed_old           = '0;
    seed_new           = '0;
    window_start       = 0;
    window_end         = -1;
    offer_pct          = 100;
    bursty             = 1'b0;
    hot_engines        = 8'h00;
    hot_pct            = 0;
    random_engines     = 8'hFF;
    hot_key            = '0;
    accepted_total     = 0;
    egr_hold           = 8'h00;
    egr_waiting        = 8'h00;
    first_delivery     = -1;
    window_from        = 0;
    window_to          = 0;
    window_count       = 0;
    window_accepted    = 0;
    measure_engine     = -1;
    measure_spilled    = 1'b0;
    ring_next_ticket   = 0;
    ring_driven_ticket = -1;
    ring_background    = 1'b0;
    ring_probe         = 1'b0;
    last_commit_ring   = -100;
    prev_commit_ring   = -100;
    commit_count       = 0;
    exp_valid          = 1'b0;
    exp_optional       = 1'b0;
    exp_flit           = '0;
    exp_kind           = READ_EXACT;
    exp_bin            = 0;
    exp_ticket         = -1;
    exp_ring_cycle     = 0;
    mem_longest_stall  = 0;
    mem_bursts_run     = 0;
    mem_resets_busy    = 0;
    mem_most_writes    = 0;
    mem_most_reads     = 0;
    mem_strays         = 0;
    mem_bin_strays     = 0;
    mem_b_strays_ahead = 0;
    mem_r_strays_ahead = 0;

    mem_r_strays_at_address  = 0;
    mem_b_strays_at_address  = '{default: 0};
    mem_b_strays_before_data = '{default: 0};

    ring_set_loaded    = 1'b0;
    foreach (lane_mode[l]) begin
      lane_mode[l]        = GEN_OFF;
      lane_seq[l]         = 0;
      lane_label[l]       = -1;
      lane_row[l]         = 0;
      lane_quiet[l]       = 0;
      lane_busy[l]        = 0;
      lane_last_accept[l] = 0;
    end
    foreach (egr_ready_pct[e]) begin
      egr_ready_pct[e] = 100;
      egr_held[e]      = '0;
    end
    foreach (hist_delivered[i, e]) begin
      hist_delivered[i][e] = 0;
      hist_slots[i][e]     = 0;
      hist_errors[i][e]    = 0;
    end
    foreach (latency_worst[label, phase]) begin
      latency_worst[label][phase] = 0;
      latency_best[label][phase]  = 1000;
      latency_count[label][phase] = 0;
    end
    flow_engines       = 8'h00;
    flow_from          = 0;
    foreach (ring_base[g, b]) begin
      ring_base[g][b]   = '0;
      ring_units[g][b]  = 0;
      ring_serial[g][b] = 0;
    end
    foreach (aw_seen[b]) begin
      aw_seen[b]      = 0;
      ar_seen[b]      = 0;
      aw_last[b]      = -1;
      ar_last[b]      = -1;
      egr_allow[b]    = 0;
      flow_count[b]   = 0;
      ring_serials[b] = 0;
      ring_required[b] = 0;
    end
    memory_plain();

    // run selection
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    void'($urandom(run_seed));

    build_rows();
    build_key_pool('0);

    // hash vectors
    foreach (crc_vectors[i]) crc_vectors[i] = '0;
    $readmemh("tests/cases/crc32c_vectors.hex", crc_vectors);
    if (crc_self_test(crc_vectors) != 4) fail("tests/cases/crc32c_vectors.hex did not give four vectors");

    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, run_seed, core_period);

    // A run may hold several tests, separated by commas. Each starts from
    // its own power-up, and a failure ends the run.
    test_list = {};
    begin
      int first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end

    foreach (test_list[t]) begin
      if (error_count != 0) break;
      if (t > 0) $display("test %s", test_list[t]);
      case (test_list[t])
        "workload":    test_workload();
        "hotkey":      test_hotkey();
        "latency":     test_latency();
        "random":      test_random(run_seed == 1 ? 1 : 2);
        "ring":        test_ring();
        "fill":        test_fill();
        "multispill":  test_multispill();
        "model_cases": test_model_cases();
        "reset_core":  test_reset(0);
        "reset_ring":  test_reset(1);
        "reset_both":  test_reset(2);
        "stray_write": test_stray(1'b0);
        "stray_read":  test_stray(1'b1);
        default:       fail($sformatf("unknown test %s", test_list[t]));
      endcase
    end
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // Stops a hung run, and ends a failing run soon after its first failure.
  initial begin
    realtime limit = 400_000.0;
    realtime first = 0.0;
    while ($realtime < limit) begin
      #100;
      if (error_count != 0) begin
        if (first == 0.0) first = $realtime;
        if ($realtime - first > 2000.0 && !run_over) begin
          run_over = 1'b1;
          $display("BENCH FAIL: %0d failed checks in test %s", error_count, test_name);
          $finish;
        end
      end
    end
    if (!run_over) begin
      run_over = 1'b1;
      fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      $display("BENCH FAIL: %0d failed checks in test %s", error_count, test_name);
      $finish;
    end
  end

endmodule

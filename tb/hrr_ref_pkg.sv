// ============================================================================
// hrr_ref_pkg.sv
// Reference model and scoreboard of the router
// ============================================================================

`timescale 1ns/1ps

package hrr_ref_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES       = 8;
  localparam int ENGINES     = 8;
  localparam int BIN_RECORDS = 128;
  localparam int SKID_DEPTH  = 3;
  localparam int READ_WORD   = 2;

  // Records that a stalled engine's bin passes on to the read word and the
  // skid: whole paired words only, so two words in five places.
  localparam int HELD_BELOW  = 2 * ((SKID_DEPTH + READ_WORD) / 2);

  // register map
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_COMMIT  = 8'h01;
  localparam logic [7:0]  ADDR_SEED_LO = 8'h02;
  localparam logic [7:0]  ADDR_SEED_HI = 8'h03;
  localparam logic [7:0]  ADDR_STATUS  = 8'h04;
  localparam logic [7:0]  ADDR_BIN     = 8'h10;
  localparam logic [7:0]  ADDR_COUNT   = 8'h40;
  localparam logic [31:0] ID_VALUE     = 32'h4852_5201;

  // flit commands
  localparam logic [1:0]  CMD_NONE     = 2'd0;
  localparam logic [1:0]  CMD_READ     = 2'd1;
  localparam logic [1:0]  CMD_WRITE    = 2'd2;
  localparam logic [1:0]  CMD_RESERVED = 2'd3;

  // kinds of read data that depend on the core
  typedef enum int {
    READ_EXACT,
    READ_COMMIT,
    READ_STATUS,
    READ_GRANTED,
    READ_SPILLED,
    READ_AXIERR
  } read_kind_t;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 12) begin
      $display("[%0.3f ns] CHECK FAILED: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // CRC-32C and home engine
  // ==========================================================================

  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? (next >> 1) ^ 32'h82F6_3B78 : next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32c_word(logic [63:0] value);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++) begin
      crc = crc32c_byte(crc, value[8*i +: 8]);
    end
    return ~crc;
  endfunction

  function automatic logic [2:0] home_of(logic [63:0] key, logic [63:0] seed);
    logic [31:0] crc = crc32c_word(key ^ seed);
    return crc[31:29];
  endfunction

  // Checks the bit and byte order on the ASCII check string, then the
  // vectors read from tests/cases. Returns the number of vectors checked.
  function automatic int crc_self_test(logic [103:0] vectors [8]);
    string       text  = "123456789";
    logic [31:0] crc   = 32'hFFFF_FFFF;
    int          count = 0;

    for (int i = 0; i < text.len(); i++) begin
      crc = crc32c_byte(crc, text[i]);
    end
    if (~crc != 32'hE306_9283) begin
      fail($sformatf("CRC-32C of \"123456789\" is %08h, expected e3069283", ~crc));
    end

    foreach (vectors[i]) begin
      if (vectors[i][103:100] == 4'hA) begin
        logic [63:0] value    = vectors[i][99:36];
        logic [31:0] expected = vectors[i][35:4];
        logic [2:0]  home     = vectors[i][2:0];
        if (crc32c_word(value) != expected) begin
          fail($sformatf("CRC-32C of %016h is %08h, expected %08h",
                         value, crc32c_word(value), expected));
        end
        if (home_of(value, 64'h0) != home) begin
          fail($sformatf("home of %016h is %0d, expected %0d",
                         value, home_of(value, 64'h0), home));
        end
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Record tags
  // ==========================================================================

  // The payload carries the lane and a per-lane sequence number, so every
  // record on egress or in a ring slot can be traced to its acceptance. Its
  // upper 28 bits are random and checked like the key.
  function automatic logic [63:0] make_payload(int lane, int unsigned seq, logic [27:0] salt);
    return {salt, 4'(lane), seq};
  endfunction

  function automatic int payload_lane(logic [63:0] payload);
    return int'(payload[35:32]);
  endfunction

  function automatic int unsigned payload_seq(logic [63:0] payload);
    return payload[31:0];
  endfunction

  function automatic longint record_id(int lane, int unsigned seq);
    return (longint'(lane) << 32) | longint'(seq);
  endfunction

  // ==========================================================================
  // Flits
  // ==========================================================================

  function automatic logic [49:0] make_flit(logic [3:0] node, logic [1:0] cmd,
                                            logic [7:0] address, logic [31:0] data);
    return {node, cmd, 1'b0, 1'b0, 2'b00, address, data};
  endfunction

  function automatic logic [3:0]  flit_node(logic [49:0] flit);  return flit[49:46]; endfunction
  function automatic logic [1:0]  flit_cmd(logic [49:0] flit);   return flit[45:44]; endfunction
  function automatic logic        flit_done(logic [49:0] flit);  return flit[43];    endfunction
  function automatic logic [7:0]  flit_addr(logic [49:0] flit);  return flit[39:32]; endfunction
  function automatic logic [31:0] flit_data(logic [49:0] flit);  return flit[31:0];  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    logic [63:0] key;
    logic [63:0] payload;
    int          lane;
    int unsigned seq;
    logic [7:0]  engines;
    longint      accepted;
    bit          spilled;
    int          label;
  } record_t;

  class hrr_scoreboard;

    record_t pending [longint];
    longint  order   [ENGINES][LANES][$];
    int      delivered [ENGINES];
    int      spilled   [ENGINES];
    longint  total_delivered;

    function new();
      total_delivered = 0;
      clear();
    endfunction

    function void clear();
      pending.delete();
      foreach (order[e, l]) order[e][l].delete();
      foreach (delivered[e]) begin
        delivered[e] = 0;
        spilled[e]   = 0;
      end
    endfunction

    function int outstanding();
      return pending.num();
    endfunction

    function int outstanding_for(int engine);
      int count = 0;
      for (int l = 0; l < LANES; l++) count += order[engine][l].size();
      return count;
    endfunction

    function void accept(record_t record);
      longint id = record_id(record.lane, record.seq);
      if (pending.exists(id)) begin
        fail($sformatf("lane %0d seq %0d accepted twice", record.lane, record.seq));
        return;
      end
      if (record.engines == 8'h00) begin
        fail($sformatf("lane %0d seq %0d has no home", record.lane, record.seq));
        return;
      end
      pending[id] = record;
      for (int e = 0; e < ENGINES; e++) begin
        if (record.engines[e]) order[e][record.lane].push_back(id);
      end
    endfunction

    // Returns 1 and the record when the delivery is legal. A record that
    // could go to two engines (seed change in flight) and is overtaken at
    // one of them is taken to have gone to the other.
    function bit deliver(int engine, logic [63:0] key, logic [63:0] payload,
                         output record_t record);
      int          lane = payload_lane(payload);
      int unsigned seq  = payload_seq(payload);
      longint      id   = record_id(lane, seq);
      int          index;

      if (lane >= LANES || !pending.exists(id)) begin
        fail($sformatf("engine %0d delivered an unknown or repeated record (key %016h payload %016h)",
                       engine, key, payload));
        return 0;
      end
      record = pending[id];

      if (record.key != key) begin
        fail($sformatf("engine %0d delivered lane %0d seq %0d with key %016h, expected %016h",
                       engine, lane, seq, key, record.key));
      end
      if (record.payload != payload) begin
        fail($sformatf("engine %0d delivered lane %0d seq %0d with payload %016h, expected %016h",
                       engine, lane, seq, payload, record.payload));
      end
      if (!record.engines[engine]) begin
        fail($sformatf("engine %0d delivered lane %0d seq %0d, whose home is engine mask %08b",
                       engine, lane, seq, record.engines));
        return 0;
      end

      index = -1;
      foreach (order[engine][lane][i]) begin
        if (order[engine][lane][i] == id) begin
          index = i;
          break;
        end
      end

      for (int i = 0; i < index; i++) begin
        longint  other_id = order[engine][lane][0];
        record_t other    = pending[other_id];
        if (other.engines == (8'h01 << engine)) begin
          fail($sformatf("engine %0d delivered lane %0d seq %0d ahead of seq %0d of the same lane",
                         engine, lane, seq, other.seq));
        end
        else begin
          pending[other_id].engines[engine] = 1'b0;
        end
        void'(order[engine][lane].pop_front());
      end
      void'(order[engine][lane].pop_front());

      for (int e = 0; e < ENGINES; e++) begin
        if (e != engine && record.engines[e]) begin
          foreach (order[e][lane][i]) begin
            if (order[e][lane][i] == id) begin
              order[e][lane].delete(i);
              break;
            end
          end
        end
      end

      pending.delete(id);
      delivered[engine]++;
      total_delivered++;
      return 1;
    endfunction

    // A record written into the ring of a bin must be waiting for that bin.
    function void mark_spilled(int bin, logic [63:0] key, logic [63:0] payload);
      int          lane = payload_lane(payload);
      int unsigned seq  = payload_seq(payload);
      longint      id   = record_id(lane, seq);

      if (lane >= LANES || !pending.exists(id)) begin
        fail($sformatf("ring of bin %0d written with an unknown record (key %016h payload %016h)",
                       bin, key, payload));
        return;
      end
      if (pending[id].key != key) begin
        fail($sformatf("ring of bin %0d holds lane %0d seq %0d with key %016h, expected %016h",
                       bin, lane, seq, key, pending[id].key));
      end
      if (pending[id].payload != payload) begin
        fail($sformatf("ring of bin %0d holds lane %0d seq %0d with payload %016h, expected %016h",
                       bin, lane, seq, payload, pending[id].payload));
      end
      if (!pending[id].engines[bin]) begin
        fail($sformatf("ring of bin %0d holds lane %0d seq %0d of engine mask %08b",
                       bin, lane, seq, pending[id].engines));
      end
      if (pending[id].spilled) begin
        fail($sformatf("lane %0d seq %0d written into a ring twice", lane, seq));
      end
      pending[id].spilled = 1'b1;
      spilled[bin]++;
    endfunction

    function void report_pending(int limit);
      int shown = 0;
      foreach (pending[id]) begin
        if (shown < limit) begin
          $display("  waiting: lane %0d seq %0d engines %08b accepted at cycle %0d spilled %0d",
                   pending[id].lane, pending[id].seq, pending[id].engines,
                   pending[id].accepted, pending[id].spilled);
        end
        shown++;
      end
    endfunction

  endclass

  // ==========================================================================
  // Register file of the ring node
  // ==========================================================================

  class hrr_ring_model;

    logic [31:0] seed_lo;
    logic [31:0] seed_hi;
    logic [31:0] base_lo [ENGINES];
    logic [31:0] base_hi [ENGINES];
    logic [31:0] size    [ENGINES];

    function new();
      reset();
    endfunction

    function void reset();
      seed_lo = '0;
      seed_hi = '0;
      foreach (size[b]) begin
        base_lo[b] = '0;
        base_hi[b] = '0;
        size[b]    = '0;
      end
    endfunction

    function logic [63:0] seed();
      return {seed_hi, seed_lo};
    endfunction

    function logic [47:0] base(int bin);
      return {base_hi[bin][15:0], base_lo[bin][31:7], 7'b0};
    endfunction

    // Executes one flit addressed to this node and gives the returned flit.
    // Data that depend on the core are checked by the caller, per kind.
    function void execute(logic [49:0] flit_in, output logic [49:0] flit_out,
                          output read_kind_t kind, output int bin, output bit commit);
      logic [7:0]  address = flit_addr(flit_in);
      logic [31:0] data    = flit_data(flit_in);
      logic        write   = flit_cmd(flit_in) == CMD_WRITE;
      logic        error   = 1'b0;
      logic [31:0] value   = '0;
      int          offset  = address[1:0];

      kind   = READ_EXACT;
      bin    = int'(address[5:2]) & 7;
      commit = 1'b0;

      if (address == ADDR_ID) begin
        value = ID_VALUE;
        error = write;
      end
      else if (address == ADDR_COMMIT) begin
        kind   = READ_COMMIT;
        commit = write;
      end
      else if (address == ADDR_SEED_LO) begin
        if (write) seed_lo = data;
        value = seed_lo;
      end
      else if (address == ADDR_SEED_HI) begin
        if (write) seed_hi = data;
        value = seed_hi;
      end
      else if (address == ADDR_STATUS) begin
        kind  = READ_STATUS;
        error = write;
      end
      else if (address >= ADDR_BIN && address < ADDR_BIN + 8'h20 && offset != 3) begin
        bin = int'((address - ADDR_BIN) >> 2);
        case (offset)
          0: begin
            if (write) base_lo[bin] = data & 32'hFFFF_FF80;
            value = base_lo[bin];
          end
          1: begin
            if (write) base_hi[bin] = data & 32'h0000_FFFF;
            value = base_hi[bin];
          end
          default: begin
            if (write) size[bin] = data & 32'h0000_0FFF;
            value = size[bin];
          end
        endcase
      end
      else if (address >= ADDR_COUNT && address < ADDR_COUNT + 8'h20 && offset != 3) begin
        kind  = offset == 0 ? READ_GRANTED : offset == 1 ? READ_SPILLED : READ_AXIERR;
        error = write;
      end
      else begin
        error = 1'b1;
      end

      if (write) begin
        kind     = READ_EXACT;
        flit_out = {flit_in[49:44], 1'b1, error, flit_in[41:0]};
      end
      else begin
        flit_out = {flit_in[49:44], 1'b1, error, flit_in[41:32], value};
      end
    endfunction

  endclass

  // ==========================================================================
  // Memory model settings and results
  // ==========================================================================

  // latencies in clk_core cycles, chances in percent
  int unsigned mem_aw_ready_pct    = 100;
  int unsigned mem_w_ready_pct     = 100;
  int unsigned mem_ar_ready_pct    = 100;
  int unsigned mem_b_valid_pct     = 100;
  int unsigned mem_r_valid_pct     = 100;
  int unsigned mem_long_stall_pml  = 0;
  int unsigned mem_read_latency    [2] = '{20, 20};
  int unsigned mem_write_latency   [2] = '{4, 4};
  int unsigned mem_b_error_pct     = 0;
  int unsigned mem_r_error_pct     = 0;
  bit          mem_reorder         = 1'b1;
  bit          mem_interleave      = 1'b0;
  bit          mem_w_after_aw      = 1'b0;
  bit          mem_write_hold      = 1'b0;
  bit          mem_aw_hold         = 1'b0;
  int unsigned mem_stray_pct       = 0;

  // Bins whose IDs are shown as stray B or R responses, with an error, in
  // the cycles in which no burst of theirs can take a response
  logic [7:0]  mem_stray_b_bins    = 8'h00;
  logic [7:0]  mem_stray_r_bins    = 8'h00;

  // Latency of the write response of a burst that met a stray of its ID
  // while open, or 0 for the usual latency
  int unsigned mem_stray_late      = 0;

  // master limits
  localparam int MAX_WRITES = 16;
  localparam int MAX_READS  = 16;

  // counts since the last core reset
  int unsigned mem_slots_written   [ENGINES];
  int unsigned mem_errors          [ENGINES];
  int unsigned mem_slots_held;
  int          mem_held_bin        [ENGINES];
  int unsigned mem_write_bursts;
  int unsigned mem_read_bursts;
  int unsigned mem_w_slots;
  int unsigned mem_half_beats      [ENGINES];
  int unsigned mem_reread_beats    [ENGINES];
  int unsigned mem_ring_moves      [ENGINES];
  int unsigned mem_longest_stall;

  // next ring slot odd, per bin
  bit          mem_next_odd        [ENGINES];

  // counts over the whole run
  int unsigned mem_bursts_run;
  int unsigned mem_resets_busy;
  int unsigned mem_most_writes;
  int unsigned mem_most_reads;
  int unsigned mem_strays;
  int unsigned mem_bin_strays;

  // Stray responses of a bin's ID taken while an address of that ID waited
  // past the edge
  int unsigned mem_b_strays_ahead;
  int unsigned mem_r_strays_ahead;

  // Stray responses of a bin's ID taken at the address handshake of a burst
  // of that ID. For writes they are split by the place of that burst's last
  // W beat: before, at or after the edge.
  int unsigned mem_b_strays_at_address [3];
  int unsigned mem_r_strays_at_address;

  // Stray B responses of a bin's ID taken after the AW handshake of a burst
  // of that ID and before its last W beat (0) or at the same edge (1)
  int unsigned mem_b_strays_before_data [2];

  // Rings of the last four committed sets, newest first. A bin moves to a
  // new ring only once its old one is empty, so older rings stay legal until
  // the bin's first burst in a newer one. A ring keeps its serial number
  // while a commit leaves it unchanged.
  localparam int RING_SETS = 4;
  logic [47:0] ring_base    [RING_SETS][ENGINES];
  int unsigned ring_units   [RING_SETS][ENGINES];
  int          ring_serial  [RING_SETS][ENGINES];
  int          ring_serials [ENGINES];

  // Serial of the ring that a bin must write next: set by the bench once
  // the newest set is loaded and the bin has held no record since, which
  // means its spill_count has been 0.
  bit          ring_set_loaded;
  int          ring_required [ENGINES];

  function automatic void push_ring_set(logic [47:0] base [ENGINES], int unsigned units [ENGINES]);
    for (int g = RING_SETS - 1; g > 0; g--) begin
      ring_base[g]    = ring_base[g-1];
      ring_units[g]   = ring_units[g-1];
      ring_serial[g]  = ring_serial[g-1];
    end
    for (int b = 0; b < ENGINES; b++) begin
      if (base[b] != ring_base[1][b] || units[b] != ring_units[1][b]) ring_serials[b]++;
      ring_serial[0][b] = ring_serials[b];
    end
    ring_base[0]  = base;
    ring_units[0] = units;
  endfunction

  function automatic bit in_ring_set(int set, int bin, logic [47:0] address, int bytes);
    longint start = longint'(ring_base[set][bin]);
    longint limit = start + 128 * longint'(ring_units[set][bin]);
    return ring_units[set][bin] != 0 && longint'(address) >= start &&
           longint'(address) + bytes <= limit;
  endfunction

  // ==========================================================================
  // Shared instances
  // ==========================================================================

  hrr_scoreboard scoreboard = new();

endpackage

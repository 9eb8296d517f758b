// ============================================================================
// hrr_axi_mem.sv
// AXI4 slave memory with protocol and ring checks
// ============================================================================

`timescale 1ns/1ps

module hrr_axi_mem
  import hrr_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // ==========================================================================
  // State
  // ==========================================================================

  // A slot that has been read stays readable until it is written again,
  // because a beat can be read a second time for its other slot.
  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_WRITTEN,
    SLOT_ACKED,
    SLOT_READ
  } slot_state_t;

  typedef struct {
    int          id;
    logic [47:0] address;
    int          length;
    int          beat;
    logic [7:0]  slots;
    bit          late;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    longint      due;
    longint      order;
    bit          error;
    logic [47:0] address;
    logic [7:0]  slots;
  } write_response_t;

  typedef struct {
    longint      due;
    longint      order;
    logic [47:0] address;
    int          length;
    int          beat;
  } read_burst_t;

  slot_state_t     slot_state [longint];
  logic [127:0]    slot_data  [longint];

  write_burst_t    aw_queue [$];
  write_beat_t     w_queue  [$];
  write_response_t b_queue  [16][$];
  read_burst_t     r_queue  [16][$];

  longint          cycle;
  longint          issue_order;
  int              reset_edges;
  bit              ports_defined;
  int              stall_left;
  int              stall_length;
  int              stall_kind;
  bit              aw_stalled;
  bit              w_stalled;
  int              b_shown;
  int              r_shown;
  bit              r_shown_error;
  bit              b_stray_bin;
  bit              r_stray_bin;
  int              r_stray_id;
  int              r_current;
  int              writes_open;
  int              reads_open;
  int              aw_taken;
  int              w_bursts_taken;
  int              aw_plan;
  int              aw_wait_cycles;

  // ring in effect per bin
  int              ring_in_effect [8];
  logic [47:0]     effect_base    [8];
  int unsigned     effect_units   [8];

  // A response with an ID that has no burst outstanding (8 to 15, or a
  // bin's ID in the stray modes) is shown now and then, and the master must
  // take and ignore it.
  localparam int STRAY = -2;

  // Release plans for an AW of a stray bin, by the place of its last W beat
  // against the AW handshake, and a plan without a stray at that edge
  localparam int PLAN_DATA_FIRST    = 0;
  localparam int PLAN_DATA_TOGETHER = 1;
  localparam int PLAN_DATA_AFTER    = 2;
  localparam int PLAN_QUIET         = 3;

  // An AW that waits this many cycles is taken whatever its plan.
  localparam int PLAN_CYCLES        = 32;

  // previous samples for the hold rules
  logic            aw_waiting;
  logic [59:0]     aw_held;
  logic            w_waiting;
  logic [288:0]    w_held;
  logic            ar_waiting;
  logic [59:0]     ar_held;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int pick(int low, int high);
    return high <= low ? low : low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [127:0] slot_value(longint slot);
    return slot_data.exists(slot) ? slot_data[slot] : {2{64'hDEAD_BEEF_0BAD_F00D}};
  endfunction

  // SLVERR or DECERR
  function automatic logic [1:0] error_response();
    return $urandom_range(1) ? 2'b11 : 2'b10;
  endfunction

  // Write bursts of a bin whose AW was taken and whose last W beat was not
  function automatic int data_open_for(int bin);
    int count = 0;
    foreach (aw_queue[i]) begin
      if (aw_queue[i].id == bin) count++;
    end
    return count;
  endfunction

  // A bin of the mask that no response can belong to at the next edge, or
  // -1, with the preferred bin first. A write burst enters b_queue once its
  // AW and last W beat are both taken, and a response must come after both.
  function automatic int stray_bin(logic [7:0] candidates, bit write, int preferred);
    int choices [$];
    for (int b = 0; b < 8; b++) begin
      bit busy = write ? b_queue[b].size() != 0 : r_queue[b].size() != 0;
      if (candidates[b] && !busy) choices.push_back(b);
    end
    if (choices.size() == 0) return -1;
    foreach (choices[i]) begin
      if (choices[i] == preferred) return preferred;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic bit acked(longint slot);
    return slot_state.exists(slot) && (slot_state[slot] == SLOT_ACKED || slot_state[slot] == SLOT_READ);
  endfunction

  function automatic void clear_all();
    slot_state.delete();
    slot_data.delete();
    aw_queue.delete();
    w_queue.delete();
    for (int id = 0; id < 16; id++) begin
      b_queue[id].delete();
      r_queue[id].delete();
    end
    foreach (mem_slots_written[b]) begin
      mem_slots_written[b] = 0;
      mem_errors[b]        = 0;
      mem_half_beats[b]    = 0;
      mem_reread_beats[b]  = 0;
      mem_ring_moves[b]    = 0;
      ring_in_effect[b]    = -1;
      mem_held_bin[b]      = 0;
      mem_next_odd[b]      = 1'b0;
    end
    mem_slots_held   = 0;
    mem_write_bursts = 0;
    mem_read_bursts  = 0;
    mem_w_slots      = 0;
    writes_open      = 0;
    reads_open       = 0;
    aw_taken         = 0;
    w_bursts_taken   = 0;
    aw_plan          = -1;
    aw_wait_cycles   = 0;
    r_current        = -1;
    aw_waiting       = 1'b0;
    w_waiting        = 1'b0;
    ar_waiting       = 1'b0;
  endfunction

  // Checks shared by AW and AR: the burst lies in one 128-byte unit of the
  // ring that belongs to its ID.
  function automatic void check_burst(string channel, logic [3:0] id,
                                      logic [47:0] address, logic [7:0] length);
    if (id > 4'd7) begin
      fail($sformatf("%s burst with ID %0d", channel, id));
    end
    if (length > 8'd3) begin
      fail($sformatf("%s burst of %0d beats at %012h", channel, length + 1, address));
    end
    if (address[4:0] != 5'd0) begin
      fail($sformatf("%s address %012h is not 32-byte aligned", channel, address));
    end
    if (int'(address[6:5]) + int'(length) > 3) begin
      fail($sformatf("%s burst at %012h of %0d beats crosses a 128-byte unit",
                     channel, address, length + 1));
    end
    check_ring(channel == "AW", int'(id[2:0]), address, 32 * (int'(length) + 1));
  endfunction

  // The ring in effect for a bin is the one of its last write burst, or
  // after a core reset the newest one. A write burst in a newer ring moves
  // the bin there. A move is checked strictly when the two rings do not
  // overlap, since only then is it seen at the port: the old ring must have
  // been read back in full and the first burst must start at position 0.
  function automatic void check_ring(bit write, int bin, logic [47:0] address, int bytes);
    int     chosen = -1;
    longint start;
    longint limit;
    bit     overlap;

    for (int g = RING_SETS - 1; g >= 0; g--) begin
      if (in_ring_set(g, bin, address, bytes)) begin
        if (ring_in_effect[bin] < 0) begin
          chosen = g;
        end
        else if (ring_serial[g][bin] == ring_in_effect[bin]) begin
          if (write && ring_required[bin] > ring_in_effect[bin] &&
              !in_ring_set(0, bin, address, bytes)) begin
            fail($sformatf("bin %0d writes its old ring at %012h after it was empty with a new ring loaded",
                           bin, address));
          end
          return;
        end
        else if (ring_serial[g][bin] > ring_in_effect[bin] && chosen < 0) begin
          chosen = g;
        end
      end
    end

    if (chosen < 0) begin
      fail($sformatf("%s burst at %012h of %0d bytes lies outside the ring in effect for bin %0d",
                     write ? "AW" : "AR", address, bytes, bin));
      return;
    end
    if (!write) begin
      fail($sformatf("AR burst at %012h reads a ring of bin %0d that no write has used yet",
                     address, bin));
      return;
    end

    start   = longint'(effect_base[bin]);
    limit   = start + 128 * longint'(effect_units[bin]);
    overlap = ring_in_effect[bin] >= 0 &&
              longint'(ring_base[chosen][bin]) < limit &&
              start < longint'(ring_base[chosen][bin]) + 128 * longint'(ring_units[chosen][bin]);
    if (!overlap) begin
      if (address != ring_base[chosen][bin]) begin
        fail($sformatf("first write of bin %0d in its ring at %012h starts at %012h, not at position 0",
                       bin, ring_base[chosen][bin], address));
      end
      if (ring_in_effect[bin] >= 0 && mem_held_bin[bin] != 0) begin
        fail($sformatf("bin %0d moved to its ring at %012h with %0d slots of the old ring not read back",
                       bin, ring_base[chosen][bin], mem_held_bin[bin]));
      end
      foreach (aw_queue[i]) begin
        if (aw_queue[i].id == bin) begin
          fail($sformatf("bin %0d moved to its ring at %012h before the W beats of its burst at %012h",
                         bin, ring_base[chosen][bin], aw_queue[i].address));
          break;
        end
      end
    end
    if (ring_in_effect[bin] >= 0) mem_ring_moves[bin]++;
    ring_in_effect[bin] = ring_serial[chosen][bin];
    effect_base[bin]    = ring_base[chosen][bin];
    effect_units[bin]   = ring_units[chosen][bin];
  endfunction

  // ==========================================================================
  // Write data into memory
  // ==========================================================================

  task automatic take_write_beats();
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      write_burst_t burst = aw_queue[0];
      write_beat_t  beat  = w_queue.pop_front();
      logic [47:0]  address = burst.address + 48'(32 * burst.beat);
      bit           last    = burst.beat == burst.length;

      if (beat.last != last) begin
        fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %012h",
                       beat.last, burst.beat + 1, burst.length + 1, burst.address));
      end

      if ((beat.strobe[15:0] == 16'hFFFF) != (beat.strobe[31:16] == 16'hFFFF)) begin
        mem_half_beats[burst.id]++;
      end
      for (int half = 0; half < 2; half++) begin
        logic [15:0] strobe = beat.strobe[16*half +: 16];
        longint      slot   = longint'(address >> 4) + half;
        if (strobe != 16'h0000 && strobe != 16'hFFFF) begin
          fail($sformatf("W strobe %04h on slot %0d of %012h is partial", strobe, half, address));
        end
        else if (strobe == 16'hFFFF) begin
          if (slot_state.exists(slot) && slot_state[slot] != SLOT_FREE && slot_state[slot] != SLOT_READ) begin
            fail($sformatf("bin %0d overwrote ring slot at %012h before it was read back",
                           burst.id, slot << 4));
          end
          slot_state[slot] = SLOT_WRITTEN;
          mem_slots_held++;
          mem_held_bin[burst.id]++;
          slot_data[slot]  = beat.data[128*half +: 128];
          mem_next_odd[burst.id] = !slot[0];
          burst.slots[2*burst.beat + half] = 1'b1;
          mem_slots_written[burst.id]++;
          scoreboard.mark_spilled(burst.id, beat.data[128*half +: 64], beat.data[128*half + 64 +: 64]);
        end
      end

      if (last) begin
        write_response_t response;
        response.due     = cycle + (burst.late ? longint'(mem_stray_late) :
                                             pick(mem_write_latency[0], mem_write_latency[1]));
        response.order   = issue_order++;
        response.error   = chance(mem_b_error_pct);
        response.address = burst.address;
        response.slots   = burst.slots;
        b_queue[burst.id].push_back(response);
        void'(aw_queue.pop_front());
        mem_write_bursts++;
        mem_bursts_run++;
      end
      else begin
        burst.beat++;
        aw_queue[0] = burst;
      end
    end
  endtask

  // ==========================================================================
  // Read address checks
  // ==========================================================================

  // Refill may read only acknowledged slots. The first beat may carry a slot
  // before the read position, and the last beat one after the acknowledged
  // position, so only those two halves are exempt.
  task automatic check_read_slots(logic [3:0] id, logic [47:0] address, int length);
    for (int k = 0; k <= length; k++) begin
      longint low  = longint'((address + 48'(32 * k)) >> 4);
      bit     lo   = acked(low);
      bit     hi   = acked(low + 1);
      if (!lo && !hi) begin
        fail($sformatf("refill of bin %0d reads beat %012h, which holds no acknowledged slot",
                       id, low << 4));
      end
      else if ((k < length && !hi) || (k > 0 && !lo)) begin
        fail($sformatf("refill of bin %0d reads a slot of %012h that is not acknowledged",
                       id, low << 4));
      end
    end
  endtask

  // ==========================================================================
  // Clocked model
  // ==========================================================================

  initial begin
    cycle         = 0;
    issue_order   = 0;
    reset_edges   = 0;
    ports_defined = 1'b0;
    stall_left    = 0;
    stall_length  = 0;
    stall_kind    = 0;
    b_shown       = -1;
    r_shown       = -1;
    r_shown_error = 1'b0;
    b_stray_bin   = 1'b0;
    r_stray_bin   = 1'b0;
    r_stray_id    = -1;
    awready       = 1'b0;
    wready        = 1'b0;
    arready       = 1'b0;
    bvalid        = 1'b0;
    rvalid        = 1'b0;
    bid           = '0;
    bresp         = '0;
    rid           = '0;
    rdata         = '0;
    rresp         = '0;
    rlast         = 1'b0;
    aw_stalled    = 1'b0;
    w_stalled     = 1'b0;
    aw_held       = '0;
    w_held        = '0;
    ar_held       = '0;
    foreach (effect_base[b]) begin
      effect_base[b]  = '0;
      effect_units[b] = 0;
    end
    clear_all();
  end

  task automatic clock_edge();
    int stray_id         = -1;
    int data_open_before = 0;
    int data_open_after  = 0;
    int aw_index         = 0;
    int w_done_before    = 0;
    bit aw_open          = 1'b0;
    bit ar_quiet         = 1'b0;

    cycle++;

    // interconnect reset
    // A reset that finds a transfer under way is counted only once the
    // master's outputs are defined, from the fourth edge of its first reset.
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1 && ports_defined && (awvalid || wvalid || arvalid || aw_queue.size() != 0 ||
                               w_queue.size() != 0 || b_shown >= 0 || r_shown >= 0)) begin
        mem_resets_busy++;
      end
      if (reset_edges >= 4) begin
        if (awvalid || wvalid || arvalid) begin
          fail($sformatf("AXI valid high %0d cycles into the core reset (aw %0b w %0b ar %0b)",
                         reset_edges - 1, awvalid, wvalid, arvalid));
        end
        if (bready || rready) begin
          fail($sformatf("axi_bready or axi_rready high %0d cycles into the core reset",
                         reset_edges - 1));
        end
        ports_defined = 1'b1;
      end
      clear_all();
      b_shown     = -1;
      r_shown     = -1;
      b_stray_bin = 1'b0;
      r_stray_bin = 1'b0;
      r_stray_id  = -1;
      stall_left  = 0;
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
    end
    else if (ports_defined) begin
      reset_edges = 0;

      // hold rules of the master
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen} != aw_held)) begin
        fail("AW request changed or withdrawn before AWREADY");
      end
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held)) begin
        fail("W beat changed or withdrawn before WREADY");
      end
      if (ar_waiting && (!arvalid || {arid, araddr, arlen} != ar_held)) begin
        fail("AR request changed or withdrawn before ARREADY");
      end
      aw_waiting = awvalid && !awready;
      aw_held    = {awid, awaddr, awlen};
      w_waiting  = wvalid && !wready;
      w_held     = {wdata, wstrb, wlast};
      ar_waiting = arvalid && !arready;
      ar_held    = {arid, araddr, arlen};

      // W state of the stray bin before this edge's handshakes
      if (bvalid && bready && b_shown == STRAY && b_stray_bin) begin
        stray_id         = int'(bid[2:0]);
        data_open_before = data_open_for(stray_id);
      end
      aw_index      = aw_taken;
      w_done_before = w_bursts_taken;

      // no W beat ahead of the address of its burst
      if (wvalid && w_bursts_taken >= aw_taken + int'(awvalid)) begin
        fail($sformatf("W beat presented before the address of its burst (%0d addresses seen, %0d bursts written)",
                       aw_taken + int'(awvalid), w_bursts_taken));
      end

      // read address, checked before this edge's write responses count
      if (arvalid && arready) begin
        read_burst_t burst;
        check_burst("AR", arid, araddr, arlen);
        check_read_slots(arid, araddr, int'(arlen));
        burst.due     = cycle + pick(mem_read_latency[0], mem_read_latency[1]);
        burst.order   = issue_order++;
        burst.address = araddr;
        burst.length  = int'(arlen);
        burst.beat    = 0;
        r_queue[arid].push_back(burst);
        reads_open++;
        mem_read_bursts++;
        mem_bursts_run++;
        if (rvalid && !rready && r_shown == STRAY && r_stray_bin && rid == arid) begin
          fail($sformatf("memory model: stray R beat of ID %0d still shown after the AR handshake of that ID", arid));
        end
      end

      // write data and write address
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data   = wdata;
        beat.strobe = wstrb;
        beat.last   = wlast;
        w_queue.push_back(beat);
        if (wlast) w_bursts_taken++;
        mem_w_slots += (wstrb[15:0] == 16'hFFFF) + (wstrb[31:16] == 16'hFFFF);
      end
      take_write_beats();
      if (stray_id >= 0) data_open_after = data_open_for(stray_id);
      if (awvalid && awready) begin
        write_burst_t burst;
        check_burst("AW", awid, awaddr, awlen);
        writes_open++;
        aw_taken++;
        burst.id      = int'(awid[2:0]);
        burst.address = awaddr;
        burst.length  = int'(awlen);
        burst.beat    = 0;
        burst.slots   = '0;
        burst.late    = 1'b0;
        aw_queue.push_back(burst);
        take_write_beats();
        aw_plan        = -1;
        aw_wait_cycles = 0;
      end
      else if (aw_waiting && aw_plan >= 0) begin
        aw_wait_cycles++;
      end
      if (bvalid && !bready && b_shown == STRAY && b_stray_bin && b_queue[bid[2:0]].size() != 0) begin
        fail($sformatf("memory model: stray B of ID %0d still shown after a burst of that ID completed", bid));
      end

      // Write response taken, a stray one ignored. The burst whose AW is
      // taken at this edge has the index aw_index, and its last W beat came
      // before this edge if w_done_before passes that index.
      if (bvalid && bready && b_shown == STRAY) begin
        mem_strays++;
        if (b_stray_bin) begin
          mem_bin_strays++;
          if (awvalid && awready && awid == bid) begin
            mem_b_strays_at_address[w_done_before > aw_index ? 0 : w_bursts_taken > aw_index ? 1 : 2]++;
          end
          else if (awvalid && awid == bid) begin
            mem_b_strays_ahead++;
          end
          if (data_open_before != 0) begin
            mem_b_strays_before_data[data_open_after < data_open_before]++;
          end

          // Every burst of the ID that is open at this edge answers late, so
          // that a refill of its slots ahead of its response shows a stray
          // taken as that response. The bursts in b_queue all closed at this
          // edge, since the stray was shown only while it was empty.
          if (mem_stray_late != 0) begin
            foreach (aw_queue[i]) begin
              if (aw_queue[i].id == stray_id) aw_queue[i].late = 1'b1;
            end
            foreach (b_queue[stray_id][i]) begin
              b_queue[stray_id][i].due = cycle + longint'(mem_stray_late);
            end
          end
        end
        b_shown = -1;
      end
      else if (bvalid && bready) begin
        write_response_t response = b_queue[b_shown].pop_front();
        for (int s = 0; s < 8; s++) begin
          if (response.slots[s]) begin
            slot_state[longint'(response.address >> 4) + s] = SLOT_ACKED;
          end
        end
        if (response.error) mem_errors[b_shown]++;
        writes_open--;
        b_shown = -1;
      end

      // read beat taken, a stray one ignored
      if (rvalid && rready && r_shown == STRAY) begin
        mem_strays++;
        if (r_stray_bin) begin
          mem_bin_strays++;
          if (arvalid && arready && arid == rid) begin
            mem_r_strays_at_address++;
          end
          else if (arvalid && arid == rid) begin
            mem_r_strays_ahead++;
          end
        end
        r_shown = -1;
      end
      else if (rvalid && rready) begin
        read_burst_t burst = r_queue[r_shown][0];
        longint      low   = longint'((burst.address + 48'(32 * burst.beat)) >> 4);
        for (longint slot = low; slot < low + 2; slot++) begin
          if (slot_state.exists(slot) && slot_state[slot] == SLOT_READ) begin
            mem_reread_beats[r_shown]++;
            break;
          end
        end
        for (longint slot = low; slot < low + 2; slot++) begin
          if (slot_state.exists(slot) && slot_state[slot] == SLOT_ACKED) begin
            slot_state[slot] = SLOT_READ;
            mem_slots_held--;
            mem_held_bin[r_shown]--;
          end
        end
        if (r_shown_error) mem_errors[r_shown]++;
        if (burst.beat == burst.length) begin
          reads_open--;
          void'(r_queue[r_shown].pop_front());
          r_current = -1;
        end
        else begin
          burst.beat++;
          r_queue[r_shown][0] = burst;
          r_current = r_shown;
        end
        r_shown = -1;
      end

      // next write response
      if (!bvalid || bready) begin
        int     chosen = -1;
        int     stray  = -1;
        longint oldest = 0;
        int     ready_count = 0;
        b_stray_bin = 1'b0;
        for (int id = 0; id < 16; id++) begin
          if (b_queue[id].size() > 0 && b_queue[id][0].due <= cycle) begin
            ready_count++;
            if (mem_reorder ? $urandom_range(ready_count - 1) == 0
                            : (chosen < 0 || b_queue[id][0].order < oldest)) begin
              chosen = id;
              oldest = b_queue[id][0].order;
            end
          end
        end
        if (chosen >= 0 && chance(mem_b_valid_pct)) begin
          b_shown = chosen;
          bvalid <= 1'b1;
          bid    <= 4'(chosen);
          bresp  <= b_queue[chosen][0].error ? 2'b10 : 2'b00;
        end
        else begin
          logic [7:0] candidates = mem_stray_b_bins;
          if (aw_waiting && aw_plan == PLAN_QUIET) candidates[awid[2:0]] = 1'b0;
          if (candidates != 8'h00) stray = stray_bin(candidates, 1'b1, awvalid ? int'(awid) : -1);
          if (stray >= 0) begin
            b_shown     = STRAY;
            b_stray_bin = 1'b1;
            bvalid <= 1'b1;
            bid    <= 4'(stray);
            bresp  <= error_response();
          end
          else if (chance(mem_stray_pct)) begin
            b_shown = STRAY;
            bvalid <= 1'b1;
            bid    <= 4'(pick(8, 15));
            bresp  <= 2'b00;
          end
          else begin
            bvalid <= 1'b0;
          end
        end
      end

      // next read beat, a whole burst at a time unless interleaving
      if (!rvalid || rready) begin
        int     chosen = -1;
        int     stray  = -1;
        longint oldest = 0;
        int     ready_count = 0;
        r_stray_bin = 1'b0;
        r_stray_id  = -1;
        if (!mem_interleave && r_current >= 0) begin
          chosen = r_current;
        end
        else begin
          for (int id = 0; id < 16; id++) begin
            if (r_queue[id].size() > 0 && r_queue[id][0].due <= cycle) begin
              ready_count++;
              if (mem_reorder ? $urandom_range(ready_count - 1) == 0
                              : (chosen < 0 || r_queue[id][0].order < oldest)) begin
                chosen = id;
                oldest = r_queue[id][0].order;
              end
            end
          end
        end
        if (chosen >= 0 && chance(mem_r_valid_pct)) begin
          read_burst_t burst = r_queue[chosen][0];
          longint      low   = longint'((burst.address + 48'(32 * burst.beat)) >> 4);
          bit          last  = burst.beat == burst.length;
          r_shown       = chosen;
          r_shown_error = chance(mem_r_error_pct);
          rvalid <= 1'b1;
          rid    <= 4'(chosen);
          rdata  <= {slot_value(low + 1), slot_value(low)};
          rresp  <= r_shown_error ? 2'b10 : 2'b00;
          rlast  <= last;
        end
        else begin
          // A waiting AR of a stray bin is now and then taken at an edge
          // without a stray of its ID.
          if (chosen < 0 && r_current < 0 && mem_stray_r_bins != 8'h00) begin
            logic [7:0] candidates = mem_stray_r_bins;
            if (ar_waiting && !arid[3] && candidates[arid[2:0]] && chance(25)) begin
              candidates[arid[2:0]] = 1'b0;
              ar_quiet = 1'b1;
            end
            stray = stray_bin(candidates, 1'b0, ar_waiting ? int'(arid) : -1);
          end
          if (stray >= 0) begin
            r_shown       = STRAY;
            r_shown_error = 1'b0;
            r_stray_bin   = 1'b1;
            r_stray_id    = stray;
            rvalid <= 1'b1;
            rid    <= 4'(stray);
            rdata  <= {$urandom(), $urandom(), $urandom(), $urandom(),
                       $urandom(), $urandom(), $urandom(), $urandom()};
            rresp  <= error_response();
            rlast  <= 1'b1;
          end
          else if (chosen < 0 && r_current < 0 && chance(mem_stray_pct)) begin
            r_shown       = STRAY;
            r_shown_error = 1'b0;
            rvalid <= 1'b1;
            rid    <= 4'(pick(8, 15));
            rdata  <= {8{$urandom()}};
            rresp  <= 2'b00;
            rlast  <= 1'b1;
          end
          else begin
            rvalid <= 1'b0;
          end
        end
      end

      // address and data ready, with long stalls of AW and W together (kind
      // 0), of AW alone (1) or of W alone (2)
      if (stall_left > 0) begin
        stall_left--;
      end
      else if (mem_long_stall_pml != 0 && $urandom_range(999) < mem_long_stall_pml) begin
        stall_left   = pick(40, 60);
        stall_length = stall_left;
        stall_kind   = pick(0, 2);
        if (stall_length > int'(mem_longest_stall)) mem_longest_stall = stall_length;
      end
      aw_stalled = stall_left > 0 && stall_kind != 2;
      w_stalled  = stall_left > 0 && stall_kind != 1;
      aw_open    = !aw_stalled && !mem_write_hold && !mem_aw_hold;

      // In the stray write mode an AW waits for at least one cycle, and an AW
      // of a stray bin is then taken as its plan says.
      if (mem_stray_b_bins == 8'h00) begin
        awready <= aw_open && chance(mem_aw_ready_pct);
      end
      else if (aw_waiting && aw_plan == PLAN_QUIET) begin
        awready <= aw_open;
      end
      else begin
        awready <= aw_open && aw_waiting && !mem_stray_b_bins[awid[2:0]] && chance(mem_aw_ready_pct);
      end
      wready  <= !w_stalled && !mem_write_hold && chance(mem_w_ready_pct) &&
                 (!mem_w_after_aw || aw_queue.size() > 0 || (awvalid && awready));

      // A stray R of a bin's ID holds ARREADY low for an AR that may carry
      // that ID, because the beat waits for RREADY and would belong to the
      // new burst once its AR is taken.
      arready <= chance(mem_ar_ready_pct) && (!r_stray_bin || (ar_waiting && int'(arid) != r_stray_id)) ||
                 ar_quiet;

      // bursts outstanding after this edge
      if (writes_open > MAX_WRITES) begin
        fail($sformatf("%0d write bursts outstanding, at most %0d allowed", writes_open, MAX_WRITES));
      end
      if (reads_open > MAX_READS) begin
        fail($sformatf("%0d read bursts outstanding, at most %0d allowed", reads_open, MAX_READS));
      end
      if (writes_open > int'(mem_most_writes)) mem_most_writes = writes_open;
      if (reads_open > int'(mem_most_reads)) mem_most_reads = reads_open;
    end
  endtask

  // ==========================================================================
  // Releases at the same edge as a stray
  // ==========================================================================

  // The address or last W beat that must be taken at the edge of a stray of
  // its ID is released at the falling edge, once the master's outputs for
  // the cycle are known. RREADY is high on alternate cycles only, so an AR
  // released one cycle ahead could be taken while its stray waits.
  task automatic release_at_fall();
    bit aw_free;
    bit w_free;
    bit own_data;
    bit data_done;
    bit last_shown;
    bit stray_own;
    bit timed_out;

    // AW of a stray bin, with a plan chosen in its first cycle
    if (awvalid && !awid[3] && mem_stray_b_bins[awid[2:0]]) begin
      if (aw_plan < 0) begin
        aw_plan        = pick(PLAN_DATA_FIRST, PLAN_QUIET);
        aw_wait_cycles = 0;
      end
      aw_free    = !aw_stalled && !mem_write_hold && !mem_aw_hold;
      w_free     = !w_stalled && !mem_write_hold;
      own_data   = w_bursts_taken == aw_taken;
      data_done  = w_bursts_taken > aw_taken;
      last_shown = own_data && wvalid && wlast;
      stray_own  = bvalid && bready && b_shown == STRAY && b_stray_bin && bid == awid;
      timed_out  = aw_wait_cycles >= PLAN_CYCLES;

      case (aw_plan)
        PLAN_DATA_FIRST: begin
          if (aw_free && ((stray_own && data_done) || timed_out)) awready <= 1'b1;
        end
        PLAN_DATA_TOGETHER: begin
          if (last_shown) begin
            if (aw_free && w_free && (stray_own || timed_out)) begin
              awready <= 1'b1;
              wready  <= 1'b1;
            end
            else begin
              wready <= 1'b0;
            end
          end
          else if (aw_free && ((stray_own && data_done) || timed_out)) begin
            awready <= 1'b1;
          end
        end
        PLAN_DATA_AFTER: begin
          if (aw_free && (stray_own || timed_out)) awready <= 1'b1;
        end
        default: begin
        end
      endcase
    end

    // AR of a stray bin, taken with the stray or after it
    if (arvalid && rvalid && rready && r_shown == STRAY && r_stray_bin && rid == arid && chance(60)) begin
      arready <= 1'b1;
    end
  endtask

  always @(posedge clk) clock_edge();

  always @(negedge clk) begin
    if (rst_n && ports_defined) release_at_fall();
  end

endmodule

// ============================================================================
// hrr_spill_wr.sv
// Spill writer: write combining, AW, W and B channels
// ============================================================================

module hrr_spill_wr (
  input  logic              clk,
  input  logic              rst_port,
  input  logic              rst_logic,
  input  logic              scan_en,

  // spill records from the crossbar
  input  logic              spill_valid,
  input  logic [2:0]        spill_bin,
  input  logic [127:0]      spill_record,

  // write credits to the allocator
  output logic              credit_valid,
  output logic [2:0]        credit_bin,
  output logic [1:0]        credit_count,

  // active rings
  input  logic [7:0][40:0]  act_base,
  input  logic [7:0][11:0]  act_size,
  input  logic [7:0]        apply,

  // acknowledged positions to the reader
  output logic [7:0][14:0]  ack_pos,
  output logic [7:0]        ack_lap,

  output logic [7:0]        ev_axi_err,

  // AXI4 write address
  output logic [3:0]        axi_awid,
  output logic [47:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic              axi_awvalid,
  input  logic              axi_awready,

  // AXI4 write data
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,

  // AXI4 write response
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp,
  input  logic              axi_bvalid,
  output logic              axi_bready
);

  // Positions count 16-byte slots and wrap at the ring capacity (size x 8).
  // Each position carries a lap bit that toggles at the wrap, which tells a
  // full ring from an empty one.

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  // first request at or after the pointer, one-hot
  function automatic logic [7:0] pick_next(input logic [7:0] request,
                                           input logic [2:0] pointer);
    logic [7:0] upper;
    upper = request & (8'hFF << pointer);
    return |upper ? lowest(upper) : lowest(request);
  endfunction

  // ==========================================================================
  // Per-bin state
  // ==========================================================================

  logic [7:0][14:0]  write_pos;
  logic [7:0]        write_lap;
  logic [7:0][2:0]   write_word;
  logic [7:0]        write_odd;
  logic [7:0][14:0]  release_pos;
  logic [7:0]        release_lap;
  logic [7:0][14:0]  sent_pos;
  logic [7:0]        sent_lap;
  logic [7:0][127:0] pair_record;
  logic [7:0]        unreleased;
  logic [7:0]        lone_pending;
  logic [7:0][3:0]   idle_count;
  logic [7:0]        outstanding;
  logic [7:0][3:0]   burst_head;
  logic [7:0][3:0]   burst_tail;

  // per burst awaiting a response
  logic [15:0]       free_burst;
  logic [15:0][3:0]  next_burst;
  logic [15:0][2:0]  burst_length;
  logic [7:0][4:0]   unread;
  logic [7:0][4:0]   unread_step;

  // issue stage
  logic        issue_valid;
  logic [2:0]  issue_bin;
  logic [3:0]  issue_entry;
  logic [2:0]  issue_length;
  logic [14:0] issue_next_pos;
  logic        issue_next_lap;
  logic        issue_clk;

  // ==========================================================================
  // Record intake
  // ==========================================================================

  // A spill record waits one cycle in the intake register before it meets
  // staging. In that cycle its slot parity and its even-slot partner are
  // looked up, so the staging write data come from registers alone.
  logic         intake_valid;
  logic [2:0]   intake_bin;
  logic [7:0]   intake_hit;
  logic         intake_odd;
  logic [127:0] intake_record;
  logic [127:0] intake_partner;
  logic         intake_clk;
  logic         arrival_same;
  logic         arrival_odd;
  logic         arrival_partner;

  // Every record moves its bin's position by one slot, and a ring holds a
  // whole number of units, so the parity of the next slot always flips.
  assign arrival_same    = intake_valid && intake_bin == spill_bin;
  assign arrival_odd     = write_odd[spill_bin] ^ arrival_same;
  assign arrival_partner = arrival_same && !intake_odd;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      intake_valid <= 1'b0;
      intake_hit   <= '0;
    end else begin
      intake_valid <= spill_valid;
      intake_hit   <= spill_valid ? 8'(1) << spill_bin : '0;
    end
  end

  always_ff @(posedge clk) begin
    intake_bin <= spill_bin;
    intake_odd <= arrival_odd;
  end

  hrr_clock_gate u_intake_gate (
    .clk     (clk),
    .en      (spill_valid),
    .test_en (scan_en),
    .gclk    (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_record  <= spill_record;
    intake_partner <= arrival_partner ? intake_record : pair_record[spill_bin];
  end

  logic [7:0]  record_hit;
  logic [14:0] record_pos;
  logic        record_lap;
  logic [11:0] record_size;
  logic        record_odd;
  logic        record_unit_end;
  logic [14:0] next_write_pos;
  logic        next_write_lap;

  assign record_hit  = intake_hit;
  assign record_pos  = write_pos[intake_bin];
  assign record_lap  = write_lap[intake_bin];
  assign record_size = act_size[intake_bin];

  assign record_odd      = intake_odd;
  assign record_unit_end = record_pos[2:0] == 3'd7;

  always_comb begin
    next_write_pos = record_pos + 15'd1;
    next_write_lap = record_lap;
    if (record_unit_end && record_pos[14:3] + 12'd1 == record_size) begin
      next_write_pos = '0;
      next_write_lap = ~record_lap;
    end
  end

  // ==========================================================================
  // Idle timer and release
  // ==========================================================================

  logic [7:0] timer_expired;
  logic [7:0] release_now;
  logic [7:0] lone_write_bin;
  logic [7:0] lone_ready;
  logic       pair_write;
  logic       lone_write;
  logic [2:0] lone_bin;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      timer_expired[b] = unreleased[b] && !lone_pending[b] && idle_count[b] == 4'd15
                         && !record_hit[b] && !apply[b];
    end
  end

  // staging write priority
  assign pair_write = intake_valid && record_odd;

  // A lone write rewrites the whole word. It waits while that word still
  // holds an unread upper slot from 16 positions back, which the 16 credits
  // of a bin allow.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lone_ready[b] = lone_pending[b] && unread[b] != 5'd16;
    end
  end

  always_comb begin
    lone_bin = '0;
    for (int b = 7; b >= 0; b--) begin
      if (lone_ready[b]) begin
        lone_bin = 3'(b);
      end
    end
  end

  assign lone_write = !pair_write && |lone_ready;

  always_comb begin
    lone_write_bin = '0;
    lone_write_bin[lone_bin] = lone_write;
  end

  // A record that ends its unit releases it. An expired timer releases at
  // once when the last record is paired, otherwise after the lone write.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      release_now[b] = (record_hit[b] && record_unit_end)
                       || (timer_expired[b] && !write_odd[b])
                       || lone_write_bin[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst_logic || apply[b]) begin
        unreleased[b]   <= 1'b0;
        lone_pending[b] <= 1'b0;
        idle_count[b]   <= '0;
      end else begin
        if (record_hit[b]) begin
          idle_count[b] <= '0;
        end else if (unreleased[b] && idle_count[b] != 4'd15) begin
          idle_count[b] <= idle_count[b] + 4'd1;
        end

        if (record_hit[b]) begin
          unreleased[b] <= !record_unit_end;
        end else if (release_now[b]) begin
          unreleased[b] <= 1'b0;
        end

        if (record_hit[b] || lone_write_bin[b]) begin
          lone_pending[b] <= 1'b0;
        end else if (timer_expired[b] && write_odd[b]) begin
          lone_pending[b] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Position registers
  // ==========================================================================

  logic [7:0] write_pos_clk;
  logic [7:0] release_pos_clk;
  logic [7:0] sent_pos_clk;
  logic [7:0] ack_pos_clk;
  logic [7:0] pair_clk;
  logic [7:0] burst_push;
  logic [7:0] burst_pop;
  logic [14:0] ack_next_pos;
  logic        ack_next_lap;

  for (genvar b = 0; b < 8; b++) begin : g_bin
    logic [14:0]     bin_write_pos;
    logic            bin_write_lap;
    logic [14:0]     bin_release_pos;
    logic            bin_release_lap;
    logic [14:0]     bin_sent_pos;
    logic            bin_sent_lap;
    logic [14:0]     bin_ack_pos;
    logic            bin_ack_lap;
    logic [127:0]    bin_pair_record;

    hrr_clock_gate u_write_pos_gate (
      .clk     (clk),
      .en      (rst_logic || apply[b] || record_hit[b]),
      .test_en (scan_en),
      .gclk    (write_pos_clk[b])
    );

    always_ff @(posedge write_pos_clk[b]) begin
      if (rst_logic || apply[b]) begin
        bin_write_pos <= '0;
        bin_write_lap <= 1'b0;
      end else begin
        bin_write_pos <= next_write_pos;
        bin_write_lap <= next_write_lap;
      end
    end

    hrr_clock_gate u_release_pos_gate (
      .clk     (clk),
      .en      (rst_logic || apply[b] || release_now[b]),
      .test_en (scan_en),
      .gclk    (release_pos_clk[b])
    );

    always_ff @(posedge release_pos_clk[b]) begin
      if (rst_logic || apply[b]) begin
        bin_release_pos <= '0;
        bin_release_lap <= 1'b0;
      end else if (record_hit[b]) begin
        bin_release_pos <= next_write_pos;
        bin_release_lap <= next_write_lap;
      end else begin
        bin_release_pos <= bin_write_pos;
        bin_release_lap <= bin_write_lap;
      end
    end

    hrr_clock_gate u_sent_pos_gate (
      .clk     (clk),
      .en      (rst_logic || apply[b] || burst_push[b]),
      .test_en (scan_en),
      .gclk    (sent_pos_clk[b])
    );

    always_ff @(posedge sent_pos_clk[b]) begin
      if (rst_logic || apply[b]) begin
        bin_sent_pos <= '0;
        bin_sent_lap <= 1'b0;
      end else begin
        bin_sent_pos <= issue_next_pos;
        bin_sent_lap <= issue_next_lap;
      end
    end

    hrr_clock_gate u_ack_pos_gate (
      .clk     (clk),
      .en      (rst_logic || apply[b] || burst_pop[b]),
      .test_en (scan_en),
      .gclk    (ack_pos_clk[b])
    );

    always_ff @(posedge ack_pos_clk[b]) begin
      if (rst_logic || apply[b]) begin
        bin_ack_pos <= '0;
        bin_ack_lap <= 1'b0;
      end else begin
        bin_ack_pos <= ack_next_pos;
        bin_ack_lap <= ack_next_lap;
      end
    end

    // even-slot record waiting for its partner
    hrr_clock_gate u_pair_gate (
      .clk     (clk),
      .en      (record_hit[b] && !record_odd),
      .test_en (scan_en),
      .gclk    (pair_clk[b])
    );

    always_ff @(posedge pair_clk[b]) begin
      bin_pair_record <= intake_record;
    end

    // staging word of the write position
    assign write_word[b]   = {bin_write_pos[3] ^ (bin_write_lap & act_size[b][0]), bin_write_pos[2:1]};
    assign write_odd[b]    = bin_write_pos[0];
    assign write_pos[b]    = bin_write_pos;
    assign write_lap[b]    = bin_write_lap;
    assign release_pos[b]  = bin_release_pos;
    assign release_lap[b]  = bin_release_lap;
    assign sent_pos[b]     = bin_sent_pos;
    assign sent_lap[b]     = bin_sent_lap;
    assign ack_pos[b]      = bin_ack_pos;
    assign ack_lap[b]      = bin_ack_lap;
    assign pair_record[b]  = bin_pair_record;
  end

  // ==========================================================================
  // Write staging SRAM
  // ==========================================================================

  // A staging word is addressed by bin, unit parity and beat. The parity
  // includes the lap because with an odd ring size the unit number alone
  // repeats across the wrap.
  logic         staging_ce;
  logic         staging_we;
  logic [5:0]   staging_addr;
  logic [255:0] staging_wdata;
  logic [255:0] staging_rdata;
  logic [127:0] staging_lower;
  logic         staging_read;
  logic [5:0]   read_addr;

  assign staging_lower = pair_write ? intake_partner : pair_record[lone_bin];

  assign staging_ce    = pair_write || lone_write || staging_read;
  assign staging_we    = pair_write || lone_write;
  assign staging_wdata = {intake_record, staging_lower};

  always_comb begin
    if (pair_write) begin
      staging_addr = {intake_bin, write_word[intake_bin]};
    end else if (lone_write) begin
      staging_addr = {lone_bin, write_word[lone_bin]};
    end else begin
      staging_addr = read_addr;
    end
  end

  hrr_sram_64x256 u_staging (
    .clk   (clk),
    .ce    (staging_ce),
    .we    (staging_we),
    .addr  (staging_addr),
    .wdata (staging_wdata),
    .rdata (staging_rdata)
  );

  // ==========================================================================
  // Burst selection
  // ==========================================================================

  logic [7:0]       unsent;
  logic [7:0]       eligible;
  logic [7:0]       same_unit;
  logic [7:0][3:0]  end_slot;
  logic [7:0][2:0]  last_slot;
  logic [7:0][26:0] candidate;
  logic [7:0]       sent_parity;
  logic [7:0]       release_parity;
  logic [7:0]       reaches;
  logic [7:0]       pick_hot;
  logic [2:0]       pick_pointer;
  logic [2:0]       pick_bin;
  logic             pick;
  logic [26:0]      picked;
  logic [15:0]      spare_burst;
  logic [3:0]       spare_entry;
  logic             queue_room;

  // next burst per bin: queue fields, then sent lap, end slot and length
  for (genvar b = 0; b < 8; b++) begin : g_candidate
    assign same_unit[b]      = release_pos[b][14:3] == sent_pos[b][14:3]
                               && release_lap[b] == sent_lap[b];
    assign end_slot[b]       = same_unit[b] ? {1'b0, release_pos[b][2:0]} : 4'd8;
    assign last_slot[b]      = 3'(end_slot[b] - 4'd1);
    assign sent_parity[b]    = sent_pos[b][3] ^ (sent_lap[b] & act_size[b][0]);
    assign release_parity[b] = release_pos[b][3] ^ (release_lap[b] & act_size[b][0]);
    assign candidate[b]      = {sent_parity[b], sent_pos[b][2:1], last_slot[b][2:1],
                                sent_pos[b][0], !last_slot[b][0], sent_pos[b][14:3],
                                sent_lap[b], end_slot[b],
                                3'(end_slot[b] - {1'b0, sent_pos[b][2:0]} - 4'd1)};

    // The burst takes every released slot when the release ends in its unit
    // or starts the next one. Staging holds at most 16 slots, so the release
    // lies at most two units on, and the parity tells the next unit apart.
    assign reaches[b] = same_unit[b]
                        || (release_pos[b][2:0] == 3'd0 && release_parity[b] != sent_parity[b]);
  end

  // release != sent, kept as a flag to shorten the pick
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst_logic || apply[b]) begin
        unsent[b] <= 1'b0;
      end else if (release_now[b]) begin
        unsent[b] <= 1'b1;
      end else if (pick && pick_hot[b] && reaches[b]) begin
        unsent[b] <= 1'b0;
      end
    end
  end

  // The bin in the issue stage is skipped until its sent position moves.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      eligible[b] = unsent[b] && !apply[b] && !(issue_valid && issue_bin == 3'(b));
    end
  end

  assign pick_hot = pick_next(eligible, pick_pointer);
  assign pick     = |eligible && queue_room && |spare_burst;

  always_comb begin
    pick_bin = '0;
    picked   = '0;
    for (int b = 0; b < 8; b++) begin
      pick_bin = pick_bin | (3'(b) & {3{pick_hot[b]}});
      picked   = picked | (candidate[b] & {27{pick_hot[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      pick_pointer <= '0;
    end else if (pick) begin
      pick_pointer <= pick_bin + 3'd1;
    end
  end

  always_comb begin
    spare_burst = free_burst;
    if (issue_valid) begin
      spare_burst[issue_entry] = 1'b0;
    end
  end

  always_comb begin
    spare_entry = '0;
    for (int k = 15; k >= 0; k--) begin
      if (spare_burst[k]) begin
        spare_entry = 4'(k);
      end
    end
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic [11:0] issue_unit;
  logic        issue_lap;
  logic [3:0]  issue_end_slot;
  logic [11:0] next_unit;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick;
    end
  end

  hrr_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (pick),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bin   <= pick_bin;
    issue_entry <= spare_entry;
    {issue_unit, issue_lap, issue_end_slot, issue_length} <= picked[19:0];
  end

  // sent position after the burst
  assign next_unit = issue_unit + 12'd1;

  always_comb begin
    if (!issue_end_slot[3]) begin
      issue_next_pos = {issue_unit, issue_end_slot[2:0]};
      issue_next_lap = issue_lap;
    end else if (next_unit == act_size[issue_bin]) begin
      issue_next_pos = '0;
      issue_next_lap = ~issue_lap;
    end else begin
      issue_next_pos = {next_unit, 3'd0};
      issue_next_lap = issue_lap;
    end
  end

  always_comb begin
    burst_push = '0;
    burst_push[issue_bin] = issue_valid;
  end

  // ==========================================================================
  // Burst queue
  // ==========================================================================

  // picked bursts, walked in order by AW and by W
  logic [1:0][2:0]  command_bin;
  logic [1:0][3:0]  command_beats;
  logic [1:0][2:0]  command_flags;
  logic [1:0][11:0] command_unit;
  logic [1:0]       command_tail;
  logic [1:0]       aw_pointer;
  logic [1:0]       w_pointer;
  logic [1:0]       command_clk;
  logic             command_pop;
  logic             aw_load;
  logic             aw_fetch;
  logic             head_ready;
  logic [2:0]       head_bin;
  logic             head_parity;
  logic [1:0]       head_first;
  logic [1:0]       head_last;
  logic             head_first_odd;
  logic             head_end_odd;
  logic [1:0]       beat_index;
  logic [1:0]       beat;

  assign queue_room = command_tail != {~w_pointer[1], w_pointer[0]};

  for (genvar k = 0; k < 2; k++) begin : g_command
    logic [21:0] entry;

    hrr_clock_gate u_command_gate (
      .clk     (clk),
      .en      (pick && command_tail[0] == 1'(k)),
      .test_en (scan_en),
      .gclk    (command_clk[k])
    );

    always_ff @(posedge command_clk[k]) begin
      entry <= {pick_bin, picked[26:8]};
    end

    // bin, first and last beat, parity and odd ends, unit
    assign command_bin[k]   = entry[21:19];
    assign command_beats[k] = entry[17:14];
    assign command_flags[k] = {entry[18], entry[13:12]};
    assign command_unit[k]  = entry[11:0];
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      command_tail <= '0;
      aw_pointer   <= '0;
      w_pointer    <= '0;
    end else begin
      if (pick) begin
        command_tail <= command_tail + 2'd1;
      end
      if (aw_fetch) begin
        aw_pointer <= aw_pointer + 2'd1;
      end
      if (command_pop) begin
        w_pointer <= w_pointer + 2'd1;
      end
    end
  end

  // ==========================================================================
  // AW channel
  // ==========================================================================

  // The next AW waits in its own register to keep the queue read and the
  // base addition in separate cycles. A pick goes there directly when no
  // other AW waits. AWREADY comes too late for a clock gate, so the AW
  // gates open on any waiting burst and the loads select in the D input.
  logic        aw_next_valid;
  logic [2:0]  aw_bin;
  logic [1:0]  aw_first;
  logic [1:0]  aw_last;
  logic [11:0] aw_unit;
  logic        aw_bypass;
  logic [1:0]  aw_issued;
  logic        aw_next_clk;
  logic        aw_clk;

  assign aw_load   = aw_next_valid && (!axi_awvalid || axi_awready);
  assign aw_bypass = aw_pointer == command_tail;
  assign aw_fetch  = (!aw_bypass || pick) && (!aw_next_valid || aw_load);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      aw_next_valid <= 1'b0;
      aw_issued     <= '0;
    end else begin
      aw_next_valid <= aw_fetch || (aw_next_valid && !aw_load);
      if (aw_load) begin
        aw_issued <= aw_issued + 2'd1;
      end
    end
  end

  hrr_clock_gate u_aw_next_gate (
    .clk     (clk),
    .en      (!aw_bypass || pick),
    .test_en (scan_en),
    .gclk    (aw_next_clk)
  );

  always_ff @(posedge aw_next_clk) begin
    if (aw_fetch) begin
      if (aw_bypass) begin
        {aw_bin, aw_first, aw_last, aw_unit} <= {pick_bin, picked[25:22], picked[19:8]};
      end else begin
        {aw_bin, aw_first, aw_last, aw_unit} <= {command_bin[aw_pointer[0]],
                                                  command_beats[aw_pointer[0]],
                                                  command_unit[aw_pointer[0]]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port || rst_logic) begin
      axi_awvalid <= 1'b0;
    end else begin
      axi_awvalid <= aw_load || (axi_awvalid && !axi_awready);
    end
  end

  hrr_clock_gate u_aw_gate (
    .clk     (clk),
    .en      (aw_next_valid),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (aw_load) begin
      axi_awaddr <= {act_base[aw_bin] + 41'(aw_unit), aw_first, 5'd0};
      axi_awid   <= {1'b0, aw_bin};
      axi_awlen  <= {6'd0, aw_last - aw_first};
    end
  end

  // ==========================================================================
  // W beat reads
  // ==========================================================================

  // A burst's beats are read once its AW is in the AW register or is loaded
  // into it in this cycle. A waiting AW loads for sure while AW valid is low,
  // which keeps AWREADY out of the staging SRAM controls.
  assign head_bin                                    = command_bin[w_pointer[0]];
  assign {head_first, head_last}                     = command_beats[w_pointer[0]];
  assign {head_parity, head_first_odd, head_end_odd} = command_flags[w_pointer[0]];

  assign head_ready  = w_pointer != command_tail
                       && (w_pointer != aw_issued || (aw_next_valid && !axi_awvalid));
  assign beat        = head_first + beat_index;
  assign read_addr   = {head_bin, head_parity, beat};
  assign command_pop = staging_read && beat == head_last;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      beat_index <= '0;
    end else if (command_pop) begin
      beat_index <= '0;
    end else if (staging_read) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  // ==========================================================================
  // W channel
  // ==========================================================================

  // A beat read from staging waits in the SRAM output until the W register
  // takes it. The next read is issued only when that slot frees at this edge.
  logic       staged_valid;
  logic       staged_lower;
  logic       staged_upper;
  logic       staged_last;
  logic [2:0] staged_bin;
  logic       w_load;
  logic       w_clk;
  logic       staged_clk;
  logic       read_lower;
  logic       read_upper;
  logic       w_lower;
  logic       w_upper;
  logic [2:0] w_bin;

  assign w_load       = staged_valid && (!axi_wvalid || axi_wready);
  assign staging_read = head_ready && !pair_write && !lone_write
                        && (!staged_valid || w_load);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= staging_read || (staged_valid && !w_load);
    end
  end

  assign read_lower = !(beat_index == 2'd0 && head_first_odd);
  assign read_upper = !(beat == head_last && head_end_odd);

  // The staged and W gates open ahead of WREADY, which selects the load.
  hrr_clock_gate u_staged_gate (
    .clk     (clk),
    .en      (head_ready),
    .test_en (scan_en),
    .gclk    (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (staging_read) begin
      staged_lower <= read_lower;
      staged_upper <= read_upper;
      staged_last  <= beat == head_last;
      staged_bin   <= head_bin;
    end
  end

  // records of each bin not yet read out of staging
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      unread_step[b] = unread[b] + 5'(record_hit[b]);
      if (staging_read && head_bin == 3'(b)) begin
        if (read_lower && read_upper) begin
          unread_step[b] = unread[b] + 5'(record_hit[b]) - 5'd2;
        end else begin
          unread_step[b] = unread[b] + 5'(record_hit[b]) - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst_logic || apply[b]) begin
        unread[b] <= '0;
      end else begin
        unread[b] <= unread_step[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port || rst_logic) begin
      axi_wvalid <= 1'b0;
    end else begin
      axi_wvalid <= w_load || (axi_wvalid && !axi_wready);
    end
  end

  hrr_clock_gate u_w_gate (
    .clk     (clk),
    .en      (staged_valid),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (w_load) begin
      axi_wdata <= staging_rdata;
      w_lower   <= staged_lower;
      w_upper   <= staged_upper;
      w_bin     <= staged_bin;
    end
  end

  // WLAST is reset with the port flops, so that it is defined as early as
  // WVALID, and it therefore stays outside the data gate.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      axi_wlast <= 1'b0;
    end else if (w_load) begin
      axi_wlast <= staged_last;
    end
  end

  assign axi_wstrb = {{16{w_upper}}, {16{w_lower}}};

  // A credit returns when its beat is read, not when W takes it. The slot is
  // free once read, since the SRAM output and the W register hold the beat,
  // and the two cycles saved keep a bin's credit loop inside its 16 slots.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= staging_read;
    end
  end

  always_ff @(posedge clk) begin
    if (staging_read) begin
      credit_bin   <= head_bin;
      credit_count <= 2'(read_lower) + 2'(read_upper);
    end
  end

  // ==========================================================================
  // B channel
  // ==========================================================================

  logic            response_valid;
  logic [3:0]      response_id;
  logic            response_error;
  logic [2:0]      response_bin;
  logic            response_hit;
  logic [14:0]     ack_sum;
  logic [3:0]      done_entry;
  logic [7:0]      address_done;
  logic [7:0]      data_done;
  logic [7:0][4:0] address_open;
  logic [7:0][4:0] data_open;
  logic [7:0]      answerable;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= !rst_logic;
    end
  end

  // A response belongs to the oldest burst of its ID only if that burst's
  // AW and last W were taken at earlier edges. Anything else is a stray,
  // taken and ignored, so the counts of both handshakes are kept per bin.
  always_comb begin
    address_done = '0;
    data_done    = '0;
    address_done[axi_awid[2:0]] = axi_awvalid && axi_awready;
    data_done[w_bin]            = axi_wvalid && axi_wready && axi_wlast;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst_logic || apply[b]) begin
        address_open[b] <= '0;
        data_open[b]    <= '0;
      end else begin
        address_open[b] <= address_open[b] + 5'(address_done[b]) - 5'(burst_pop[b]);
        data_open[b]    <= data_open[b] + 5'(data_done[b]) - 5'(burst_pop[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      answerable[b] = address_open[b] > 5'(burst_pop[b]) && data_open[b] > 5'(burst_pop[b]);
    end
  end

  // responses are registered at the pins before use
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= axi_bvalid && axi_bready && !axi_bid[3] && answerable[axi_bid[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    response_id    <= axi_bid;
    response_error <= axi_bresp[1];
  end

  assign response_bin = response_id[2:0];
  assign response_hit = response_valid;
  assign done_entry   = burst_head[response_bin];

  always_comb begin
    burst_pop = '0;
    burst_pop[response_bin] = response_hit;
  end

  assign ack_sum = ack_pos[response_bin] + 15'(burst_length[done_entry]) + 15'd1;

  always_comb begin
    ack_next_pos = ack_sum;
    ack_next_lap = ack_lap[response_bin];
    if (ack_sum == {act_size[response_bin], 3'd0}) begin
      ack_next_pos = '0;
      ack_next_lap = ~ack_lap[response_bin];
    end
  end

  // Each bin keeps its bursts in issue order as a list through the shared
  // entries, because responses of one ID return in order.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst_logic || apply[b]) begin
        outstanding[b] <= 1'b0;
        burst_head[b]  <= '0;
        burst_tail[b]  <= '0;
      end else begin
        if (burst_push[b]) begin
          burst_tail[b] <= issue_entry;
        end

        if (burst_pop[b]) begin
          if (burst_head[b] != burst_tail[b]) begin
            burst_head[b] <= next_burst[done_entry];
          end else if (burst_push[b]) begin
            burst_head[b] <= issue_entry;
          end else begin
            outstanding[b] <= 1'b0;
          end
        end else if (burst_push[b] && !outstanding[b]) begin
          burst_head[b]  <= issue_entry;
          outstanding[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (rst_logic) begin
        free_burst[k] <= 1'b1;
      end else if (issue_valid && issue_entry == 4'(k)) begin
        free_burst[k] <= 1'b0;
      end else if (response_hit && done_entry == 4'(k)) begin
        free_burst[k] <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_burst
    logic       entry_clk;
    logic       link;
    logic       allocate;
    logic [3:0] entry_next;
    logic [2:0] entry_length;

    assign allocate = issue_valid && issue_entry == 4'(k);
    assign link     = issue_valid && outstanding[issue_bin] && burst_tail[issue_bin] == 4'(k);

    hrr_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (allocate || link),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (link) begin
        entry_next <= issue_entry;
      end
      if (allocate) begin
        entry_length <= issue_length;
      end
    end

    assign next_burst[k]   = entry_next;
    assign burst_length[k] = entry_length;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      ev_axi_err <= '0;
    end else begin
      ev_axi_err <= burst_pop & {8{response_error}};
    end
  end

endmodule

// ============================================================================
// hrr_spill_rd.sv
// Refill reader: AR and R channels, refill bus
// ============================================================================

module hrr_spill_rd (
  input  logic              clk,
  input  logic              rst_port,
  input  logic              rst_logic,
  input  logic              scan_en,
  input  logic              phase,

  // active rings
  input  logic [7:0][40:0]  act_base,
  input  logic [7:0][11:0]  act_size,
  input  logic [7:0]        apply,

  // acknowledged positions from the writer
  input  logic [7:0][14:0]  ack_pos,
  input  logic [7:0]        ack_lap,

  // bin word reservation
  input  logic [7:0]        free4,
  output logic              rsv_valid,
  output logic [2:0]        rsv_bin,
  output logic [2:0]        rsv_words,

  // refill bus to the bins
  output logic              refill_valid,
  output logic [2:0]        refill_bin,
  output logic [1:0]        refill_count,
  output logic [255:0]      refill_word,

  output logic [7:0]        ev_axi_err,

  // AXI4 read address
  output logic [3:0]        axi_arid,
  output logic [47:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic              axi_arvalid,
  input  logic              axi_arready,

  // AXI4 read data
  input  logic [3:0]        axi_rid,
  input  logic [255:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  input  logic              axi_rvalid,
  output logic              axi_rready
);

  // The staging SRAM is written at edges that end a cycle with phase 1 and
  // read at edges that end a cycle with phase 0, one 4-word block per burst.

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  function automatic logic [2:0] lowest(input logic [7:0] request);
    lowest = '0;
    for (int i = 7; i >= 0; i--) begin
      if (request[i]) begin
        lowest = 3'(i);
      end
    end
  endfunction

  // first request at or after the pointer
  function automatic logic [2:0] pick_next(input logic [7:0] request,
                                           input logic [2:0] pointer);
    logic [7:0] upper;
    upper = request & (8'hFF << pointer);
    pick_next = |upper ? lowest(upper) : lowest(request);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // per bin
  logic [7:0][14:0] read_pos;
  logic [7:0]       read_lap;
  logic [7:0]       holding;
  logic [7:0][3:0]  head_block;
  logic [7:0][1:0]  head_beat;
  logic [7:0][3:0]  tail_block;
  logic [7:0]       receiving;
  logic [7:0][3:0]  receive_block;
  logic [7:0][1:0]  receive_beat;
  logic [7:0][6:0]  ready_beats;

  // per staging block
  logic [15:0]      free_block;
  logic [15:0][3:0] next_block;
  logic [15:0][1:0] block_last;
  logic [15:0]      block_first_odd;
  logic [15:0]      block_end_odd;

  // issue stage
  logic        issue_valid;
  logic [2:0]  issue_bin;
  logic [3:0]  issue_block;
  logic [40:0] issue_address;
  logic [1:0]  issue_first;
  logic [1:0]  issue_last;
  logic        issue_first_odd;
  logic        issue_end_odd;
  logic [14:0] issue_next_pos;
  logic        issue_next_lap;
  logic        issue_fire;
  logic        issue_clk;
  logic [7:0]  issue_hit;
  logic [7:0]  issue_hot;

  // ==========================================================================
  // Burst selection
  // ==========================================================================

  logic [7:0]  eligible;
  logic [2:0]  pick_pointer;
  logic [2:0]  chosen;
  logic        choose;
  logic        pick_valid;
  logic [2:0]  pick_bin;
  logic        pick_advance;
  logic [14:0] pick_read;
  logic        pick_read_lap;
  logic [14:0] pick_ack;
  logic [11:0] pick_size;
  logic        same_unit;
  logic [3:0]  end_slot;
  logic [2:0]  last_slot;
  logic [11:0] next_unit;
  logic [15:0] spare_block;
  logic [3:0]  spare_index;

  // A bin in the issue stage is not picked again until its read position
  // has moved. The pick stage refills only when empty, which keeps the issue
  // stage out of the pick and still matches AR, which takes at most one
  // address every second cycle.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      eligible[b] = (ack_pos[b] != read_pos[b] || ack_lap[b] != read_lap[b])
                    && free4[b] && !apply[b] && !issue_hot[b];
    end
  end

  assign chosen = pick_next(eligible, pick_pointer);
  assign choose = |eligible && !pick_valid;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      pick_pointer <= '0;
      pick_valid   <= 1'b0;
    end else begin
      if (choose) begin
        pick_pointer <= chosen + 3'd1;
      end
      pick_valid <= choose || (pick_valid && !pick_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      pick_bin <= chosen;
    end
  end

  // burst of the picked bin
  assign pick_read     = read_pos[pick_bin];
  assign pick_read_lap = read_lap[pick_bin];
  assign pick_ack      = ack_pos[pick_bin];
  assign pick_size     = act_size[pick_bin];
  assign same_unit     = pick_ack[14:3] == pick_read[14:3]
                         && ack_lap[pick_bin] == pick_read_lap;
  assign end_slot      = same_unit ? {1'b0, pick_ack[2:0]} : 4'd8;
  assign last_slot     = 3'(end_slot - 4'd1);
  assign next_unit     = pick_read[14:3] + 12'd1;

  always_comb begin
    spare_block = free_block;
    if (issue_valid) begin
      spare_block[issue_block] = 1'b0;
    end
  end

  always_comb begin
    spare_index = '0;
    for (int k = 15; k >= 0; k--) begin
      if (spare_block[k]) begin
        spare_index = 4'(k);
      end
    end
  end

  // A picked bin keeps free4 until its reservation: it is in spill state, so
  // no direct grant opens a word, and no other reservation for it can be in
  // flight. The issue therefore waits only for AR.
  assign issue_fire   = issue_valid && !axi_arvalid;
  assign pick_advance = pick_valid && (!issue_valid || issue_fire)
                        && |spare_block;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      issue_valid <= 1'b0;
      issue_hot   <= '0;
    end else begin
      issue_valid <= pick_advance || (issue_valid && !issue_fire);
      if (pick_advance) begin
        issue_hot <= 8'(1) << pick_bin;
      end else if (issue_fire) begin
        issue_hot <= '0;
      end
    end
  end

  hrr_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (pick_advance),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bin       <= pick_bin;
    issue_first     <= pick_read[2:1];
    issue_last      <= last_slot[2:1];
    issue_block     <= spare_index;
    issue_address   <= act_base[pick_bin] + 41'(pick_read[14:3]);
    issue_first_odd <= pick_read[0];
    issue_end_odd   <= !last_slot[0];
    if (same_unit) begin
      issue_next_pos <= pick_ack;
      issue_next_lap <= ack_lap[pick_bin];
    end else if (next_unit == pick_size) begin
      issue_next_pos <= '0;
      issue_next_lap <= ~pick_read_lap;
    end else begin
      issue_next_pos <= {next_unit, 3'd0};
      issue_next_lap <= pick_read_lap;
    end
  end

  always_comb begin
    issue_hit = '0;
    issue_hit[issue_bin] = issue_fire;
  end

  // ==========================================================================
  // Reservation and AR channel
  // ==========================================================================

  logic ar_clk;

  assign rsv_valid = issue_fire;
  assign rsv_bin   = issue_bin;
  assign rsv_words = 3'(issue_last - issue_first) + 3'd1;

  always_ff @(posedge clk) begin
    if (rst_port || rst_logic) begin
      axi_arvalid <= 1'b0;
    end else begin
      axi_arvalid <= issue_fire || (axi_arvalid && !axi_arready);
    end
  end

  hrr_clock_gate u_ar_gate (
    .clk     (clk),
    .en      (issue_fire),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_araddr <= {issue_address, issue_first, 5'd0};
    axi_arid   <= {1'b0, issue_bin};
    axi_arlen  <= {6'd0, issue_last - issue_first};
  end

  // ==========================================================================
  // R channel
  // ==========================================================================

  logic            response_valid;
  logic [3:0]      response_id;
  logic            response_error;
  logic [255:0]    response_data;
  logic            response_clk;
  logic [2:0]      response_bin;
  logic            response_hit;
  logic [3:0]      landing_block;
  logic [1:0]      landing_beat;
  logic            landing_done;
  logic [3:0]      landing_next;
  logic [7:0]      landing_hit;
  logic [7:0]      landing_done_hit;
  logic [7:0]      address_done;
  logic [7:0]      answerable;
  logic [7:0][6:0] beats_open;

  // Beats are taken at edges that end a phase 0 cycle and written one cycle
  // later. Opening only after rst_logic falls keeps the port closed until the
  // logic behind it runs.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= phase && !rst_logic;
    end
  end

  // A beat belongs to its ID only while beats of bursts whose AR was taken at
  // earlier edges are still due. Any other beat is a stray, taken and
  // ignored, so the beats due are counted per bin from the AR handshake.
  always_comb begin
    address_done = '0;
    address_done[axi_arid[2:0]] = axi_arvalid && axi_arready;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst_logic) begin
        beats_open[b] <= '0;
      end else begin
        beats_open[b] <= beats_open[b] + (address_done[b] ? 7'(axi_arlen[1:0]) + 7'd1 : 7'd0)
                         - 7'(landing_hit[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      answerable[b] = beats_open[b] > 7'(landing_hit[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= axi_rvalid && axi_rready && !axi_rid[3] && answerable[axi_rid[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    response_id    <= axi_rid;
    response_error <= axi_rresp[1];
  end

  // RVALID comes too late for a clock gate. The data register takes every
  // beat slot instead, and response_valid tells a beat from an idle slot.
  hrr_clock_gate u_response_gate (
    .clk     (clk),
    .en      (axi_rready),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= axi_rdata;
  end

  assign response_bin  = response_id[2:0];
  assign response_hit  = response_valid;
  assign landing_block = receive_block[response_bin];
  assign landing_beat  = receive_beat[response_bin];
  assign landing_done  = landing_beat == block_last[landing_block];
  assign landing_next  = next_block[landing_block];

  always_comb begin
    landing_hit = '0;
    landing_hit[response_bin] = response_hit;
    landing_done_hit = landing_hit & {8{landing_done}};
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      ev_axi_err <= '0;
    end else begin
      ev_axi_err <= landing_hit & {8{response_error}};
    end
  end

  // ==========================================================================
  // Drain to the bins
  // ==========================================================================

  logic [7:0]  drain_request;
  logic [2:0]  drain_pointer;
  logic [2:0]  drain_choice;
  logic        drain;
  logic [3:0]  drain_block;
  logic [1:0]  drain_beat;
  logic        drain_done;
  logic [3:0]  drain_next;
  logic [7:0]  head_done;
  logic [7:0]  drain_hit;
  logic [7:0]  drain_done_hit;
  logic        drain_swap;
  logic        drain_single;
  logic        drained_valid;
  logic [2:0]  drained_bin;
  logic        drained_swap;
  logic [1:0]  drained_count;
  logic        refill_clk;
  logic [255:0] staging_rdata;

  // head beat of every bin checked ahead of the pick
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      drain_request[b] = ready_beats[b] != 7'd0;
      head_done[b]     = head_beat[b] == block_last[head_block[b]];
    end
  end

  assign drain        = !phase && |drain_request;
  assign drain_choice = pick_next(drain_request, drain_pointer);
  assign drain_block  = head_block[drain_choice];
  assign drain_beat   = head_beat[drain_choice];
  assign drain_done   = head_done[drain_choice];
  assign drain_next   = next_block[drain_block];
  assign drain_swap   = drain_beat == 2'd0 && block_first_odd[drain_block];
  assign drain_single = drain_swap || (drain_done && block_end_odd[drain_block]);

  always_comb begin
    drain_hit = '0;
    drain_hit[drain_choice] = drain;
    drain_done_hit = drain_hit & head_done;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      drain_pointer <= '0;
      drained_valid <= 1'b0;
    end else begin
      if (drain) begin
        drain_pointer <= drain_choice + 3'd1;
      end
      drained_valid <= drain;
    end
  end

  always_ff @(posedge clk) begin
    drained_bin   <= drain_choice;
    drained_swap  <= drain_swap;
    drained_count <= !drain ? 2'd0 : drain_single ? 2'd1 : 2'd2;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= drained_valid;
    end
  end

  always_ff @(posedge clk) begin
    refill_bin   <= drained_bin;
    refill_count <= drained_count;
  end

  hrr_clock_gate u_refill_gate (
    .clk     (clk),
    .en      (drained_valid),
    .test_en (scan_en),
    .gclk    (refill_clk)
  );

  // first record of the word goes to [127:0]
  always_ff @(posedge refill_clk) begin
    refill_word[255:128] <= staging_rdata[255:128];
    refill_word[127:0]   <= drained_swap ? staging_rdata[255:128] : staging_rdata[127:0];
  end

  // ==========================================================================
  // Refill staging SRAM
  // ==========================================================================

  hrr_sram_64x256 u_staging (
    .clk   (clk),
    .ce    (response_hit || drain),
    .we    (response_hit),
    .addr  (response_hit ? {landing_block, landing_beat} : {drain_block, drain_beat}),
    .wdata (response_data),
    .rdata (staging_rdata)
  );

  // ==========================================================================
  // Block lists
  // ==========================================================================

  // Each bin links its blocks in issue order. The head block drains, the
  // receive block takes R beats and the tail block is the newest.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst_logic) begin
        holding[b]       <= 1'b0;
        head_block[b]    <= '0;
        head_beat[b]     <= '0;
        tail_block[b]    <= '0;
        receiving[b]     <= 1'b0;
        receive_block[b] <= '0;
        receive_beat[b]  <= '0;
        ready_beats[b]   <= '0;
      end else begin
        if (issue_hit[b]) begin
          tail_block[b] <= issue_block;
        end

        // drain side
        if (drain_done_hit[b]) begin
          head_beat[b] <= '0;
          if (head_block[b] != tail_block[b]) begin
            head_block[b] <= drain_next;
          end else if (issue_hit[b]) begin
            head_block[b] <= issue_block;
          end else begin
            holding[b] <= 1'b0;
          end
        end else begin
          if (drain_hit[b]) begin
            head_beat[b] <= head_beat[b] + 2'd1;
          end
          if (issue_hit[b] && !holding[b]) begin
            head_block[b] <= issue_block;
            holding[b]    <= 1'b1;
          end
        end

        // receive side
        if (landing_done_hit[b]) begin
          receive_beat[b] <= '0;
          if (receive_block[b] != tail_block[b]) begin
            receive_block[b] <= landing_next;
          end else if (issue_hit[b]) begin
            receive_block[b] <= issue_block;
          end else begin
            receiving[b] <= 1'b0;
          end
        end else begin
          if (landing_hit[b]) begin
            receive_beat[b] <= receive_beat[b] + 2'd1;
          end
          if (issue_hit[b] && !receiving[b]) begin
            receive_block[b] <= issue_block;
            receiving[b]     <= 1'b1;
          end
        end

        // landing and drain fall on opposite phases
        if (landing_hit[b]) begin
          ready_beats[b] <= ready_beats[b] + 7'd1;
        end else if (drain_hit[b]) begin
          ready_beats[b] <= ready_beats[b] - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (rst_logic) begin
        free_block[k] <= 1'b1;
      end else if (issue_fire && issue_block == 4'(k)) begin
        free_block[k] <= 1'b0;
      end else if (drain && drain_done && drain_block == 4'(k)) begin
        free_block[k] <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_block
    logic       block_clk;
    logic       link;
    logic       allocate;
    logic [3:0] entry_next;
    logic [1:0] entry_last;
    logic       entry_first_odd;
    logic       entry_end_odd;

    assign allocate = issue_fire && issue_block == 4'(k);
    assign link     = issue_fire && holding[issue_bin] && tail_block[issue_bin] == 4'(k);

    hrr_clock_gate u_block_gate (
      .clk     (clk),
      .en      (allocate || link),
      .test_en (scan_en),
      .gclk    (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (link) begin
        entry_next <= issue_block;
      end
      if (allocate) begin
        entry_last      <= issue_last - issue_first;
        entry_first_odd <= issue_first_odd;
        entry_end_odd   <= issue_end_odd;
      end
    end

    assign next_block[k]      = entry_next;
    assign block_last[k]      = entry_last;
    assign block_first_odd[k] = entry_first_odd;
    assign block_end_odd[k]   = entry_end_odd;
  end

  // ==========================================================================
  // Read positions
  // ==========================================================================

  for (genvar b = 0; b < 8; b++) begin : g_bin
    logic        read_clk;
    logic [14:0] bin_read_pos;
    logic        bin_read_lap;

    hrr_clock_gate u_read_gate (
      .clk     (clk),
      .en      (rst_logic || apply[b] || issue_hit[b]),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (rst_logic || apply[b]) begin
        bin_read_pos <= '0;
        bin_read_lap <= 1'b0;
      end else begin
        bin_read_pos <= issue_next_pos;
        bin_read_lap <= issue_next_lap;
      end
    end

    assign read_pos[b] = bin_read_pos;
    assign read_lap[b] = bin_read_lap;
  end

endmodule

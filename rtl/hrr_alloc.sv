// ============================================================================
// hrr_alloc.sv
// Output arbitration, bin occupancy and spill state
// ============================================================================

module hrr_alloc
  import hrr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_logic,
  input  logic [1:0]                rst_state,
  input  logic                      scan_en,

  // lanes
  input  logic [LANES-1:0]          h_valid,
  input  logic [LANES-1:0][2:0]     h_home,
  output logic [LANES-1:0]          grant,

  // crossbar selects
  output logic [OUTPUTS-1:0][LANES-1:0] select,
  output logic [BINS-1:0]           second,
  output logic [2:0]                spill_bin,

  // bins
  input  logic [BINS-1:0]           word_freed,

  // spill writer credits
  input  logic                      credit_valid,
  input  logic [2:0]                credit_bin,
  input  logic [1:0]                credit_count,

  // refill reader
  output logic [BINS-1:0]           free4,
  input  logic                      rsv_valid,
  input  logic [2:0]                rsv_bin,
  input  logic [2:0]                rsv_words,
  input  logic                      refill_valid,
  input  logic [2:0]                refill_bin,
  input  logic [1:0]                refill_count,

  // configuration
  input  logic                      cfg_loaded,
  input  logic [BINS-1:0][40:0]     cfg_base,
  input  logic [BINS-1:0][11:0]     cfg_size,
  output logic [BINS-1:0][40:0]     act_base,
  output logic [BINS-1:0][11:0]     act_size,
  output logic [BINS-1:0]           apply,

  // counter events
  output logic [BINS-1:0]           ev_granted,
  output logic [BINS-1:0]           ev_spilled
);

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // The pointer is kept as a mask of the lanes at or after it, and an empty
  // mask means lane 0.
  function automatic logic [LANES-1:0] first_request(input logic [LANES-1:0] request);
    logic [LANES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [LANES-1:0] after_grant(input logic [LANES-1:0] granted);
    logic [LANES-1:0] mask;
    mask[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      mask[i] = mask[i-1] | granted[i-1];
    end
    return mask;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [BINS-1:0]                 direct_ok;
  logic [BINS-1:0]                 spill_ok;
  logic [BINS-1:0]                 unpaired;
  logic [LANES-1:0][BINS-1:0]      home_hot;
  logic [BINS-1:0][LANES-1:0]      bin_lanes;
  logic [2:0][LANES-1:0]           home_bits;
  logic [OUTPUTS-1:0][LANES-1:0]   request;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    assign home_hot[n]              = h_valid[n] ? (BINS'(1) << h_home[n]) : '0;
    assign request[SPILL_OUTPUT][n] = |(home_hot[n] & spill_ok);

    for (genvar b = 0; b < BINS; b++) begin : g_bin
      assign bin_lanes[b][n] = home_hot[n][b];
    end

    for (genvar k = 0; k < 3; k++) begin : g_bit
      assign home_bits[k][n] = h_home[n][k];
    end
  end

  for (genvar b = 0; b < BINS; b++) begin : g_bin_request
    assign request[b] = bin_lanes[b] & {LANES{direct_ok[b]}};
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  logic [OUTPUTS-1:0][LANES-1:0]   output_grant;
  logic [LANES-1:0][OUTPUTS-1:0]   lane_grants;
  logic [BINS-1:0]                 direct_grant;
  logic [BINS-1:0]                 spill_grant;
  logic [2:0]                      spill_home;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic [LANES-1:0] pointer_mask;
    logic [LANES-1:0] masked;

    assign masked          = request[o] & pointer_mask;
    assign output_grant[o] = (|masked) ? first_request(masked) : first_request(request[o]);

    always_ff @(posedge clk) begin
      if (rst_logic) begin
        pointer_mask <= '1;
      end else if (|request[o]) begin
        pointer_mask <= after_grant(output_grant[o]);
      end
    end

    for (genvar n = 0; n < LANES; n++) begin : g_lane
      assign lane_grants[n][o] = output_grant[o][n];
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_lane_grant
    assign grant[n] = |lane_grants[n];
  end

  // Every requested output grants, so a bin's state follows its request
  // without waiting for the arbiter.
  for (genvar b = 0; b < BINS; b++) begin : g_bin_grant
    assign direct_grant[b] = |request[b];
    assign spill_grant[b]  = |(output_grant[SPILL_OUTPUT] & bin_lanes[b]);
  end

  for (genvar k = 0; k < 3; k++) begin : g_spill_home
    assign spill_home[k] = |(output_grant[SPILL_OUTPUT] & home_bits[k]);
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      select <= '0;
    end else begin
      select <= output_grant;
    end
  end

  // qualified by select
  always_ff @(posedge clk) begin
    second    <= direct_grant & unpaired;
    spill_bin <= spill_home;
  end

  // ==========================================================================
  // Bin state
  // ==========================================================================

  logic [BINS-1:0]                 spilled_base;
  logic                            several_base;
  logic                            any_base;
  logic                            spill_starts;

  // At most one bin takes a spill grant per cycle, so two or more bins spill
  // next cycle if two already do, or one does and another is granted.
  always_comb begin
    several_base = 1'b0;
    for (int b = 0; b < BINS; b++) begin
      several_base = several_base | (spilled_base[b] & |(spilled_base & ~(BINS'(1) << b)));
    end
  end

  assign any_base     = |spilled_base;
  assign spill_starts = |(spill_grant & ~spilled_base);

  for (genvar b = 0; b < BINS; b++) begin : g_state
    logic [6:0]  occupancy;
    logic [14:0] spill_count;
    logic [14:0] spill_room;
    logic [4:0]  write_credit;
    logic        spilling;
    logic        pending;

    // Every value below is ready before the grants settle. The grants then
    // only pick between two precomputed values, which keeps the allocation
    // loop inside one cycle.
    logic [6:0]  occupancy_base;
    logic [6:0]  occupancy_plus;
    logic        full_base;
    logic        free4_hold;
    logic        free4_open;
    logic        open_word;
    logic [1:0]  refill_amount;
    logic [14:0] spill_base;
    logic [14:0] spill_plus;
    logic [14:0] room_base;
    logic [14:0] room_minus;
    logic        room_hold;
    logic        room_grant;
    logic [4:0]  credit_base;
    logic [4:0]  credit_minus;
    logic        credit_hold;
    logic        credit_grant;
    logic        pending_next;
    logic        blocked;
    logic        spill_ok_grant;
    logic        spill_ok_alone;
    logic        spill_ok_joined;

    // word occupancy
    always_comb begin
      occupancy_base = occupancy - 7'(word_freed[b]);
      if (rsv_valid && rsv_bin == 3'(b)) begin
        occupancy_base = occupancy_base + 7'(rsv_words);
      end
    end

    assign occupancy_plus = occupancy_base + 7'd1;
    assign full_base      = occupancy_base == 7'(BIN_WORDS);
    assign free4_hold     = occupancy_base <= 7'(BIN_WORDS - 4);
    assign free4_open     = occupancy_base <= 7'(BIN_WORDS - 5);
    assign open_word      = direct_grant[b] & ~unpaired[b];

    // spill count and ring room, which is the capacity minus spill_count
    assign refill_amount   = (refill_valid && refill_bin == 3'(b)) ? refill_count : 2'd0;
    assign spill_base      = spill_count - 15'(refill_amount);
    assign spill_plus      = spill_base + 15'd1;
    assign spilled_base[b] = spill_count != 15'(refill_amount);
    assign room_base       = spill_room + 15'(refill_amount);
    assign room_minus      = room_base - 15'd1;
    assign room_hold       = (spill_room != '0) | (refill_amount != '0);
    assign room_grant      = (spill_room[14:1] != '0) | (spill_room[0] & (refill_amount != '0))
                           | refill_amount[1];

    // write credits
    always_comb begin
      credit_base = write_credit;
      if (credit_valid && credit_bin == 3'(b)) begin
        credit_base = write_credit + 5'(credit_count);
      end
    end

    assign credit_minus = credit_base - 5'd1;
    assign credit_hold  = credit_base != '0;
    assign credit_grant = credit_base >= 5'd2;

    // A new ring waiting to be applied blocks spill grants in the apply
    // cycle, because such a grant would be checked against the old size.
    assign pending_next = cfg_loaded | (pending & ~apply[b]);
    assign blocked      = pending_next & ~spilled_base[b];

    // spill_ok for each grant outcome
    assign spill_ok_grant  = room_grant & credit_grant
                           & (full_base | ~(several_base | (any_base & ~spilled_base[b])));
    assign spill_ok_alone  = (spilled_base[b] | full_base) & room_hold & credit_hold
                           & (full_base | ~several_base) & ~blocked;
    assign spill_ok_joined = (spilled_base[b] | full_base) & room_hold & credit_hold
                           & (full_base | ~(several_base | any_base)) & ~blocked;

    // A direct grant means the bin neither spills nor is full, so its
    // spill_ok falls.
    always_ff @(posedge clk) begin
      if (rst_state[b / 4]) begin
        occupancy    <= '0;
        unpaired[b]  <= 1'b0;
        free4[b]     <= 1'b1;
        direct_ok[b] <= 1'b1;
        spill_ok[b]  <= 1'b0;
        spill_count  <= '0;
        spill_room   <= '0;
        spilling     <= 1'b0;
        write_credit <= 5'(WRITE_CREDITS);
        pending      <= 1'b0;
      end else begin
        occupancy    <= open_word ? occupancy_plus : occupancy_base;
        unpaired[b]  <= open_word;
        free4[b]     <= open_word ? free4_open : free4_hold;
        direct_ok[b] <= ~spill_grant[b] & ~spilled_base[b] & ~(full_base & ~open_word);
        if (spill_grant[b]) begin
          spill_ok[b] <= spill_ok_grant;
        end else if (spill_starts) begin
          spill_ok[b] <= ~direct_grant[b] & spill_ok_joined;
        end else begin
          spill_ok[b] <= ~direct_grant[b] & spill_ok_alone;
        end
        spill_count  <= spill_grant[b] ? spill_plus : spill_base;
        if (apply[b]) begin
          spill_room <= {cfg_size[b], 3'b000};
        end else begin
          spill_room <= spill_grant[b] ? room_minus : room_base;
        end
        spilling     <= spill_grant[b] | spilled_base[b];
        write_credit <= spill_grant[b] ? credit_minus : credit_base;
        pending      <= pending_next;
      end
    end

    assign apply[b] = pending & ~spilling;

    // ========================================================================
    // Active ring
    // ========================================================================

    // No reset. A configuration load follows every core reset and applies
    // to every bin before the first record can be granted.
    logic        ring_clk;
    logic [40:0] base;
    logic [11:0] size;

    hrr_clock_gate u_ring_gate (
      .clk     (clk),
      .en      (apply[b]),
      .test_en (scan_en),
      .gclk    (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      size <= cfg_size[b];
      base <= cfg_base[b];
    end

    assign act_base[b] = base;
    assign act_size[b] = size;

    // counter events
    assign ev_spilled[b] = (|select[SPILL_OUTPUT]) & (spill_bin == 3'(b));
    assign ev_granted[b] = (|select[b]) | ev_spilled[b];
  end

endmodule

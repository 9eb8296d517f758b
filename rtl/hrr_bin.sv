// ============================================================================
// hrr_bin.sv
// Record bin with SRAM, pairing and read scheduling
// ============================================================================

module hrr_bin
  import hrr_pkg::*;
#(
  parameter int SKID_DEPTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_logic,
  input  logic                   scan_en,
  input  logic                   phase,

  // crossbar
  input  logic                   x_valid,
  input  logic                   x_second,
  input  logic [RECORD_BITS-1:0] x_record,

  // refill
  input  logic                   refill_valid,
  input  logic                   refill_two,
  input  logic [255:0]           refill_word,

  // allocator
  output logic                   word_freed,

  // egress
  output logic                   out_valid,
  output logic [RECORD_BITS-1:0] out_record,
  input  logic                   out_taken
);

  localparam int CREDITS = SKID_DEPTH + 2;

  // ==========================================================================
  // Partner wait
  // ==========================================================================

  logic                          first_valid;
  logic                          first_fresh;
  logic                          first_pair;
  logic [RECORD_BITS-1:0]        first_record;
  logic [RECORD_BITS-1:0]        second_record;
  logic                          first_load;
  logic                          second_now;
  logic                          second_load;
  logic                          first_clk;
  logic                          second_clk;

  // The partner is held only when its word misses the next write slot.
  assign first_load  = x_valid & ~x_second;
  assign second_now  = x_valid & x_second;
  assign second_load = second_now & phase;

  hrr_clock_gate u_first_gate (
    .clk     (clk),
    .en      (first_load),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  hrr_clock_gate u_second_gate (
    .clk     (clk),
    .en      (second_load),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_record <= x_record;
  end

  always_ff @(posedge second_clk) begin
    second_record <= x_record;
  end

  // A word is complete one cycle after its first record reaches P, and it
  // waits at most one more cycle for the write slot.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      first_valid <= 1'b0;
      first_fresh <= 1'b0;
    end else begin
      first_valid <= first_load | (first_valid & phase);
      first_fresh <= first_load;
    end
  end

  // qualified by first_valid
  always_ff @(posedge clk) begin
    if (first_fresh) begin
      first_pair <= second_now;
    end
  end

  // ==========================================================================
  // Write slot
  // ==========================================================================

  logic                          write_now;
  logic                          write_two;
  logic [255:0]                  write_word;
  logic [RECORD_BITS-1:0]        write_upper;

  assign write_now   = ~phase & (refill_valid | first_valid);
  assign write_upper = first_fresh ? x_record : second_record;

  always_comb begin
    if (refill_valid) begin
      write_word = refill_word;
      write_two  = refill_two;
    end else begin
      write_word = {write_upper, first_record};
      write_two  = first_fresh ? second_now : first_pair;
    end
  end

  // ==========================================================================
  // Word store
  // ==========================================================================

  logic [5:0]                    write_address;
  logic [5:0]                    read_address;
  logic [6:0]                    stored;
  logic [6:0]                    stored_next;
  logic                          stored_any;
  logic [BIN_WORDS-1:0]          word_two;
  logic                          word_two_clk;
  logic                          read_now;
  logic                          read_two;

  hrr_clock_gate u_count_gate (
    .clk     (clk),
    .en      (write_now),
    .test_en (scan_en),
    .gclk    (word_two_clk)
  );

  always_ff @(posedge word_two_clk) begin
    word_two[write_address] <= write_two;
  end

  assign read_two    = word_two[read_address];
  assign stored_next = stored + 7'(write_now) - 7'(read_now);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      stored_any    <= 1'b0;
    end else begin
      write_address <= write_address + 6'(write_now);
      read_address  <= read_address + 6'(read_now);
      stored        <= stored_next;
      stored_any    <= stored_next != '0;
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic [255:0]                  read_data;

  hrr_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (phase ? read_now : write_now),
    .we    (~phase),
    .addr  (phase ? read_address : write_address),
    .wdata (write_word),
    .rdata (read_data)
  );

  // ==========================================================================
  // Read scheduling
  // ==========================================================================

  // Credits cover the R register and the egress skid. A read needs two free
  // places even for a single record, so that R is always empty when a word
  // lands in it.
  logic [2:0]                    read_credit;
  logic [2:0]                    read_credit_next;
  logic                          read_credit_one;
  logic                          read_credit_two;

  // A record leaving the skid in this cycle already counts.
  assign read_now = phase & stored_any & (read_credit_two | (read_credit_one & out_taken));

  always_comb begin
    read_credit_next = read_credit + 3'(out_taken);
    if (read_now) begin
      read_credit_next = read_credit_next - (read_two ? 3'd2 : 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      read_credit     <= 3'(CREDITS);
      read_credit_one <= 1'b1;
      read_credit_two <= 1'b1;
    end else begin
      read_credit     <= read_credit_next;
      read_credit_one <= read_credit_next >= 3'd1;
      read_credit_two <= read_credit_next >= 3'd2;
    end
  end

  // ==========================================================================
  // R register
  // ==========================================================================

  logic                          read_done;
  logic                          read_done_two;
  logic                          read_clk;
  logic [255:0]                  read_word;
  logic                          read_lower;
  logic                          read_upper;
  logic [1:0]                    skid_free;
  logic [1:0]                    skid_free_next;
  logic                          skid_free_any;

  hrr_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_done),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  // The bin tracks the skid places itself, so the egress never refuses a
  // record.
  assign out_valid  = (read_lower | read_upper) & (skid_free_any | out_taken);
  assign out_record = read_lower ? read_word[RECORD_BITS-1:0] : read_word[255:RECORD_BITS];
  assign word_freed = read_done;

  assign skid_free_next = skid_free + 2'(out_taken) - 2'(out_valid);

  // qualified by read_done
  always_ff @(posedge clk) begin
    if (read_now) begin
      read_done_two <= read_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      read_done     <= 1'b0;
      read_lower    <= 1'b0;
      read_upper    <= 1'b0;
      skid_free     <= 2'(SKID_DEPTH);
      skid_free_any <= 1'b1;
    end else begin
      read_done <= read_now;

      if (read_done) begin
        read_lower <= 1'b1;
        read_upper <= read_done_two;
      end else if (out_valid) begin
        read_lower <= 1'b0;
        read_upper <= read_upper & read_lower;
      end

      skid_free     <= skid_free_next;
      skid_free_any <= skid_free_next != '0;
    end
  end

endmodule

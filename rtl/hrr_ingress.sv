// ============================================================================
// hrr_ingress.sv
// Ingress lane with input skid, key hash and stage registers
// ============================================================================

module hrr_ingress
  import hrr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_port,
  input  logic                   rst_logic,
  input  logic                   scan_en,

  // configuration
  input  logic                   cfg_valid,
  input  logic [63:0]            cfg_seed,

  // ingress port
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [63:0]            ing_key,
  input  logic [63:0]            ing_payload,

  // allocator
  output logic                   h_valid,
  output logic [2:0]             h_home,
  input  logic                   grant,

  // crossbar
  output logic [RECORD_BITS-1:0] a_record
);

  // ==========================================================================
  // CRC-32C home
  // ==========================================================================

  // The hash is linear over GF(2), so the three home bits are written as
  // XOR trees of the key bits that reach them, with the seed's share apart.
  // The seed trees are the same in every lane and merge after flattening.
  localparam logic [31:0] CRC32C_POLY = 32'h82F6_3B78;

  function automatic logic [31:0] crc32c(input logic [63:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++) begin
      crc = (crc >> 1) ^ ({32{crc[0] ^ data[i]}} & CRC32C_POLY);
    end
    return ~crc;
  endfunction

  // Mask of home bit k in bits [64k+63:64k]
  function automatic logic [191:0] home_masks();
    logic [31:0]  column;
    logic [191:0] masks;
    for (int j = 0; j < 64; j++) begin
      column = crc32c(64'd1 << j) ^ crc32c(64'd0);
      for (int k = 0; k < 3; k++) begin
        masks[64*k+j] = column[29+k];
      end
    end
    return masks;
  endfunction

  localparam logic [191:0]     HOME_MASK   = home_masks();
  localparam logic [31:0]      CRC_OF_ZERO = crc32c(64'd0);
  localparam logic [2:0]       HOME_OFFSET = CRC_OF_ZERO[31:29];

  function automatic logic [2:0] linear_home(input logic [63:0] data);
    logic [2:0] home;
    for (int k = 0; k < 3; k++) begin
      home[k] = ^(data & HOME_MASK[64*k +: 64]);
    end
    return home;
  endfunction

  // ==========================================================================
  // Input skid
  // ==========================================================================

  // The clock gates of the skid, H and A take early, registered enables that
  // cover every possible load. The exact loads depend on ing_valid and the
  // grant, which arrive too late for a gate at the root of the clock tree, so
  // they select the hold path in the D input instead.
  logic [1:0]                    skid_valid;
  logic [1:0]                    skid_valid_next;
  logic [1:0]                    skid_open;
  logic [1:0]                    skid_load;
  logic [1:0]                    skid_clk;
  logic [RECORD_BITS-1:0]        skid_head;
  logic [RECORD_BITS-1:0]        skid_tail;
  logic [RECORD_BITS-1:0]        port_record;
  logic                          push;
  logic                          pop;
  logic                          head_hold;

  assign port_record = {ing_payload, ing_key};
  assign push        = ing_valid & ing_ready;
  assign pop         = skid_valid[0] & (~h_valid | grant);

  always_comb begin
    if (pop) begin
      skid_valid_next[0] = skid_valid[1] | push;
      skid_valid_next[1] = skid_valid[1] & push;
    end else begin
      skid_valid_next[0] = skid_valid[0] | push;
      skid_valid_next[1] = skid_valid[1] | (skid_valid[0] & push);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // The port closes with the second core reset stage and stays closed until
  // the lane's own reset has ended and a configuration has been loaded.
  always_ff @(posedge clk) begin
    if (rst_port || rst_logic) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= cfg_valid & ~skid_valid_next[1];
    end
  end

  // The tail is written only while the head holds and the port is open, and
  // an empty head may always take the port.
  // head_hold follows this cycle's grant, so it enters the head's clock gate
  // rather than a select on every bit of the head.
  assign skid_open[0] = ing_ready | skid_valid[1];
  assign skid_open[1] = ing_ready & skid_valid[0];
  assign head_hold    = skid_valid[0] & ~pop;
  assign skid_load[0] = skid_open[0] & ~head_hold;
  assign skid_load[1] = skid_open[1];

  for (genvar i = 0; i < 2; i++) begin : g_skid
    hrr_clock_gate u_gate (
      .clk     (clk),
      .en      (skid_load[i]),
      .test_en (scan_en),
      .gclk    (skid_clk[i])
    );
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_head <= skid_valid[1] ? skid_tail : port_record;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_tail <= port_record;
  end

  // ==========================================================================
  // H register
  // ==========================================================================

  logic                          h_clk;
  logic [2:0]                    skid_home;
  logic [RECORD_BITS-1:0]        h_record;

  assign skid_home = linear_home(skid_head[63:0]) ^ linear_home(cfg_seed) ^ HOME_OFFSET;

  // pop comes from this cycle's grant, so it drives the gate's enable alone
  // rather than a select on every bit of H.
  hrr_clock_gate u_h_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (h_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= skid_valid[0] | (h_valid & ~grant);
    end
  end

  always_ff @(posedge h_clk) begin
    h_home   <= skid_home;
    h_record <= skid_head;
  end

  // ==========================================================================
  // A register
  // ==========================================================================

  // A follows H whenever H holds a record. The crossbar reads A only in the
  // cycle after a grant, so a copy taken without a grant is never used.
  logic                          a_clk;

  hrr_clock_gate u_a_gate (
    .clk     (clk),
    .en      (h_valid),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_record <= h_record;
  end

endmodule

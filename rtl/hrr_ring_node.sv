// ============================================================================
// hrr_ring_node.sv
// Register-ring node and configuration registers
// ============================================================================

module hrr_ring_node (
  input  logic             clk,
  input  logic             rst_port,
  input  logic             rst_logic,
  input  logic             scan_en,

  // register ring
  input  logic             ring_i_valid,
  input  logic [49:0]      ring_i_flit,
  output logic             ring_o_valid,
  output logic [49:0]      ring_o_flit,
  input  logic [3:0]       ring_node_id,

  // transfer bank
  output logic [63:0]      bank_seed,
  output logic [7:0][40:0] bank_base,
  output logic [7:0][11:0] bank_size,
  output logic             bank_start,
  input  logic             bank_busy,
  input  logic             core_want,

  // counter mirrors
  input  logic [7:0][31:0] mirror_granted,
  input  logic [7:0][31:0] mirror_spilled,
  input  logic [7:0][31:0] mirror_axierr
);

  localparam logic [31:0] BLOCK_ID = 32'h4852_5201;

  localparam logic [1:0]  CMD_READ  = 2'd1;
  localparam logic [1:0]  CMD_WRITE = 2'd2;

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_COMMIT  = 8'h01;
  localparam logic [7:0]  ADDR_SEED_LO = 8'h02;
  localparam logic [7:0]  ADDR_SEED_HI = 8'h03;
  localparam logic [7:0]  ADDR_STATUS  = 8'h04;

  localparam logic [1:0]  FIELD_BASE_LO = 2'd0;
  localparam logic [1:0]  FIELD_BASE_HI = 2'd1;
  localparam logic [1:0]  FIELD_SIZE    = 2'd2;
  localparam logic [1:0]  FIELD_GRANTED = 2'd0;
  localparam logic [1:0]  FIELD_SPILLED = 2'd1;
  localparam logic [1:0]  FIELD_AXIERR  = 2'd2;

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  logic [3:0]  flit_node;
  logic [1:0]  flit_cmd;
  logic        flit_done;
  logic [7:0]  flit_address;
  logic [31:0] flit_data;

  assign flit_node    = ring_i_flit[49:46];
  assign flit_cmd     = ring_i_flit[45:44];
  assign flit_done    = ring_i_flit[43];
  assign flit_address = ring_i_flit[39:32];
  assign flit_data    = ring_i_flit[31:0];

  logic execute;
  logic is_write;

  assign execute  = ring_i_valid & (flit_node == ring_node_id) & ~flit_done & ((flit_cmd == CMD_READ) | (flit_cmd == CMD_WRITE));
  assign is_write = execute & (flit_cmd == CMD_WRITE);

  // address regions
  logic       config_region;
  logic       counter_region;
  logic [2:0] config_bin;
  logic [2:0] counter_bin;
  logic [1:0] field;

  assign config_region  = (flit_address[7:6] == 2'b00) & (flit_address[5] ^ flit_address[4]);
  assign counter_region = (flit_address[7:5] == 3'b010);
  assign config_bin     = {flit_address[5], flit_address[3:2]};
  assign counter_bin    = flit_address[4:2];
  assign field          = flit_address[1:0];

  // ==========================================================================
  // Register read and access check
  // ==========================================================================

  logic [63:0]      working_seed;
  logic [7:0][40:0] working_base;
  logic [7:0][11:0] working_size;
  logic             commit_pending;
  logic             transfer_busy;
  logic [7:0]       status;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      status[b] = |mirror_axierr[b];
    end
  end

  logic [31:0] seed_low;
  logic [31:0] seed_high;
  logic [40:0] selected_base;
  logic [24:0] selected_base_low;
  logic [15:0] selected_base_high;
  logic [11:0] selected_size;

  assign selected_base      = working_base[config_bin];
  assign selected_base_low  = selected_base[24:0];
  assign selected_base_high = selected_base[40:25];
  assign selected_size      = working_size[config_bin];

  logic [31:0] read_data;
  logic        mapped;
  logic        writable;

  always_comb begin
    read_data = 32'd0;
    mapped    = 1'b1;
    writable  = 1'b1;

    if (flit_address == ADDR_ID) begin
      read_data = BLOCK_ID;
      writable  = 1'b0;
    end else if (flit_address == ADDR_COMMIT) begin
      read_data = {30'd0, commit_pending, transfer_busy};
    end else if (flit_address == ADDR_SEED_LO) begin
      read_data = seed_low;
    end else if (flit_address == ADDR_SEED_HI) begin
      read_data = seed_high;
    end else if (flit_address == ADDR_STATUS) begin
      read_data = {24'd0, status};
      writable  = 1'b0;
    end else if (config_region & (field == FIELD_BASE_LO)) begin
      read_data = {selected_base_low, 7'd0};
    end else if (config_region & (field == FIELD_BASE_HI)) begin
      read_data = {16'd0, selected_base_high};
    end else if (config_region & (field == FIELD_SIZE)) begin
      read_data = {20'd0, selected_size};
    end else if (counter_region & (field == FIELD_GRANTED)) begin
      read_data = mirror_granted[counter_bin];
      writable  = 1'b0;
    end else if (counter_region & (field == FIELD_SPILLED)) begin
      read_data = mirror_spilled[counter_bin];
      writable  = 1'b0;
    end else if (counter_region & (field == FIELD_AXIERR)) begin
      read_data = mirror_axierr[counter_bin];
      writable  = 1'b0;
    end else begin
      mapped    = 1'b0;
      writable  = 1'b0;
    end
  end

  logic access_error;

  assign access_error = ~mapped | (is_write & ~writable);

  // ==========================================================================
  // Flit register
  // ==========================================================================

  logic [49:0] next_flit;

  always_comb begin
    next_flit = ring_i_flit;
    if (execute) begin
      next_flit[43] = 1'b1;
      next_flit[42] = access_error;
      if (~is_write) begin
        next_flit[31:0] = read_data;
      end
    end
  end

  // Flits are dropped until the logic stage leaves reset, one cycle after
  // the port stage, so that no flit passes a node that cannot execute it.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ring_o_valid <= 1'b0;
    end else begin
      ring_o_valid <= ring_i_valid & ~rst_logic;
    end
  end

  logic flit_clock;

  hrr_clock_gate u_flit_gate (
    .clk     (clk),
    .en      (ring_i_valid),
    .test_en (scan_en),
    .gclk    (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    ring_o_flit <= next_flit;
  end

  // ==========================================================================
  // Working registers
  // ==========================================================================

  logic       seed_lo_write;
  logic       seed_hi_write;
  logic [7:0] base_lo_write;
  logic [7:0] base_hi_write;
  logic [7:0] size_write;

  assign seed_lo_write = is_write & (flit_address == ADDR_SEED_LO);
  assign seed_hi_write = is_write & (flit_address == ADDR_SEED_HI);

  logic seed_lo_clock;
  logic seed_hi_clock;

  hrr_clock_gate u_seed_lo_gate (
    .clk     (clk),
    .en      (seed_lo_write | rst_logic),
    .test_en (scan_en),
    .gclk    (seed_lo_clock)
  );

  hrr_clock_gate u_seed_hi_gate (
    .clk     (clk),
    .en      (seed_hi_write | rst_logic),
    .test_en (scan_en),
    .gclk    (seed_hi_clock)
  );

  always_ff @(posedge seed_lo_clock) begin
    if (rst_logic) begin
      seed_low <= '0;
    end else begin
      seed_low <= flit_data;
    end
  end

  always_ff @(posedge seed_hi_clock) begin
    if (rst_logic) begin
      seed_high <= '0;
    end else begin
      seed_high <= flit_data;
    end
  end

  assign working_seed = {seed_high, seed_low};

  for (genvar b = 0; b < 8; b++) begin : g_bin
    logic        bin_hit;
    logic        base_lo_clock;
    logic        base_hi_clock;
    logic        size_clock;
    logic [24:0] base_low;
    logic [15:0] base_high;
    logic [11:0] size;

    assign bin_hit          = is_write & config_region & (config_bin == 3'(b));
    assign base_lo_write[b] = bin_hit & (field == FIELD_BASE_LO);
    assign base_hi_write[b] = bin_hit & (field == FIELD_BASE_HI);
    assign size_write[b]    = bin_hit & (field == FIELD_SIZE);

    hrr_clock_gate u_base_lo_gate (
      .clk     (clk),
      .en      (base_lo_write[b] | rst_logic),
      .test_en (scan_en),
      .gclk    (base_lo_clock)
    );

    hrr_clock_gate u_base_hi_gate (
      .clk     (clk),
      .en      (base_hi_write[b] | rst_logic),
      .test_en (scan_en),
      .gclk    (base_hi_clock)
    );

    hrr_clock_gate u_size_gate (
      .clk     (clk),
      .en      (size_write[b] | rst_logic),
      .test_en (scan_en),
      .gclk    (size_clock)
    );

    always_ff @(posedge base_lo_clock) begin
      if (rst_logic) begin
        base_low <= '0;
      end else begin
        base_low <= flit_data[31:7];
      end
    end

    always_ff @(posedge base_hi_clock) begin
      if (rst_logic) begin
        base_high <= '0;
      end else begin
        base_high <= flit_data[15:0];
      end
    end

    always_ff @(posedge size_clock) begin
      if (rst_logic) begin
        size <= '0;
      end else begin
        size <= flit_data[11:0];
      end
    end

    assign working_base[b] = {base_high, base_low};
    assign working_size[b] = size;
  end

  // ==========================================================================
  // Commit and transfer sequencing
  // ==========================================================================

  logic commit_write;
  logic transfer_idle;
  logic bank_load;

  assign commit_write  = is_write & (flit_address == ADDR_COMMIT);
  assign transfer_idle = ~bank_busy & ~bank_start;
  assign bank_load     = transfer_idle & (commit_pending | commit_write);
  assign transfer_busy = commit_pending | bank_start | bank_busy;

  // A transfer asked for by the core after its reset sends the bank as it
  // stands, so the core gets the last committed set and never a half-written
  // working register.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      commit_pending <= 1'b0;
      bank_start     <= 1'b0;
    end else begin
      commit_pending <= (commit_pending | commit_write) & ~bank_load;
      bank_start     <= transfer_idle & (commit_pending | commit_write | core_want);
    end
  end

  // ==========================================================================
  // Transfer bank
  // ==========================================================================

  logic bank_clock;

  hrr_clock_gate u_bank_gate (
    .clk     (clk),
    .en      (bank_load | rst_logic),
    .test_en (scan_en),
    .gclk    (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    if (rst_logic) begin
      bank_seed <= '0;
      bank_base <= '0;
      bank_size <= '0;
    end else begin
      bank_seed <= working_seed;
      bank_base <= working_base;
      bank_size <= working_size;
    end
  end

endmodule

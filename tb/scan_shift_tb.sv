// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 17;
  localparam int  MAX_CYCLES = 16384;
  localparam int  WINDOW     = 64;
  localparam real PERIOD     = 10.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core     = 1'b0;
  logic         clk_ring     = 1'b0;
  logic         rst_core_n   = 1'b1;
  logic         rst_ring_n   = 1'b1;
  logic         scan_en      = 1'b1;
  logic [16:0]  scan_in      = '0;
  wire  [16:0]  scan_out;

  logic [7:0]   ing_valid    = '0;
  wire  [7:0]   ing_ready;
  logic [511:0] ing_key      = '0;
  logic [511:0] ing_payload  = '0;
  wire  [7:0]   egr_valid;
  logic [7:0]   egr_ready    = '0;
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
  logic         axi_awready  = 1'b0;
  logic         axi_wready   = 1'b0;
  logic [3:0]   axi_bid      = '0;
  logic [1:0]   axi_bresp    = '0;
  logic         axi_bvalid   = 1'b0;
  logic         axi_arready  = 1'b0;
  logic [3:0]   axi_rid      = '0;
  logic [255:0] axi_rdata    = '0;
  logic [1:0]   axi_rresp    = '0;
  logic         axi_rlast    = 1'b0;
  logic         axi_rvalid   = 1'b0;

  logic         ring_i_valid = 1'b0;
  logic [49:0]  ring_i_flit  = '0;
  wire          ring_o_valid;
  wire  [49:0]  ring_o_flit;
  logic [3:0]   ring_node_id = '0;

  icicle_hrr dut (.*);

  // Both domains shift at the same period, and no chain crosses between them.
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_ring = ~clk_ring;

  // ==========================================================================
  // Chain data and patterns
  // ==========================================================================

  // Lengths of chains 0 to 16, then their polarities (1 inverting)
  logic [31:0] chain_data [2 * CHAINS];
  int          length     [CHAINS];
  logic        invert     [CHAINS];
  logic [31:0] state      [CHAINS];
  logic        sent       [CHAINS][MAX_CYCLES];
  logic        seen       [CHAINS][MAX_CYCLES];

  string       chain_file;
  int          cycles;
  int          faults;
  string       first_fault;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic fault(string text);
    $display("FAIL %s", text);
    if (faults == 0) begin
      first_fault = text;
    end
    faults++;
  endtask

  // Delay and polarity at which the first WINDOW bits sent into chain j
  // appear at scan_out of chain i, or -1.
  task automatic find_delay(input int i, input int j, output int delay, output logic polarity);
    delay    = -1;
    polarity = 1'b0;
    for (int d = 1; d + WINDOW <= cycles && delay < 0; d++) begin
      for (int p = 0; p < 2 && delay < 0; p++) begin
        int k;
        for (k = 0; k < WINDOW; k++) begin
          if (seen[i][d + k] !== (sent[j][k] ^ p[0])) begin
            break;
          end
        end
        if (k == WINDOW) begin
          delay    = d;
          polarity = p[0];
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift and check
  // ==========================================================================

  initial begin
    int   longest;
    int   flops;
    int   errors;
    int   unknown;
    int   checked;
    int   measured;
    int   crossed;
    int   active;
    logic out_bit;
    logic polarity;

    faults = 0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL scan shift: no +chains=<file> given");
      $finish(0);
    end
    $readmemh(chain_file, chain_data);
    longest = 0;
    flops   = 0;
    active  = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_data[i]) || $isunknown(chain_data[CHAINS + i])) begin
        $display("FAIL scan shift: %s does not give chain %0d", chain_file, i);
        $finish(0);
      end
      length[i] = int'(chain_data[i]);
      invert[i] = chain_data[CHAINS + i][0];
      state[i]  = 32'h9E37_79B9 ^ (32'(i + 1) * 32'h0101_0101);
      flops    += length[i];
      active   += length[i] > 0;
      if (length[i] > longest) begin
        longest = length[i];
      end
    end

    // A pattern of 2 x length + WINDOW bits has left every chain after
    // 3 x length + WINDOW cycles.
    cycles = 3 * longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan shift: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish(0);
    end
    if (active == 0) begin
      $display("FAIL scan shift: %s gives no chain", chain_file);
      $finish(0);
    end
    $display("scan shift: %0d chains, %0d flops, %0d shift cycles", active, flops, cycles);

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
        state[i]   = next_state(state[i]);
        sent[i][t] = state[i][0];
        scan_in[i] = sent[i][t];
      end
    end

    // Bit t of the pattern must leave exactly length cycles after it entered
    // Chains of length 0 belong to another run.
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        continue;
      end
      errors  = 0;
      unknown = 0;
      checked = 2 * length[i] + WINDOW;
      for (int t = 0; t < checked; t++) begin
        out_bit = seen[i][length[i] + t];
        if ($isunknown(out_bit)) begin
          unknown++;
        end else if (out_bit !== (sent[i][t] ^ invert[i])) begin
          errors++;
        end
      end
      find_delay(i, i, measured, polarity);
      $display("chain %2d  length %5d  measured %5d  %-9s  bits %5d  errors %5d  unknown %5d",
               i, length[i], measured, measured < 0 ? "-" : polarity ? "inverting" : "true",
               checked, errors, unknown);
      if (errors + unknown == 0) begin
        continue;
      end

      if (measured > 0) begin
        fault($sformatf("scan shift: chain %0d shifts through %0d flops %0s, the chain file gives %0d %0s",
                        i, measured, polarity ? "inverting" : "true",
                        length[i], invert[i] ? "inverting" : "true"));
        continue;
      end

      crossed = -1;
      for (int j = 0; j < CHAINS && crossed < 0; j++) begin
        if (j != i) begin
          find_delay(i, j, measured, polarity);
          crossed  = measured > 0 ? j : -1;
        end
      end
      if (crossed >= 0) begin
        fault($sformatf("scan shift: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d cycles",
                        i, crossed, measured));
      end else begin
        fault($sformatf("scan shift: chain %0d is broken, %0d errors and %0d unknown bits",
                        i, errors, unknown));
      end
    end

    if (faults == 0) begin
      $display("PASS scan shift: %0d chains, %0d flops, every pattern out after its chain length",
               active, flops);
    end else begin
      $display("FAIL %s (%0d faults)", first_fault, faults);
    end
    $finish(0);
  end

  // Watchdog
  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $display("FAIL scan shift: watchdog expired");
    $finish(0);
  end

endmodule

// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_SHIFTS = 16384;
  localparam real PERIOD_NS  = 10.0;

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire          smp0_ready;
  wire          smp1_ready;
  wire  [255:0] way_mask;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_phase;
  wire          bist_done;
  wire          bist_pass;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  umon dut (
    .clk         (clk),
    .core_rst_n  (1'b1),
    .reg_rst_n   (1'b1),
    .smp0_valid  (1'b0),
    .smp0_ready  (smp0_ready),
    .smp0_class  (4'd0),
    .smp0_addr   (44'd0),
    .smp1_valid  (1'b0),
    .smp1_ready  (smp1_ready),
    .smp1_class  (4'd0),
    .smp1_addr   (44'd0),
    .way_mask    (way_mask),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_phase   (axi_phase),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Pattern source
  // --------------------------------------------------------------------------

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        pattern [CHAINS][MAX_SHIFTS];
  logic        observed [CHAINS][MAX_SHIFTS];
  logic [31:0] state [CHAINS];

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    int longest;
    int shifts;
    int failed;
    int value;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), value) || value < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", c), value) || value < 0 || value > 1) begin
        $display("SCAN SHIFT FAIL: no polarity for chain %0d", c);
        $finish;
      end
      inverted[c] = value[0];
      longest = (length[c] > longest) ? length[c] : longest;
      state[c] = 32'h9E37_79B9 ^ (seed * 32'h0100_0193) ^ (c * 32'h85EB_CA6B);
      if (state[c] == 0) begin
        state[c] = 1;
      end
    end

    // Every chain is filled once and then flushed completely, so each bit
    // position carries a known value past every flop.
    shifts = 2 * longest + 32;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN SHIFT FAIL: %0d shifts exceed the buffer of %0d", shifts, MAX_SHIFTS);
      $finish;
    end

    for (int k = 0; k < shifts; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = xorshift(state[c]);
        pattern[c][k] = state[c][0];
        scan_in[c] = state[c][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][k] = scan_out[c];
      end
    end

    // A chain of L flops shows the bit of shift k after shift k + L - 1.
    // Each SDFH inverts because it has only QN, while a plain flop behind
    // a scan multiplexer does not, so the polarity comes from the trace.
    // The flops start unknown, so the first known bit also marks the length.
    failed = 0;
    $display("%-6s %7s %9s %12s %9s %11s  %s", "chain", "length", "inverted", "first known", "compared",
             "mismatches", "result");
    for (int c = 0; c < CHAINS; c++) begin
      int   first_known;
      int   compared;
      int   mismatches;
      logic invert;

      invert = inverted[c];
      first_known = -1;
      compared = 0;
      mismatches = 0;
      for (int k = 0; k < shifts; k++) begin
        // Compared bit by bit, because Icarus misreads $isunknown on an
        // indexed array element.
        if (first_known < 0 && (observed[c][k] === 1'b0 || observed[c][k] === 1'b1)) begin
          first_known = k + 1;
        end
        if (k >= length[c] - 1) begin
          compared++;
          if (observed[c][k] !== (pattern[c][k - length[c] + 1] ^ invert)) begin
            if (mismatches < 4) begin
              $display("  chain %0d shift %0d: scan_out %b, expected %b", c, k + 1, observed[c][k],
                       pattern[c][k - length[c] + 1] ^ invert);
            end
            mismatches++;
          end
        end
      end
      $display("%-6d %7d %9s %12d %9d %11d  %s", c, length[c], invert ? "yes" : "no", first_known,
               compared, mismatches, (mismatches == 0 && first_known == length[c]) ? "PASS" : "FAIL");
      if (mismatches != 0 || first_known != length[c]) begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts at %0.1f ns", CHAINS, shifts, PERIOD_NS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

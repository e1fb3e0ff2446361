// ============================================================================
// scan_capture_tb.sv
// Scan capture cycles of a netlist against a reference
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int  CHAINS        = 8;
  localparam int  MAX_SHIFTS    = 16384;
  localparam int  MAX_FLOPS     = 65536;
  localparam int  RAMS          = 16;
  localparam int  REGFILES      = 4;
  localparam int  INPUT_BITS    = 164;
  localparam int  OUTPUT_BITS   = 302;
  localparam int  RAM_BITS      = 264;
  localparam int  REGFILE_BITS  = 144;
  localparam int  SETTLE_CYCLES = 4;
  localparam real PERIOD_NS     = 10.0;

  logic                   clk = 1'b0;
  logic                   reference_clk = 1'b0;
  logic                   scan_en = 1'b1;
  logic [7:0]             scan_in = '0;
  logic [INPUT_BITS-1:0]  inputs = '0;

  wire  [7:0]             scan_out;
  wire  [7:0]             reference_scan_out;
  wire  [OUTPUT_BITS-1:0] outputs;
  wire  [OUTPUT_BITS-1:0] reference_outputs;

  // Written by the reference flops and the macro wrappers
  event                   deposit;
  event                   collect;
  event                   strobe;
  logic                   loaded [MAX_FLOPS];
  logic                   captured [MAX_FLOPS];
  logic                   hold_macros = 1'b0;
  logic [255:0]           ram_read [RAMS];
  logic [63:0]            regfile_read [REGFILES];
  logic [RAM_BITS-1:0]    ram_inputs [2 * RAMS];
  logic [REGFILE_BITS-1:0] regfile_inputs [2 * REGFILES];

  // --------------------------------------------------------------------------
  // Final netlist and reference
  // --------------------------------------------------------------------------

  umon dut (
    .clk         (clk),
    .core_rst_n  (1'b1),
    .reg_rst_n   (1'b1),
    .smp0_valid  (inputs[0]),
    .smp0_ready  (outputs[0]),
    .smp0_class  (inputs[4:1]),
    .smp0_addr   (inputs[48:5]),
    .smp1_valid  (inputs[49]),
    .smp1_ready  (outputs[1]),
    .smp1_class  (inputs[53:50]),
    .smp1_addr   (inputs[97:54]),
    .way_mask    (outputs[257:2]),
    .axi_awvalid (inputs[98]),
    .axi_awready (outputs[258]),
    .axi_awaddr  (inputs[110:99]),
    .axi_wvalid  (inputs[111]),
    .axi_wready  (outputs[259]),
    .axi_wdata   (inputs[143:112]),
    .axi_wstrb   (inputs[147:144]),
    .axi_bvalid  (outputs[260]),
    .axi_bready  (inputs[148]),
    .axi_bresp   (outputs[262:261]),
    .axi_arvalid (inputs[149]),
    .axi_arready (outputs[263]),
    .axi_araddr  (inputs[161:150]),
    .axi_rvalid  (outputs[264]),
    .axi_rready  (inputs[162]),
    .axi_rdata   (outputs[296:265]),
    .axi_rresp   (outputs[298:297]),
    .axi_phase   (outputs[299]),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (inputs[163]),
    .bist_done   (outputs[300]),
    .bist_pass   (outputs[301])
  );

  umon_reference reference (
    .clk         (reference_clk),
    .core_rst_n  (1'b1),
    .reg_rst_n   (1'b1),
    .smp0_valid  (inputs[0]),
    .smp0_ready  (reference_outputs[0]),
    .smp0_class  (inputs[4:1]),
    .smp0_addr   (inputs[48:5]),
    .smp1_valid  (inputs[49]),
    .smp1_ready  (reference_outputs[1]),
    .smp1_class  (inputs[53:50]),
    .smp1_addr   (inputs[97:54]),
    .way_mask    (reference_outputs[257:2]),
    .axi_awvalid (inputs[98]),
    .axi_awready (reference_outputs[258]),
    .axi_awaddr  (inputs[110:99]),
    .axi_wvalid  (inputs[111]),
    .axi_wready  (reference_outputs[259]),
    .axi_wdata   (inputs[143:112]),
    .axi_wstrb   (inputs[147:144]),
    .axi_bvalid  (reference_outputs[260]),
    .axi_bready  (inputs[148]),
    .axi_bresp   (reference_outputs[262:261]),
    .axi_arvalid (inputs[149]),
    .axi_arready (reference_outputs[263]),
    .axi_araddr  (inputs[161:150]),
    .axi_rvalid  (reference_outputs[264]),
    .axi_rready  (inputs[162]),
    .axi_rdata   (reference_outputs[296:265]),
    .axi_rresp   (reference_outputs[298:297]),
    .axi_phase   (reference_outputs[299]),
    .test_mode   (1'b1),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (reference_scan_out),
    .bist_start  (inputs[163]),
    .bist_done   (reference_outputs[300]),
    .bist_pass   (reference_outputs[301])
  );

  // --------------------------------------------------------------------------
  // Pattern source
  // --------------------------------------------------------------------------

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  logic [31:0] source;

  function automatic logic [31:0] next_word();
    source = xorshift(source);
    return source;
  endfunction

  // --------------------------------------------------------------------------
  // Chain map
  // --------------------------------------------------------------------------

  int          length [CHAINS];
  int          offset [CHAINS];
  logic        inward [MAX_FLOPS];
  logic        outward [MAX_FLOPS];
  logic        behind_mux [MAX_FLOPS];
  logic        shift_value [MAX_FLOPS];
  string       flop_name [MAX_FLOPS];
  logic        shifted [CHAINS][MAX_SHIFTS];
  logic        observed [CHAINS][MAX_SHIFTS];
  logic [31:0] chain_state [CHAINS];

  task automatic read_map(input string path, output int flops);
    int    handle;
    int    chain;
    int    position;
    int    in_parity;
    int    out_parity;
    int    mux;
    string name;

    flops = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN CAPTURE FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d %d %d %s\n", chain, position, in_parity, out_parity, mux, name) == 6) begin
      if (chain < 0 || chain >= CHAINS || flops >= MAX_FLOPS || position != flops - offset[chain] + 1) begin
        $display("SCAN CAPTURE FAIL: map row %0d (chain %0d, flop %0d) out of order", flops + 1, chain, position);
        $finish;
      end
      inward[flops] = in_parity[0];
      outward[flops] = out_parity[0];
      behind_mux[flops] = mux[0];
      flop_name[flops] = name;
      flops++;
    end
    $fclose(handle);
  endtask

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  task automatic clock_cycle(input logic with_reference);
    #(PERIOD_NS / 2);
    clk = 1'b1;
    reference_clk = with_reference;
    #(PERIOD_NS / 2);
    clk = 1'b0;
    reference_clk = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Load, capture, unload
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    int patterns;
    int value;
    int longest;
    int total;
    int flops;
    int failed;
    int chain_compared [CHAINS];
    int chain_mismatches [CHAINS];
    int reference_unknown;
    int changed;
    int output_mismatches;
    int macro_mismatches;
    int mux_flops;
    int mux_compared;
    int mux_told_apart;
    int mux_untested;
    int mux_told [MAX_FLOPS];
    string map;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 2;
    end
    if (!$value$plusargs("map=%s", map)) begin
      $display("SCAN CAPTURE FAIL: no +map");
      $finish;
    end

    longest = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), value) || value < 1) begin
        $display("SCAN CAPTURE FAIL: no length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      offset[c] = total;
      total += value;
      longest = (value > longest) ? value : longest;
      chain_state[c] = 32'h9E37_79B9 ^ (seed * 32'h0100_0193) ^ (c * 32'h85EB_CA6B) ^ 32'h5A5A_0001;
      chain_state[c] = (chain_state[c] == 0) ? 1 : chain_state[c];
      chain_compared[c] = 0;
      chain_mismatches[c] = 0;
    end
    if (longest > MAX_SHIFTS || total > MAX_FLOPS || patterns < 1) begin
      $display("SCAN CAPTURE FAIL: %0d flops, %0d shifts, %0d patterns", total, longest, patterns);
      $finish;
    end
    read_map(map, flops);
    if (flops != total) begin
      $display("SCAN CAPTURE FAIL: map has %0d flops, chains have %0d", flops, total);
      $finish;
    end
    mux_flops = 0;
    for (int i = 0; i < total; i++) begin
      mux_flops += behind_mux[i];
      mux_told[i] = 0;
    end
    source = 32'hC2B2_AE35 ^ (seed * 32'h27D4_EB2F);
    source = (source == 0) ? 1 : source;

    // Reset synchronizers and clock gates of the reference settle here
    // with both resets released. Its chained flops are set later.
    for (int k = 0; k < SETTLE_CYCLES; k++) begin
      clock_cycle(1'b1);
    end

    reference_unknown = 0;
    changed = 0;
    output_mismatches = 0;
    macro_mismatches = 0;
    mux_compared = 0;
    mux_told_apart = 0;
    for (int p = 0; p <= patterns; p++) begin

      // Shift in pattern p, and out the capture of pattern p - 1
      for (int k = 0; k < longest; k++) begin
        for (int c = 0; c < CHAINS; c++) begin
          observed[c][k] = scan_out[c];
          chain_state[c] = xorshift(chain_state[c]);
          shifted[c][k] = chain_state[c][0];
          scan_in[c] = chain_state[c][0];
        end
        clock_cycle(1'b0);
      end

      // Compare with the reference. Unload step k shows flop L - k.
      if (p > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          for (int k = 0; k < length[c]; k++) begin
            int   index;
            logic expected;

            index = offset[c] + length[c] - k - 1;
            expected = captured[index] ^ outward[index];
            if (captured[index] !== 1'b0 && captured[index] !== 1'b1) begin
              reference_unknown++;
            end
            changed += (captured[index] !== loaded[index]);
            chain_compared[c]++;
            if (behind_mux[index]) begin
              mux_compared++;
              if (captured[index] !== shift_value[index]) begin
                mux_told_apart++;
                mux_told[index]++;
              end
            end
            if (observed[c][k] !== expected) begin
              if (chain_mismatches[c] < 4) begin
                $display("  pattern %0d chain %0d flop %0d %s: unloaded %b, reference %b", p - 1, c,
                         length[c] - k, flop_name[index], observed[c][k] ^ outward[index], captured[index]);
              end
              chain_mismatches[c]++;
            end
          end
        end
      end
      if (p == patterns) begin
        break;
      end

      // Capture: the loaded state into the reference, the same inputs and
      // macro read data on both sides, then one edge in test mode.
      for (int c = 0; c < CHAINS; c++) begin
        for (int i = 1; i <= length[c]; i++) begin
          loaded[offset[c] + i - 1] = shifted[c][longest - i] ^ inward[offset[c] + i - 1];
        end
      end

      // The value each flop would take if the capture edge shifted instead,
      // which a scan multiplexer stuck in shift would capture. A capture
      // tests the multiplexer only where it differs from the reference.
      for (int c = 0; c < CHAINS; c++) begin
        for (int i = 1; i <= length[c]; i++) begin
          shift_value[offset[c] + i - 1] = shifted[c][longest - i + ((i == 1) ? 0 : 1)] ^ inward[offset[c] + i - 1];
        end
      end
      for (int w = 0; w < INPUT_BITS; w += 32) begin
        inputs[w +: 32] = next_word();
      end
      for (int m = 0; m < RAMS; m++) begin
        for (int w = 0; w < 256; w += 32) begin
          ram_read[m][w +: 32] = next_word();
        end
      end
      for (int m = 0; m < REGFILES; m++) begin
        regfile_read[m] = {next_word(), next_word()};
      end
      scan_en = 1'b0;
      hold_macros = 1'b1;
      -> deposit;

      #(PERIOD_NS / 4);
      -> strobe;
      for (int b = 0; b < OUTPUT_BITS; b++) begin
        if (outputs[b] !== reference_outputs[b]) begin
          if (output_mismatches < 4) begin
            $display("  pattern %0d output bit %0d: design %b, reference %b", p, b, outputs[b],
                     reference_outputs[b]);
          end
          output_mismatches++;
        end
      end

      #(PERIOD_NS / 4);
      clk = 1'b1;
      reference_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      reference_clk = 1'b0;
      -> collect;
      hold_macros = 1'b0;
      scan_en = 1'b1;

      for (int m = 0; m < RAMS; m++) begin
        if (ram_inputs[m] !== ram_inputs[RAMS + m]) begin
          $display("  pattern %0d tag macro %0d inputs differ", p, m);
          macro_mismatches++;
        end
      end
      for (int m = 0; m < REGFILES; m++) begin
        if (regfile_inputs[m] !== regfile_inputs[REGFILES + m]) begin
          $display("  pattern %0d counter macro %0d inputs differ", p, m);
          macro_mismatches++;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    failed = 0;
    $display("%-6s %7s %9s %9s %11s  %s", "chain", "length", "patterns", "compared", "mismatches", "result");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%-6d %7d %9d %9d %11d  %s", c, length[c], patterns, chain_compared[c], chain_mismatches[c],
               chain_mismatches[c] == 0 ? "PASS" : "FAIL");
      failed += (chain_mismatches[c] != 0);
    end
    $display("outputs before capture: %0d bits, %0d patterns, %0d mismatches", OUTPUT_BITS, patterns,
             output_mismatches);
    $display("macro inputs at capture: %0d macros, %0d patterns, %0d mismatches", RAMS + REGFILES, patterns,
             macro_mismatches);
    $display("reference flops changed by the capture edge: %0d of %0d", changed, patterns * total);
    $display("reference flops unknown after capture: %0d", reference_unknown);

    // Every flop behind a scan multiplexer must have captured at least once
    // a functional value that differs from its chain input.
    mux_untested = 0;
    for (int i = 0; i < total; i++) begin
      if (behind_mux[i] && mux_told[i] == 0) begin
        $display("  %s behind a scan multiplexer: functional value never differs from the chain input", flop_name[i]);
        mux_untested++;
      end
    end
    $display("scan multiplexer flops: %0d, %0d captures compared, %0d differ from the chain input, %0d untested",
             mux_flops, mux_compared, mux_told_apart, mux_untested);

    if (failed == 0 && output_mismatches == 0 && macro_mismatches == 0 && reference_unknown == 0 &&
        mux_untested == 0) begin
      $display("SCAN CAPTURE PASS: %0d flops, %0d patterns at %0.1f ns", total, patterns, PERIOD_NS);
    end else begin
      $display("SCAN CAPTURE FAIL: %0d chains, %0d outputs, %0d macros, %0d unknown, %0d multiplexers untested",
               failed, output_mismatches, macro_mismatches, reference_unknown, mux_untested);
    end
    $finish;
  end

endmodule

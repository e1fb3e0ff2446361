// ============================================================================
// umon_clk_div.sv
// Register clock divider with test-mode bypass
// ============================================================================

module umon_clk_div (
  input  logic clk,
  input  logic clear,
  input  logic test_mode,
  output logic divided,
  output logic reg_clk
);

  logic gate_enable;
  logic gated_clk;

  // --------------------------------------------------------------------------
  // Divide by two
  // --------------------------------------------------------------------------

  // A synchronous clear stops the register clock low during a core reset.
  always_ff @(posedge clk) begin
    if (clear) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate and clock buffer
  // --------------------------------------------------------------------------

  // The register clock is the core clock gated on every other edge, so its
  // rising edges are core clock edges: in simulation and in silicon every
  // flip-flop of either clock samples the values from before a shared edge.
  // The gate opens for the edge after a cycle in which divided is low and
  // the clear is off, which keeps the edges of a flip-flop divider, and is
  // high for the first half of that core cycle. In test mode the gate's
  // test enable passes the core clock. The generated clock is defined on
  // the buffer output.
  assign gate_enable = ~divided & ~clear;

  ICGx1_ASAP7_75t_R u_reg_clk_gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

  BUFx4_ASAP7_75t_R u_reg_clk_buf (
    .A (gated_clk),
    .Y (reg_clk)
  );

endmodule

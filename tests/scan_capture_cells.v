// ============================================================================
// scan_capture_cells.v
// Reference flop and macro wrappers for the capture test
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Reference flop
// ----------------------------------------------------------------------------

// Takes the place of a chained flop in the synthesised netlist. The
// testbench sets the state on its deposit event and reads it back on its
// collect event. The output delay matches cell_delay.v.
module scan_capture_flop #(parameter int INDEX = 0) (output QN, input D, input CLK);
  reg state;

  always @(posedge CLK) state <= D;

  always @(scan_capture_tb.deposit) state = scan_capture_tb.loaded[INDEX];

  always @(scan_capture_tb.collect) scan_capture_tb.captured[INDEX] = state;

  assign #0.01 QN = ~state;
endmodule

// ----------------------------------------------------------------------------
// Macros
// ----------------------------------------------------------------------------

// The behavioural model runs as usual. Around the capture edge its read
// data is replaced by the testbench's values, because the model's output
// register holds whatever the last shift cycle read, which the reference
// never sees. SIDE is 0 in the design under test and 1 in the reference.
module scan_capture_ram #(parameter int SIDE = 0, parameter int INDEX = 0) (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
  wire [255:0] model_out;

  fakeram7_64x256 u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (model_out)
  );

  assign rd_out = scan_capture_tb.hold_macros ? scan_capture_tb.ram_read[INDEX] : model_out;

  always @(scan_capture_tb.strobe) begin
    scan_capture_tb.ram_inputs[SIDE * scan_capture_tb.RAMS + INDEX] = {ce_in, we_in, addr_in, wd_in};
  end
endmodule

module scan_capture_regfile #(parameter int SIDE = 0, parameter int INDEX = 0) (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);
  wire [63:0] model_out;

  fakeregfile_128x64 u_model (
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (model_out),
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  assign rdata_out = scan_capture_tb.hold_macros ? scan_capture_tb.regfile_read[INDEX] : model_out;

  always @(scan_capture_tb.strobe) begin
    scan_capture_tb.regfile_inputs[SIDE * scan_capture_tb.REGFILES + INDEX] =
      {ren_in, raddr_in, wen_in, waddr_in, wdata_in, wmask_in};
  end
endmodule

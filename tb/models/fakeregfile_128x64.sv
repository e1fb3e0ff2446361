// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 two-port register file
// ============================================================================

// ----------------------------------------------------------------------------
// Backdoor
// ----------------------------------------------------------------------------

// A testbench queues whole words here. The model whose instance name
// contains a request's text writes the word at its next clock edge and
// removes the request, so a request that stays queued names no model.
// Icarus Verilog reads no queue in a package, and the project's own netlist
// checks that run on it need no backdoor, so it is left out there.
`ifndef __ICARUS__
package fakeregfile_128x64_backdoor;

  typedef struct {
    string       text;
    int          address;
    logic [63:0] data;
  } request_t;

  request_t requests [$];

endpackage
`endif

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        faulted;
  string       instance_name;

  // --------------------------------------------------------------------------
  // Power-up state and fault selection
  // --------------------------------------------------------------------------

  // A plusarg +mem_fault=TEXT faults every model whose instance name
  // contains TEXT, so the memory test can be checked per macro.
  function automatic logic name_contains(string name, string text);
    logic found;
    found = 1'b0;
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  initial begin
    string text;
    faulted       = 1'b0;
    instance_name = $sformatf("%m");
    if ($value$plusargs("mem_fault=%s", text)) begin
      faulted = name_contains(instance_name, text);
    end
    for (int a = 0; a < 128; a++) begin
      memory[a] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // A port write on the same edge lands after a backdoor write and wins.
  always @(posedge wclk) begin
`ifndef __ICARUS__
    while (fakeregfile_128x64_backdoor::requests.size() > 0 &&
           name_contains(instance_name, fakeregfile_128x64_backdoor::requests[0].text)) begin
      memory[7'(fakeregfile_128x64_backdoor::requests[0].address)] <=
        fakeregfile_128x64_backdoor::requests[0].data;
      void'(fakeregfile_128x64_backdoor::requests.pop_front());
    end
`endif
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // A read of the word written on the same edge returns the old word
  // inverted, so a design that relies on write-through fails visibly. The
  // check assumes that rclk and wclk are driven by one clock net.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~memory[raddr_in] ^ {63'd0, faulted};
      end
      else begin
        rdata_out <= memory[raddr_in] ^ {63'd0, faulted};
      end
    end
  end

endmodule

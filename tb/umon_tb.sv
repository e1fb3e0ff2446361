// ===========================================================================
// umon_tb.sv
// Self-checking testbench of the utility monitor
// ===========================================================================

`timescale 1ns / 1ps

module umon_tb;

  import umon_model_pkg::*;

  // =========================================================================
  // Ports
  // =========================================================================

  logic         clk;
  logic         core_rst_n;
  logic         reg_rst_n;

  logic         smp0_ready;
  logic         smp1_ready;

  logic [255:0] way_mask;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;

  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         bist_start;
  logic         bist_done;
  logic         bist_pass;

  // Inputs of the design, copied from the bench's variables by a process
  // below
  logic         pin_core_rst_n;
  logic         pin_reg_rst_n;
  logic         pin_smp0_valid;
  logic [3:0]   pin_smp0_class;
  logic [43:0]  pin_smp0_addr;
  logic         pin_smp1_valid;
  logic [3:0]   pin_smp1_class;
  logic [43:0]  pin_smp1_addr;
  logic         pin_axi_awvalid;
  logic [11:0]  pin_axi_awaddr;
  logic         pin_axi_wvalid;
  logic [31:0]  pin_axi_wdata;
  logic [3:0]   pin_axi_wstrb;
  logic         pin_axi_bready;
  logic         pin_axi_arvalid;
  logic [11:0]  pin_axi_araddr;
  logic         pin_axi_rready;
  logic         pin_test_mode;
  logic         pin_scan_en;
  logic [7:0]   pin_scan_in;
  logic         pin_bist_start;


  umon dut (
    .clk         (clk),
    .core_rst_n  (pin_core_rst_n),
    .reg_rst_n   (pin_reg_rst_n),
    .smp0_valid  (pin_smp0_valid),
    .smp0_ready  (smp0_ready),
    .smp0_class  (pin_smp0_class),
    .smp0_addr   (pin_smp0_addr),
    .smp1_valid  (pin_smp1_valid),
    .smp1_ready  (smp1_ready),
    .smp1_class  (pin_smp1_class),
    .smp1_addr   (pin_smp1_addr),
    .way_mask    (way_mask),
    .axi_awvalid (pin_axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (pin_axi_awaddr),
    .axi_wvalid  (pin_axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (pin_axi_wdata),
    .axi_wstrb   (pin_axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (pin_axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (pin_axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (pin_axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (pin_axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_phase   (axi_phase),
    .test_mode   (pin_test_mode),
    .scan_en     (pin_scan_en),
    .scan_in     (pin_scan_in),
    .scan_out    (scan_out),
    .bist_start  (pin_bist_start),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass)
  );

  // =========================================================================
  // Run settings, clock and bookkeeping
  // =========================================================================

  real         period_ns;
  string       test_name;
  string       test_list;
  string       test_names [$];
  string       fault_text;
  int          seed;
  longint      cycle_limit = 0;
  longint      test_deadline = 0;

  longint      cycle;
  int          errors;
  logic [63:0] random_state;

  umon_model   model;
  umon_model   generator;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  // =========================================================================
  // AXI4-Lite master on the core clock, enabled by axi_phase
  // =========================================================================

  class axi_access;
    bit          is_write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    longint      at_edge;
    longint      address_edge;
    longint      data_edge;
    longint      valid_edge;
    longint      response_edge;
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          done;
    bit          dropped;

    function new();
      is_write      = 1'b0;
      address       = 12'd0;
      data          = 32'd0;
      strobe        = 4'h0;
      address_delay = 0;
      data_delay    = 0;
      at_edge       = 0;
      address_edge  = 0;
      data_edge     = 0;
      valid_edge    = 0;
      response_edge = 0;
      response      = 2'b00;
      read_data     = 32'd0;
      done          = 1'b0;
      dropped       = 1'b0;
    endfunction
  endclass

  axi_access   write_queue [$];
  axi_access   read_queue  [$];
  axi_access   write_current;
  axi_access   read_current;

  bit          address_sent;
  bit          data_sent;
  bit          read_sent;
  int          address_wait;
  int          data_wait;
  bit          fire_aw;
  bit          fire_w;
  bit          fire_b;
  bit          fire_ar;
  bit          fire_r;
  bit          register_edge_next;
  logic [1:0]  captured_bresp;
  logic [1:0]  captured_rresp;
  logic [31:0] captured_rdata;
  int          response_ready_percent;
  bit          axi_checks_on;
  bit          outputs_judged;
  bit          rvalid_waiting;
  bit          bvalid_waiting;
  logic [31:0] rdata_waiting;
  int          write_idle_edges;
  int          read_idle_edges;
  longint      register_edges;
  longint      arready_rise_edge;
  longint      awready_rise_edge;

  // =========================================================================
  // Sample ports
  // =========================================================================

  class sample_item;
    int          class_index;
    logic [43:0] address;
    longint      at_edge;
    longint      transfer_edge;
    int          position;

    function new(int sample_class, logic [43:0] sample_address);
      class_index = sample_class;
      address     = sample_address;
      at_edge     = 0;
      transfer_edge = 0;
      position    = -2;
    endfunction
  endclass

  sample_item  port_queue [2][$];
  bit          port_fire  [2];
  logic        port_valid [2];
  logic [3:0]  port_class [2];
  logic [43:0] port_address [2];
  longint      accepted [2];
  longint      last_transfer_edge;
  longint      ready_rise_edge [2];
  bit          ports_closed_expected;
  bit          port_checks_on;


  // =========================================================================
  // Monitors of way masks, axi_phase and the memory test pins
  // =========================================================================

  typedef struct {
    longint       at;
    logic [255:0] value;
  } mask_event_t;

  mask_event_t  mask_events [$];
  mask_event_t  reset_events [$];
  longint       reset_assert_edge;
  logic [255:0] mask_seen;
  bit           mask_monitor_on;
  bit           phase_check_on;
  logic         phase_last;
  bit           bist_check_on;
  logic         bist_done_expected;
  logic         bist_pass_expected;

  // =========================================================================
  // Status, counts and interval ends
  // =========================================================================

  typedef struct packed {
    logic [15:0] seq;
    logic [3:0]  revision;
    logic [6:0]  reserved;
    logic        mask_ignored;
    logic        alloc_busy;
    logic        bist_busy;
    logic        init_busy;
    logic        region;
  } status_t;

  longint interval_start;
  longint flip_low;
  longint flip_high;
  longint alloc_idle_edge;
  bit     alloc_busy_seen;

  // STATUS reads checked against the model, by the MASK_IGN value seen
  int     flag_reads [2];

  // =========================================================================
  // Traffic
  // =========================================================================

  bit          traffic_stop;
  logic [15:0] traffic_classes;
  int          traffic_percent;
  int          tag_pool;
  int          set_pool;

  // Allocations with large close gains
  localparam int LARGE_ROUNDS = 2;
  localparam int LARGE_LEVEL  = 1500;

  // Allocations with counts near 2^24, loaded through the counter macro
  // models' backdoor
  localparam int HUGE_ROUNDS  = 2;
  localparam int HUGE_LEVEL   = 32'h0100_0000;
  localparam int HUGE_SPREAD  = 32'h0040_0000;

  // Count reads of the banks in turn
  int     turn_longest;
  longint turn_edges [NUM_BANKS][$];
  int     idle_turn_longest;

  // =========================================================================
  // Resets
  // =========================================================================

  // Core edges from a core reset release to the rise of the sample ready
  // outputs, as the interface specification gives them
  localparam int READY_AFTER_RELEASE = 80;

  longint ports_open_edge;

  // =========================================================================
  // Memory test
  // =========================================================================

  logic [15:0] fault_tags;
  logic [3:0]  fault_banks;
  logic [15:0] fault_free_classes;
  longint      bist_request_edge;
  longint      bist_done_edge;

  // =========================================================================
  // Bench procedures
  // =========================================================================

  // The procedures are methods of one class, because Verilator inlines a
  // module task at every call and compiles a method once.
  class bench_steps;

    // -----------------------------------------------------------------------
    // Run settings, clock and bookkeeping
    // -----------------------------------------------------------------------

    function automatic void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    endfunction

    function automatic void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    function automatic logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function automatic int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    task automatic step(int cycles = 1);
      repeat (cycles) @(negedge clk);
    endtask

    // Drives an input change between two rising edges
    task automatic between_edges();
      @(posedge clk);
      #(period_ns * 0.3);
    endtask

    // -----------------------------------------------------------------------
    // AXI4-Lite master on the core clock, enabled by axi_phase
    // -----------------------------------------------------------------------

    // Arguments are passed through a function because Verilator 5.046 hands
    // a constructor zero for an argument that is itself a function call.
    function automatic axi_access make_access(bit write_access, logic [11:0] address,
                                              logic [31:0] data = 32'd0, logic [3:0] strobe = 4'hF);
      axi_access access;
      access          = new();
      access.is_write = write_access;
      access.address  = address;
      access.data     = data;
      access.strobe   = strobe;
      return access;
    endfunction

    task automatic axi_step();
      bit write_waiting;
      bit read_waiting;


      // Handshakes of the register edge just passed
      if (register_edge_next) begin
        register_edges++;
        if (fire_aw) begin
          axi_awvalid                = 1'b0;
          address_sent               = 1'b1;
          write_current.address_edge = cycle;
        end
        if (fire_w) begin
          axi_wvalid              = 1'b0;
          data_sent               = 1'b1;
          write_current.data_edge = cycle;
        end
        if (fire_b) begin
          write_current.response      = captured_bresp;
          write_current.response_edge = cycle;
          write_current.done          = 1'b1;
          if (captured_bresp !== 2'b00) begin
            fail($sformatf("write to 0x%03h answered with BRESP %b", write_current.address,
                           captured_bresp));
          end
          write_current = null;
        end
        if (fire_ar) begin
          axi_arvalid               = 1'b0;
          read_sent                 = 1'b1;
          read_current.address_edge = cycle;
        end
        if (fire_r) begin
          read_current.read_data     = captured_rdata;
          read_current.response      = captured_rresp;
          read_current.response_edge = cycle;
          read_current.done          = 1'b1;
          if (captured_rresp !== 2'b00) begin
            fail($sformatf("read of 0x%03h answered with RRESP %b", read_current.address,
                           captured_rresp));
          end
          read_current = null;
        end
        if (write_current != null) begin
          if (address_wait > 0) begin
            address_wait--;
          end
          if (data_wait > 0) begin
            data_wait--;
          end
        end
      end

      // New accesses
      if (write_current == null && write_queue.size() > 0) begin
        write_current = write_queue.pop_front();
        address_sent  = 1'b0;
        data_sent     = 1'b0;
        address_wait  = write_current.address_delay;
        data_wait     = write_current.data_delay;
        axi_awaddr    = write_current.address;
        axi_wdata     = write_current.data;
        axi_wstrb     = write_current.strobe;
      end
      if (write_current != null && write_current.at_edge != 0 && !address_sent && !data_sent &&
          write_current.at_edge < cycle + 1) begin
        fail($sformatf("write to 0x%03h missed its edge %0d", write_current.address,
                       write_current.at_edge));
        write_current.at_edge = 0;
      end
      if (write_current != null && (write_current.at_edge == 0 || write_current.at_edge == cycle + 1 ||
                                    address_sent || data_sent)) begin
        if (!address_sent && address_wait == 0) begin
          axi_awvalid = 1'b1;
        end
        if (!data_sent && data_wait == 0) begin
          axi_wvalid = 1'b1;
        end
      end
      if (read_current == null && read_queue.size() > 0) begin
        read_current = read_queue.pop_front();
        read_sent    = 1'b0;
        axi_araddr   = read_current.address;
      end
      if (read_current != null && !read_sent) begin
        if (read_current.at_edge == 0 || read_current.at_edge == cycle + 1) begin
          axi_arvalid = 1'b1;
        end
        else if (read_current.at_edge < cycle + 1) begin
          fail($sformatf("read of 0x%03h missed its edge %0d", read_current.address,
                         read_current.at_edge));
          read_current.at_edge = 0;
        end
      end

      // Response readiness
      axi_bready = (random_below(100) < response_ready_percent);
      axi_rready = (random_below(100) < response_ready_percent);

      // First register edges with ready high, for the access after a reset
      if (axi_phase === 1'b1) begin
        if (axi_arready === 1'b1 && arready_rise_edge == 0) begin
          arready_rise_edge = cycle + 1;
        end
        if (axi_awready === 1'b1 && awready_rise_edge == 0) begin
          awready_rise_edge = cycle + 1;
        end
      end

      // Handshakes of the coming edge
      register_edge_next = (axi_phase === 1'b1);
      fire_aw            = 1'b0;
      fire_w             = 1'b0;
      fire_b             = 1'b0;
      fire_ar            = 1'b0;
      fire_r             = 1'b0;
      if (register_edge_next) begin
        write_waiting  = write_current != null && address_sent && data_sent;
        read_waiting   = read_current != null && read_sent;
        if (outputs_judged && !axi_checks_on && axi_bvalid === 1'b1 && !write_waiting) begin
          fail("BVALID with no write in flight");
        end
        if (outputs_judged && !axi_checks_on && axi_rvalid === 1'b1 && !read_waiting) begin
          fail("RVALID with no read in flight");
        end
        fire_aw        = axi_awvalid && (axi_awready === 1'b1);
        fire_w         = axi_wvalid && (axi_wready === 1'b1);
        fire_b         = axi_bready && (axi_bvalid === 1'b1) && write_waiting;
        fire_ar        = axi_arvalid && (axi_arready === 1'b1);
        fire_r         = axi_rready && (axi_rvalid === 1'b1) && read_waiting;
        captured_bresp = axi_bresp;
        captured_rresp = axi_rresp;
        captured_rdata = axi_rdata;
        if (read_current != null && read_sent && axi_rvalid === 1'b1 && read_current.valid_edge == 0) begin
          read_current.valid_edge = cycle + 1;
        end
        if (write_current != null && address_sent && data_sent && axi_bvalid === 1'b1 &&
            write_current.valid_edge == 0) begin
          write_current.valid_edge = cycle + 1;
        end
        if (read_current != null && !read_sent && read_current.at_edge == cycle + 1 && !fire_ar) begin
          fail($sformatf("read of 0x%03h not accepted at edge %0d", read_current.address,
                         read_current.at_edge));
        end
        if (write_current != null && !address_sent && write_current.at_edge == cycle + 1 &&
            !(fire_aw && fire_w)) begin
          fail($sformatf("write to 0x%03h not accepted at edge %0d", write_current.address,
                         write_current.at_edge));
        end
        if (axi_checks_on) begin
          axi_protocol_checks();
        end
      end
    endtask

    // Slave behaviour seen at a register edge
    task automatic axi_protocol_checks();
      bit write_open;
      bit read_open;
      write_open = (write_current != null) && (address_sent || data_sent);
      read_open  = (read_current != null) && read_sent;

      if (^{axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} === 1'bx) begin
        fail("AXI4-Lite ready or valid output unknown");
      end
      if (axi_bvalid === 1'b1 && !(write_current != null && address_sent && data_sent)) begin
        fail("BVALID without a write in progress");
      end
      if (axi_rvalid === 1'b1 && !read_open) begin
        fail("RVALID without a read in progress");
      end
      if (write_current != null && address_sent && axi_awready === 1'b1) begin
        fail("AWREADY high while a write is in progress");
      end
      if (write_current != null && data_sent && axi_wready === 1'b1) begin
        fail("WREADY high while a write is in progress");
      end
      if (read_open && axi_arready === 1'b1) begin
        fail("ARREADY high while a read is in progress");
      end
      if (rvalid_waiting && !(axi_rvalid === 1'b1 && axi_rdata === rdata_waiting)) begin
        fail("RVALID or RDATA changed before the handshake");
      end
      if (bvalid_waiting && axi_bvalid !== 1'b1) begin
        fail("BVALID fell before the handshake");
      end
      rvalid_waiting = (axi_rvalid === 1'b1) && !axi_rready;
      bvalid_waiting = (axi_bvalid === 1'b1) && !axi_bready;
      rdata_waiting  = axi_rdata;

      // An idle slave is ready
      write_idle_edges = write_open || write_current != null ? 0 : write_idle_edges + 1;
      read_idle_edges  = read_open ? 0 : read_idle_edges + 1;
      if (write_idle_edges >= 2 && !(axi_awready === 1'b1 && axi_wready === 1'b1)) begin
        fail("AWREADY and WREADY not both high at an idle slave");
      end
      if (read_idle_edges >= 2 && axi_arready !== 1'b1 && !(read_current != null)) begin
        fail("ARREADY low at an idle slave");
      end
    endtask

    // Drops accesses that a reset cut off, and keeps the ones not yet begun
    task automatic axi_abort();
      if (write_current != null && (address_sent || data_sent)) begin
        write_current.dropped = 1'b1;
        write_current.done    = 1'b1;
        write_current         = null;
        axi_awvalid           = 1'b0;
        axi_wvalid            = 1'b0;
      end
      if (read_current != null && read_sent) begin
        read_current.dropped = 1'b1;
        read_current.done    = 1'b1;
        read_current         = null;
      end
      fire_aw            = 1'b0;
      fire_w             = 1'b0;
      fire_b             = 1'b0;
      fire_ar            = 1'b0;
      fire_r             = 1'b0;
      rvalid_waiting     = 1'b0;
      bvalid_waiting     = 1'b0;
      register_edge_next = 1'b0;
      write_idle_edges   = 0;
      read_idle_edges    = 0;
    endtask

    task automatic axi_wait(axi_access access, int limit = 3000);
      longint start;
      start = cycle;
      while (!access.done) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s of 0x%03h not completed within %0d cycles",
                         access.is_write ? "write" : "read", access.address, limit));
          return;
        end
      end
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_access access;
      access = make_access(1'b1, address, data, strobe);
      write_queue.push_back(access);
      axi_wait(access);
      if (!access.dropped) begin
        void'(model.write_register(address, data, strobe));
      end
    endtask

    task automatic axi_read_access(logic [11:0] address, output axi_access access);
      access = make_access(1'b0, address, 32'd0, 4'h0);
      read_queue.push_back(access);
      axi_wait(access);
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
      axi_access access;
      axi_read_access(address, access);
      data = access.read_data;
    endtask

    task automatic check_read(logic [11:0] address, logic [31:0] expected,
                              logic [31:0] care = 32'hFFFF_FFFF);
      logic [31:0] data;
      axi_read(address, data);
      if ((data & care) !== (expected & care)) begin
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h (bits 0x%08h)",
                       address, data, expected, care));
      end
    endtask

    // -----------------------------------------------------------------------
    // Sample ports
    // -----------------------------------------------------------------------

    task automatic port_step();
      logic ready [2];
      ready[0] = smp0_ready;
      ready[1] = smp1_ready;

      for (int p = 0; p < 2; p++) begin
        if (port_fire[p]) begin
          void'(port_queue[p].pop_front());
          port_fire[p] = 1'b0;
        end
      end

      // Port 0 goes first, so two samples on one edge reach the model in order
      for (int p = 0; p < 2; p++) begin
        sample_item item;
        item = (port_queue[p].size() > 0) ? port_queue[p][0] : null;
        if (ready[p] === 1'b1 && ready_rise_edge[p] == 0) begin
          ready_rise_edge[p] = cycle + 1;
        end
        if (port_checks_on && ready[p] === 1'bx) begin
          fail($sformatf("smp%0d_ready unknown", p));
        end
        if (port_checks_on && ports_closed_expected && ready[p] === 1'b1) begin
          fail($sformatf("smp%0d_ready high while the ports must be closed", p));
        end
        if (item != null && (item.at_edge == 0 || item.at_edge == cycle + 1)) begin
          port_valid[p]   = 1'b1;
          port_class[p]   = 4'(item.class_index);
          port_address[p] = item.address;
          if (ready[p] === 1'b1) begin
            port_fire[p]       = 1'b1;
            item.transfer_edge          = cycle + 1;
            item.position      = model.accept(item.class_index, item.address, cycle + 1);
            accepted[p]++;
            last_transfer_edge = cycle + 1;
          end
          else if (item.at_edge != 0) begin
            fail($sformatf("smp%0d not ready at the scheduled edge %0d", p, item.at_edge));
            item.at_edge = 0;
          end
        end
        else begin
          port_valid[p]   = 1'b0;
          port_class[p]   = 4'(random64());
          port_address[p] = 44'(random64());
          if (item != null && item.at_edge < cycle + 1) begin
            fail($sformatf("smp%0d sample missed its edge %0d", p, item.at_edge));
            item.at_edge = 0;
          end
        end
      end
    endtask

    function automatic void send(int port, int class_index, logic [43:0] address,
                                 longint at_edge = 0);
      sample_item item;
      item         = new(class_index, address);
      item.at_edge = at_edge;
      port_queue[port].push_back(item);
    endfunction

    function automatic bit ports_empty();
      return port_queue[0].size() == 0 && port_queue[1].size() == 0;
    endfunction

    // Waits until every queued sample is transferred and counted
    task automatic drain(int cycles = 64);
      longint start;
      start = cycle;
      while (!ports_empty()) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          fail("sample queues not drained");
          port_queue[0].delete();
          port_queue[1].delete();
        end
      end
      step(cycles);
    endtask

    // -----------------------------------------------------------------------
    // Monitors of way masks, axi_phase and the memory test pins
    // -----------------------------------------------------------------------

    // Accepts one change to the expected masks after an interval end
    task automatic check_allocation(longint flip_edge, int limit, output longint change_edge);
      logic [255:0] expected;
      expected    = pack_masks(model.masks);
      change_edge = 0;
      while (mask_seen !== expected && cycle < flip_edge + limit + 2) begin
        @(negedge clk);
      end
      if (mask_events.size() > 1) begin
        fail($sformatf("way masks changed %0d times after the interval end at %0d",
                       mask_events.size(), flip_edge));
      end
      foreach (mask_events[i]) begin
        change_edge = mask_events[i].at;
        if (mask_events[i].at < flip_edge) begin
          fail($sformatf("way masks changed at edge %0d before the interval end at %0d",
                         mask_events[i].at, flip_edge));
        end
        else if (mask_events[i].at > flip_edge + limit) begin
          fail($sformatf("allocation took %0d cycles, limit %0d",
                         mask_events[i].at - flip_edge, limit));
        end
      end
      if (mask_seen !== expected) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (mask_seen[16*c +: 16] !== expected[16*c +: 16]) begin
            fail($sformatf("way mask of class %0d is 0x%04h, expected 0x%04h", c,
                           mask_seen[16*c +: 16], expected[16*c +: 16]));
          end
        end
      end
      mask_events.delete();
    endtask

    task automatic allocation_done(int limit);
      longint change_edge;
      model.allocate();
      check_allocation(flip_low, limit, change_edge);
    endtask

    task automatic check_masks_kept();
      if (mask_events.size() > 0) begin
        fail($sformatf("way masks changed at edge %0d without an allocation",
                       mask_events[0].at));
      end
      if (mask_seen !== pack_masks(model.masks)) begin
        fail("way masks differ from the last allocation");
      end
      mask_events.delete();
    endtask

    task automatic check_mask_registers();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        check_read(ADDR_MASK + 12'(4 * c), {16'h0000, model.masks[c]});
      end
    endtask

    // -----------------------------------------------------------------------
    // Status, counts and interval ends
    // -----------------------------------------------------------------------

    task automatic read_status(output status_t status, output axi_access access);
      axi_read_access(ADDR_STATUS, access);
      status = status_t'(access.read_data);
      if (status.reserved !== 7'h00) begin
        fail($sformatf("STATUS reserved bits 0x%02h", status.reserved));
      end
      if (status.revision !== REVISION) begin
        fail($sformatf("STATUS REV %0d, expected %0d", status.revision, REVISION));
      end
      if (status.mask_ignored !== model.mask_ignored) begin
        fail($sformatf("STATUS.MASK_IGN %b, expected %b", status.mask_ignored, model.mask_ignored));
      end
    endtask

    task automatic check_status_quiet();
      status_t   status;
      axi_access access;
      read_status(status, access);
      if (status.seq !== 16'(model.seq) || status.region !== 1'(model.region) ||
          status.init_busy !== 1'b0 || status.bist_busy !== 1'b0 || status.alloc_busy !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h, expected SEQ %0d REGION %0d and no busy flag",
                       access.read_data, model.seq, model.region));
      end
    endtask

    function automatic longint flip_estimate();
      return interval_start + longint'(model.interval);
    endfunction

    // Polls STATUS until the interval ends and the allocator is idle again.
    // The model takes the interval end with the window in which it fell.
    task automatic wait_flip(int tolerance, bit apply = 1'b1, bit until_idle = 1'b1);
      status_t   status;
      axi_access access;
      longint    previous_address_edge;
      longint    start;
      bit        flipped;
      start                 = cycle;
      previous_address_edge = cycle;
      flipped               = 1'b0;
      alloc_busy_seen       = 1'b0;
      forever begin
        read_status(status, access);
        if (!flipped) begin
          if (status.seq === 16'(model.seq)) begin
            if (status.region !== 1'(model.region)) begin
              fail($sformatf("STATUS REGION %b with SEQ unchanged", status.region));
            end
            previous_address_edge = access.address_edge;
          end
          else begin
            flipped   = 1'b1;
            flip_low  = previous_address_edge - 4;
            flip_high = access.response_edge;
            if (status.seq !== 16'(model.seq + 1) || status.region !== 1'(1 - model.region)) begin
              fail($sformatf("STATUS 0x%08h after an interval end, expected SEQ %0d REGION %0d",
                             access.read_data, model.seq + 1, 1 - model.region));
            end
            if (tolerance > 0 &&
                (flip_high < flip_estimate() - tolerance || flip_low > flip_estimate() + tolerance)) begin
              fail($sformatf("interval ended between edges %0d and %0d, expected at %0d",
                             flip_low, flip_high, flip_estimate()));
            end
            interval_start = (flip_low + flip_high + 1) / 2;
            if (apply) begin
              model.flip(flip_low, flip_high);
            end
            if (!until_idle) begin
              break;
            end
          end
        end
        // The allocator may start a few cycles after the flip
        if (flipped) begin
          if (status.alloc_busy === 1'b1) begin
            alloc_busy_seen = 1'b1;
          end
          else if (alloc_busy_seen || access.address_edge > flip_high + 16) begin
            alloc_idle_edge = access.address_edge;
            break;
          end
        end
        if (cycle - start > 200000) begin
          fail("no interval end seen");
          break;
        end
      end
    endtask

    task automatic read_count(int region, int class_index, int position, output int unsigned value);
      axi_access access;
      axi_read_access(count_address(region, class_index, position), access);
      value = access.read_data;
      if (access.done && !access.dropped && access.valid_edge - access.address_edge > 48) begin
        fail($sformatf("count read of 0x%03h took %0d cycles", access.address,
                       access.valid_edge - access.address_edge));
      end
    endtask

    // Compares the counts of a drained block with the model
    task automatic sweep_counts(int region, logic [15:0] classes);
      int unsigned value;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (classes[c]) begin
          for (int p = 0; p < NUM_POSITIONS; p++) begin
            read_count(region, c, p, value);
            if (value !== model.expected_count(region, c, p)) begin
              fail($sformatf("count region %0d class %0d position %0d is %0d, expected %0d",
                             region, c, p, value, model.expected_count(region, c, p)));
            end
          end
        end
      end
    endtask

    // Compares the counts of a drained block with the model, reading the
    // banks in turn. Keeps the longest read and the edges at which each bank
    // answered.
    task automatic sweep_banks_in_turn(int region);
      int unsigned value;
      axi_access   access;
      turn_longest = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        turn_edges[b].delete();
      end
      for (int p = 0; p < NUM_POSITIONS; p++) begin
        for (int k = 0; k < NUM_CLASSES; k++) begin
          int c;
          c = 4 * (k % NUM_BANKS) + k / NUM_BANKS;
          axi_read_access(count_address(region, c, p), access);
          value = access.read_data;
          if (value !== model.expected_count(region, c, p)) begin
            fail($sformatf("count region %0d class %0d position %0d is %0d, expected %0d",
                           region, c, p, value, model.expected_count(region, c, p)));
          end
          if (access.valid_edge - access.address_edge > turn_longest) begin
            turn_longest = int'(access.valid_edge - access.address_edge);
          end
          turn_edges[c / 4].push_back(access.valid_edge);
        end
      end
    endtask

    // A bank without increments gives a firmware read the next free cycle
    // after at most one allocator read, so a count read during an
    // allocation is at most one register cycle slower than in an idle
    // block.
    task automatic check_reads_beside_allocation(longint change_edge);
      int during [NUM_BANKS];
      for (int b = 0; b < NUM_BANKS; b++) begin
        during[b] = 0;
        foreach (turn_edges[b][i]) begin
          if (turn_edges[b][i] < change_edge) begin
            during[b]++;
          end
        end
        if (during[b] < 4) begin
          fail($sformatf("bench: %0d count reads of bank %0d during the allocation, 4 wanted",
                         during[b], b));
        end
      end
      note($sformatf("count reads during the allocation: %0d, %0d, %0d and %0d by bank, %s",
                     during[0], during[1], during[2], during[3],
                     $sformatf("longest %0d cycles, %0d when idle", turn_longest, idle_turn_longest)));
      if (idle_turn_longest == 0) begin
        fail("bench: no count read timed in an idle block");
      end
      else if (turn_longest > idle_turn_longest + 2) begin
        fail($sformatf("count read took %0d cycles during an allocation, %0d in an idle block",
                       turn_longest, idle_turn_longest));
      end
    endtask

    // Writes counts near 2^24 into the counter macros and gives the model
    // the same counts. A word whose valid flag is clear reads as zero, so
    // only words with an increment since the flip are written.
    task automatic load_huge_counts();
      fakeregfile_128x64_backdoor::request_t request;
      int     loaded;
      longint start;
      loaded = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int w = 0; w < NUM_WAYS / 2; w++) begin
          if (model.counts[model.region][c][2*w] + model.counts[model.region][c][2*w+1] == 0) begin
            continue;
          end
          for (int h = 0; h < 2; h++) begin
            model.counts[model.region][c][2*w+h] =
              HUGE_LEVEL - HUGE_SPREAD / 2 + random_below(HUGE_SPREAD);
          end
          request.text    = $sformatf("g_bank[%0d].u_bank.u_count.u_macro", c / 4);
          request.address = 64 * model.region + 16 * (c % 4) + w;
          request.data    = {32'(model.counts[model.region][c][2*w+1]),
                             32'(model.counts[model.region][c][2*w])};
          fakeregfile_128x64_backdoor::requests.push_back(request);
          loaded++;
        end
      end
      if (loaded < NUM_CLASSES * NUM_WAYS / 2) begin
        fail($sformatf("bench: %0d count words loaded, %0d wanted", loaded, NUM_CLASSES * NUM_WAYS / 2));
      end
      start = cycle;
      while (fakeregfile_128x64_backdoor::requests.size() > 0) begin
        @(negedge clk);
        if (cycle - start > 4) begin
          fail($sformatf("backdoor write for %s taken by no counter macro model",
                         fakeregfile_128x64_backdoor::requests[0].text));
          fakeregfile_128x64_backdoor::requests.delete();
        end
      end
    endtask

    // Reads the old region of every class still in question and splits its
    // samples at the interval end
    task automatic resolve_flip();
      int unsigned observed [NUM_POSITIONS];
      string       message;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (model.unresolved[c]) begin
          for (int p = 0; p < NUM_POSITIONS; p++) begin
            read_count(1 - model.region, c, p, observed[p]);
          end
          message = model.resolve(c, observed);
          if (message != "") begin
            fail(message);
            model.unresolved[c] = 1'b0;
          end
        end
      end
    endtask

    // Interval end with the ports idle: checks STATUS, the allocation and
    // ALLOC_BUSY against the change of the masks
    task automatic quiet_flip(int tolerance = 16, int alloc_limit = 700);
      longint change_edge;
      wait_flip(tolerance);
      resolve_flip();
      model.allocate();
      check_allocation(flip_low, alloc_limit, change_edge);
      if (change_edge > alloc_idle_edge + 6) begin
        fail($sformatf("STATUS.ALLOC_BUSY low at edge %0d, masks changed at %0d",
                       alloc_idle_edge, change_edge));
      end
      if (change_edge > flip_high + 8 && !alloc_busy_seen) begin
        fail("STATUS.ALLOC_BUSY never seen during an allocation");
      end
    endtask

    // Drains the ports and binds the samples, or handles an interval end that
    // fell while draining
    task automatic settle();
      status_t   status;
      axi_access access;
      drain();
      read_status(status, access);
      if (status.seq === 16'(model.seq)) begin
        model.bind_pending();
      end
      else begin
        note("interval ended while draining");
        flip_low       = cycle - 400;
        flip_high      = access.response_edge;
        interval_start = flip_high;
        model.flip(flip_low, flip_high);
        resolve_flip();
        allocation_done(4000);
      end
    endtask

    task automatic set_interval(logic [31:0] value);
      axi_write(ADDR_INTERVAL, value);
    endtask

    task automatic set_class_enable(logic [15:0] value);
      axi_write(ADDR_CLASS_EN, {16'h0000, value});
    endtask

    // -----------------------------------------------------------------------
    // Traffic
    // -----------------------------------------------------------------------

    function automatic int random_class(logic [15:0] classes);
      int c;
      c = random_below(NUM_CLASSES);
      while (!classes[c]) begin
        c = (c + 1) % NUM_CLASSES;
      end
      return c;
    endfunction

    function automatic logic [43:0] random_address();
      logic [11:0] tag;
      tag = 12'(random_below(tag_pool));
      if (random_below(50) == 0) begin
        tag = 12'(random64());
      end
      return make_address(6'(random_below(set_pool)), tag, random64());
    endfunction

    // Random classes and addresses, at most two samples queued per port
    task automatic random_traffic(longint until_edge);
      traffic_stop = 1'b0;
      while (cycle < until_edge && !traffic_stop) begin
        for (int p = 0; p < 2; p++) begin
          if (port_queue[p].size() < 2 && random_below(100) < traffic_percent) begin
            send(p, random_class(traffic_classes), random_address());
          end
        end
        @(negedge clk);
      end
    endtask

    // Each port sends the classes in successive random permutations
    task automatic permutation_traffic(longint until_edge);
      int order [2][NUM_CLASSES];
      int next  [2];
      for (int p = 0; p < 2; p++) begin
        next[p] = NUM_CLASSES;
      end
      traffic_stop = 1'b0;
      while (cycle < until_edge && !traffic_stop) begin
        for (int p = 0; p < 2; p++) begin
          while (port_queue[p].size() < 3) begin
            if (next[p] == NUM_CLASSES) begin
              for (int c = 0; c < NUM_CLASSES; c++) begin
                order[p][c] = c;
              end
              for (int c = NUM_CLASSES - 1; c > 0; c--) begin
                int j;
                int swap;
                j           = random_below(c + 1);
                swap        = order[p][c];
                order[p][c] = order[p][j];
                order[p][j] = swap;
              end
              next[p] = 0;
            end
            send(p, order[p][next[p]], random_address());
            next[p]++;
          end
        end
        @(negedge clk);
      end
    endtask

    // One class on each port, every cycle
    task automatic stream_traffic(int class0, int class1, longint until_edge);
      traffic_stop = 1'b0;
      while (cycle < until_edge && !traffic_stop) begin
        if (class0 >= 0 && port_queue[0].size() < 3) begin
          send(0, class0, random_address());
        end
        if (class1 >= 0 && port_queue[1].size() < 3) begin
          send(1, class1, random_address());
        end
        @(negedge clk);
      end
    endtask

    // Hit curves made to order. Each class stays on one port, so the
    // generator copy of the shadow tags sees the samples in the same order.
    task automatic curve_traffic(int unsigned hits [NUM_CLASSES][NUM_WAYS]);
      int          plan [NUM_CLASSES][$];
      logic [5:0]  set  [NUM_CLASSES];
      int          turn [2];
      generator.copy_tags(model);

      for (int c = 0; c < NUM_CLASSES; c++) begin
        int total;
        int fill;
        set[c] = 6'(random_below(NUM_SETS));
        total  = 0;
        for (int p = 0; p < NUM_WAYS; p++) begin
          total += hits[c][p];
        end
        if (total == 0) begin
          continue;
        end
        fill = NUM_WAYS - generator.filled_ways(c, set[c]);
        for (int f = 0; f < fill; f++) begin
          plan[c].push_back(MISS_POSITION);
        end
        for (int p = 0; p < NUM_WAYS; p++) begin
          for (int k = 0; k < hits[c][p]; k++) begin
            plan[c].push_back(p);
          end
        end

        // Shuffle of the hits after the filling misses
        for (int i = plan[c].size() - 1; i > fill; i--) begin
          int j;
          int swap;
          j           = fill + random_below(i - fill + 1);
          swap        = plan[c][i];
          plan[c][i]  = plan[c][j];
          plan[c][j]  = swap;
        end
      end

      turn[0] = 0;
      turn[1] = 1;
      forever begin
        bit busy;
        busy = 1'b0;
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (plan[c].size() > 0) begin
            busy = 1'b1;
          end
        end
        if (!busy) begin
          break;
        end
        for (int p = 0; p < 2; p++) begin
          if (port_queue[p].size() < 2) begin
            for (int k = 0; k < NUM_CLASSES / 2; k++) begin
              int c;
              c       = (turn[p] + 2 * k) % NUM_CLASSES;
              if (plan[c].size() > 0) begin
                logic [43:0] address;
                address = generator.address_at(c, set[c], plan[c].pop_front(), random64());
                void'(generator.access(c, address));
                send(p, c, address);
                turn[p] = (c + 2) % NUM_CLASSES;
                break;
              end
            end
          end
        end
        @(negedge clk);
      end
    endtask

    // Random hit curves, a third of the points zero unless a floor is given
    function automatic void random_curves(output int unsigned hits [NUM_CLASSES][NUM_WAYS],
                                          input int scale, int floor = 0);
      for (int entry = 0; entry < NUM_CLASSES * NUM_WAYS; entry++) begin
        if (floor > 0) begin
          hits[entry / NUM_WAYS][entry % NUM_WAYS] = floor + random_below(scale);
        end
        else begin
          hits[entry / NUM_WAYS][entry % NUM_WAYS] = (random_below(3) == 0) ? 0 : random_below(scale);
        end
      end
    endfunction

    // Four classes from first_class on, with hits at positions 0 to 3 near
    // one level, and the others silent
    function automatic void close_curves(output int unsigned hits [NUM_CLASSES][NUM_WAYS],
                                         input int first_class, int level, int spread);
      for (int entry = 0; entry < NUM_CLASSES * NUM_WAYS; entry++) begin
        hits[entry / NUM_WAYS][entry % NUM_WAYS] = 0;
        if (entry / NUM_WAYS >= first_class && entry / NUM_WAYS < first_class + 4 &&
            entry % NUM_WAYS < 4) begin
          hits[entry / NUM_WAYS][entry % NUM_WAYS] = level + random_below(spread);
        end
      end
    endfunction

    // Large gains on the four classes from first_class on, drawn in pairs
    // that differ by one hit, so that their cross products differ in the low
    // bits only
    function automatic void large_curves(output int unsigned hits [NUM_CLASSES][NUM_WAYS],
                                         input int first_class, int level);
      for (int entry = 0; entry < NUM_CLASSES * NUM_WAYS; entry++) begin
        hits[entry / NUM_WAYS][entry % NUM_WAYS] = 0;
      end
      for (int pair = 0; pair < 2; pair++) begin
        int first;
        int moved;
        first = first_class + 2 * pair;
        for (int p = 0; p < NUM_WAYS - 1; p++) begin
          hits[first][p] = (random_below(4) == 0) ? 0 : level / 2 + random_below(level / 2);
        end
        hits[first + 1] = hits[first];
        moved = random_below(NUM_WAYS - 1);
        if (random_below(2) == 0 || hits[first][moved] == 0) begin
          hits[first + 1][moved]++;
        end
        else begin
          hits[first + 1][moved]--;
        end
      end
    endfunction

    function automatic void single_curve(output int unsigned hits [NUM_CLASSES][NUM_WAYS],
                                         input int class_index, int unsigned value);
      for (int entry = 0; entry < NUM_CLASSES * NUM_WAYS; entry++) begin
        hits[entry / NUM_WAYS][entry % NUM_WAYS] = (entry / NUM_WAYS == class_index) ? value : 0;
      end
    endfunction

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    // The mask monitor can keep running, with its events, across a reset
    task automatic monitors_on(bit keep_mask_events = 1'b0);
      if (!keep_mask_events) begin
        mask_seen = way_mask;
        mask_events.delete();
      end
      mask_monitor_on = 1'b1;
      phase_check_on  = 1'b1;
      axi_checks_on   = 1'b1;
      port_checks_on  = 1'b1;
      write_idle_edges = 0;
      read_idle_edges  = 0;
    endtask

    task automatic monitors_off();
      mask_monitor_on = 1'b0;
      phase_check_on  = 1'b0;
      axi_checks_on   = 1'b0;
      port_checks_on  = 1'b0;
      bist_check_on   = 1'b0;
    endtask

    task automatic wait_ports_open(int limit);
      longint start;
      start = cycle;
      while (!(smp0_ready === 1'b1 && smp1_ready === 1'b1)) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail("sample ports not ready after reset");
          return;
        end
      end
      ports_open_edge = cycle + 1;
    endtask

    task automatic wait_phase_running(int limit);
      longint start;
      start = cycle;
      @(negedge clk);
      while (axi_phase !== 1'b1) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail("axi_phase not running");
          return;
        end
      end
    endtask

    // The edge count runs from the release, which falls between two edges,
    // to the edge that sets the ready output.
    function automatic void check_ready_delay(longint release_edge);
      for (int p = 0; p < 2; p++) begin
        longint edges;
        edges = ready_rise_edge[p] - 1 - release_edge;
        note($sformatf("smp%0d_ready rose %0d core edges after the core reset release", p, edges));
        if (ready_rise_edge[p] == 0 || edges != READY_AFTER_RELEASE) begin
          fail($sformatf("smp%0d_ready rose %0d core edges after the core reset release, expected %0d",
                         p, edges, READY_AFTER_RELEASE));
        end
      end
    endfunction

    task automatic start_up();
      longint release_edge;
      test_mode  = 1'b0;
      scan_en    = 1'b0;
      scan_in    = 8'h00;
      bist_start = 1'b0;
      core_rst_n = 1'b0;
      reg_rst_n  = 1'b0;
      repeat (12) @(posedge clk);
      #(period_ns * 0.3);
      core_rst_n     = 1'b1;
      reg_rst_n      = 1'b1;
      outputs_judged = 1'b1;
      release_edge   = cycle;
      ready_rise_edge[0] = 0;
      ready_rise_edge[1] = 0;
      wait_ports_open(400);
      check_ready_delay(release_edge);
      wait_phase_running(400);
      interval_start = ports_open_edge;
      monitors_on();
      if (way_mask !== {256{1'b1}}) begin
        fail("way_mask not all ones after reset");
      end
      bist_done_expected = 1'b0;
      bist_pass_expected = 1'b0;
      bist_check_on      = 1'b1;
      note($sformatf("sample ports ready at edge %0d", ports_open_edge));
    endtask

    // -----------------------------------------------------------------------
    // Memory test
    // -----------------------------------------------------------------------

    // Parses the fault plusarg, taking 8 engines of two classes each
    task automatic parse_fault();
      int engine;
      int local_class;
      int bank;
      fault_tags         = 16'h0000;
      fault_banks        = 4'h0;
      fault_free_classes = 16'hFFFF;
      if (!$value$plusargs("mem_fault=%s", fault_text)) begin
        fault_text = "";
        return;
      end
      if ($sscanf(fault_text, "g_engine[%d].u_engine.g_tag[%d]", engine, local_class) == 2) begin
        fault_tags[2 * engine + local_class]         = 1'b1;
        fault_free_classes[2 * engine + local_class] = 1'b0;
      end
      else if ($sscanf(fault_text, "g_bank[%d]", bank) == 1) begin
        fault_banks[bank]                 = 1'b1;
        fault_free_classes[4 * bank +: 4] = 4'h0;
      end
      else if (fault_text == "u_count.u_macro") begin
        fault_banks        = 4'hF;
        fault_free_classes = 16'h0000;
      end
      else begin
        fail($sformatf("fault text %s names no macro", fault_text));
      end
    endtask

    // Waits for bist_done after a request. The ports must be closed from
    // closed_after cycles on, and queued samples are dropped so that nothing
    // is transferred between the end of the test and the model's update.
    task automatic wait_bist_done(int closed_after = 8, int limit = 20000);
      longint start;
      start = cycle;
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() > (port_fire[p] ? 1 : 0)) begin
          void'(port_queue[p].pop_back());
        end
      end
      while (bist_done !== 1'b1) begin
        @(negedge clk);
        if (cycle - start >= closed_after) begin
          ports_closed_expected = 1'b1;
        end
        if (cycle - start > limit) begin
          fail("memory test did not finish");
          break;
        end
      end
      ports_closed_expected = 1'b0;
      bist_done_edge        = cycle;
    endtask

    task automatic request_bist_pin();
      @(negedge clk);
      bist_start        = 1'b1;
      bist_request_edge = cycle + 1;
      bist_check_on     = 1'b0;
      step(4);
      bist_start = 1'b0;
    endtask

    task automatic request_bist_ctrl(logic [31:0] data = 32'h1);
      axi_access write;
      bist_check_on = 1'b0;
      write         = make_access(1'b1, ADDR_CTRL, data, 4'h1);
      write_queue.push_back(write);
      axi_wait(write);
      void'(model.write_register(ADDR_CTRL, data, 4'h1));
      bist_request_edge = write.data_edge;
    endtask

    // A count read made while a memory test runs
    task automatic held_count_read(int class_index, output axi_access held, input int region = -1);
      if (region < 0) begin
        region = model.region;
      end
      if (model.expected_count(region, class_index, MISS_POSITION) == 0) begin
        fail($sformatf("bench left the count of class %0d at zero before the memory test",
                       class_index));
      end
      held = make_access(1'b0, count_address(region, class_index, MISS_POSITION), 0, 0);
      read_queue.push_back(held);
    endtask

    task automatic check_held_read(axi_access held);
      axi_wait(held);
      if (held.read_data !== 32'd0) begin
        fail($sformatf("count read 0x%03h during the memory test returned %0d", held.address,
                       held.read_data));
      end
      if (held.valid_edge < bist_done_edge - 4) begin
        fail($sformatf("count read 0x%03h during the memory test completed before its end",
                       held.address));
      end
    endtask

    // Checks the results once bist_done has risen
    task automatic finish_bist(bit quiet = 1'b1);
      bit passed;
      passed = (fault_tags == 16'h0000 && fault_banks == 4'h0);
      model.memory_test(fault_tags, fault_banks);
      bist_done_expected = 1'b1;
      bist_pass_expected = passed;
      step(2);
      if (bist_done !== 1'b1 || bist_pass !== passed) begin
        fail($sformatf("after the memory test bist_done %b bist_pass %b, expected 1 %b",
                       bist_done, bist_pass, passed));
      end
      bist_check_on = 1'b1;
      check_read(ADDR_BIST_STAT, model.bist_status(1'b0));
      if (quiet) begin
        check_status_quiet();
      end
    endtask

    function automatic void stop_traffic_now();
      traffic_stop = 1'b1;
    endfunction

    task automatic stop_traffic();
      traffic_stop = 1'b1;
      step(2);
    endtask

    // -----------------------------------------------------------------------
    // Runs
    // -----------------------------------------------------------------------

    // Ordinary traffic, count sweeps and allocations after interval ends
    task automatic run_traffic();
      int unsigned hits [NUM_CLASSES][NUM_WAYS];
      logic [15:0] enabled;
      longint      sweep_start;
      longint      change_edge;

      start_up();
      set_interval(12288);
      check_read(ADDR_INTERVAL, 12288);

      // Random traffic on every class
      traffic_classes = 16'hFFFF;
      traffic_percent = 70;
      random_traffic(interval_start + 4000);
      settle();
      sweep_counts(model.region, 16'hFFFF);
      sweep_counts(1 - model.region, 16'h00FF);
      traffic_percent = 100;
      random_traffic(flip_estimate() - 400);
      settle();
      quiet_flip();
      check_mask_registers();
      sweep_counts(1 - model.region, 16'hFFFF);

      // Disabled classes are taken at the ports and counted nowhere
      enabled = 16'h5A3C;
      set_class_enable(enabled);
      check_read(ADDR_CLASS_EN, {16'h0000, enabled});
      random_traffic(interval_start + 3500);
      settle();
      sweep_counts(model.region, 16'hFFFF);
      set_class_enable(16'hFFFF);
      random_traffic(flip_estimate() - 400);
      settle();
      quiet_flip();

      // Hit curves made to order, on the shortest interval
      set_interval(4096);
      random_curves(hits, 40);
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_mask_registers();

      // One class with hits at every position, the others silent
      single_curve(hits, 6, 12);
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_mask_registers();
      if (model.masks[6] !== 16'hFFFF || model.masks[5] !== 16'h8000) begin
        fail("single class case did not give 15 ways");
      end

      // No traffic: every way shared
      quiet_flip();

      // Equal curves and curves that pay off only after several ways
      single_curve(hits, 0, 0);
      for (int p = 0; p < 4; p++) begin
        hits[3][p] = 20;
        hits[9][p] = 20;
      end
      hits[12][5]  = 90;
      hits[14][0]  = 5;
      hits[14][1]  = 30;
      hits[1][0]   = 15;
      hits[1][2]   = 40;
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_mask_registers();

      random_curves(hits, 25);
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_mask_registers();
      set_interval(65536);
      sweep_counts(1 - model.region, 16'hFFFF);
      sweep_counts(model.region, 16'hFFFF);

      // Every position of every class counted in each region in turn, and
      // read back while the allocator runs. The curves fill no set that is
      // already full, so random tags add the misses.
      for (int round = 0; round < 2; round++) begin
        random_curves(hits, 3, 1);
        curve_traffic(hits);
        tag_pool = 4095;
        random_traffic(cycle + 200);
        tag_pool = 40;
        settle();
        sweep_banks_in_turn(model.region);
        idle_turn_longest = turn_longest;
        end_interval_now();
        wait_flip(24, 1'b1, 1'b0);
        set_interval(65536);
        sweep_start = cycle;
        sweep_banks_in_turn(1 - model.region);
        model.allocate();
        check_allocation(flip_low, 4000, change_edge);
        if (change_edge != 0 && change_edge < sweep_start) begin
          fail("bench: allocation ended before the count sweep began");
        end
        check_reads_beside_allocation(change_edge);
        check_mask_registers();
      end

      // Large and close gains on the classes of bank 2, where the cross
      // products differ in their low bits only
      for (int round = 0; round < 2; round++) begin
        close_curves(hits, 8, (round == 0) ? 300 : 900, (round == 0) ? 8 : 64);
        curve_traffic(hits);
        settle();
        end_interval_now();
        wait_flip(24);
        set_interval(65536);
        resolve_flip();
        allocation_done(700);
        check_mask_registers();
      end
      sweep_counts(1 - model.region, 16'h0F00);

      // Gains in the upper bits on the same classes, on an interval long
      // enough for the traffic
      for (int round = 0; round < LARGE_ROUNDS; round++) begin
        set_interval(32'h0100_0000);
        large_curves(hits, 8, LARGE_LEVEL);
        curve_traffic(hits);
        settle();
        end_interval_now();
        wait_flip(24);
        set_interval(65536);
        resolve_flip();
        allocation_done(700);
        check_mask_registers();
      end
      sweep_counts(1 - model.region, 16'h0F00);

      // Counts near 2^24 on every class, so the cross products of the
      // compare reach its upper carry groups, read back in turn while the
      // allocator runs
      for (int round = 0; round < HUGE_ROUNDS; round++) begin
        random_curves(hits, 3, 1);
        curve_traffic(hits);
        settle();
        load_huge_counts();
        sweep_banks_in_turn(model.region);
        idle_turn_longest = turn_longest;
        end_interval_now();
        wait_flip(24, 1'b1, 1'b0);
        set_interval(65536);
        sweep_banks_in_turn(1 - model.region);
        model.allocate();
        check_allocation(flip_low, 4000, change_edge);
        check_reads_beside_allocation(change_edge);
        check_mask_registers();
      end
    endtask

    // Writes the shortest interval, which ends a longer running one at once
    // and otherwise takes it to 4,096 cycles
    task automatic end_interval_now();
      axi_access write;
      write = make_access(1'b1, ADDR_INTERVAL, INTERVAL_MINIMUM, 4'hF);
      write_queue.push_back(write);
      axi_wait(write);
      void'(model.write_register(ADDR_INTERVAL, INTERVAL_MINIMUM, 4'hF));
      if (write.data_edge > interval_start + longint'(INTERVAL_MINIMUM)) begin
        interval_start = write.data_edge - longint'(INTERVAL_MINIMUM);
      end
    endtask

    // Sustained workload for throughput and power
    task automatic run_workload();
      longint      window_start;
      longint      accepted_start;
      real         rate;
      start_up();
      tag_pool = 24;
      fork
        permutation_traffic(64'h7FFF_FFFF_FFFF_FFFF);
      join_none
      step(200);
      window_start = cycle;
      accepted_start       = accepted[0] + accepted[1];
      while (cycle < window_start + 20000) begin
        @(negedge clk);
        if (!(port_valid[0] && port_valid[1])) begin
          fail("workload let a port go idle");
        end
      end
      rate = real'(accepted[0] + accepted[1] - accepted_start) / 20000.0;
      $display("FIGURE samples_per_cycle %0.4f", rate);
      stop_traffic();
      settle();
      sweep_counts(model.region, 16'hFFFF);
      sweep_counts(1 - model.region, 16'hFFFF);
      check_masks_kept();
    endtask

    // Each class alone at its peak
    task automatic run_single_class();
      longint accepted_start;
      real    rate;
      real    lowest;
      start_up();
      lowest = 2.0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        fork
          stream_traffic(c, c, 64'h7FFF_FFFF_FFFF_FFFF);
        join_none
        step(60);
        accepted_start = accepted[0] + accepted[1];
        step(600);
        rate = real'(accepted[0] + accepted[1] - accepted_start) / 600.0;
        stop_traffic();
        note($sformatf("class %0d alone: %0.4f samples per cycle", c, rate));
        if (rate < lowest) begin
          lowest = rate;
        end
      end
      $display("FIGURE single_class_samples_per_cycle %0.4f", lowest);
      settle();
      sweep_counts(model.region, 16'hFFFF);
    endtask

    // Offset sweep between a sample transfer and a count read
    task automatic run_latency();
      logic [43:0] address;
      int          worst;
      int          earliest [2];
      int unsigned count_start;
      int unsigned value;
      axi_access   access;
      longint      read_edge;
      int          region;
      start_up();
      worst  = 0;
      region = model.region;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        address = make_address(6'(c * 3), 12'(100 + c), random64());
        send(c % 2, c, address);
        drain(30);
        earliest[0] = 99;
        earliest[1] = 99;
        for (int offset = 1; offset <= 9; offset++) begin
          count_start    = model.expected_count(region, c, 0);
          read_edge = cycle + 14;
          if ((read_edge % 2) != (register_edges_parity())) begin
            read_edge++;
          end
          send((c + offset) % 2, c, address, read_edge - offset);
          access         = make_access(1'b0, count_address(region, c, 0), 32'd0, 4'h0);
          access.at_edge = read_edge;
          read_queue.push_back(access);
          axi_wait(access);
          value = access.read_data;
          if (value == count_start + 1) begin
            if (offset < earliest[offset % 2]) begin
              earliest[offset % 2] = offset;
            end
            // At offset 2 the increment can take the bank read port in the
            // cycle the firmware read wants, which then sees the new count.
            if (offset <= 1) begin
              fail($sformatf("class %0d: sample %0d cycles before the read already counted",
                             c, offset));
            end
          end
          else if (value == count_start) begin
            if (offset >= 4) begin
              fail($sformatf("class %0d: sample %0d cycles before the read not counted",
                             c, offset));
            end
            if (earliest[offset % 2] < offset) begin
              fail($sformatf("class %0d: count seen at offset %0d but not at %0d", c,
                             earliest[offset % 2], offset));
            end
          end
          else begin
            fail($sformatf("class %0d: count read 0x%03h gave %0d, expected %0d or %0d", c, access.address, value,
                           count_start, count_start + 1));
          end
          drain(30);
        end
        for (int parity = 0; parity < 2; parity++) begin
          if (earliest[parity] + 2 > worst) begin
            worst = earliest[parity] + 2;
          end
        end
      end
      $display("FIGURE sample_to_count_cycles %0d", worst);
      settle();
      sweep_counts(region, 16'hFFFF);
    endtask

    function automatic int register_edges_parity();
      // The next register edge follows a cycle with axi_phase high
      return (axi_phase === 1'b1) ? int'((cycle + 1) % 2) : int'(cycle % 2);
    endfunction

    // Bank 0 at full load with firmware sweeps and interval ends
    task automatic run_bank_load();
      int unsigned crossing [4][NUM_POSITIONS];
      status_t     status;
      status_t     status_after;
      axi_access   access;
      axi_access   access_after;
      axi_access   read;
      int          crossing_region;
      int          tolerance;
      int          base;
      start_up();
      set_interval(4096);
      tag_pool  = 20;
      set_pool  = 8;
      quiet_flip();
      tolerance = 40;

      // Each interval loads the next bank, so every bank sees an
      // allocation at full load
      for (int interval = 0; interval < 5; interval++) begin
        base = 4 * (interval % NUM_BANKS);
        if (interval > 0) begin
          stop_traffic();
        end

        // Bank 3 gets two tags in one set per class, so most increments hit
        // the word of positions 0 and 1 and firmware reads meet them there
        tag_pool = (base == 12) ? 2 : 20;
        set_pool = (base == 12) ? 1 : 8;
        fork
          stream_traffic(base, base + 2, 64'h7FFF_FFFF_FFFF_FFFF);
        join_none

        // Sweeps of the current region, bounded by the samples sent
        while (cycle < flip_estimate() - 900) begin
          read_status(status, access);
          if (status.seq !== 16'(model.seq)) begin
            fail("interval ended before its time");
          end
          // Count reads under load are slow, so the sweep stops in time
          // for the interval end
          for (int c = base; c < base + 4; c++) begin
            for (int p = 0; p < NUM_POSITIONS; p++) begin
              if (cycle < flip_estimate() - 900) begin
                axi_read_access(count_address(model.region, c, p), read);
                check_count_bounds(read, model.region, c, p);
              end
            end
          end
        end

        if (interval == 2) begin
          // One sweep across the interval end, caught by SEQ
          while (cycle < flip_estimate() - 200) begin
            step(1);
          end
          crossing_region = model.region;
          read_status(status, access);
          for (int c = 0; c < 4; c++) begin
            for (int p = 0; p < NUM_POSITIONS; p++) begin
              read_count(crossing_region, base + c, p, crossing[c][p]);
            end
          end
          read_status(status_after, access_after);
          if (status_after.seq !== 16'(model.seq + 1) ||
              status_after.region !== 1'(1 - model.region)) begin
            fail($sformatf("sweep across an interval end: SEQ %0d before and %0d after",
                           status.seq, status_after.seq));
            wait_flip(0);
          end
          else begin
            flip_low       = access.address_edge - 4;
            flip_high      = access_after.response_edge;
            interval_start = (flip_low + flip_high) / 2;
            model.flip(flip_low, flip_high);
          end
          tolerance = int'(flip_high - flip_low) + 40;
        end
        else begin
          // The loaded bank's old region is read back while the allocator
          // runs
          wait_flip(tolerance, 1'b1, 1'b0);
          tolerance = 40;
        end
        resolve_flip();
        allocation_done(4000);

        if (interval == 2) begin
          for (int c = 0; c < 4; c++) begin
            for (int p = 0; p < NUM_POSITIONS; p++) begin
              if (crossing[c][p] > model.counts[crossing_region][base + c][p]) begin
                fail($sformatf("count class %0d position %0d read %0d across the interval end, final %0d",
                               base + c, p, crossing[c][p],
                               model.counts[crossing_region][base + c][p]));
              end
            end
          end
        end
      end

      set_interval(65536);
      stop_traffic();
      settle();
      sweep_counts(0, 16'hFFFF);
      sweep_counts(1, 16'hFFFF);
    endtask

    task automatic check_count_bounds(axi_access read, int region, int class_index, int position);
      longint lower;
      longint upper;
      if (!model.all_resolved() || region != model.region) begin
        return;
      end
      lower = model.counts[region][class_index][position] +
              model.pending_count(class_index, position, read.address_edge - model.latency_limit);
      upper = model.counts[region][class_index][position] +
              model.pending_count(class_index, position, read.response_edge);
      if (read.read_data < lower || read.read_data > upper) begin
        fail($sformatf("count region %0d class %0d position %0d read %0d, expected %0d to %0d",
                       region, class_index, position, read.read_data, lower, upper));
      end
      if (read.valid_edge - read.address_edge > 48) begin
        fail($sformatf("count read took %0d cycles", read.valid_edge - read.address_edge));
      end
    endtask

    // Increments to one count on both sides of interval ends
    task automatic flip_traffic(longint until_edge, logic [43:0] first, logic [43:0] second);
      traffic_stop = 1'b0;
      while (cycle < until_edge && !traffic_stop) begin
        if (port_queue[0].size() < 2) begin
          send(0, 5, (random_below(4) == 0) ? second : first);
        end
        if (port_queue[1].size() < 2) begin
          send(1, (random_below(2) == 0) ? 6 : 4, random_address());
        end
        @(negedge clk);
      end
    endtask

    task automatic run_flip();
      logic [43:0] first;
      logic [43:0] second;
      longint      stop_edge;
      start_up();
      set_interval(4096);
      quiet_flip();
      first  = make_address(6'd9, 12'd300, random64());
      second = make_address(6'd9, 12'd301, random64());

      for (int round = 0; round < 4; round++) begin
        // An odd interval moves the flip to the other cycle parity
        if (round == 2) begin
          set_interval(4097);
        end
        while (cycle < flip_estimate() - 1200 - round) begin
          step(1);
        end
        stop_edge = flip_estimate() + 150;
        fork
          flip_traffic(stop_edge, first, second);
        join_none
        while (cycle < stop_edge - 300) begin
          step(1);
        end
        wait_flip(40);
        resolve_flip();
        allocation_done(4000);
        while (cycle < stop_edge + 2) begin
          step(1);
        end
        settle();
        sweep_counts(model.region, 16'h00F0);
        sweep_counts(1 - model.region, 16'h00F0);
      end
    endtask

    // Core reset alone, in mid-traffic
    task automatic run_core_reset();
      sample_item  held_sample [2];
      int unsigned hits [NUM_CLASSES][NUM_WAYS];
      axi_access   pending_read;
      axi_access   pending_write;
      axi_access   held_read;
      axi_access   held_write;
      longint      assert_edge;
      longint      release_edge;
      longint      transfers;
      status_t     status;
      axi_access   access;
      bit          init_seen;
      start_up();
      set_interval(4096);
      random_curves(hits, 30);
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_mask_registers();
      request_bist_ctrl();
      wait_bist_done();
      finish_bist();
      set_class_enable(16'hBFFF);
      set_interval(5000);

      // Traffic and accesses in flight
      traffic_classes = 16'hFFFF;
      traffic_percent = 100;
      fork
        random_traffic(64'h7FFF_FFFF_FFFF_FFFF);
      join_none
      step(150);
      pending_read               = make_access(1'b0, count_address(model.region, 2, MISS_POSITION), 0, 0);
      pending_write              = make_access(1'b1, ADDR_CLASS_EN, 32'h0000_BFFF, 4'hF);
      pending_write.data_delay   = 40;
      response_ready_percent     = 0;
      read_queue.push_back(pending_read);
      write_queue.push_back(pending_write);
      while (!(read_sent && address_sent)) begin
        step(1);
      end
      step(3);

      between_edges();
      core_rst_n  = 1'b0;
      assert_edge = cycle;
      traffic_stop = 1'b1;
      monitors_off();
      note("core reset asserted");

      // Nothing is accepted while in reset
      transfers = accepted[0] + accepted[1];
      for (int k = 0; k < 40; k++) begin
        @(negedge clk);
        if (cycle >= assert_edge + 1 && (smp0_ready !== 1'b0 || smp1_ready !== 1'b0)) begin
          fail("sample ready high during core reset");
        end
        if (cycle >= assert_edge + 8 &&
            (axi_phase !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 ||
             axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
          fail("AXI4-Lite handshake output or axi_phase high during core reset");
        end
        if (cycle >= assert_edge + 8 && way_mask !== {256{1'b1}}) begin
          fail("way_mask not all ones during core reset");
        end
        if (cycle >= assert_edge + 8 && (bist_done !== 1'b0 || bist_pass !== 1'b0)) begin
          fail("bist_done or bist_pass high during core reset");
        end
        if (k == 12) begin
          axi_abort();
          response_ready_percent = 100;
          model.core_reset();
          held_read  = make_access(1'b0, ADDR_STATUS, 0, 0);
          held_write = make_access(1'b1, ADDR_INTERVAL, 32'd12288, 4'hF);
          read_queue.push_back(held_read);
          write_queue.push_back(held_write);
          arready_rise_edge = 0;
          awready_rise_edge = 0;
          if (port_queue[0].size() == 0) begin
            send(0, 3, random_address());
          end
          if (port_queue[1].size() == 0) begin
            send(1, 14, random_address());
          end
          for (int p = 0; p < 2; p++) begin
            held_sample[p]     = port_queue[p][0];
            ready_rise_edge[p] = 0;
          end
        end
      end
      if (accepted[0] + accepted[1] > transfers + 2) begin
        fail("samples transferred during core reset");
      end
      if (!pending_read.dropped || !pending_write.dropped) begin
        fail("access in flight at the core reset completed");
      end

      // Release with valid held on every port
      between_edges();
      core_rst_n   = 1'b1;
      release_edge = cycle;
      note("core reset released");
      axi_wait(held_read, 400);
      axi_wait(held_write, 400);
      if (held_read.address_edge != arready_rise_edge) begin
        fail($sformatf("held read taken at edge %0d, ARREADY rose for edge %0d",
                       held_read.address_edge, arready_rise_edge));
      end
      if (held_write.address_edge != awready_rise_edge) begin
        fail($sformatf("held write taken at edge %0d, AWREADY rose for edge %0d",
                       held_write.address_edge, awready_rise_edge));
      end
      status = status_t'(held_read.read_data);
      if (status.seq !== 16'd0 || status.region !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h after core reset", held_read.read_data));
      end
      void'(model.write_register(ADDR_INTERVAL, 32'd12288, 4'hF));
      init_seen = status.init_busy;
      while (smp0_ready !== 1'b1) begin
        read_status(status, access);
        if (status.init_busy === 1'b1) begin
          init_seen = 1'b1;
        end
        if (cycle - release_edge > 400) begin
          break;
        end
      end
      wait_ports_open(400);
      step(2);
      check_ready_delay(release_edge);
      for (int p = 0; p < 2; p++) begin
        if (held_sample[p].transfer_edge != ready_rise_edge[p]) begin
          fail($sformatf("held sample on smp%0d taken at edge %0d, ready rose for edge %0d",
                         p, held_sample[p].transfer_edge, ready_rise_edge[p]));
        end
      end
      if (!init_seen) begin
        fail("STATUS.INIT_BUSY never seen during the initialization sweep");
      end
      interval_start = ready_rise_edge[0];
      monitors_on();
      bist_done_expected = 1'b0;
      bist_pass_expected = 1'b0;
      bist_check_on      = 1'b1;

      // Defaults after reset
      check_read(ADDR_CTRL, 32'd0);
      check_read(ADDR_INTERVAL, 32'd12288);
      check_read(ADDR_CLASS_EN, CLASS_EN_DEFAULT);
      check_read(ADDR_BIST_STAT, 32'd0);
      check_status_quiet();
      check_mask_registers();
      if (way_mask !== {256{1'b1}}) begin
        fail("way_mask not all ones after core reset");
      end
      settle();
      sweep_counts(0, 16'hFFFF);
      sweep_counts(1, 16'hFFFF);

      // The timer restarts after the sweep
      random_traffic(flip_estimate() - 400);
      settle();
      quiet_flip();
      check_mask_registers();
    endtask

    // Register reset alone, in mid-traffic
    task automatic run_reg_reset();
      int          phase_parity;
      longint      third_edge;
      int unsigned hits [NUM_CLASSES][NUM_WAYS];
      axi_access   pending_read;
      axi_access   pending_write;
      axi_access   held_read;
      axi_access   held_write;
      longint      assert_edge;
      longint      release_edge;
      longint      transfers;
      status_t     status;
      axi_access   access;
      start_up();
      set_interval(8192);
      random_curves(hits, 30);
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_mask_registers();
      set_class_enable(16'h7FFF);

      // Traffic and accesses in flight
      traffic_classes = 16'h7FFF;
      traffic_percent = 100;
      fork
        random_traffic(64'h7FFF_FFFF_FFFF_FFFF);
      join_none
      step(300);
      pending_read             = make_access(1'b0, count_address(model.region, 2, MISS_POSITION), 0, 0);
      pending_write            = make_access(1'b1, ADDR_CLASS_EN, 32'h0000_7FFF, 4'hF);
      response_ready_percent   = 0;
      read_queue.push_back(pending_read);
      write_queue.push_back(pending_write);
      while (!(read_sent && address_sent && data_sent)) begin
        step(1);
      end
      step(8);

      phase_parity = register_edges_parity();
      between_edges();
      reg_rst_n   = 1'b0;
      assert_edge = cycle;
      axi_checks_on  = 1'b0;
      phase_check_on = 1'b0;
      note("register reset asserted");

      transfers = accepted[0] + accepted[1];
      for (int k = 0; k < 30; k++) begin
        @(negedge clk);
        if (cycle >= assert_edge + 3 &&
            (axi_phase !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 ||
             axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
          fail("AXI4-Lite handshake output or axi_phase high during register reset");
        end
        if (k == 10) begin
          axi_abort();
          response_ready_percent = 100;
          model.register_reset();
          held_read  = make_access(1'b0, ADDR_CLASS_EN, 0, 0);
          held_write = make_access(1'b1, ADDR_INTERVAL, 32'd8192, 4'hF);
          read_queue.push_back(held_read);
          write_queue.push_back(held_write);
          arready_rise_edge = 0;
          awready_rise_edge = 0;
        end
      end
      if (accepted[0] + accepted[1] < transfers + 20) begin
        fail("sample ports stalled during register reset");
      end
      if (!pending_read.dropped || !pending_write.dropped) begin
        fail("access in flight at the register reset completed");
      end

      // Release in the cycle before a register edge, the tighter case
      while (cycle % 2 != phase_parity) begin
        @(negedge clk);
      end
      between_edges();
      reg_rst_n    = 1'b1;
      release_edge = cycle;
      note("register reset released");
      // Outputs stay low up to the third register edge after the release
      third_edge = release_edge + 1;
      if (third_edge % 2 != phase_parity) begin
        third_edge++;
      end
      third_edge += 4;
      while (cycle < third_edge - 1) begin
        @(negedge clk);
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_phase !== 1'b0) begin
          fail($sformatf("AXI4-Lite ready %b%b%b axi_phase %b after edge %0d, before the third register edge %0d after release",
                         axi_awready, axi_wready, axi_arready, axi_phase, cycle, third_edge));
          break;
        end
      end
      axi_wait(held_read, 200);
      axi_wait(held_write, 200);
      if (held_read.address_edge != arready_rise_edge) begin
        fail($sformatf("held read taken at edge %0d, ARREADY rose for edge %0d",
                       held_read.address_edge, arready_rise_edge));
      end
      if (held_write.address_edge != awready_rise_edge) begin
        fail($sformatf("held write taken at edge %0d, AWREADY rose for edge %0d",
                       held_write.address_edge, awready_rise_edge));
      end
      if (held_read.read_data !== CLASS_EN_DEFAULT) begin
        fail($sformatf("CLASS_EN 0x%08h after register reset", held_read.read_data));
      end
      void'(model.write_register(ADDR_INTERVAL, 32'd8192, 4'hF));
      step(4);
      monitors_on();
      check_masks_kept();

      // Core state kept, registers at their defaults
      check_read(ADDR_INTERVAL, 32'd8192);
      read_status(status, access);
      if (status.seq !== 16'(model.seq) || status.region !== 1'(model.region)) begin
        fail($sformatf("STATUS 0x%08h after register reset", access.read_data));
      end
      check_mask_registers();
      stop_traffic();
      traffic_classes = 16'h8000;
      random_traffic(cycle + 300);
      traffic_classes = 16'hFFFF;
      settle();
      sweep_counts(model.region, 16'hFFFF);
      if (model.expected_count(model.region, 15, MISS_POSITION) == 0) begin
        fail("bench sent no class 15 sample after the register reset");
      end
      quiet_flip();
      check_mask_registers();
    endtask

    // -----------------------------------------------------------------------
    // Register resets meeting writes and count reads
    // -----------------------------------------------------------------------

    // Register reset whose handshake outputs fall at register edge r. It
    // falls between edges r - 2 + late and r - 1 + late and is held for
    // three cycles. Returns the first edge from r on after which a sample
    // port was not ready, or 0.
    task automatic reset_for_edge(longint r, int late, output longint closed_edge);
      longint fall_after;
      fall_after  = r - 2 + late;
      closed_edge = 0;
      if (r % 2 != register_edges_parity() || cycle >= fall_after) begin
        fail($sformatf("bench: register reset for edge %0d not placed", r));
      end
      while (cycle < fall_after - 1) begin
        step(1);
      end
      between_edges();
      reg_rst_n      = 1'b0;
      axi_checks_on  = 1'b0;
      phase_check_on = 1'b0;
      model.register_reset();

      for (int k = 0; k < 48; k++) begin
        step(1);
        if (k == 3) begin
          reg_rst_n = 1'b1;
          axi_abort();
          response_ready_percent = 100;
        end
        if (cycle >= r && closed_edge == 0 && (smp0_ready !== 1'b1 || smp1_ready !== 1'b1)) begin
          closed_edge = cycle;
        end
      end
      monitors_on(1'b1);
    endtask

    // Write transferred two core edges before the register reset takes
    // effect, so that it would be performed on that edge
    task automatic write_into_reset(axi_access write, int late, output longint performed,
                                    output longint closed_edge);
      performed = cycle + 10;
      if (performed % 2 != register_edges_parity()) begin
        performed++;
      end
      write.at_edge = performed - 2;
      write_queue.push_back(write);
      reset_for_edge(performed, late, closed_edge);
      if (write.address_edge != write.at_edge || !write.dropped) begin
        fail($sformatf("write to 0x%03h transferred at edge %0d %s, the register reset took effect at edge %0d",
                       write.address, write.address_edge, write.dropped ? "dropped" : "completed",
                       performed));
      end
    endtask

    // Writes that a register reset drops on the edge at which they would be
    // performed, and the defaults reaching the core from that edge
    task automatic run_reg_reset_write();
      int unsigned  hits [NUM_CLASSES][NUM_WAYS];
      axi_access    write;
      status_t      status;
      axi_access    access;
      logic [31:0]  data;
      logic [43:0]  address;
      longint       performed;
      longint       closed_edge;
      longint       target;
      longint       change_edge;
      longint       completion;
      longint       period_offset;
      longint       predicted;
      longint       length;
      int unsigned  misses;
      start_up();

      // MASK write with the hold set
      for (int late = 0; late < 2; late++) begin
        ctrl_write(32'h2);
        write = mask_access(6 + 3 * late, (late == 0) ? 32'h0000_1234 : 32'h0000_0F0F, 4'h3);
        write_into_reset(write, late, performed, closed_edge);
        step(4);
        if (mask_events.size() > 0) begin
          fail($sformatf("MASK write dropped by the register reset at edge %0d changed way_mask at edge %0d:%s",
                         performed, mask_events[0].at,
                         mask_difference(mask_events[0].value, pack_masks(model.masks))));
          for (int c = 0; c < NUM_CLASSES; c++) begin
            model.masks[c] = mask_seen[16*c +: 16];
          end
          mask_events.delete();
        end
        check_ctrl();
        check_mask_registers();
        check_status_quiet();
      end

      // Samples after the reset are judged with the default CLASS_EN
      for (int late = 0; late < 2; late++) begin
        set_class_enable(16'h7FFF);
        target = cycle + 10;
        if (target % 2 != register_edges_parity()) begin
          target++;
        end
        for (int k = 0; k < 4; k++) begin
          address = make_address(6'(random_below(NUM_SETS)), 12'h800 + 12'(8 * late + k), random64());
          send(k % 2, 15, address, target + 1 + k / 2);
        end
        reset_for_edge(target, late, closed_edge);
        settle();
        read_count(model.region, 15, MISS_POSITION, misses);
        if (misses !== model.expected_count(model.region, 15, MISS_POSITION)) begin
          fail($sformatf("class 15 samples transferred at edges %0d and %0d, after the register reset at edge %0d, judged by the old CLASS_EN: miss count %0d, expected %0d",
                         target + 1, target + 2, target, misses,
                         model.expected_count(model.region, 15, MISS_POSITION)));
        end
        check_read(ADDR_CLASS_EN, CLASS_EN_DEFAULT);
      end
      if (model.expected_count(model.region, 15, MISS_POSITION) != 8) begin
        fail("bench: class 15 samples after the register resets not all misses");
      end

      // INTERVAL write of the minimum, 4,300 cycles into an interval of the
      // default length
      for (int late = 0; late < 2; late++) begin
        while (cycle < interval_start + 4300 + 100 * late - 12) begin
          step(1);
        end
        write = make_access(1'b1, ADDR_INTERVAL, INTERVAL_MINIMUM, 4'hF);
        write_into_reset(write, late, performed, closed_edge);
        step(100);
        read_status(status, access);
        if (status.seq !== 16'(model.seq) || status.region !== 1'(model.region)) begin
          fail($sformatf("INTERVAL write dropped by the register reset at edge %0d, %0d cycles into the interval, ended it: SEQ %0d, expected %0d",
                         performed, performed - interval_start, status.seq, model.seq));
          flip_low  = performed;
          flip_high = access.response_edge;
          model.flip(flip_low, flip_high);
          interval_start = performed;
          allocation_done(4000);
        end
        check_read(ADDR_INTERVAL, INTERVAL_DEFAULT);
      end

      // Allocation two core edges after the reset. The curves are the same
      // in every interval, so the allocation takes the same time each time.
      end_interval_now();
      wait_flip(24);
      allocation_done(700);
      random_curves(hits, 8);
      hits[2][0] = 30;
      curve_traffic(hits);
      settle();
      wait_flip(16);
      resolve_flip();
      model.allocate();
      check_allocation(flip_low, 700, change_edge);
      completion = change_edge;
      curve_traffic(hits);
      settle();
      scramble_masks(1'b0);
      wait_flip(16);
      resolve_flip();
      model.allocate();
      check_allocation(flip_low, 700, change_edge);
      period_offset = change_edge - completion - 4096;
      completion    = change_edge;
      if (change_edge == 0 || period_offset < -2 || period_offset > 2) begin
        fail("bench: allocation completion not repeatable");
      end

      // Every mask pinned to 0xFF00, and the completion edge put on a
      // register edge
      curve_traffic(hits);
      settle();
      ctrl_write(32'h2);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        mask_write(c, 32'h0000_7F00);
      end
      predicted = completion + 4096 + period_offset;
      if (predicted % 2 != register_edges_parity()) begin
        predicted++;
      end
      length = predicted - completion - period_offset;
      set_interval(32'(length));
      if (cycle > predicted - 16) begin
        fail("bench: no time left for the register reset before the allocation");
      end
      reset_for_edge(predicted - 2, 0, closed_edge);
      while (cycle < predicted + 24) begin
        step(1);
      end
      model.flip(predicted - 1024, predicted);
      model.allocate();
      if (pack_masks(model.masks) === {16{16'hFF00}}) begin
        fail("bench: allocation gives the pinned masks");
      end
      if (mask_events.size() != 1 || mask_events[0].at != predicted ||
          mask_seen !== pack_masks(model.masks)) begin
        fail($sformatf("allocation completing at edge %0d, two core edges after the register reset at edge %0d, %s; it must load its masks, the reset having cleared MASK_HOLD",
                       predicted, predicted - 2,
                       (mask_events.size() == 0) ? "kept the held masks" :
                       $sformatf("changed way_mask %0d times, first at edge %0d:%s", mask_events.size(),
                                 mask_events[0].at,
                                 mask_difference(mask_seen, pack_masks(model.masks)))));
        for (int c = 0; c < NUM_CLASSES; c++) begin
          model.masks[c] = mask_seen[16*c +: 16];
        end
      end
      mask_events.delete();
      check_ctrl();
      check_mask_registers();
      check_status_quiet();

      // Memory test request. A test would close the sample ports at once.
      for (int late = 0; late < 2; late++) begin
        write = make_access(1'b1, ADDR_CTRL, 32'h1, 4'h1);
        write_into_reset(write, late, performed, closed_edge);
        if (closed_edge != 0) begin
          fail($sformatf("CTRL = 0x1 write dropped by the register reset at edge %0d started a memory test: sample ports not ready after edge %0d",
                         performed, closed_edge));
          continue;
        end
        axi_read(ADDR_BIST_STAT, data);
        if (data !== model.bist_status(1'b0)) begin
          fail($sformatf("BIST_STAT 0x%08h after a CTRL = 0x1 write dropped by the register reset at edge %0d, expected 0x%08h",
                         data, performed, model.bist_status(1'b0)));
        end
        check_status_quiet();
      end
      step(1500);
      if (bist_done !== 1'b0) begin
        fail("bist_done high after CTRL = 0x1 writes that register resets dropped");
      end
      check_masks_kept();
    endtask

    // A count read dropped by a short register reset while it waits for its
    // bank under load, then a read of a count that was never sampled as the
    // first access after the reset
    task automatic run_count_reset();
      axi_access   dropped;
      axi_access   next;
      axi_access   read;
      longint      transfer_edge;
      int          class_index;
      int          pulse;
      start_up();

      // Classes 0 to 3 evenly on both ports, so that bank 0 takes an
      // increment in every cycle
      traffic_stop = 1'b0;
      fork
        while (!traffic_stop) begin
          for (int p = 0; p < 2; p++) begin
            if (port_queue[p].size() < 2) begin
              send(p, random_below(4), random_address());
            end
          end
          @(negedge clk);
        end
      join_none
      step(400);

      for (int trial = 0; trial < 8; trial++) begin
        class_index = trial % 4;
        pulse       = (trial < 6) ? 1 : 2;
        dropped     = make_access(1'b0, count_address(model.region, class_index, MISS_POSITION), 0, 0);
        transfer_edge = cycle + 10;
        if (transfer_edge % 2 != register_edges_parity()) begin
          transfer_edge++;
        end
        dropped.at_edge = transfer_edge;
        read_queue.push_back(dropped);

        // Pulse of one or two core cycles after the transfer
        while (cycle < transfer_edge - 1) begin
          step(1);
        end
        between_edges();
        reg_rst_n      = 1'b0;
        axi_checks_on  = 1'b0;
        phase_check_on = 1'b0;
        repeat (pulse) begin
          between_edges();
        end
        reg_rst_n = 1'b1;
        while (cycle < transfer_edge + 3) begin
          step(1);
        end
        axi_abort();
        model.register_reset();
        arready_rise_edge = 0;
        if (!dropped.dropped || dropped.address_edge != transfer_edge) begin
          fail($sformatf("bench: count read of 0x%03h not in flight at the register reset", dropped.address));
        end

        // Counts of banks 1 to 3 are never sampled
        next = make_access(1'b0, count_address(trial % 2, 4 + trial, (trial % 2 == 0) ? MISS_POSITION : trial),
                           0, 0);
        read_queue.push_back(next);
        axi_wait(next, 200);
        if (next.address_edge != arready_rise_edge) begin
          fail($sformatf("count read after the register reset taken at edge %0d, ARREADY rose for edge %0d",
                         next.address_edge, arready_rise_edge));
        end
        if (next.read_data !== 32'd0) begin
          fail($sformatf("count read of 0x%03h after a register reset of %0d cycles returned %0d, expected 0; the reset dropped a read of 0x%03h",
                         next.address, pulse, next.read_data, dropped.address));
        end
        if (next.valid_edge - next.address_edge > 48) begin
          fail($sformatf("count read of 0x%03h after the register reset took %0d cycles", next.address,
                         next.valid_edge - next.address_edge));
        end
        note($sformatf("count read at edge %0d dropped, next read at edge %0d answered at edge %0d",
                       transfer_edge, next.address_edge, next.valid_edge));
        monitors_on(1'b1);

        // The dropped count read again
        axi_read_access(dropped.address, read);
        check_count_bounds(read, model.region, class_index, MISS_POSITION);
      end

      stop_traffic();
      settle();
      sweep_counts(model.region, 16'hFFFF);
      sweep_counts(1 - model.region, 16'hFFFF);
      check_masks_kept();
    endtask

    // Memory test without faults
    task automatic run_bist();
      int unsigned hits [NUM_CLASSES][NUM_WAYS];
      axi_access   write;
      axi_access   read;
      axi_access   held;
      status_t     status;
      axi_access   access;
      int          region;
      longint      first_request;
      longint      change_edge;
      longint      target;
      start_up();
      set_interval(8192);
      traffic_classes = 16'hFFFF;
      traffic_percent = 80;
      random_traffic(cycle + 1500);
      settle();

      // From CTRL, with a count read on the same edge
      region = model.region;
      write  = make_access(1'b1, ADDR_CTRL, 32'h1, 4'h1);
      read   = make_access(1'b0, count_address(region, 4, MISS_POSITION), 0, 0);
      bist_check_on = 1'b0;
      write_queue.push_back(write);
      read_queue.push_back(read);
      axi_wait(read);
      axi_wait(write);
      if (read.address_edge != write.address_edge || write.address_edge != write.data_edge) begin
        fail("count read and CTRL write not on one edge");
      end
      if (read.read_data !== model.expected_count(region, 4, MISS_POSITION)) begin
        fail($sformatf("count read pending at the test start returned %0d, expected %0d",
                       read.read_data, model.expected_count(region, 4, MISS_POSITION)));
      end
      read_status(status, access);
      if (status.bist_busy !== 1'b1) begin
        fail("STATUS.BIST_BUSY low during the memory test");
      end
      check_read(ADDR_BIST_STAT, 32'h0020_0000);
      if (bist_done !== 1'b0 || bist_pass !== 1'b0) begin
        fail("bist_done or bist_pass high during the first memory test");
      end
      if (model.expected_count(region, 5, MISS_POSITION) == 0) begin
        fail("bench left the count read during the test at zero");
      end
      held = make_access(1'b0, count_address(region, 5, MISS_POSITION), 0, 0);
      read_queue.push_back(held);
      wait_bist_done();
      axi_wait(held);
      if (held.read_data !== 32'd0) begin
        fail($sformatf("count read during the memory test returned %0d", held.read_data));
      end
      if (held.valid_edge < bist_done_edge - 4) begin
        fail("count read during the memory test completed before its end");
      end
      finish_bist();
      check_masks_kept();
      sweep_counts(0, 16'hFFFF);
      sweep_counts(1, 16'h0F0F);

      // From the pin in an idle block. Requests while the test runs are
      // ignored.
      random_traffic(cycle + 800);
      settle();
      request_bist_pin();
      first_request = bist_request_edge;
      step(30);
      if (bist_done !== 1'b0 || bist_pass !== 1'b0) begin
        fail("bist_done or bist_pass high after the memory test started");
      end
      held_count_read(9, held);
      request_bist_pin();
      axi_write(ADDR_CTRL, 32'h1);
      wait_bist_done(0);
      $display("FIGURE bist_cycles %0d", bist_done_edge - first_request);
      if (bist_done_edge - first_request >= 1500) begin
        fail("memory test from an idle block took 1,500 cycles or more");
      end
      check_held_read(held);
      finish_bist();
      step(300);
      check_status_quiet();
      check_masks_kept();
      check_read(ADDR_CTRL, 32'd0);

      // The timer held, so the phase of the intervals is found again
      set_interval(4096);
      wait_flip(0);
      allocation_done(700);

      // During an allocation
      random_curves(hits, 30);
      curve_traffic(hits);
      settle();
      while (cycle < flip_estimate() - 60) begin
        step(1);
      end
      forever begin
        read_status(status, access);
        if (status.seq !== 16'(model.seq) || cycle > flip_estimate() + 200) begin
          break;
        end
      end
      flip_low  = access.address_edge - 8;
      flip_high = access.response_edge;
      // ALLOC_BUSY rises three core edges after the flip that moves SEQ, so
      // the read that first shows the new SEQ may still show it low.
      if (status.alloc_busy !== 1'b1) begin
        read_status(status, access);
      end
      bist_start    = 1'b1;
      bist_check_on = 1'b0;
      if (status.alloc_busy !== 1'b1) begin
        fail("allocation not running when the memory test was requested");
      end
      step(4);
      bist_start = 1'b0;
      model.flip(flip_low, flip_high);
      model.allocate();
      check_allocation(flip_low, 4000, change_edge);
      if (change_edge == 0) begin
        fail("allocation during the memory test request changed no mask");
      end
      held = null;
      fork
        begin
          step(60);
          held_count_read(2, held, 1 - model.region);
        end
      join_none
      wait_bist_done(20);
      if (held == null) begin
        fail("bench: no count read made during the memory test");
      end
      else begin
        check_held_read(held);
      end
      finish_bist();
      check_masks_kept();
      check_mask_registers();
      sweep_counts(1 - model.region, 16'hFFFF);

      // Just before an interval end, with traffic running
      wait_flip(0);
      allocation_done(700);
      fork
        random_traffic(64'h7FFF_FFFF_FFFF_FFFF);
      join_none
      target = flip_estimate() - 100;
      while (cycle < target) begin
        step(1);
      end
      request_bist_pin();
      stop_traffic_now();
      held = null;
      fork
        begin
          step(60);
          held_count_read(14, held);
        end
      join_none
      wait_bist_done(12);
      if (held == null) begin
        fail("bench: no count read made during the memory test");
      end
      else begin
        check_held_read(held);
      end
      finish_bist(1'b0);
      check_masks_kept();
      interval_start = bist_done_edge + 100 - longint'(model.interval);
      wait_flip(300);
      if (flip_low < bist_done_edge - 8) begin
        fail("interval ended during the memory test");
      end
      allocation_done(700);
      if (pack_masks(model.masks) !== {256{1'b1}}) begin
        fail("allocation after the memory test not taken from cleared counts");
      end
      settle();
      sweep_counts(1 - model.region, 16'hFFFF);
      sweep_counts(model.region, 16'h8421);
    endtask

    // Memory test requests on both sides of the edge at which a test ends,
    // with register reads captured around that edge. Each test follows a
    // core reset, so BIST_STAT.DONE is clear before it.
    task automatic run_bist_boundary();
      axi_access   write;
      axi_access   read;
      axi_access   after;
      axi_access   none [$];
      status_t     status;
      logic [31:0] expected;
      longint      length;
      longint      done_edge;
      longint      performed;
      longint      sample;
      longint      taken;
      longint      fall_edge;
      bit          starts;
      start_up();

      // Length of a test from an idle block, from the edge that takes the
      // request to bist_done
      request_bist_pin();
      wait_bist_done();
      length = bist_done_edge - bist_request_edge;
      finish_bist();

      // Sides 0 and 1: a pin request puts the end on a register edge, and
      // the CTRL write is performed two edges before it or on it. Sides 2
      // and 3: a CTRL request ends one core edge after a register edge, and
      // the write is performed on the register edge before or after the end.
      for (int side = 0; side < 4; side++) begin
        none.delete();
        core_reset_pulse(none);
        if (side < 2) begin
          step(1);
          if ((cycle + 1 + length) % 2 != register_edges_parity()) begin
            step(1);
          end
          bist_start        = 1'b1;
          bist_request_edge = cycle + 1;
          bist_check_on     = 1'b0;
          step(4);
          bist_start = 1'b0;
          done_edge  = bist_request_edge + length;
        end
        else begin
          request_bist_ctrl();
          done_edge = bist_request_edge + 3 + length;
          if (done_edge % 2 == register_edges_parity()) begin
            fail("bench: memory test from CTRL ends on a register edge");
          end
        end
        case (side)
          0:       performed = done_edge - 2;
          1:       performed = done_edge;
          2:       performed = done_edge - 1;
          default: performed = done_edge + 1;
        endcase
        sample = (side == 0) ? done_edge : performed;
        taken  = performed + 1;
        starts = (taken > done_edge);

        write         = make_access(1'b1, ADDR_CTRL, 32'h1, 4'h1);
        write.at_edge = performed - 2;
        read          = make_access(1'b0, (side == 1) ? ADDR_STATUS : ADDR_BIST_STAT, 0, 0);
        read.at_edge  = sample - 2;
        after         = make_access(1'b0, ADDR_BIST_STAT, 0, 0);
        write_queue.push_back(write);
        read_queue.push_back(read);
        read_queue.push_back(after);
        wait_bist_done();
        if (bist_done_edge != done_edge) begin
          fail($sformatf("bench: memory test ended at edge %0d, expected at edge %0d", bist_done_edge,
                         done_edge));
        end
        model.memory_test(fault_tags, fault_banks);

        // Test started or not
        fall_edge = 0;
        for (int k = 0; k < 16; k++) begin
          step(1);
          if (fall_edge == 0 && bist_done !== 1'b1) begin
            fall_edge = cycle;
          end
          if (starts && cycle == taken + 1 && (smp0_ready !== 1'b0 || smp1_ready !== 1'b0)) begin
            fail($sformatf("sample ports ready after edge %0d, after a memory test request taken at edge %0d",
                           cycle, taken));
          end
        end
        if (!starts && fall_edge != 0) begin
          fail($sformatf("memory test request of a CTRL write performed at edge %0d, taken at edge %0d, no later than bist_done rose at edge %0d, started a test: bist_done fell at edge %0d",
                         performed, taken, done_edge, fall_edge));
        end
        if (starts && fall_edge == 0) begin
          fail($sformatf("memory test request of a CTRL write performed at edge %0d, taken at edge %0d, after bist_done rose at edge %0d, started no test",
                         performed, taken, done_edge));
        end
        axi_wait(write);
        axi_wait(read);
        axi_wait(after);
        void'(model.write_register(ADDR_CTRL, 32'h1, 4'h1));
        if (performed_edge(write) != performed || sampled_edge(read) != sample) begin
          fail("bench: CTRL write or register read not on its edge");
        end

        // A read captured at a register edge shows the core from before it
        if (side == 1) begin
          status = status_t'(read.read_data);
          if (status.bist_busy !== 1'b1) begin
            fail($sformatf("STATUS read captured at edge %0d, where bist_done rose, returned 0x%08h without BIST_BUSY, a value from after the edge",
                           sample, read.read_data));
          end
        end
        else begin
          expected = (sample <= done_edge) ? 32'h0020_0000 : model.bist_status(1'b0);
          if (read.read_data !== expected) begin
            fail($sformatf("BIST_STAT read captured at edge %0d, bist_done rising at edge %0d, returned 0x%08h, expected 0x%08h from before the edge",
                           sample, done_edge, read.read_data, expected));
          end
        end
        if (!starts && after.read_data !== model.bist_status(1'b0)) begin
          fail($sformatf("BIST_STAT read captured at edge %0d returned 0x%08h, expected 0x%08h after the memory test",
                         sampled_edge(after), after.read_data, model.bist_status(1'b0)));
        end
        if (starts && (after.read_data & 32'h0030_0000) !== 32'h0030_0000) begin
          fail($sformatf("BIST_STAT read captured at edge %0d returned 0x%08h, expected DONE and BUSY with a test requested at edge %0d",
                         sampled_edge(after), after.read_data, taken));
        end

        if (!starts) begin
          bist_done_expected = 1'b1;
          bist_pass_expected = 1'b1;
          bist_check_on      = 1'b1;
          step(300);
          check_read(ADDR_BIST_STAT, model.bist_status(1'b0));
          check_status_quiet();
        end
        else begin
          bist_request_edge = taken;
          wait_bist_done();
          if (bist_done_edge - taken > length) begin
            fail($sformatf("memory test taken at edge %0d ended at edge %0d", taken, bist_done_edge));
          end
          finish_bist();
        end
      end
      check_masks_kept();
    endtask

    // Memory test with a faulty macro model
    task automatic run_bist_fault();
      axi_access held;
      if (fault_text == "") begin
        fail("fault run without +mem_fault");
        return;
      end
      start_up();
      traffic_classes = (fault_free_classes != 16'h0000) ? fault_free_classes : 16'hFFFF;
      traffic_percent = 80;
      random_traffic(cycle + 1000);
      settle();
      sweep_counts(model.region, fault_free_classes);

      request_bist_ctrl();
      wait_bist_done();
      finish_bist();
      sweep_counts(model.region, fault_free_classes);
      check_masks_kept();

      random_traffic(cycle + 800);
      settle();
      sweep_counts(model.region, fault_free_classes);
      request_bist_pin();
      step(20);
      check_read(ADDR_BIST_STAT, 32'h0020_0000, 32'h002F_FFFF);
      held = null;
      if (fault_free_classes[13]) begin
        held_count_read(13, held);
      end
      wait_bist_done();
      if (held != null) begin
        check_held_read(held);
      end
      $display("FIGURE bist_cycles %0d", bist_done_edge - bist_request_edge);
      finish_bist();
      sweep_counts(model.region, fault_free_classes);
      sweep_counts(1 - model.region, fault_free_classes);
      check_masks_kept();
    endtask

    // Register access rules
    task automatic run_axi();
      axi_access   write;
      axi_access   read;
      axi_access   access;
      status_t     status;
      logic [31:0] data;
      logic [11:0] unmapped [8];
      start_up();

      // Defaults
      check_read(ADDR_CTRL, 32'd0);
      check_read(ADDR_INTERVAL, INTERVAL_DEFAULT);
      check_read(ADDR_CLASS_EN, CLASS_EN_DEFAULT);
      check_read(ADDR_BIST_STAT, 32'd0);
      check_status_quiet();
      check_mask_registers();
      check_read(12'h007, INTERVAL_DEFAULT);
      check_read(12'h00A, CLASS_EN_DEFAULT);

      // Unmapped addresses
      unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h140, 12'h3FC, 12'h480, 12'h7FC, 12'h050};
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], 32'hFFFF_FFFF);
        check_read(unmapped[i], 32'd0);
      end

      // Read-only registers and counts ignore writes
      axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
      axi_write(ADDR_BIST_STAT, 32'hFFFF_FFFF);
      axi_write(ADDR_MASK + 12'h00C, 32'h0000_0000);
      axi_write(count_address(0, 2, 0), 32'h1234_5678);
      axi_write(count_address(1, 7, MISS_POSITION), 32'h1234_5678);
      axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
      check_status_quiet();
      check_read(ADDR_BIST_STAT, 32'd0);
      check_mask_registers();
      check_read(count_address(0, 2, 0), 32'd0);
      check_read(count_address(1, 7, MISS_POSITION), 32'd0);
      check_read(ADDR_CTRL, 32'h0000_0002);
      if (bist_done !== 1'b0) begin
        fail("CTRL write without bit 0 started a memory test");
      end

      // Byte strobes and INTERVAL clamping
      axi_write(ADDR_INTERVAL, 32'h1234_5678);
      check_read(ADDR_INTERVAL, model.interval);
      axi_write(ADDR_INTERVAL, 32'hAABB_CCDD, 4'b0101);
      check_read(ADDR_INTERVAL, model.interval);
      axi_write(ADDR_INTERVAL, 32'h0000_0000, 4'b0000);
      check_read(ADDR_INTERVAL, model.interval);
      axi_write(ADDR_INTERVAL, 32'h0000_0FFF);
      check_read(ADDR_INTERVAL, 32'd4096);
      axi_write(ADDR_INTERVAL, 32'h0000_1001);
      check_read(ADDR_INTERVAL, 32'd4097);
      axi_write(ADDR_INTERVAL, 32'h0000_0000);
      check_read(ADDR_INTERVAL, 32'd4096);
      axi_write(ADDR_INTERVAL, 32'h0001_0000);
      axi_write(ADDR_INTERVAL, 32'hFF00_0000, 4'b0100);
      check_read(ADDR_INTERVAL, 32'd4096);
      axi_write(ADDR_INTERVAL, 32'hFFFF_FFFF);
      check_read(ADDR_INTERVAL, 32'hFFFF_FFFF);
      axi_write(ADDR_INTERVAL, 32'h0000_1FFF, 4'b0011);
      check_read(ADDR_INTERVAL, 32'hFFFF_1FFF);
      axi_write(ADDR_INTERVAL, 32'h00FF_0000, 4'b1100);
      check_read(ADDR_INTERVAL, 32'h00FF_1FFF);
      axi_write(ADDR_CLASS_EN, 32'hFFFF_0000);
      check_read(ADDR_CLASS_EN, 32'd0);
      axi_write(ADDR_CLASS_EN, 32'h1234_5678, 4'b1110);
      check_read(ADDR_CLASS_EN, 32'h0000_5600);
      axi_write(ADDR_CLASS_EN, 32'h0000_00A5, 4'b0001);
      check_read(ADDR_CLASS_EN, 32'h0000_56A5);
      axi_write(ADDR_CLASS_EN, 32'hFFFF_FFFF);
      check_read(ADDR_CLASS_EN, CLASS_EN_DEFAULT);

      // Write and read meeting on one register edge
      for (int k = 0; k < 4; k++) begin
        logic [11:0] address;
        logic [31:0] old_value;
        logic [31:0] value;
        address = (k % 2 == 0) ? ADDR_INTERVAL : ADDR_CLASS_EN;
        old_value  = (k % 2 == 0) ? model.interval : {16'h0000, model.class_enable};
        value   = (k % 2 == 0) ? 32'h0002_0000 + 32'(k) : 32'h0000_FF00 | 32'(k);
        write   = make_access(1'b1, address, value, 4'hF);
        read    = make_access(1'b0, address, 0, 0);
        write_queue.push_back(write);
        read_queue.push_back(read);
        axi_wait(write);
        axi_wait(read);
        void'(model.write_register(address, value, 4'hF));
        if (write.address_edge != read.address_edge || write.data_edge != read.address_edge) begin
          fail("write and read not transferred on one edge");
        end
        if (read.read_data !== old_value) begin
          fail($sformatf("read meeting a write of 0x%03h returned 0x%08h, expected the old 0x%08h",
                         address, read.read_data, old_value));
        end
        if (write.valid_edge > write.data_edge + 6 || read.valid_edge > read.address_edge + 4) begin
          fail($sformatf("register access answered late: write at %0d valid at %0d, read at %0d valid at %0d",
                         write.data_edge, write.valid_edge, read.address_edge, read.valid_edge));
        end
        check_read(address, (k % 2 == 0) ? model.interval : {16'h0000, model.class_enable});
      end
      axi_write(ADDR_CLASS_EN, 32'h0000_FFFF);

      // Address and data in either order, with slow responses
      response_ready_percent = 40;
      for (int k = 0; k < 8; k++) begin
        write               = make_access(1'b1, ADDR_INTERVAL, 32'h0003_0000 + 32'(k * 3), 4'hF);
        write.address_delay = (k % 2 == 0) ? k : 0;
        write.data_delay    = (k % 2 == 0) ? 0 : k;
        write_queue.push_back(write);
        read = make_access(1'b0, ADDR_MASK + 12'(4 * k), 0, 0);
        read_queue.push_back(read);
        axi_wait(write);
        axi_wait(read);
        void'(model.write_register(ADDR_INTERVAL, write.data, 4'hF));
        if (read.read_data !== {16'h0000, model.masks[k]}) begin
          fail("MASK read during a write returned the wrong value");
        end
        if (write.valid_edge > (write.address_edge > write.data_edge ?
                                write.address_edge : write.data_edge) + 6) begin
          fail("BVALID late");
        end
        check_read(ADDR_INTERVAL, model.interval);
      end
      response_ready_percent = 100;

      // The register tests may have ended intervals, so SEQ is taken over
      axi_write(ADDR_INTERVAL, 32'hFFFF_FFFF);
      read_status(status, access);
      model.seq = int'(status.seq);
      model.region   = int'(status.region);
      check_masks_kept();

      // INTERVAL applies to the running interval, and ends it at once when
      // that is already longer
      axi_write(ADDR_INTERVAL, 32'd4096);
      wait_flip(0);
      allocation_done(700);
      axi_write(ADDR_INTERVAL, INTERVAL_DEFAULT);
      step(5000);
      write = make_access(1'b1, ADDR_INTERVAL, 32'd4096, 4'hF);
      write_queue.push_back(write);
      axi_wait(write);
      void'(model.write_register(ADDR_INTERVAL, 32'd4096, 4'hF));
      interval_start = write.data_edge - 4096;
      wait_flip(24);
      allocation_done(700);
      step(500);
      axi_write(ADDR_INTERVAL, 32'd8000);
      wait_flip(16);
      allocation_done(700);
      check_status_quiet();
    endtask

    // -----------------------------------------------------------------------
    // Way mask writes and MASK_HOLD
    // -----------------------------------------------------------------------

    function automatic longint performed_edge(axi_access write);
      return ((write.address_edge > write.data_edge) ? write.address_edge : write.data_edge) + 2;
    endfunction

    function automatic longint sampled_edge(axi_access read);
      return read.address_edge + 2;
    endfunction

    // REV, the reserved bits and MASK_IGN of a STATUS read, against the model
    function automatic void check_flag_read(axi_access read, string cause);
      status_t status;
      if (read.dropped) begin
        fail($sformatf("%s: STATUS read dropped", cause));
        return;
      end
      status = status_t'(read.read_data);
      if (status.revision !== REVISION || status.reserved !== 7'h00 ||
          status.mask_ignored !== model.mask_ignored) begin
        fail($sformatf("%s: STATUS read on edge %0d returned 0x%08h, expected REV %0d and MASK_IGN %b",
                       cause, sampled_edge(read), read.read_data, REVISION, model.mask_ignored));
      end
      else begin
        flag_reads[status.mask_ignored]++;
      end
    endfunction

    function automatic axi_access mask_access(int class_index, logic [31:0] data, logic [3:0] strobe);
      logic [11:0] address;
      address = ADDR_MASK + 12'(4 * class_index);
      return make_access(1'b1, address, data, strobe);
    endfunction

    function automatic string mask_difference(logic [255:0] seen, logic [255:0] expected);
      string text;
      text = "";
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (seen[16*c +: 16] !== expected[16*c +: 16]) begin
          text = {text, $sformatf(" class %0d 0x%04h (expected 0x%04h)", c, seen[16*c +: 16],
                                  expected[16*c +: 16])};
        end
      end
      return text;
    endfunction

    // Compares the recorded mask changes with the expected ones, each no
    // later than its limit edge where one is given, and clears them
    task automatic check_mask_events(mask_event_t expected [$], longint limits [$],
                                     logic [255:0] start, string cause);
      int count;
      count = (mask_events.size() > expected.size()) ? mask_events.size() : expected.size();
      for (int i = 0; i < count; i++) begin
        if (i >= expected.size()) begin
          fail($sformatf("%s: way_mask changed at edge %0d, no change expected:%s", cause,
                         mask_events[i].at,
                         mask_difference(mask_events[i].value, (i > 0) ? mask_events[i - 1].value : start)));
        end
        else if (i >= mask_events.size()) begin
          fail($sformatf("%s: way_mask change expected at edge %0d not seen:%s", cause,
                         expected[i].at, mask_difference(mask_seen, expected[i].value)));
        end
        else begin
          if (mask_events[i].value !== expected[i].value) begin
            fail($sformatf("%s: way_mask at edge %0d:%s", cause, mask_events[i].at,
                           mask_difference(mask_events[i].value, expected[i].value)));
          end
          if (mask_events[i].at != expected[i].at) begin
            fail($sformatf("%s: way_mask changed at edge %0d, expected at edge %0d", cause,
                           mask_events[i].at, expected[i].at));
          end
          if (i < limits.size() && limits[i] != 0 && mask_events[i].at > limits[i]) begin
            fail($sformatf("%s: way_mask changed at edge %0d, after edge %0d before BVALID rose",
                           cause, mask_events[i].at, limits[i]));
          end
        end
      end
      mask_events.delete();
      if (mask_seen !== pack_masks(model.masks)) begin
        fail($sformatf("%s: way_mask differs from the model:%s", cause,
                       mask_difference(mask_seen, pack_masks(model.masks))));
      end
    endtask

    task automatic check_mask_writes(axi_access writes [$]);
      axi_access reads [$];
      check_register_writes(writes, reads);
    endtask

    // Applies completed writes to the model in order. A write that changes a
    // mask shows at the pins whole, on the first core edge after the write
    // is performed, which is one core edge before BVALID rises. A STATUS
    // read is checked against the model as it stood at the register edge on
    // which the read sampled, before any write performed on that edge.
    task automatic check_register_writes(axi_access writes [$], axi_access reads [$]);
      mask_event_t  expected [$];
      longint       limits [$];
      logic [255:0] start;
      logic [255:0] previous;
      string        cause;
      int           next_read;
      start = pack_masks(model.masks);
      cause = "";
      foreach (reads[i]) begin
        axi_wait(reads[i]);
      end
      next_read = 0;
      foreach (writes[i]) begin
        longint performed;
        longint bvalid_rise;
        axi_wait(writes[i]);
        if (writes[i].dropped) begin
          fail($sformatf("write to 0x%03h dropped", writes[i].address));
          continue;
        end
        performed   = performed_edge(writes[i]);
        bvalid_rise = writes[i].valid_edge - 2;
        if (bvalid_rise != performed + 2) begin
          fail($sformatf("write to 0x%03h performed at edge %0d, BVALID rose at edge %0d",
                         writes[i].address, performed, bvalid_rise));
        end
        while (next_read < reads.size() && sampled_edge(reads[next_read]) <= performed) begin
          check_flag_read(reads[next_read], {"write ", cause});
          next_read++;
        end
        previous = pack_masks(model.masks);
        void'(model.write_register(writes[i].address, writes[i].data, writes[i].strobe));
        if (pack_masks(model.masks) !== previous) begin
          expected.push_back('{performed + 1, pack_masks(model.masks)});
          limits.push_back(bvalid_rise - 1);
        end
        if (i > 0) begin
          cause = {cause, ", "};
        end
        cause = {cause, $sformatf("0x%03h <- 0x%08h strobes %b at edge %0d", writes[i].address,
                                  writes[i].data, writes[i].strobe, performed)};
      end
      while (next_read < reads.size()) begin
        check_flag_read(reads[next_read], {"write ", cause});
        next_read++;
      end
      check_mask_events(expected, limits, start, {"write ", cause});
    endtask

    task automatic mask_write(int class_index, logic [31:0] data, logic [3:0] strobe = 4'h3);
      axi_access writes [$];
      writes.push_back(mask_access(class_index, data, strobe));
      write_queue.push_back(writes[0]);
      check_mask_writes(writes);
    endtask

    // Writes random masks to the given classes, with the hold set
    task automatic pin_random_masks(logic [15:0] classes);
      logic [31:0] data;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (classes[c]) begin
          data = 32'(random64());
          mask_write(c, data);
        end
      end
    endtask

    // CTRL writes here leave BIST_START at 0
    task automatic ctrl_write(logic [31:0] data, logic [3:0] strobe = 4'h1);
      if (strobe[0] && data[0]) begin
        fail("bench: ctrl_write used to start a memory test");
      end
      axi_write(ADDR_CTRL, data, strobe);
    endtask

    task automatic check_ctrl();
      check_read(ADDR_CTRL, {30'd0, model.mask_hold, 1'b0});
    endtask

    // Interval end with the hold set. The allocation runs, as STATUS shows,
    // and leaves the masks as written.
    task automatic held_flip(int tolerance = 16);
      logic [15:0] result [NUM_CLASSES];
      wait_flip(tolerance);
      resolve_flip();
      model.allocation(1 - model.region, result);
      if (!model.hold_copy) begin
        fail("bench: held_flip without MASK_HOLD");
      end
      if (pack_masks(result) === pack_masks(model.masks)) begin
        fail("bench: the allocation gives the pinned masks");
      end
      model.allocate();
      if (!alloc_busy_seen) begin
        fail("STATUS.ALLOC_BUSY never seen during an allocation with MASK_HOLD set");
      end
      step(8);
      check_masks_kept();
      sweep_counts(1 - model.region, 16'h8421);
    endtask

    // Interval end at an unknown time, after a reset or a memory test
    task automatic sync_flip();
      longint change_edge;
      wait_flip(0);
      resolve_flip();
      model.allocate();
      check_allocation(flip_low, 4000, change_edge);
    endtask

    // -----------------------------------------------------------------------
    // Resets around mask writes
    // -----------------------------------------------------------------------

    // Core reset asserted between two edges, unless the caller has done so.
    // The held writes are queued in reset and taken at the first edges the
    // slave allows. The masks must be all ones within eight edges.
    task automatic core_reset_pulse(axi_access held [$], bit asserted = 1'b0);
      longint release_edge;
      if (!asserted) begin
        between_edges();
        core_rst_n = 1'b0;
      end
      reset_assert_edge = cycle;
      traffic_stop      = 1'b1;
      monitors_off();
      mask_monitor_on = 1'b1;
      note("core reset asserted");
      step(12);
      axi_abort();
      response_ready_percent = 100;
      model.core_reset();
      foreach (held[i]) begin
        write_queue.push_back(held[i]);
      end
      arready_rise_edge  = 0;
      awready_rise_edge  = 0;
      ready_rise_edge[0] = 0;
      ready_rise_edge[1] = 0;
      step(8);
      if (way_mask !== {256{1'b1}}) begin
        fail("way_mask not all ones during core reset");
      end
      if (mask_events.size() > 0 && mask_events[mask_events.size() - 1].at > reset_assert_edge + 8) begin
        fail($sformatf("way_mask all ones at edge %0d, core reset asserted after edge %0d",
                       mask_events[mask_events.size() - 1].at, reset_assert_edge));
      end
      reset_events = mask_events;
      mask_events.delete();
      if (!asserted && (reset_events.size() > 1 ||
                        (reset_events.size() == 1 && reset_events[0].value !== {256{1'b1}}))) begin
        fail($sformatf("way_mask changed %0d times in core reset", reset_events.size()));
      end

      between_edges();
      core_rst_n   = 1'b1;
      release_edge = cycle;
      note("core reset released");
      wait_ports_open(400);
      check_ready_delay(release_edge);
      interval_start = ports_open_edge;
      monitors_on(1'b1);
      bist_done_expected = 1'b0;
      bist_pass_expected = 1'b0;
      bist_check_on      = 1'b1;
    endtask

    // Register reset, released in the cycle before a register edge
    task automatic register_reset_pulse(axi_access held [$]);
      int     phase_parity;
      longint assert_edge;
      longint fall_edge;
      phase_parity = register_edges_parity();
      between_edges();
      reg_rst_n      = 1'b0;
      axi_checks_on  = 1'b0;
      phase_check_on = 1'b0;
      note("register reset asserted");

      // Handshake outputs and axi_phase low from the next register edge
      assert_edge = cycle;
      fall_edge   = cycle + 1;
      if (fall_edge % 2 != phase_parity) begin
        fall_edge++;
      end
      for (int k = 0; k < 10; k++) begin
        step(1);
        if (cycle >= fall_edge &&
            (axi_phase !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 ||
             axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
          fail($sformatf("AXI4-Lite ready or valid output or axi_phase high after edge %0d, register reset asserted after edge %0d",
                         cycle, assert_edge));
          break;
        end
      end
      axi_abort();
      response_ready_percent = 100;
      model.register_reset();
      foreach (held[i]) begin
        write_queue.push_back(held[i]);
      end
      arready_rise_edge = 0;
      awready_rise_edge = 0;
      step(10);
      while (cycle % 2 != phase_parity) begin
        @(negedge clk);
      end
      between_edges();
      reg_rst_n = 1'b1;
      note("register reset released");
      foreach (held[i]) begin
        axi_wait(held[i], 200);
      end
      step(12);
      monitors_on(1'b1);
    endtask

    // Held CTRL and MASK writes go at the first edges the slave allows
    task automatic check_first_writes(axi_access ctrl, axi_access mask);
      if (ctrl.address_edge != awready_rise_edge || ctrl.data_edge != awready_rise_edge) begin
        fail($sformatf("held CTRL write taken at edges %0d and %0d, AWREADY rose for edge %0d",
                       ctrl.address_edge, ctrl.data_edge, awready_rise_edge));
      end
      if (mask.address_edge != ctrl.response_edge + 2 || mask.data_edge != ctrl.response_edge + 2) begin
        fail($sformatf("MASK write taken at edge %0d, the slave was free for edge %0d",
                       mask.address_edge, ctrl.response_edge + 2));
      end
    endtask

    // -----------------------------------------------------------------------
    // Runs of the way mask writes
    // -----------------------------------------------------------------------

    // MASK_HOLD and allocations
    task automatic run_mask_hold();
      int unsigned hits [NUM_CLASSES][NUM_WAYS];
      logic [31:0] data;
      status_t     status;
      axi_access    access;
      int           changed;
      logic [255:0] pinned;
      start_up();
      set_interval(4096);

      // Readback and byte strobe 0
      check_ctrl();
      ctrl_write(32'h2);
      check_ctrl();
      ctrl_write(32'h0, 4'hE);
      check_ctrl();
      ctrl_write(32'hFFFF_FFFC, 4'hF);
      check_ctrl();
      ctrl_write(32'hFFFF_FFFE, 4'h1);
      check_ctrl();
      ctrl_write(32'h0, 4'h0);
      check_ctrl();
      ctrl_write(32'h0, 4'h1);
      check_ctrl();
      ctrl_write(32'hFFFF_FFFE, 4'hE);
      check_ctrl();
      ctrl_write(32'h0000_00FE, 4'hF);
      check_ctrl();
      ctrl_write(32'h0000_0000, 4'hF);
      check_ctrl();
      check_status_quiet();
      check_read(ADDR_BIST_STAT, 32'd0);

      // MASK writes without the hold are ignored
      mask_write(3, 32'h0000_00F0, 4'hF);
      mask_write(15, 32'h0000_0000, 4'h3);
      mask_write(0, 32'h1234_0000, 4'h1);
      check_mask_registers();

      // Allocations with the hold set leave the masks
      quiet_flip();
      ctrl_write(32'h2);
      pin_random_masks(16'hFFFF);
      check_mask_registers();
      random_curves(hits, 20);
      for (int round = 0; round < 2; round++) begin
        curve_traffic(hits);
        settle();
        held_flip();
        check_mask_registers();
        check_ctrl();
      end

      // Clearing the hold keeps the masks up to the next allocation
      ctrl_write(32'h0);
      step(300);
      check_masks_kept();
      data = 32'(random64());
      mask_write(9, data);
      check_mask_registers();
      random_curves(hits, 20);
      curve_traffic(hits);
      settle();
      pinned = pack_masks(model.masks);
      quiet_flip();
      changed = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (pinned[16*c +: 16] !== model.masks[c]) begin
          changed++;
        end
      end
      if (changed < 2) begin
        fail($sformatf("bench: the allocation after the hold changed %0d masks", changed));
      end
      check_mask_registers();

      // The hold set again keeps the allocation result
      ctrl_write(32'h2);
      random_curves(hits, 20);
      curve_traffic(hits);
      settle();
      held_flip();
      read_status(status, access);
      if (status.seq !== 16'(model.seq)) begin
        fail($sformatf("STATUS SEQ %0d, expected %0d", status.seq, model.seq));
      end
      ctrl_write(32'h0);
      check_ctrl();
    endtask

    // MASK write rules and timing at the pins
    task automatic run_mask_write();
      axi_access   writes [$];
      axi_access   write;
      axi_access   read;
      logic [31:0] data;
      logic [3:0]  strobe;
      logic [15:0] old_mask;
      logic [3:0]  strobes [8];
      start_up();
      ctrl_write(32'h2);
      check_ctrl();

      // Byte strobes, bit 15 and the reserved bits
      mask_write(0, 32'hABCD_1234, 4'b0001);
      mask_write(1, 32'h5A5A_0000, 4'b0011);
      mask_write(2, 32'hFFFF_7F00, 4'b0010);
      mask_write(2, 32'h0000_0055, 4'b0001);
      mask_write(3, 32'h0000_00FF, 4'b1100);
      mask_write(4, 32'h1234_5678, 4'b0000);
      mask_write(5, 32'h0000_1234, 4'b1111);
      mask_write(6, 32'hFFFF_0001, 4'b1101);
      mask_write(7, 32'h0000_8000, 4'b0010);
      mask_write(8, 32'h0000_7FFF, 4'b1011);
      mask_write(8, 32'h0000_0000, 4'b0011);
      check_mask_registers();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (model.masks[c][15] !== 1'b1) begin
          fail($sformatf("bench: model mask of class %0d without bit 15", c));
        end
      end
      strobes = '{4'b0001, 4'b0010, 4'b0011, 4'b0100, 4'b1000, 4'b1111, 4'b0110, 4'b1001};
      for (int k = 0; k < 32; k++) begin
        data   = 32'(random64());
        strobe = strobes[random_below(8)];
        mask_write(random_below(NUM_CLASSES), data, strobe);
      end
      check_mask_registers();

      // Low address bits ignored, unmapped neighbours untouched
      write = make_access(1'b1, 12'h107, 32'h0000_0F0F, 4'h3);
      writes.push_back(write);
      write_queue.push_back(write);
      check_mask_writes(writes);
      writes.delete();
      axi_write(12'h0FC, 32'h0000_0000);
      axi_write(12'h140, 32'h0000_0000);
      check_masks_kept();
      check_read(12'h140, 32'd0);
      check_mask_registers();

      // Address and data in either order, with slow responses
      response_ready_percent = 40;
      for (int k = 0; k < 8; k++) begin
        data                = 32'(random64());
        write               = mask_access(k + 4, data, 4'h3);
        write.address_delay = (k % 2 == 0) ? k + 1 : 0;
        write.data_delay    = (k % 2 == 0) ? 0 : k + 1;
        writes.push_back(write);
        write_queue.push_back(write);
        check_mask_writes(writes);
        writes.delete();
      end
      response_ready_percent = 100;

      // A read meeting a MASK write on one edge returns the old mask
      for (int k = 0; k < 4; k++) begin
        old_mask = model.masks[10 + k];
        data     = 32'(random64());
        write    = mask_access(10 + k, data, 4'h3);
        read     = make_access(1'b0, ADDR_MASK + 12'(4 * (10 + k)), 0, 0);
        writes.push_back(write);
        write_queue.push_back(write);
        read_queue.push_back(read);
        axi_wait(read);
        check_mask_writes(writes);
        writes.delete();
        if (write.address_edge != read.address_edge || write.data_edge != read.address_edge) begin
          fail("bench: MASK write and read not transferred on one edge");
        end
        if (read.read_data !== {16'h0000, old_mask}) begin
          fail($sformatf("MASK read meeting a write returned 0x%08h, expected the old 0x%08h",
                         read.read_data, {16'h0000, old_mask}));
        end
        check_read(ADDR_MASK + 12'(4 * (10 + k)), {16'h0000, model.masks[10 + k]});
      end

      // Back-to-back writes change one class at a time
      for (int c = 0; c < 6; c++) begin
        data  = 32'(random64());
        write = mask_access((3 * c + 1) % NUM_CLASSES, data, (c == 2) ? 4'h1 : 4'h3);
        writes.push_back(write);
        write_queue.push_back(write);
      end
      check_mask_writes(writes);
      writes.delete();
      check_mask_registers();

      // A MASK write sees the hold left by the CTRL write before it
      for (int k = 0; k < 4; k++) begin
        data = (k % 2 == 0) ? 32'h0 : 32'h2;
        writes.push_back(make_access(1'b1, ADDR_CTRL, data, 4'h1));
        data = 32'(random64());
        writes.push_back(mask_access(k, data, 4'h3));
        data = 32'(random64());
        writes.push_back(mask_access(k + 8, data, 4'h3));
        foreach (writes[i]) begin
          write_queue.push_back(writes[i]);
        end
        check_mask_writes(writes);
        writes.delete();
        check_ctrl();
      end
      check_mask_registers();
      check_status_quiet();
    endtask

    // Resets and memory tests with the hold set
    task automatic run_mask_reset();
      int unsigned  hits [NUM_CLASSES][NUM_WAYS];
      axi_access    held [$];
      axi_access    ctrl;
      axi_access    mask;
      axi_access    write;
      status_t      status;
      axi_access    access;
      logic [31:0]  data;
      logic [255:0] previous;
      logic [255:0] written;
      logic [255:0] faulty;
      longint       target;
      longint       performed;
      longint       test_length;
      bit           written_seen;
      start_up();
      set_interval(4096);
      quiet_flip();
      random_curves(hits, 12);

      // Test started by 0x3, with MASK writes at its start and during it
      ctrl_write(32'h2);
      pin_random_masks(16'hFFFF);
      held.delete();
      held.push_back(make_access(1'b1, ADDR_CTRL, 32'h3, 4'h1));
      for (int k = 0; k < 2; k++) begin
        data = 32'(random64());
        held.push_back(mask_access(5 + 4 * k, data, 4'h3));
      end
      bist_check_on = 1'b0;
      foreach (held[i]) begin
        write_queue.push_back(held[i]);
      end
      check_mask_writes(held);
      bist_request_edge = held[0].data_edge;
      check_ctrl();
      data = 32'(random64());
      mask_write(2, data);
      read_status(status, access);
      if (status.bist_busy !== 1'b1 || bist_done !== 1'b0) begin
        fail("bench: memory test over before the MASK write");
      end
      wait_bist_done();
      test_length = bist_done_edge - bist_request_edge;
      finish_bist();
      check_masks_kept();
      check_ctrl();
      check_mask_registers();
      sync_flip();
      curve_traffic(hits);
      settle();
      held_flip();

      // Memory test from the pin keeps the hold
      request_bist_pin();
      step(20);
      data = 32'(random64());
      mask_write(11, data);
      wait_bist_done();
      finish_bist();
      check_masks_kept();
      check_ctrl();

      // MASK writes across the sweep and the end of a test. A test from an
      // idle block always takes as long as the first one.
      request_bist_ctrl(32'h3);
      target = bist_request_edge + test_length - 60;
      if (target % 2 != register_edges_parity()) begin
        target++;
      end
      held.delete();
      for (int k = 0; k < 12; k++) begin
        data  = 32'(random64());
        write = mask_access(k, data, 4'h3);
        if (k == 0) begin
          write.at_edge = target;
        end
        held.push_back(write);
        write_queue.push_back(write);
      end
      wait_bist_done();
      check_mask_writes(held);
      if (performed_edge(held[0]) >= bist_done_edge - 8 ||
          performed_edge(held[held.size() - 1]) <= bist_done_edge) begin
        fail($sformatf("bench: MASK writes at edges %0d to %0d, memory test over at edge %0d",
                       performed_edge(held[0]), performed_edge(held[held.size() - 1]), bist_done_edge));
      end
      finish_bist();
      check_masks_kept();
      check_ctrl();
      check_mask_registers();

      // Test started by 0x1, with a MASK write during it
      request_bist_ctrl(32'h1);
      check_ctrl();
      data = 32'(random64());
      mask_write(6, data);
      read_status(status, access);
      if (status.bist_busy !== 1'b1) begin
        fail("bench: memory test over before the MASK write");
      end
      wait_bist_done();
      finish_bist();
      check_masks_kept();
      check_mask_registers();
      check_ctrl();
      if (pack_masks(model.masks) === {256{1'b1}}) begin
        fail("bench: pinned masks all ones");
      end
      sync_flip();
      check_mask_registers();

      // Register reset with the hold set
      ctrl_write(32'h2);
      pin_random_masks(16'h00FF);
      held.delete();
      register_reset_pulse(held);
      check_masks_kept();
      check_ctrl();
      check_mask_registers();
      set_interval(4096);
      sync_flip();
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_mask_registers();

      // Writes on the first edges after a register reset
      ctrl_write(32'h2);
      pin_random_masks(16'h0F0F);
      data = 32'(random64());
      ctrl = make_access(1'b1, ADDR_CTRL, 32'h2, 4'h1);
      mask = mask_access(12, data, 4'h3);
      held.delete();
      held.push_back(ctrl);
      held.push_back(mask);
      register_reset_pulse(held);
      check_first_writes(ctrl, mask);
      check_mask_writes(held);
      check_ctrl();
      set_interval(4096);
      sync_flip();
      curve_traffic(hits);
      settle();
      held_flip();

      // Writes on the first edges after a core reset, in the sweep
      data = 32'(random64());
      ctrl = make_access(1'b1, ADDR_CTRL, 32'h2, 4'h1);
      mask = mask_access(3, data, 4'h3);
      held.delete();
      held.push_back(ctrl);
      held.push_back(mask);
      core_reset_pulse(held);
      axi_wait(ctrl, 400);
      axi_wait(mask, 400);
      check_first_writes(ctrl, mask);
      note($sformatf("CTRL and MASK writes performed at edges %0d and %0d, sample ports ready at edge %0d",
                     performed_edge(ctrl), performed_edge(mask), ports_open_edge));
      if (performed_edge(mask) + 1 >= ports_open_edge) begin
        fail($sformatf("bench: MASK write performed at edge %0d, after the initialization sweep ended at %0d",
                       performed_edge(mask), ports_open_edge));
      end
      check_mask_writes(held);
      check_ctrl();
      check_mask_registers();
      set_interval(4096);
      curve_traffic(hits);
      settle();
      held_flip();

      // Core reset with the hold set
      pin_random_masks(16'hF0F0);
      held.delete();
      core_reset_pulse(held);
      check_masks_kept();
      check_ctrl();
      check_mask_registers();
      set_interval(4096);
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_mask_registers();

      // MASK write meeting a core reset. The reset is asserted before the
      // write's register edge, before its load edge and after it. The edge on
      // which the mask registers take the reset is not given, so the written
      // mask may show before all masks turn to ones, never with them.
      for (int offset = 0; offset < 3; offset++) begin
        ctrl_write(32'h2);
        pin_random_masks(16'hFFFF);
        data   = 32'(random64());
        target = cycle + 8;
        if (target % 2 != register_edges_parity()) begin
          target++;
        end
        write         = mask_access(7, data, 4'h3);
        write.at_edge = target;
        write_queue.push_back(write);
        performed = target + 2;
        previous  = pack_masks(model.masks);
        written   = previous;
        written[16*7 +: 16] = model.written_mask(model.masks[7], data, 4'h3);
        faulty    = {256{1'b1}};
        faulty[16*7 +: 16] = written[16*7 +: 16];
        while (cycle < performed + longint'(offset) - 2) begin
          step(1);
        end
        between_edges();
        core_rst_n = 1'b0;
        held.delete();
        core_reset_pulse(held, 1'b1);
        written_seen = 1'b0;
        foreach (reset_events[i]) begin
          if (reset_events[i].value === faulty) begin
            fail($sformatf("MASK write over the core reset: class 7 0x%04h with the others reset at edge %0d",
                           faulty[16*7 +: 16], reset_events[i].at));
          end
          else if (reset_events[i].value === written && reset_events[i].at == performed + 1 &&
                   i == 0 && written !== previous) begin
            written_seen = 1'b1;
          end
          else if (reset_events[i].value !== {256{1'b1}} || i != reset_events.size() - 1) begin
            fail($sformatf("way_mask at edge %0d around a MASK write and a core reset:%s",
                           reset_events[i].at, mask_difference(reset_events[i].value, {256{1'b1}})));
          end
        end
        note($sformatf("core reset asserted after edge %0d, MASK write performed at edge %0d: written mask %s, all ones at edge %0d",
                       reset_assert_edge, performed, written_seen ? "shown" : "not shown",
                       (reset_events.size() > 0) ? reset_events[reset_events.size() - 1].at : 0));
        if (offset == 2 && !written_seen) begin
          fail($sformatf("MASK write performed at edge %0d before the core reset not seen at edge %0d",
                         performed, performed + 1));
        end
        check_masks_kept();
        check_ctrl();
        check_mask_registers();
      end
      check_status_quiet();
    endtask

    // Scrambles classes 0, 6 and 13 with the hold set, so the next applied
    // allocation shows at the pins
    task automatic scramble_masks(bit keep_hold);
      logic [31:0] data;
      ctrl_write(32'h2);
      for (int c = 0; c < NUM_CLASSES; c += 6) begin
        data = 32'(random64());
        mask_write(c + (c / 12), data);
      end
      if (!keep_hold) begin
        ctrl_write(32'h0);
      end
    endtask

    // CTRL and MASK writes on both sides of the edge at which an allocation
    // completes. The curves are the same in every interval, so the
    // allocation takes the same time, and the interval length sets the
    // parity of its completion edge against the register edges.
    task automatic run_mask_edges();
      int unsigned  hits [NUM_CLASSES][NUM_WAYS];
      longint       completion;
      longint       change_edge;
      longint       period_offset;
      longint       predicted;
      longint       performed;
      longint       length;
      int           kind;
      int           late;
      bit           odd_phase;
      bit           hold_before;
      bit           hold_after;
      axi_access    write;
      logic [31:0]  data;
      mask_event_t  expected [$];
      longint       limits [$];
      logic [255:0] previous;
      logic [255:0] start;
      start_up();
      set_interval(4096);
      quiet_flip();
      random_curves(hits, 8);
      hits[2][0] = 30;

      // Two allocations of the curves, one interval apart
      curve_traffic(hits);
      settle();
      wait_flip(16);
      resolve_flip();
      model.allocate();
      check_allocation(flip_low, 700, change_edge);
      completion = change_edge;
      if (mask_seen === {256{1'b1}}) begin
        fail("bench: calibration allocation gives all ones");
      end
      curve_traffic(hits);
      settle();
      scramble_masks(1'b0);
      wait_flip(16);
      resolve_flip();
      model.allocate();
      check_allocation(flip_low, 700, change_edge);
      period_offset = change_edge - completion - 4096;
      completion    = change_edge;
      note($sformatf("allocation completes at edge %0d, interval period 4096 %s %0d", completion,
                     (period_offset < 0) ? "-" : "+", (period_offset < 0) ? -period_offset : period_offset));
      if (change_edge == 0 || period_offset < -2 || period_offset > 2) begin
        fail("bench: allocation completion not repeatable");
        return;
      end

      // Kinds: 0 CTRL sets the hold, 1 CTRL clears it, 2 MASK write with
      // the hold set. Odd phase: the completion edge follows a register
      // edge. Late: the write is performed on the later register edge.
      for (int trial = 0; trial < 10; trial++) begin
        kind      = (trial % 5 == 4) ? 2 : (trial % 5) / 2;
        late      = (trial % 5 == 4) ? 1 : (trial % 2 == 0) ? 1 : 0;
        odd_phase = (trial < 5);

        curve_traffic(hits);
        settle();
        scramble_masks(kind != 0);
        predicted = completion + 4096 + period_offset;
        if (((predicted - 1) % 2 == register_edges_parity()) != odd_phase) begin
          predicted++;
        end
        length = predicted - completion - period_offset;
        set_interval(32'(length));

        // Register edge of the write around the completion edge
        if (kind == 2) begin
          performed = odd_phase ? predicted - 1 : predicted - 2;
        end
        else if (odd_phase) begin
          performed = late ? predicted - 1 : predicted - 3;
        end
        else begin
          performed = late ? predicted : predicted - 2;
        end
        hold_before = model.mask_hold;
        if (kind == 2) begin
          data  = 32'(random64());
          write = mask_access(4, data, 4'h3);
        end
        else begin
          write = make_access(1'b1, ADDR_CTRL, (kind == 0) ? 32'h2 : 32'h0, 4'h1);
        end
        hold_after    = (kind == 1) ? 1'b0 : 1'b1;
        write.at_edge = performed - 2;
        if (cycle > write.at_edge - 8) begin
          fail("bench: no time left to schedule the write");
        end
        write_queue.push_back(write);
        while (cycle < predicted + 24 || !write.done) begin
          step(1);
        end

        // Expected pins: the allocation applies if the copy reads 0 on the
        // completion edge
        model.flip(predicted - 1024, predicted);
        model.hold_copy = model.copy_at(predicted, performed, hold_before, hold_after);
        previous = pack_masks(model.masks);
        start  = previous;
        model.allocate();
        expected.delete();
        if (pack_masks(model.masks) !== previous) begin
          expected.push_back('{predicted, pack_masks(model.masks)});
        end
        previous = pack_masks(model.masks);
        void'(model.write_register(write.address, write.data, write.strobe));
        if (pack_masks(model.masks) !== previous) begin
          expected.push_back('{performed + 1, pack_masks(model.masks)});
        end
        if (kind == 2 && model.masks[4] === previous[16*4 +: 16]) begin
          fail("bench: MASK write of the same value");
        end
        if (expected.size() == 1 && expected[0].at == predicted && mask_events.size() == 1 &&
            mask_events[0].value === expected[0].value) begin
          completion = mask_events[0].at;
        end
        else begin
          completion = predicted;
        end
        note($sformatf("%s at edge %0d, allocation completing at edge %0d: %s",
                       (kind == 2) ? "MASK write" : (kind == 0) ? "hold set" : "hold cleared",
                       performed, predicted,
                       (kind == 2) ? "write applies" :
                       (expected.size() > 0) ? "allocation applies" : "masks kept"));
        limits.delete();
        check_mask_events(expected, limits, start,
                          $sformatf("%s performed at edge %0d, allocation at edge %0d",
                                    (kind == 2) ? "MASK write" : "CTRL write", performed, predicted));
        check_status_quiet();
        check_ctrl();
      end
      set_interval(4096);
      ctrl_write(32'h0);
    endtask

    // -----------------------------------------------------------------------
    // Ignored MASK writes and IGN_CLR
    // -----------------------------------------------------------------------

    function automatic axi_access status_access();
      return make_access(1'b0, ADDR_STATUS, 32'd0, 4'h0);
    endfunction

    // STATUS reads queued back to back
    task automatic poll_status(int count, output axi_access reads [$]);
      reads.delete();
      for (int k = 0; k < count; k++) begin
        reads.push_back(status_access());
        read_queue.push_back(reads[k]);
      end
    endtask

    // Whole STATUS word of a quiet block
    task automatic check_status_word();
      logic [31:0] data;
      logic [31:0] care;
      model.expected_read(ADDR_STATUS, data, care);
      check_read(ADDR_STATUS, data, care);
    endtask

    task automatic ignored_write(int class_index);
      if (model.mask_hold) begin
        fail("bench: ignored_write with MASK_HOLD set");
      end
      mask_write(class_index, 32'(random64()), 4'(random64()));
      if (!model.mask_ignored) begin
        fail("bench: model MASK_IGN clear after an ignored write");
      end
    endtask

    // One write on a chosen register edge, with a STATUS read on the same
    // edge or one register cycle later. The write must change MASK_IGN.
    task automatic flag_edge(axi_access write, int read_delay);
      axi_access writes [$];
      axi_access reads [$];
      bit        flag_before;
      longint    target;
      target = cycle + 8;
      if (target % 2 != register_edges_parity()) begin
        target++;
      end
      write.at_edge = target;
      writes.push_back(write);
      reads.push_back(status_access());
      reads[0].at_edge = target + 2 * read_delay;
      write_queue.push_back(write);
      read_queue.push_back(reads[0]);
      flag_before = model.mask_ignored;
      check_register_writes(writes, reads);
      if (model.mask_ignored == flag_before) begin
        fail("bench: flag_edge write left MASK_IGN as it was");
      end
      if (reads[0].address_edge != write.address_edge + 2 * read_delay ||
          write.address_edge != write.data_edge) begin
        fail("bench: flag_edge accesses not on their edges");
      end
    endtask

    // Random MASK, CTRL and other writes back to back, with STATUS read
    // beside them. CTRL.BIST_START stays 0.
    task automatic random_register_writes(int count, int delay_percent);
      axi_access   writes [$];
      axi_access   reads [$];
      axi_access   write;
      logic [11:0] others [6];
      logic [11:0] address;
      logic [3:0]  strobe;
      others = '{12'h0FC, 12'h140, 12'h500, 12'h900, ADDR_STATUS, 12'h020};
      for (int k = 0; k < count; k++) begin
        case (random_below(8))
          0, 1, 2: begin
            address = ADDR_MASK + 12'(4 * random_below(NUM_CLASSES) + random_below(4));
            write   = make_access(1'b1, address, 32'(random64()), 4'(random64()));
          end
          3, 4, 5, 6: begin
            strobe = 4'(random64());
            if (random_below(4) != 0) begin
              strobe[0] = 1'b1;
            end
            write = make_access(1'b1, ADDR_CTRL, 32'(random64()) & 32'hFFFF_FFFE, strobe);
          end
          default: begin
            write = make_access(1'b1, others[random_below(6)], 32'(random64()), 4'hF);
          end
        endcase
        if (random_below(100) < delay_percent) begin
          write.address_delay = random_below(3);
          write.data_delay    = random_below(3);
        end
        writes.push_back(write);
      end
      poll_status(2 * count + 4, reads);
      foreach (writes[i]) begin
        write_queue.push_back(writes[i]);
      end
      check_register_writes(writes, reads);
    endtask

    // Accesses held in a reset go on the first edges the slave allows,
    // the writes back to back
    task automatic check_held_edges(axi_access writes [$], axi_access reads [$]);
      if (writes[0].address_edge != awready_rise_edge || writes[0].data_edge != awready_rise_edge) begin
        fail($sformatf("held write to 0x%03h taken at edges %0d and %0d, AWREADY rose for edge %0d",
                       writes[0].address, writes[0].address_edge, writes[0].data_edge, awready_rise_edge));
      end
      for (int i = 1; i < writes.size(); i++) begin
        if (writes[i].address_edge != writes[i - 1].response_edge + 2) begin
          fail($sformatf("held write to 0x%03h taken at edge %0d, the slave was free for edge %0d",
                         writes[i].address, writes[i].address_edge, writes[i - 1].response_edge + 2));
        end
      end
      if (reads.size() > 0 && reads[0].address_edge != arready_rise_edge) begin
        fail($sformatf("held STATUS read taken at edge %0d, ARREADY rose for edge %0d",
                       reads[0].address_edge, arready_rise_edge));
      end
    endtask

    // -----------------------------------------------------------------------
    // Runs of MASK_IGN
    // -----------------------------------------------------------------------

    // Ignored MASK writes set the flag, performed ones and other writes
    // leave it
    task automatic run_ignore_set();
      int unsigned hits [NUM_CLASSES][NUM_WAYS];
      logic [11:0] others [15];
      logic [11:0] address;
      start_up();
      check_status_word();

      // Every class and byte strobe pattern, low address bits ignored
      for (int c = 0; c < NUM_CLASSES; c++) begin
        mask_write(c, 32'(random64()), 4'(c));
        check_status_word();
        ctrl_write(32'h4);
        check_status_quiet();
        address = ADDR_MASK + 12'(4 * c + 1 + c % 3);
        axi_write(address, 32'(random64()), 4'(15 - c));
        check_status_quiet();
        ctrl_write(32'h4);
      end
      check_mask_registers();

      // Writes to the other registers and the unmapped neighbours of the
      // MASK block leave the flag clear, and leave it set
      others = '{12'h0FC, 12'h140, 12'h180, 12'h300, 12'h500, 12'h900, ADDR_STATUS, ADDR_BIST_STAT,
                 12'h014, 12'h020, 12'h040, 12'h080, 12'h200, 12'h400, 12'h800};
      for (int pass = 0; pass < 2; pass++) begin
        foreach (others[i]) begin
          axi_write(others[i], 32'hFFFF_FFFF);
        end
        axi_write(ADDR_INTERVAL, 32'hFFFF_FFFF);
        axi_write(ADDR_CLASS_EN, 32'hFFFF_FFFF);
        check_status_word();
        if (pass == 0) begin
          ignored_write(11);
        end
      end
      axi_write(ADDR_INTERVAL, 32'hFFFF_FFFF);

      // Performed MASK writes leave the flag, clear or set
      ctrl_write(32'h6);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        mask_write(c, 32'(random64()), 4'(15 - c));
      end
      check_status_word();
      ctrl_write(32'h0);
      ignored_write(7);
      ctrl_write(32'h2);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        mask_write(c, 32'(random64()), 4'(c));
      end
      check_status_word();
      check_mask_registers();
      check_ctrl();

      // The flag sets on the edge at which the write would be performed
      ctrl_write(32'h4);
      for (int k = 0; k < 4; k++) begin
        flag_edge(mask_access(3 * k + 1, 32'(random64()), 4'(k * 5)), k % 2);
        ctrl_write(32'h4);
      end
      check_status_word();

      // The flag with the other fields: interval ends, an allocation and
      // the hold
      ignored_write(14);
      set_interval(4096);
      random_curves(hits, 20);
      wait_flip(0);
      allocation_done(700);
      curve_traffic(hits);
      settle();
      quiet_flip();
      check_status_word();
      ctrl_write(32'h2);
      pin_random_masks(16'h0FF0);
      curve_traffic(hits);
      settle();
      held_flip();
      check_status_word();
      ctrl_write(32'h6);
      curve_traffic(hits);
      settle();
      held_flip();
      check_status_word();
      ctrl_write(32'h0);
      set_interval(32'hFFFF_FFFF);
      check_status_word();
    endtask

    // CTRL.IGN_CLR: the values, the byte strobes and the clearing edge, and
    // back-to-back MASK and CTRL writes
    task automatic run_ignore_clear();
      logic [31:0] values [4];
      logic [31:0] data;
      logic [3:0]  strobes [5];
      axi_access   writes [$];
      axi_access   reads [$];
      start_up();
      set_interval(32'hFFFF_FFFF);

      // Each value without BIST_START, from each state of the hold and the flag
      values = '{32'h0, 32'h2, 32'h4, 32'h6};
      for (int k = 0; k < 16; k++) begin
        ctrl_write(32'h4);
        if (k % 2 == 1) begin
          ignored_write(k);
        end
        if ((k / 2) % 2 == 1) begin
          ctrl_write(32'h2);
        end
        ctrl_write(values[k / 4]);
        check_ctrl();
        check_status_word();
      end

      // Without byte strobe 0 nothing changes, and the upper bits are
      // ignored
      strobes = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE};
      for (int k = 0; k < 4; k++) begin
        ctrl_write(32'h4);
        ignored_write(k + 4);
        if (k % 2 == 1) begin
          ctrl_write(32'h2);
        end
        foreach (strobes[i]) begin
          data = (k < 2) ? 32'hFFFF_FFFF : 32'(random64()) | 32'h0000_0004;
          ctrl_write(data, strobes[i]);
          check_status_word();
        end
        check_ctrl();
        data = (k % 2 == 0) ? 32'hFFFF_FFFA : 32'hFFFF_FFF8;
        ctrl_write(data, 4'h1);
        check_ctrl();
        check_status_word();
        data = (k % 2 == 0) ? 32'hFFFF_FFFC : 32'hFFFF_FFFE;
        ctrl_write(data, 4'(random64()) | 4'h1);
        check_ctrl();
        check_status_word();
      end

      // The flag clears on the edge at which the CTRL write is performed
      for (int k = 0; k < 4; k++) begin
        ctrl_write(32'h0);
        ignored_write(k);
        data = (k < 2) ? 32'h4 : 32'h6;
        flag_edge(make_access(1'b1, ADDR_CTRL, data, 4'h1), k % 2);
        check_ctrl();
      end

      // Back-to-back MASK and CTRL writes, in fixed orders
      for (int k = 0; k < 4; k++) begin
        writes.delete();
        ctrl_write(32'h0);
        writes.push_back(mask_access(k, 32'(random64()), 4'h3));
        writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 2 == 0) ? 32'h4 : 32'h6, 4'h1));
        writes.push_back(mask_access(k + 4, 32'(random64()), 4'h3));
        writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 2 == 0) ? 32'h2 : 32'h0, 4'h1));
        writes.push_back(mask_access(k + 8, 32'(random64()), 4'h1));
        writes.push_back(make_access(1'b1, ADDR_CTRL, 32'h4, (k < 2) ? 4'h1 : 4'hE));
        writes.push_back(mask_access(k + 12, 32'(random64()), 4'h0));
        poll_status(2 * writes.size() + 2, reads);
        foreach (writes[i]) begin
          write_queue.push_back(writes[i]);
        end
        check_register_writes(writes, reads);
        check_ctrl();
        check_status_word();
      end

      // Random mixes, with the address and data apart and slow responses
      flag_reads[0] = 0;
      flag_reads[1] = 0;
      for (int round = 0; round < 6; round++) begin
        response_ready_percent = (round % 2 == 0) ? 100 : 50;
        random_register_writes(24, (round < 2) ? 0 : 50);
        check_ctrl();
        check_status_word();
      end
      response_ready_percent = 100;
      note($sformatf("STATUS reads beside the writes: %0d with MASK_IGN clear, %0d set",
                     flag_reads[0], flag_reads[1]));
      if (flag_reads[0] < 40 || flag_reads[1] < 40) begin
        fail("bench: random writes gave too few reads of each MASK_IGN value");
      end
      ctrl_write(32'h4);
      check_mask_registers();
      check_status_quiet();
    endtask

    // MASK_IGN through memory tests: the values that request a test, and
    // writes during a test and its sweep
    task automatic run_ignore_bist();
      axi_access writes [$];
      axi_access reads [$];
      status_t   status;
      axi_access access;
      longint    test_length;
      longint    target;
      start_up();

      // 0x3 leaves the flag and sets the hold. During the test a performed
      // write leaves the flag, 0x4 clears it and an ignored write sets it.
      ignored_write(1);
      request_bist_ctrl(32'h3);
      check_ctrl();
      mask_write(4, 32'(random64()));
      read_status(status, access);
      if (status.bist_busy !== 1'b1 || status.mask_ignored !== 1'b1) begin
        fail($sformatf("STATUS 0x%08h in a memory test started by 0x3, expected BIST_BUSY and MASK_IGN",
                       access.read_data));
      end
      ctrl_write(32'h4);
      read_status(status, access);
      ignored_write(5);
      read_status(status, access);
      if (status.bist_busy !== 1'b1) begin
        fail("bench: memory test over before the writes");
      end
      wait_bist_done();
      test_length = bist_done_edge - bist_request_edge;
      finish_bist();
      check_ctrl();
      check_masks_kept();
      check_status_word();

      // 0x1 leaves the flag and clears the hold
      ctrl_write(32'h2);
      request_bist_ctrl(32'h1);
      check_ctrl();
      read_status(status, access);
      wait_bist_done();
      finish_bist();
      check_status_word();

      // 0x7 clears the flag and sets the hold, and a 0x5 during the test
      // clears both and starts nothing
      request_bist_ctrl(32'h7);
      check_ctrl();
      read_status(status, access);
      ctrl_write(32'h0);
      ignored_write(9);
      axi_write(ADDR_CTRL, 32'h5);
      check_ctrl();
      read_status(status, access);
      if (status.bist_busy !== 1'b1) begin
        fail("bench: memory test over before the 0x5 write");
      end
      wait_bist_done();
      finish_bist();
      step(200);
      check_status_quiet();
      check_status_word();

      // 0x5 clears the flag and the hold
      ignored_write(13);
      ctrl_write(32'h2);
      request_bist_ctrl(32'h5);
      check_ctrl();
      read_status(status, access);
      wait_bist_done();
      finish_bist();
      check_masks_kept();

      // Writes across the end of a test and its sweep, with STATUS read
      // beside them. A test from an idle block always takes as long.
      ignored_write(2);
      request_bist_ctrl(32'h1);
      target = bist_request_edge + test_length - 60;
      if (target % 2 != register_edges_parity()) begin
        target++;
      end
      writes.delete();
      for (int k = 0; k < 16; k++) begin
        case (k % 4)
          0: writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 8 == 0) ? 32'h4 : 32'h6, 4'h1));
          1: writes.push_back(mask_access(k, 32'(random64()), 4'(k)));
          2: writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 8 == 2) ? 32'h0 : 32'h2, 4'h1));
          default: writes.push_back(mask_access(k, 32'(random64()), 4'h3));
        endcase
      end
      writes[0].at_edge = target;
      foreach (writes[i]) begin
        write_queue.push_back(writes[i]);
      end
      reads.delete();
      fork
        begin
          while (cycle < target - 4) begin
            step(1);
          end
          poll_status(40, reads);
        end
      join_none
      wait_bist_done();
      check_register_writes(writes, reads);
      if (reads.size() == 0 || performed_edge(writes[0]) >= bist_done_edge - 8 ||
          performed_edge(writes[writes.size() - 1]) <= bist_done_edge) begin
        fail($sformatf("bench: writes at edges %0d to %0d, memory test over at edge %0d",
                       performed_edge(writes[0]), performed_edge(writes[writes.size() - 1]),
                       bist_done_edge));
      end
      finish_bist();
      check_ctrl();
      check_status_word();
      ctrl_write(32'h4);
      check_status_quiet();
    endtask

    // Both resets clear MASK_IGN, and writes on the first edges after each
    // reset set and clear it
    task automatic run_ignore_reset();
      axi_access writes [$];
      axi_access reads [$];
      axi_access none [$];
      axi_access write;
      status_t   status;
      longint    target;
      string     outcome;
      bit        init_seen;
      start_up();

      // Register reset, with and without the hold
      for (int k = 0; k < 2; k++) begin
        ctrl_write(32'h0);
        ignored_write(k);
        if (k == 1) begin
          ctrl_write(32'h2);
          pin_random_masks(16'h0003);
        end
        check_status_word();
        register_reset_pulse(none);
        check_masks_kept();
        check_ctrl();
        check_status_word();
      end

      // Core reset, with and without the hold
      for (int k = 0; k < 2; k++) begin
        ctrl_write(32'h0);
        ignored_write(k + 2);
        if (k == 1) begin
          ctrl_write(32'h2);
          pin_random_masks(16'h0030);
        end
        check_status_word();
        core_reset_pulse(none);
        check_masks_kept();
        check_ctrl();
        check_status_word();
      end

      // First edges after each reset: an ignored write sets the flag that
      // the reset cleared, then 0x6 clears it and a performed write leaves it
      for (int k = 0; k < 4; k++) begin
        ctrl_write(32'h0);
        ignored_write(k + 4);
        writes.delete();
        writes.push_back(mask_access(k, 32'(random64()), 4'h3));
        writes.push_back(make_access(1'b1, ADDR_CTRL, 32'h6, 4'h1));
        writes.push_back(mask_access(k + 8, 32'(random64()), 4'h3));
        writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 2 == 0) ? 32'h4 : 32'h0, 4'h1));
        writes.push_back(mask_access(k + 12, 32'(random64()), 4'h1));
        reads.delete();
        fork
          begin
            if (k < 2) begin
              while (reg_rst_n !== 1'b0) begin
                step(1);
              end
            end
            else begin
              while (core_rst_n !== 1'b0) begin
                step(1);
              end
            end
            step(14);
            poll_status(16, reads);
          end
        join_none
        if (k < 2) begin
          register_reset_pulse(writes);
        end
        else begin
          core_reset_pulse(writes);
        end
        foreach (writes[i]) begin
          axi_wait(writes[i], 400);
        end
        foreach (reads[i]) begin
          axi_wait(reads[i], 400);
        end
        check_held_edges(writes, reads);
        check_register_writes(writes, reads);
        status = status_t'((reads.size() > 0) ? reads[0].read_data : 32'hFFFF_FFFF);
        if (status.mask_ignored !== 1'b0) begin
          fail("MASK_IGN not cleared by the reset");
        end
        init_seen = 1'b0;
        foreach (reads[i]) begin
          status = status_t'(reads[i].read_data);
          if (status.init_busy === 1'b1 && status.mask_ignored === 1'b1) begin
            init_seen = 1'b1;
          end
        end
        if (k >= 2 && !init_seen) begin
          fail("STATUS never showed INIT_BUSY and MASK_IGN together after the core reset");
        end
        check_ctrl();
        check_status_word();
        check_mask_registers();
      end

      // An ignored write meeting either reset. The reset is asserted after
      // the write's transfer, before and after the edge at which it is
      // performed, and the flag is clear afterwards in every case.
      for (int k = 0; k < 8; k++) begin
        ctrl_write(32'h4);
        target = cycle + 8;
        if (target % 2 != register_edges_parity()) begin
          target++;
        end
        write         = mask_access(k, 32'(random64()), 4'h3);
        write.at_edge = target;
        write_queue.push_back(write);
        while (cycle < target + longint'(k % 4)) begin
          step(1);
        end
        if (k < 4) begin
          register_reset_pulse(none);
        end
        else begin
          between_edges();
          core_rst_n = 1'b0;
          core_reset_pulse(none, 1'b1);
        end
        outcome = write.dropped ? "dropped" : write.done ? "completed" : "pending";
        note($sformatf("ignored write taken at edge %0d, %0s reset asserted after edge %0d: write %0s",
                       write.address_edge, (k < 4) ? "register" : "core", target + (k % 4) + 1, outcome));
        if (write.address_edge != target) begin
          fail("bench: ignored write not taken before the reset");
        end
        check_masks_kept();
        check_ctrl();
        check_status_word();
      end
      check_status_quiet();
    endtask

    // -----------------------------------------------------------------------
    // Main
    // -----------------------------------------------------------------------

    // Clears the bench between chained tests, each of which starts from its
    // own reset
    task automatic restart();
      traffic_stop = 1'b1;
      step(4);
      monitors_off();
      axi_abort();
      write_queue.delete();
      read_queue.delete();
      for (int p = 0; p < 2; p++) begin
        port_queue[p].delete();
        port_fire[p] = 1'b0;
      end
      ports_closed_expected  = 1'b0;
      response_ready_percent = 100;
      traffic_classes        = 16'hFFFF;
      traffic_percent        = 70;
      tag_pool               = 40;
      set_pool               = 64;
      mask_events.delete();
    endtask

    task automatic finish_bench();
      traffic_stop = 1'b1;
      step(4);

      $display("%s: %0d cycles, %0d samples, %0d errors", test_name, cycle,
               accepted[0] + accepted[1], errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

  endclass

  bench_steps steps = new();

  // =========================================================================
  // Processes
  // =========================================================================

  // The inputs are copied to the pins here, on every change. A write from a
  // class method does not make Verilator evaluate the design's combinational
  // logic again, and a reset gate inside the design then missed a release.
  initial begin
    forever begin
      pin_core_rst_n  = core_rst_n;
      pin_reg_rst_n   = reg_rst_n;
      pin_smp0_valid  = port_valid[0];
      pin_smp0_class  = port_class[0];
      pin_smp0_addr   = port_address[0];
      pin_smp1_valid  = port_valid[1];
      pin_smp1_class  = port_class[1];
      pin_smp1_addr   = port_address[1];
      pin_axi_awvalid = axi_awvalid;
      pin_axi_awaddr  = axi_awaddr;
      pin_axi_wvalid  = axi_wvalid;
      pin_axi_wdata   = axi_wdata;
      pin_axi_wstrb   = axi_wstrb;
      pin_axi_bready  = axi_bready;
      pin_axi_arvalid = axi_arvalid;
      pin_axi_araddr  = axi_araddr;
      pin_axi_rready  = axi_rready;
      pin_test_mode   = test_mode;
      pin_scan_en     = scan_en;
      pin_scan_in     = scan_in;
      pin_bist_start  = bist_start;
      @(core_rst_n or reg_rst_n or port_valid[0] or port_class[0] or
        port_address[0] or port_valid[1] or port_class[1] or port_address[1] or
        axi_awvalid or axi_awaddr or axi_wvalid or axi_wdata or
        axi_wstrb or axi_bready or axi_arvalid or axi_araddr or
        axi_rready or test_mode or scan_en or scan_in or
        bist_start);
    end
  end

  initial begin
    axi_awvalid            = 1'b0;
    axi_awaddr             = 12'd0;
    axi_wvalid             = 1'b0;
    axi_wdata              = 32'd0;
    axi_wstrb              = 4'h0;
    axi_bready             = 1'b1;
    axi_arvalid            = 1'b0;
    axi_araddr             = 12'd0;
    axi_rready             = 1'b1;
    write_current          = null;
    read_current           = null;
    address_sent           = 1'b0;
    data_sent              = 1'b0;
    read_sent              = 1'b0;
    address_wait           = 0;
    data_wait              = 0;
    fire_aw                = 1'b0;
    fire_w                 = 1'b0;
    fire_b                 = 1'b0;
    fire_ar                = 1'b0;
    fire_r                 = 1'b0;
    register_edge_next     = 1'b0;
    response_ready_percent = 100;
    axi_checks_on          = 1'b0;
    outputs_judged         = 1'b0;
    rvalid_waiting         = 1'b0;
    bvalid_waiting         = 1'b0;
    rdata_waiting          = 32'd0;
    write_idle_edges       = 0;
    read_idle_edges        = 0;
    register_edges         = 0;
    arready_rise_edge      = 0;
    awready_rise_edge      = 0;
    forever begin
      @(negedge clk);
      steps.axi_step();
    end
  end

  initial begin
    for (int p = 0; p < 2; p++) begin
      port_fire[p]    = 1'b0;
      port_valid[p]   = 1'b0;
      port_class[p]   = 4'd0;
      port_address[p] = 44'd0;
      accepted[p]     = 0;
      ready_rise_edge[p] = 0;
    end
    last_transfer_edge    = 0;
    ports_closed_expected = 1'b0;
    port_checks_on        = 1'b0;
    forever begin
      @(negedge clk);
      steps.port_step();
    end
  end

  initial begin
    mask_seen          = {256{1'b1}};
    mask_monitor_on    = 1'b0;
    phase_check_on     = 1'b0;
    phase_last         = 1'b0;
    bist_check_on      = 1'b0;
    bist_done_expected = 1'b0;
    bist_pass_expected = 1'b0;
    forever begin
      @(negedge clk);
      if (mask_monitor_on) begin
        if (^way_mask === 1'bx) begin
          steps.fail("way_mask unknown");
        end
        else if (way_mask !== mask_seen) begin
          mask_events.push_back('{cycle, way_mask});
          mask_seen = way_mask;
        end
      end
      if (phase_check_on && axi_phase === phase_last) begin
        steps.fail($sformatf("axi_phase did not alternate (%b twice)", axi_phase));
      end
      phase_last = axi_phase;
      if (bist_check_on && (bist_done !== bist_done_expected || bist_pass !== bist_pass_expected)) begin
        steps.fail($sformatf("bist_done %b bist_pass %b, expected %b %b", bist_done, bist_pass,
                       bist_done_expected, bist_pass_expected));
        bist_check_on = 1'b0;
      end
    end
  end

  initial begin
    errors          = 0;
    seed            = 1;
    traffic_stop    = 1'b0;
    traffic_classes = 16'hFFFF;
    traffic_percent = 70;
    tag_pool        = 40;
    set_pool        = 64;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 8'h00;
    bist_start      = 1'b0;
    core_rst_n      = 1'b0;
    reg_rst_n       = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "traffic";
    end
    steps.parse_fault();

    // A run can chain tests, separated by commas
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i == test_list.len() || test_list[i] == ",") begin
          test_names.push_back(test_list.substr(first, i - 1));
          first = i + 1;
        end
      end
    end

    foreach (test_names[i]) begin
      test_name = test_names[i];
      if (i > 0) begin
        steps.restart();
      end
      model     = new();
      generator = new();

      case (test_name)
        "traffic":      cycle_limit = 320000;
        "workload":     cycle_limit = 60000;
        "single_class": cycle_limit = 40000;
        "latency":      cycle_limit = 40000;
        "bank_load":    cycle_limit = 60000;
        "flip":         cycle_limit = 60000;
        "core_reset":   cycle_limit = 60000;
        "reg_reset":    cycle_limit = 60000;
        "reg_reset_write": cycle_limit = 60000;
        "count_reset":  cycle_limit = 20000;
        "bist":         cycle_limit = 120000;
        "bist_fault":   cycle_limit = 40000;
        "axi":          cycle_limit = 60000;
        "mask_hold":    cycle_limit = 40000;
        "mask_write":   cycle_limit = 20000;
        "mask_reset":   cycle_limit = 80000;
        "mask_edges":   cycle_limit = 90000;
        "ignore_set":   cycle_limit = 40000;
        "ignore_clear": cycle_limit = 30000;
        "ignore_bist":  cycle_limit = 30000;
        "ignore_reset": cycle_limit = 20000;
        "bist_boundary": cycle_limit = 30000;
        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $finish;
        end
      endcase
      test_deadline = cycle + cycle_limit;

      case (test_name)
        "traffic":      steps.run_traffic();
        "workload":     steps.run_workload();
        "single_class": steps.run_single_class();
        "latency":      steps.run_latency();
        "bank_load":    steps.run_bank_load();
        "flip":         steps.run_flip();
        "core_reset":   steps.run_core_reset();
        "reg_reset":    steps.run_reg_reset();
        "reg_reset_write": steps.run_reg_reset_write();
        "count_reset":  steps.run_count_reset();
        "bist":         steps.run_bist();
        "bist_fault":   steps.run_bist_fault();
        "axi":          steps.run_axi();
        "mask_hold":    steps.run_mask_hold();
        "mask_write":   steps.run_mask_write();
        "mask_reset":   steps.run_mask_reset();
        "mask_edges":   steps.run_mask_edges();
        "ignore_set":   steps.run_ignore_set();
        "ignore_clear": steps.run_ignore_clear();
        "ignore_bist":  steps.run_ignore_bist();
        "ignore_reset": steps.run_ignore_reset();
        "bist_boundary": steps.run_bist_boundary();
        default:        ;
      endcase
      steps.note($sformatf("%s done, %0d errors so far", test_name, errors));
    end
    test_name = test_list;
    steps.finish_bench();
  end

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (test_deadline != 0 && cycle > test_deadline) begin
        steps.fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle_limit));
        steps.finish_bench();
      end
    end
  end

endmodule

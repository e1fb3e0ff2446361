// ============================================================================
// r12_gate_tb.sv
// Gate-level check of the release 1.2 netlist
// ============================================================================

`timescale 1ns/1ps

module r12_gate_tb;

  localparam real PERIOD_NS    = 1.25;
  localparam int  INTERVAL_MIN = 4096;
  localparam int  ALLOC_IDLE   = 700;
  localparam int  SLOTS        = 256;
  localparam int  WATCHDOG     = 20000;
  localparam int  PLAN_LIMIT   = 512;
  localparam int  COUNT_DELAY  = 10;

  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] INTERVAL = 12'h004;
  localparam logic [11:0] STATUS   = 12'h00C;
  localparam logic [11:0] MASK     = 12'h100;
  localparam logic [11:0] MISS     = 12'h400;
  localparam logic [11:0] HIT      = 12'h800;

  // STATUS bits 15:5 in release 1.2: REV = 1, reserved 0
  localparam logic [10:0] STATUS_FIXED = 11'h080;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         smp_valid [2] = '{1'b0, 1'b0};
  logic [3:0]   smp_class [2] = '{4'd0, 4'd0};
  logic [43:0]  smp_addr  [2] = '{44'd0, 44'd0};

  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rready = 1'b0;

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
  wire  [7:0]   scan_out;
  wire          bist_done;
  wire          bist_pass;

  // --------------------------------------------------------------------------
  // Design in functional mode
  // --------------------------------------------------------------------------

  umon dut (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .smp0_valid  (smp_valid[0]),
    .smp0_ready  (smp0_ready),
    .smp0_class  (smp_class[0]),
    .smp0_addr   (smp_addr[0]),
    .smp1_valid  (smp_valid[1]),
    .smp1_ready  (smp1_ready),
    .smp1_class  (smp_class[1]),
    .smp1_addr   (smp_addr[1]),
    .way_mask    (way_mask),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_phase   (axi_phase),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Core edge k is the k-th rising edge of clk. A value read at the falling
  // edge that follows edge k was launched at edge k.
  int cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  function automatic real edge_time(int edge_number);
    return (edge_number - 0.5) * PERIOD_NS;
  endfunction

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int checks = 0;
  int failures = 0;

  task automatic check(bit ok, string text);
    checks++;
    if (ok) begin
      $display("PASS  cycle %6d  %s", cycle, text);
    end else begin
      failures++;
      $display("FAIL  cycle %6d  %s", cycle, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shadow tags and expected counts
  // --------------------------------------------------------------------------

  // Tags by stack position, 0 for an empty way, as after the sweep
  logic [11:0] shadow [16 * 64 * 16];
  int unsigned expected_hits [16][16];
  int unsigned expected_misses [16];

  initial begin
    for (int i = 0; i < 16 * 64 * 16; i++) begin
      shadow[i] = 12'h000;
    end
  end

  function automatic void clear_expected();
    for (int c = 0; c < 16; c++) begin
      expected_misses[c] = 0;
      for (int p = 0; p < 16; p++) begin
        expected_hits[c][p] = 0;
      end
    end
  endfunction

  function automatic void shadow_access(int class_index, logic [5:0] set, logic [11:0] tag);
    int base;
    int position;
    base     = (class_index * 64 + set) * 16;
    position = 16;
    for (int p = 0; p < 16; p++) begin
      if (position == 16 && shadow[base + p] == tag) begin
        position = p;
      end
    end
    for (int p = (position == 16) ? 15 : position; p > 0; p--) begin
      shadow[base + p] = shadow[base + p - 1];
    end
    shadow[base] = tag;
    if (position == 16) begin
      expected_misses[class_index]++;
    end else begin
      expected_hits[class_index][position]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Lookahead allocation
  // --------------------------------------------------------------------------

  int ways_given [16];

  function automatic void lookahead();
    int remaining;
    int best_class;
    int best_ways;
    longint unsigned best_gain;
    remaining = 15;
    for (int c = 0; c < 16; c++) begin
      ways_given[c] = 0;
    end
    while (remaining > 0) begin
      best_class = -1;
      best_ways  = 1;
      best_gain  = 0;
      for (int c = 0; c < 16; c++) begin
        longint unsigned gain;
        longint unsigned class_gain;
        int              class_ways;
        gain       = 0;
        class_gain = 0;
        class_ways = 0;
        for (int k = 1; k <= remaining; k++) begin
          gain += expected_hits[c][ways_given[c] + k - 1];
          if (class_ways == 0 || gain * class_ways > class_gain * k) begin
            class_gain = gain;
            class_ways = k;
          end
        end
        if (best_class < 0 || class_gain * best_ways > best_gain * class_ways) begin
          best_class = c;
          best_ways  = class_ways;
          best_gain  = class_gain;
        end
      end
      if (best_gain == 0) begin
        break;
      end
      ways_given[best_class] += best_ways;
      remaining -= best_ways;
    end
  endfunction

  // Ways in class order from way 0, the rest shared by every class
  function automatic logic [255:0] allocated_masks();
    logic [255:0] masks;
    logic [15:0]  shared;
    int           next_way;
    lookahead();
    next_way = 0;
    masks    = '0;
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < ways_given[c]; k++) begin
        masks[16 * c + next_way + k] = 1'b1;
      end
      next_way += ways_given[c];
    end
    shared = 16'hFFFF << next_way;
    for (int c = 0; c < 16; c++) begin
      masks[16 * c +: 16] = masks[16 * c +: 16] | shared;
    end
    return masks;
  endfunction

  function automatic string ways_text();
    string text;
    text = "";
    for (int c = 0; c < 16; c++) begin
      if (ways_given[c] > 0) begin
        text = {text, $sformatf(" %0d:%0d", c, ways_given[c])};
      end
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Sample traffic
  // --------------------------------------------------------------------------

  // Each port sends its plan in order, one sample per transfer, and a class
  // stays on one port so the shadow tags see the samples as the design does.
  logic [47:0] plan [2][PLAN_LIMIT];
  int          plan_size [2] = '{0, 0};
  int          plan_next [2] = '{0, 0};
  bit          plan_fire [2] = '{1'b0, 1'b0};
  int          last_transfer = -1;
  int          transfers = 0;
  integer      noise_seed = 12;

  function automatic void plan_sample(int port, int class_index, logic [5:0] set, logic [11:0] tag);
    logic [43:0] address;
    address[11:6]  = 6'($random(noise_seed));
    address[5:0]   = set ^ address[11:6];
    address[43:24] = 20'($random(noise_seed));
    address[23:12] = tag ^ address[35:24] ^ {4'b0000, address[43:36]};
    plan[port][plan_size[port]] = {4'(class_index), address};
    plan_size[port]++;
    shadow_access(class_index, set, tag);
  endfunction

  // Class 5 takes most of the hits at stack position 3, class 2 fewer at
  // position 1 and class 9 a few at position 0
  function automatic void plan_interval();
    for (int p = 0; p < 2; p++) begin
      plan_size[p] = 0;
      plan_next[p] = 0;
    end
    transfers     = 0;
    last_transfer = -1;
    clear_expected();
    for (int round = 0; round < 60; round++) begin
      for (int k = 0; k < 4; k++) begin
        plan_sample(0, 5, 6'd17, 12'h321 + 12'(k));
      end
    end
    for (int round = 0; round < 30; round++) begin
      for (int k = 0; k < 2; k++) begin
        plan_sample(1, 2, 6'd40, 12'h0A7 + 12'(k));
      end
    end
    for (int round = 0; round < 12; round++) begin
      plan_sample(1, 9, 6'd3, 12'h5C1);
    end
  endfunction

  function automatic bit plan_done();
    return plan_next[0] == plan_size[0] && plan_next[1] == plan_size[1];
  endfunction

  // Ready is launched by a register, so its value at the falling edge is
  // the one the coming rising edge samples.
  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (plan_fire[p]) begin
        plan_next[p]++;
        transfers++;
        last_transfer = cycle;
      end
      if (plan_next[p] < plan_size[p]) begin
        smp_valid[p] = 1'b1;
        smp_class[p] = plan[p][plan_next[p]][47:44];
        smp_addr[p]  = plan[p][plan_next[p]][43:0];
      end else begin
        smp_valid[p] = 1'b0;
        smp_class[p] = 4'd0;
        smp_addr[p]  = 44'd0;
      end
      plan_fire[p] = smp_valid[p] && ((p == 0 ? smp0_ready : smp1_ready) === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Way mask monitor
  // --------------------------------------------------------------------------

  // Every falling edge logs the masks if they differ from the last sample,
  // and every value change at the pins is counted with its time, so a
  // change between samples is seen as well.
  logic         armed = 1'b0;
  logic [255:0] mask_last;
  int           mask_changes = 0;
  int           change_edge [SLOTS];
  logic [255:0] change_value [SLOTS];
  int           mask_events = 0;
  real          event_time [SLOTS];
  int           unknown_samples = 0;
  int           first_unknown = -1;

  always @(negedge clk) begin
    if (armed) begin
      if (^way_mask === 1'bx) begin
        if (unknown_samples == 0) begin
          first_unknown = cycle;
        end
        unknown_samples++;
      end
      if (way_mask !== mask_last) begin
        change_edge[mask_changes % SLOTS]  = cycle;
        change_value[mask_changes % SLOTS] = way_mask;
        mask_changes++;
        mask_last = way_mask;
      end
    end
  end

  always @(way_mask) begin
    if (armed) begin
      event_time[mask_events % SLOTS] = $realtime;
      mask_events++;
    end
  end

  function automatic logic [15:0] class_mask(logic [255:0] masks, int class_index);
    return masks[16 * class_index +: 16];
  endfunction

  function automatic string classes_changed(logic [255:0] previous, logic [255:0] current, int skip);
    string text;
    text = "";
    for (int c = 0; c < 16; c++) begin
      if (c != skip && class_mask(previous, c) !== class_mask(current, c)) begin
        text = {text, $sformatf(" %0d:%04h->%04h", c, class_mask(previous, c), class_mask(current, c))};
      end
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  function automatic string masks_text(logic [255:0] masks);
    string text;
    text = "";
    for (int c = 0; c < 16; c++) begin
      text = {text, $sformatf(" %04h", class_mask(masks, c))};
    end
    return text;
  endfunction

  // Mask history from a mark, as a count of sampled changes and of pin events
  typedef struct packed {
    int changes;
    int events;
    int edge_number;
  } mark_t;

  function automatic mark_t mark_now();
    mark_t mark;
    mark.changes     = mask_changes;
    mark.events      = mask_events;
    mark.edge_number = cycle;
    return mark;
  endfunction

  // Every pin event since the mark falls in the half cycle after edge e
  function automatic bit events_on_edge(mark_t mark, int edge_number);
    for (int i = mark.events; i < mask_events; i++) begin
      if (event_time[i % SLOTS] < edge_time(edge_number) ||
          event_time[i % SLOTS] >= edge_time(edge_number) + PERIOD_NS / 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // The master changes its outputs at falling edges. When axi_phase is high
  // there, the coming rising edge is a register edge, and a handshake on it
  // is decided by the values held now.
  int  timeouts = 0;
  int  bvalid_edge;
  int  perform_edge;
  int  read_edge;
  int  response_edge;
  bit  response_okay;

  task automatic fail_timeout(string text);
    timeouts++;
    check(1'b0, {"time-out: ", text});
  endtask

  task automatic next_register_edge(int limit, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    do begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        return;
      end
    end while (axi_phase !== 1'b1);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output bit ok);
    bit address_done;
    bit data_done;
    bit bvalid_seen;
    int waited;

    bvalid_edge   = -1;
    perform_edge  = -1;
    response_edge = -1;
    response_okay = 1'b0;
    address_done  = 1'b0;
    data_done     = 1'b0;
    bvalid_seen   = 1'b0;
    waited        = 0;

    next_register_edge(8, ok);
    if (!ok) begin
      fail_timeout($sformatf("no register edge before the write of 0x%03h", address));
      return;
    end
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;

    // Falling edge by falling edge, so the rise of bvalid is seen exactly
    forever begin
      if (axi_bvalid === 1'b1 && !bvalid_seen) begin
        bvalid_seen = 1'b1;
        bvalid_edge = cycle;
      end
      if (axi_phase === 1'b1) begin
        if (address_done && data_done && perform_edge < 0) begin
          perform_edge = cycle + 1;
        end
        if (address_done && data_done && axi_bvalid === 1'b1) begin
          response_edge = cycle + 1;
          response_okay = (axi_bresp === 2'b00);
        end
        if (axi_awvalid && axi_awready === 1'b1) begin
          address_done = 1'b1;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          data_done = 1'b1;
        end
      end
      if (response_edge >= 0) begin
        break;
      end
      @(negedge clk);
      waited++;
      if (address_done) begin
        axi_awvalid = 1'b0;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
      end
      if (waited > 64) begin
        ok = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b0;
        fail_timeout($sformatf("write of 0x%03h not answered in 64 cycles", address));
        return;
      end
    end

    // The response is taken at the coming edge
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, int limit, output logic [31:0] data,
                          output bit ok);
    bit address_done;
    int waited;

    data         = 'x;
    read_edge    = -1;
    address_done = 1'b0;
    waited       = 0;

    next_register_edge(8, ok);
    if (!ok) begin
      fail_timeout($sformatf("no register edge before the read of 0x%03h", address));
      return;
    end
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;

    forever begin
      if (axi_phase === 1'b1) begin
        if (address_done && read_edge < 0) begin
          read_edge = cycle + 1;
        end
        if (address_done && axi_rvalid === 1'b1) begin
          data = axi_rdata;
          ok   = (axi_rresp === 2'b00);
          break;
        end
        if (axi_arvalid && axi_arready === 1'b1) begin
          address_done = 1'b1;
        end
      end
      @(negedge clk);
      waited++;
      if (address_done) begin
        axi_arvalid = 1'b0;
      end
      if (waited > limit) begin
        ok = 1'b0;
        axi_arvalid = 1'b0;
        axi_rready  = 1'b0;
        fail_timeout($sformatf("read of 0x%03h not answered in %0d cycles", address, limit));
        return;
      end
    end

    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    bit          ok;
    string       response;
    axi_read(address, 64, data, ok);
    response = "";
    if (!ok) begin
      response = " (no OKAY response)";
    end
    check(ok && data === expected,
          $sformatf("%s reads 0x%08h, expected 0x%08h%s", name, data, expected, response));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, string name);
    bit ok;
    axi_write(address, data, 4'hF, ok);
    check(ok && response_okay,
          $sformatf("%s = 0x%08h written, OKAY response at edge %0d", name, data, response_edge));
  endtask

  // Every STATUS read is also tallied against the fixed bits 15:5
  int          status_reads = 0;
  int          status_wrong = 0;
  logic [31:0] status_first_wrong = '0;

  task automatic read_status(output logic [31:0] data, output int sampled, output bit ok);
    axi_read(STATUS, 64, data, ok);
    sampled = read_edge;
    ok      = ok && (^data !== 1'bx);
    status_reads++;
    if (data[15:5] !== STATUS_FIXED) begin
      if (status_wrong == 0) begin
        status_first_wrong = data;
      end
      status_wrong++;
    end
  endtask

  task automatic check_ignored_flag(logic expected, string text);
    logic [31:0] data;
    int          sampled;
    bit          ok;
    read_status(data, sampled, ok);
    check(ok && data[4] === expected,
          $sformatf("STATUS.MASK_IGN reads %b %s, expected %b (STATUS 0x%08h)",
                    data[4], text, expected, data));
  endtask

  // Count reads wait for the allocator's turn at the bank
  task automatic check_count(logic [11:0] address, int unsigned expected, string name);
    logic [31:0] data;
    bit          ok;
    axi_read(address, 128, data, ok);
    check(ok && data === expected,
          $sformatf("%s at 0x%03h reads %0d, expected %0d", name, address, data, expected));
  endtask

  task automatic check_counts(int region);
    check_count(HIT + 12'(12'h400 * region + 12'h40 * 5 + 4 * 3), expected_hits[5][3],
                $sformatf("HIT[%0d][5][3]", region));
    check_count(HIT + 12'(12'h400 * region + 12'h40 * 2 + 4 * 1), expected_hits[2][1],
                $sformatf("HIT[%0d][2][1]", region));
    check_count(HIT + 12'(12'h400 * region + 12'h40 * 9), expected_hits[9][0],
                $sformatf("HIT[%0d][9][0]", region));
    check_count(HIT + 12'(12'h400 * region + 12'h40 * 5), expected_hits[5][0],
                $sformatf("HIT[%0d][5][0]", region));
    check_count(MISS + 12'(12'h40 * region + 4 * 5), expected_misses[5],
                $sformatf("MISS[%0d][5]", region));
  endtask

  // --------------------------------------------------------------------------
  // Mask checks
  // --------------------------------------------------------------------------

  // Masks the pins must show from the writes and allocations so far
  logic [255:0] written_masks = {256{1'b1}};

  // Writes MASK[c] with the hold set, and checks that the whole mask lands
  // on one core edge between the write and the rise of bvalid
  task automatic write_mask(int class_index, logic [31:0] data, logic [3:0] strobe);
    logic [255:0] previous;
    logic [255:0] expected;
    logic [15:0]  value;
    mark_t        mark;
    string        name;
    bit           ok;
    int           appear_edge;

    name     = $sformatf("MASK[%0d]", class_index);
    previous = mask_last;
    value    = class_mask(written_masks, class_index);
    if (strobe[0]) begin
      value[7:0] = data[7:0];
    end
    if (strobe[1]) begin
      value[14:8] = data[14:8];
    end
    value[15] = 1'b1;
    expected  = written_masks;
    expected[16 * class_index +: 16] = value;
    written_masks = expected;

    mark = mark_now();
    axi_write(MASK + 12'(4 * class_index), data, strobe, ok);
    repeat (8) @(negedge clk);
    check(ok && response_okay,
          $sformatf("%s write 0x%08h strobe %b answered OKAY at edge %0d (performed %0d, bvalid %0d)",
                    name, data, strobe, response_edge, perform_edge, bvalid_edge));

    if (mask_changes == mark.changes) begin
      check(1'b0, $sformatf("%s = 0x%04h does not appear at the pins, class %0d shows 0x%04h",
                            name, value, class_index, class_mask(mask_last, class_index)));
      return;
    end
    appear_edge = change_edge[mark.changes % SLOTS];
    check(mask_changes == mark.changes + 1 &&
          class_mask(mask_last, class_index) === value &&
          events_on_edge(mark, appear_edge),
          $sformatf("%s = 0x%04h appears whole on one core edge (%0d), %0d sampled changes, pins show 0x%04h",
                    name, value, appear_edge, mask_changes - mark.changes,
                    class_mask(mask_last, class_index)));
    check(appear_edge > perform_edge && bvalid_edge >= 0 && appear_edge <= bvalid_edge,
          $sformatf("%s reaches the pins at edge %0d, write performed at %0d, bvalid rises at %0d",
                    name, appear_edge, perform_edge, bvalid_edge));
    check(mask_last[16 * class_index + 15] === 1'b1,
          $sformatf("%s bit 15 set at the pins (0x%04h)", name, class_mask(mask_last, class_index)));
    check(classes_changed(previous, mask_last, class_index) == " none",
          $sformatf("%s write leaves the other classes, changed:%s", name,
                    classes_changed(previous, mask_last, class_index)));
    check(mask_last === expected,
          $sformatf("pins match every mask written so far, classes differing:%s",
                    classes_changed(expected, mask_last, -1)));
    check_read(MASK + 12'(4 * class_index), {16'h0, value}, name);
  endtask

  // Writes MASK[c] with the hold clear and checks that nothing moves
  task automatic write_mask_ignored(int class_index, logic [31:0] data, logic [3:0] strobe);
    logic [255:0] previous;
    mark_t        mark;
    string        name;
    bit           ok;

    name     = $sformatf("MASK[%0d]", class_index);
    previous = mask_last;
    mark     = mark_now();
    axi_write(MASK + 12'(4 * class_index), data, strobe, ok);
    repeat (16) @(negedge clk);
    check(ok && response_okay,
          $sformatf("%s write 0x%08h with the hold clear answered OKAY at edge %0d",
                    name, data, response_edge));
    check(mask_changes == mark.changes && mask_events == mark.events && mask_last === previous,
          $sformatf("%s write with the hold clear is ignored, changed:%s", name,
                    classes_changed(previous, mask_last, -1)));
    check_read(MASK + 12'(4 * class_index), {16'h0, class_mask(previous, class_index)}, name);
  endtask

  // Polls STATUS until SEQ moves past start, then until ALLOC_BUSY has
  // been seen and has cleared. The allocator starts a few cycles after the
  // region flip, so a read just after the flip can show neither.
  task automatic wait_allocation(logic [15:0] start, int limit, output bit ended,
                                 output int last_before, output int first_after,
                                 output bit busy_seen, output logic [15:0] sequence_now);
    logic [31:0] data;
    int          sampled;
    int          began;
    bit          ok;

    ended        = 1'b0;
    busy_seen    = 1'b0;
    last_before  = cycle;
    first_after  = -1;
    began        = cycle;
    sequence_now = start;

    while (first_after < 0 && cycle - began < limit) begin
      read_status(data, sampled, ok);
      if (!ok) begin
        check(1'b0, "STATUS read without a known value or OKAY response");
        return;
      end
      sequence_now = data[31:16];
      if (data[31:16] == start) begin
        last_before = sampled;
      end else begin
        first_after = sampled;
        busy_seen   = data[3];
      end
    end
    if (first_after < 0) begin
      return;
    end

    while (cycle - first_after < ALLOC_IDLE + 64) begin
      read_status(data, sampled, ok);
      if (!ok) begin
        check(1'b0, "STATUS read without a known value or OKAY response");
        return;
      end
      busy_seen = busy_seen || data[3];
      if (busy_seen && !data[3]) begin
        ended = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_traffic(int interval_end, string text);
    while (!plan_done() && cycle < interval_end - 4 * COUNT_DELAY) begin
      @(negedge clk);
    end
    check(plan_done() && transfers == plan_size[0] + plan_size[1],
          $sformatf("%s: %0d of %0d samples transferred, the last at edge %0d",
                    text, transfers, plan_size[0] + plan_size[1], last_transfer));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int ready_edge;

  task automatic wait_ready(int limit, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (!(smp0_ready === 1'b1 && smp1_ready === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        return;
      end
    end
    ready_edge = cycle;
  endtask

  task automatic wait_slave(int limit, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (!(axi_phase === 1'b1 && axi_awready === 1'b1 && axi_wready === 1'b1 &&
             axi_arready === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [255:0] held;
    logic [255:0] allocated;
    logic [31:0]  status;
    logic [15:0]  sequence_start;
    logic [15:0]  sequence_now;
    int           sampled;
    int           last_before;
    int           first_after;
    int           change_at;
    bit           ended;
    bit           busy_seen;
    bit           ok;
    mark_t        mark;

    // Power-on reset, both domains released together between edges
    repeat (12) @(posedge clk);
    #(PERIOD_NS * 0.3);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait_ready(400, ok);
    if (!ok) begin
      fail_timeout("sample ports not ready 400 cycles after the reset release");
    end
    check(ok, $sformatf("initialization sweep done, smp0_ready high at edge %0d", ready_edge));
    mask_last = way_mask;
    armed     = 1'b1;
    wait_slave(64, ok);
    if (!ok) begin
      fail_timeout("register slave not ready after reset");
    end

    // Shortest interval, masks all ones, revision 1
    write_register(INTERVAL, INTERVAL_MIN, "INTERVAL");
    check_read(INTERVAL, INTERVAL_MIN, "INTERVAL");
    check(way_mask === {256{1'b1}},
          $sformatf("every mask reads 0xFFFF at the pins after reset, classes differing:%s",
                    classes_changed({256{1'b1}}, way_mask, -1)));
    read_status(status, sampled, ok);
    sequence_start = status[31:16];
    check(ok, $sformatf("STATUS.SEQ reads %0d", sequence_start));
    check(ok && status[15:12] === 4'h1 && status[11:5] === 7'h00 && status[4] === 1'b0,
          $sformatf("STATUS after reset: REV %0d, bits 11:5 0x%02h, MASK_IGN %b (STATUS 0x%08h)",
                    status[15:12], status[11:5], status[4], status));

    // Ignored write sets MASK_IGN, the hold leaves it, IGN_CLR clears it
    write_mask_ignored(6, 32'h0000_00FF, 4'b0011);
    check_ignored_flag(1'b1, "after a MASK write with the hold clear");
    write_register(CTRL, 32'h2, "CTRL");
    check_ignored_flag(1'b1, "after CTRL = 0x2");
    check_read(CTRL, 32'h2, "CTRL with MASK_HOLD");
    write_register(CTRL, 32'h6, "CTRL");
    check_ignored_flag(1'b0, "after CTRL = 0x6");
    check_read(CTRL, 32'h2, "CTRL after IGN_CLR, MASK_HOLD kept");

    // Traffic for the allocation under the hold
    plan_interval();
    allocated = allocated_masks();
    $display("NOTE  cycle %6d  traffic of the first interval allocates ways%s, masks%s",
             cycle, ways_text(), masks_text(allocated));

    // Written masks reach the pins
    write_mask(3, 32'h0000_00F0, 4'b0011);
    write_mask(9, 32'hFFFF_7F01, 4'b1111);
    write_mask(0, 32'h0000_AB5A, 4'b0001);
    write_mask(5, 32'h0000_1234, 4'b0010);
    write_mask(3, 32'h0000_8C3A, 4'b0001);
    check_ignored_flag(1'b0, "after MASK writes with the hold set");
    wait_traffic(ready_edge + INTERVAL_MIN, "first interval");

    // Interval end under the hold
    held = mask_last;
    mark = mark_now();
    wait_allocation(sequence_start, INTERVAL_MIN + 2 * ALLOC_IDLE, ended, last_before, first_after,
                    busy_seen, sequence_now);
    if (!ended) begin
      fail_timeout($sformatf("no completed allocation within %0d cycles (SEQ %0d)",
                             INTERVAL_MIN + 2 * ALLOC_IDLE, sequence_now));
    end
    check(ended && busy_seen,
          $sformatf("allocation with the hold set, SEQ %0d -> %0d between edges %0d and %0d, ALLOC_BUSY seen %0d",
                    sequence_start, sequence_now, last_before, first_after, busy_seen));
    check(last_transfer >= 0 && last_transfer + COUNT_DELAY <= last_before,
          $sformatf("last sample at edge %0d counted before the interval end after edge %0d",
                    last_transfer, last_before));
    while (cycle < ready_edge + INTERVAL_MIN + ALLOC_IDLE + 64) begin
      @(negedge clk);
    end
    check(mask_changes == mark.changes && mask_events == mark.events && mask_last === held,
          $sformatf("masks held at every core edge from %0d, changed:%s (%0d pin events)",
                    mark.edge_number, classes_changed(held, mask_last, -1),
                    mask_events - mark.events));
    check(allocated !== written_masks && mask_last === written_masks,
          $sformatf("held masks are the written ones, classes differing:%s%s",
                    classes_changed(written_masks, mask_last, -1),
                    (mask_last === allocated) ? " (pins show the allocation)" : ""));
    check_read(CTRL, 32'h2, "CTRL after the interval end");
    check_counts(0);

    // Hold off, masks kept until the next allocation, which applies
    read_status(status, sampled, ok);
    sequence_start = status[31:16];
    write_register(CTRL, 32'h0, "CTRL");
    check_read(CTRL, 32'h0, "CTRL without MASK_HOLD");
    plan_interval();
    allocated = allocated_masks();
    $display("NOTE  cycle %6d  traffic of the second interval allocates ways%s, masks%s",
             cycle, ways_text(), masks_text(allocated));
    held = mask_last;
    mark = mark_now();
    wait_traffic(ready_edge + 2 * INTERVAL_MIN, "second interval");
    wait_allocation(sequence_start, INTERVAL_MIN + 2 * ALLOC_IDLE, ended, last_before, first_after,
                    busy_seen, sequence_now);
    if (!ended) begin
      fail_timeout($sformatf("no completed allocation within %0d cycles (SEQ %0d)",
                             INTERVAL_MIN + 2 * ALLOC_IDLE, sequence_now));
    end
    check(last_transfer >= 0 && last_transfer + COUNT_DELAY <= last_before,
          $sformatf("last sample at edge %0d counted before the interval end after edge %0d",
                    last_transfer, last_before));
    repeat (16) @(negedge clk);
    change_at = (mask_changes > mark.changes) ? change_edge[mark.changes % SLOTS] : -1;
    check(held === written_masks && (mask_changes == mark.changes ||
          (change_at > last_before && change_value[mark.changes % SLOTS] === allocated)),
          $sformatf("masks kept as written until the interval end after edge %0d (first change at %0d), classes not as written:%s",
                    last_before, change_at, classes_changed(written_masks, held, -1)));
    check(allocated !== {256{1'b1}} && mask_changes == mark.changes + 1 && mask_last === allocated &&
          events_on_edge(mark, change_at) && change_at <= first_after + ALLOC_IDLE,
          $sformatf("allocation after the hold sets the allocated masks on one core edge (%0d), %0d sampled changes, classes differing from the allocation:%s",
                    change_at, mask_changes - mark.changes, classes_changed(allocated, mask_last, -1)));
    check_counts(1);

    written_masks = allocated;

    // Writes with the hold clear
    write_mask_ignored(3, 32'h0000_1234, 4'b0011);
    write_mask_ignored(9, 32'h0000_0000, 4'b0001);
    check_ignored_flag(1'b1, "after MASK writes with the hold clear");

    // Register reset keeps the masks and clears the hold and MASK_IGN
    write_register(CTRL, 32'h2, "CTRL");
    write_mask(7, 32'h0000_0F0F, 4'b0011);
    mark = mark_now();
    @(posedge clk);
    #(PERIOD_NS * 0.3);
    reg_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(PERIOD_NS * 0.2);
    reg_rst_n = 1'b1;
    wait_slave(64, ok);
    if (!ok) begin
      fail_timeout("register slave not ready after the register reset");
    end
    repeat (16) @(negedge clk);
    check(mask_changes == mark.changes && mask_events == mark.events && mask_last === written_masks,
          $sformatf("register reset keeps the masks, classes not as written:%s",
                    classes_changed(written_masks, mask_last, -1)));
    check_read(CTRL, 32'h0, "CTRL after the register reset");
    check_ignored_flag(1'b0, "after the register reset");
    write_mask_ignored(7, 32'h0000_0000, 4'b0011);
    check_ignored_flag(1'b1, "after a MASK write with the hold clear");

    // Core reset returns every mask to all ones and clears MASK_IGN
    write_register(CTRL, 32'h2, "CTRL");
    write_mask(12, 32'h0000_5555, 4'b0011);
    @(posedge clk);
    #(PERIOD_NS * 0.4);
    core_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    check(way_mask === {256{1'b1}},
          $sformatf("every mask 0xFFFF in core reset, classes differing:%s",
                    classes_changed({256{1'b1}}, way_mask, -1)));
    @(posedge clk);
    #(PERIOD_NS * 0.2);
    core_rst_n = 1'b1;
    wait_ready(400, ok);
    if (!ok) begin
      fail_timeout("sample ports not ready 400 cycles after the core reset");
    end
    wait_slave(64, ok);
    if (!ok) begin
      fail_timeout("register slave not ready after the core reset");
    end
    check(way_mask === {256{1'b1}},
          $sformatf("every mask 0xFFFF after the core reset, classes differing:%s",
                    classes_changed({256{1'b1}}, way_mask, -1)));
    check_read(CTRL, 32'h0, "CTRL after the core reset");
    check_read(MASK + 12'(4 * 12), 32'h0000_FFFF, "MASK[12] after the core reset");
    check_ignored_flag(1'b0, "after the core reset");

    // Summary
    check(status_reads > 0 && status_wrong == 0,
          $sformatf("STATUS bits 15:5 read REV = 1 and 0 in bits 11:5 in %0d of %0d reads (first other 0x%08h)",
                    status_reads - status_wrong, status_reads, status_first_wrong));
    check(unknown_samples == 0,
          $sformatf("way_mask known at every falling edge, %0d unknown samples (first at %0d)",
                    unknown_samples, first_unknown));
    $display("%0d checks, %0d samples, %0d mask changes sampled, %0d pin events, %0d time-outs",
             checks, transfers, mask_changes, mask_events, timeouts);
    if (failures == 0) begin
      $display("GATESIM PASS: %0d checks", checks);
    end else begin
      $display("GATESIM FAIL: %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * WATCHDOG);
    $display("FAIL  cycle %6d  time-out: watchdog after %0d cycles", cycle, WATCHDOG);
    $display("GATESIM FAIL: %0d of %0d checks", failures + 1, checks + 1);
    $finish;
  end

endmodule

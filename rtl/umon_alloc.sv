// ============================================================================
// umon_alloc.sv
// Lookahead way allocator and way mask registers
// ============================================================================

module umon_alloc
  import umon_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       start,
  input  logic                                       last_region,
  output logic                                       busy,
  output logic [NUM_CLASSES*NUM_WAYS-1:0]            way_mask,

  input  logic                                       mask_hold,
  input  logic                                       mask_write,
  input  logic [3:0]                                 mask_class,
  input  logic [14:0]                                mask_data,
  input  logic [1:0]                                 mask_strb,

  output logic [NUM_BANKS-1:0]                       a_req,
  output logic [NUM_BANKS-1:0]                       a_region,
  output logic [NUM_BANKS-1:0][1:0]                  a_class,
  output logic [NUM_BANKS-1:0][3:0]                  a_word,
  input  logic [NUM_BANKS-1:0]                       a_ack,
  input  logic [NUM_BANKS-1:0]                       a_rvalid,
  input  logic [NUM_BANKS-1:0][COUNT_DATA_BITS-1:0]  a_rdata
);

  // A gain is the sum of at most 15 counts. A difference of cross products
  // of a gain and a way count needs five more bits and a sign.
  localparam int GAIN_BITS    = COUNT_BITS + 4;
  localparam int DIFF_BITS    = GAIN_BITS + 5;

  // Way owners are found for two classes per cycle.
  localparam int MASK_CLASSES = 2;
  localparam int MASK_STEPS   = NUM_CLASSES / MASK_CLASSES;
  localparam int STEP_BITS    = $clog2(MASK_STEPS);
  localparam int SLOT_BITS    = $clog2(MASK_CLASSES);

  typedef logic [GAIN_BITS-1:0] gain_t;
  typedef logic [DIFF_BITS-1:0] diff_t;
  typedef logic [3:0]           ways_t;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    MERGE,
    UPDATE,
    MASK,
    LOAD
  } state_t;

  // --------------------------------------------------------------------------
  // Carry-save arithmetic
  // --------------------------------------------------------------------------

  function automatic diff_t csa_sum(diff_t a, diff_t b, diff_t c);
    return a ^ b ^ c;
  endfunction

  function automatic diff_t csa_carry(diff_t a, diff_t b, diff_t c, logic carry_in);
    return (((a & b) | (a & c) | (b & c)) << 1) | DIFF_BITS'(carry_in);
  endfunction

  function automatic diff_t partial(gain_t value, logic enable, int shift);
    return enable ? (DIFF_BITS'(value) << shift) : '0;
  endfunction

  // The prefix adders are written out by hand, because adders inferred from
  // a plus were mapped into much deeper carry chains. The sign needs only the
  // top carry, and the gain sum uses a Han-Carlson tree.
  function automatic logic negative(diff_t sum, diff_t carry);
    logic [DIFF_BITS-2:0] generate_bits;
    logic [DIFF_BITS-2:0] propagate_bits;
    generate_bits  = sum[DIFF_BITS-2:0] & carry[DIFF_BITS-2:0];
    propagate_bits = sum[DIFF_BITS-2:0] ^ carry[DIFF_BITS-2:0];
    for (int span = 1; span < DIFF_BITS - 1; span = 2 * span) begin
      for (int i = DIFF_BITS - 2; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return sum[DIFF_BITS-1] ^ carry[DIFF_BITS-1] ^ generate_bits[DIFF_BITS-2];
  endfunction

  function automatic gain_t gain_add(gain_t a, gain_t b);
    gain_t generate_bits;
    gain_t propagate_bits;
    gain_t half_sum;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    half_sum       = propagate_bits;
    for (int i = GAIN_BITS - 1; i >= 1; i--) begin
      if (i % 2 == 1) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-1]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-1];
      end
    end
    for (int span = 2; span < GAIN_BITS; span = 2 * span) begin
      for (int i = GAIN_BITS - 1; i >= span; i--) begin
        if (i % 2 == 1) begin
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
        end
      end
    end
    for (int i = GAIN_BITS - 1; i >= 2; i--) begin
      if (i % 2 == 0) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-1]);
      end
    end
    return half_sum ^ (generate_bits << 1);
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  state_t                 state;
  logic [2:0]             merge_phase;
  logic [STEP_BITS-1:0]   mask_step;
  logic [NUM_BANKS-1:0]   lane_finish;
  logic                   region_latched;
  logic                   round_start;
  logic                   winner_found;
  logic                   proceed;

  ways_t                  alloc [NUM_CLASSES];
  ways_t                  alloc_sum;
  ways_t                  remaining;
  ways_t                  remaining_next;

  gain_t                  best_gain  [NUM_BANKS];
  ways_t                  best_ways  [NUM_BANKS];
  logic [3:0]             best_class [NUM_BANKS];

  assign busy         = (state != IDLE);
  assign winner_found = (best_gain[0] != '0);
  assign proceed      = winner_found && (remaining_next != '0);
  assign round_start  = ((state == IDLE) && start) || ((state == UPDATE) && proceed);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      merge_phase <= '0;
      mask_step   <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          merge_phase <= '0;
          if (&lane_finish) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          merge_phase <= merge_phase + 1'b1;
          if (merge_phase == 3'd5) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          mask_step <= '0;
          if (proceed) begin
            state <= SCAN;
          end
          else begin
            state <= MASK;
          end
        end
        MASK: begin
          mask_step <= mask_step + 1'b1;
          if (mask_step == STEP_BITS'(MASK_STEPS - 1)) begin
            state <= LOAD;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && (state == IDLE)) begin
      region_latched <= last_region;
    end
  end

  // --------------------------------------------------------------------------
  // Ways given so far
  // --------------------------------------------------------------------------

  assign alloc_sum = alloc[best_class[0]] + best_ways[0];

  always_comb begin
    if (state == IDLE) begin
      remaining_next = 4'd15;
    end
    else if ((state == UPDATE) && winner_found) begin
      remaining_next = remaining - best_ways[0];
    end
    else begin
      remaining_next = remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        alloc[c] <= '0;
      end
    end
    else if ((state == UPDATE) && winner_found) begin
      alloc[best_class[0]] <= alloc_sum;
    end
    remaining <= remaining_next;
  end

  // --------------------------------------------------------------------------
  // Lane merge
  // --------------------------------------------------------------------------

  // The lane winners are merged as a tree on the compare logic of lanes 0
  // and 2: lane 1 into lane 0 and lane 3 into lane 2, then lane 2 into
  // lane 0. A merge takes three cycles (two products, then the sign), and a
  // lane takes the other winner only when it is strictly better, so the
  // lower class wins a tie.
  logic [NUM_BANKS-1:0] merge_product;
  logic [NUM_BANKS-1:0] merge_compare;
  logic [NUM_BANKS-1:0] merge_decide;
  logic [1:0]           merge_source [NUM_BANKS];

  always_comb begin
    for (int l = 0; l < NUM_BANKS; l++) begin
      merge_product[l] = 1'b0;
      merge_compare[l] = 1'b0;
      merge_decide[l]  = 1'b0;
      merge_source[l]  = 2'(l + 1);
    end
    merge_source[0] = (merge_phase < 3'd3) ? 2'd1 : 2'd2;
    if (state == MERGE) begin
      merge_product[0] = (merge_phase == 3'd0) || (merge_phase == 3'd3);
      merge_compare[0] = (merge_phase == 3'd1) || (merge_phase == 3'd4);
      merge_decide[0]  = (merge_phase == 3'd2) || (merge_phase == 3'd5);
      merge_product[2] = (merge_phase == 3'd0);
      merge_compare[2] = (merge_phase == 3'd1);
      merge_decide[2]  = (merge_phase == 3'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Lanes, one per counter bank
  // --------------------------------------------------------------------------

  // Each lane walks the counts of its four classes from position a(c) on,
  // one count per cycle, and keeps the best pair of gain and way count over
  // all classes and k. Pairs are visited by class, then k, and a pair
  // replaces the best only when its utility is strictly higher, which gives
  // the lowest class and the smallest k on a tie.
  for (genvar l = 0; l < NUM_BANKS; l++) begin : g_lane

    // ------------------------------------------------------------------------
    // Count fetch
    // ------------------------------------------------------------------------

    // One read per count keeps the stream at one count per cycle without a
    // second data register, at up to 480 reads per bank and allocation.
    logic [1:0] fetch_class;
    ways_t      fetch_pos;
    logic       fetch_active;
    ways_t      first_pos;
    ways_t      last_pos;
    ways_t      next_first_pos;
    logic       class_end;
    logic       lane_end;

    assign first_pos      = alloc[4*l + fetch_class];
    assign last_pos       = first_pos + remaining - 1'b1;
    assign next_first_pos = alloc[4*l + 2'(fetch_class + 1'b1)];
    assign class_end      = (fetch_pos == last_pos);
    assign lane_end       = class_end && (fetch_class == 2'd3);

    always_ff @(posedge clk) begin
      if (rst) begin
        fetch_active <= 1'b0;
      end
      else if (round_start) begin
        fetch_active <= 1'b1;
      end
      else if (a_ack[l] && lane_end) begin
        fetch_active <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (round_start) begin
        fetch_class <= '0;
        if (state == IDLE) begin
          fetch_pos <= '0;
        end
        else if (best_class[0] == 4'(4 * l)) begin
          fetch_pos <= alloc_sum;
        end
        else begin
          fetch_pos <= alloc[4*l];
        end
      end
      else if (a_ack[l]) begin
        if (class_end) begin
          fetch_class <= fetch_class + 1'b1;
          fetch_pos   <= next_first_pos;
        end
        else begin
          fetch_pos <= fetch_pos + 1'b1;
        end
      end
    end

    assign a_req[l]    = fetch_active;
    assign a_region[l] = region_latched;
    assign a_class[l]  = fetch_class;
    assign a_word[l]   = {1'b0, fetch_pos[3:1]};

    // ------------------------------------------------------------------------
    // Count stream
    // ------------------------------------------------------------------------

    logic                  read_high;
    logic                  read_first;
    logic                  read_last;
    logic [1:0]            read_class;
    logic                  count_valid;
    logic                  count_first;
    logic                  count_last;
    logic [1:0]            count_class;
    logic [COUNT_BITS-1:0] count;

    always_ff @(posedge clk) begin
      if (a_ack[l]) begin
        read_high  <= fetch_pos[0];
        read_first <= (fetch_pos == first_pos);
        read_last  <= lane_end;
        read_class <= fetch_class;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_valid <= 1'b0;
      end
      else begin
        count_valid <= a_rvalid[l];
      end
    end

    always_ff @(posedge clk) begin
      count       <= read_high ? a_rdata[l][COUNT_DATA_BITS-1:COUNT_BITS] : a_rdata[l][COUNT_BITS-1:0];
      count_first <= read_first;
      count_last  <= read_last;
      count_class <= read_class;
    end

    // ------------------------------------------------------------------------
    // Utility compare
    // ------------------------------------------------------------------------

    // The pair (g, k) of each count is decided one cycle after it enters, from
    // diff = g * B - G * k - 1 held in carry-save form, where (G, B) is the
    // best pair before it. The offset of -1 turns the strict compare into a
    // sign bit. The next diff is built and registered for both outcomes of
    // the pending decision, so the carry chain of the sign only drives the
    // best pair and one select flop:
    //   stay: diff + h * B - G     (best unchanged, restarts at a new class)
    //   take: h * k - g - 1        (the pair just decided became the best)
    // where h is the new count and (g, k) the pair just decided.
    //
    // A merge reuses both paths: take forms G * B' - 1 of the own winner
    // (G, B) and the other winner (G', B'), and stay then adds G' * B to the
    // negated diff, which leaves G' * B - G * B' - 1.
    gain_t      item_gain;
    ways_t      item_ways;
    logic [1:0] item_class;
    logic       item_valid;
    logic       item_last;
    logic       lane_done;
    diff_t      stay_diff_sum;
    diff_t      stay_diff_carry;
    diff_t      take_diff_sum;
    diff_t      take_diff_carry;
    logic       take_chosen;
    diff_t      diff_sum;
    diff_t      diff_carry;
    logic       diff_negative;
    logic       better;
    logic       merge_win;

    assign diff_sum       = take_chosen ? take_diff_sum : stay_diff_sum;
    assign diff_carry     = take_chosen ? take_diff_carry : stay_diff_carry;
    assign diff_negative  = negative(diff_sum, diff_carry);
    assign better         = item_valid && !diff_negative;
    assign merge_win      = merge_decide[l] && !diff_negative;
    assign lane_finish[l] = lane_done || (item_valid && item_last);

    // Factor of both paths
    logic  product_step;
    logic  compare_step;
    gain_t factor;

    assign product_step = merge_product[l];
    assign compare_step = merge_compare[l];

    always_comb begin
      if (product_step) begin
        factor = best_gain[l];
      end
      else if (compare_step) begin
        factor = best_gain[merge_source[l]];
      end
      else begin
        factor = GAIN_BITS'(count);
      end
    end

    // Stay path
    diff_t keep_sum;
    diff_t keep_carry;
    diff_t best_negated;
    diff_t stay_row [4];
    diff_t stay_sum_1;
    diff_t stay_carry_1;
    diff_t stay_rows_sum;
    diff_t stay_rows_carry;
    diff_t stay_sum_2;
    diff_t stay_carry_2;
    diff_t stay_sum_3;
    diff_t stay_carry_3;
    diff_t stay_sum;
    diff_t stay_carry;

    always_comb begin
      if (compare_step) begin
        keep_sum     = ~diff_sum;
        keep_carry   = ~diff_carry;
        best_negated = '1;
      end
      else if (count_first) begin
        keep_sum     = '1;
        keep_carry   = '0;
        best_negated = ~DIFF_BITS'(best_gain[l]);
      end
      else begin
        keep_sum     = diff_sum;
        keep_carry   = diff_carry;
        best_negated = ~DIFF_BITS'(best_gain[l]);
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_stay_row
      assign stay_row[i] = partial(factor, best_ways[l][i], i);
    end

    assign stay_sum_1      = csa_sum(keep_sum, keep_carry, best_negated);
    assign stay_carry_1    = csa_carry(keep_sum, keep_carry, best_negated, 1'b1);
    assign stay_rows_sum   = csa_sum(stay_row[0], stay_row[1], stay_row[2]);
    assign stay_rows_carry = csa_carry(stay_row[0], stay_row[1], stay_row[2], 1'b0);
    assign stay_sum_2      = csa_sum(stay_sum_1, stay_carry_1, stay_rows_sum);
    assign stay_carry_2    = csa_carry(stay_sum_1, stay_carry_1, stay_rows_sum, 1'b0);
    assign stay_sum_3      = csa_sum(stay_sum_2, stay_carry_2, stay_rows_carry);
    assign stay_carry_3    = csa_carry(stay_sum_2, stay_carry_2, stay_rows_carry, 1'b0);
    assign stay_sum        = csa_sum(stay_sum_3, stay_carry_3, stay_row[3]);
    assign stay_carry      = csa_carry(stay_sum_3, stay_carry_3, stay_row[3], 1'b0);

    // Take path
    ways_t take_ways;
    diff_t item_negated;
    diff_t take_row [4];
    diff_t take_sum_1;
    diff_t take_carry_1;
    diff_t take_sum_2;
    diff_t take_carry_2;
    diff_t take_sum;
    diff_t take_carry;

    assign take_ways    = product_step ? best_ways[merge_source[l]] : item_ways;
    assign item_negated = product_step ? '1 : ~DIFF_BITS'(item_gain);

    for (genvar i = 0; i < 4; i++) begin : g_take_row
      assign take_row[i] = partial(factor, take_ways[i], i);
    end

    assign take_sum_1   = csa_sum(take_row[0], take_row[1], take_row[2]);
    assign take_carry_1 = csa_carry(take_row[0], take_row[1], take_row[2], 1'b0);
    assign take_sum_2   = csa_sum(take_sum_1, take_carry_1, take_row[3]);
    assign take_carry_2 = csa_carry(take_sum_1, take_carry_1, take_row[3], 1'b0);
    assign take_sum     = csa_sum(take_sum_2, take_carry_2, item_negated);
    assign take_carry   = csa_carry(take_sum_2, take_carry_2, item_negated, 1'b0);

    // Pair registers
    always_ff @(posedge clk) begin
      if (rst || round_start) begin
        item_valid <= 1'b0;
      end
      else begin
        item_valid <= count_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        item_gain  <= '0;
        item_ways  <= '0;
      end
      else if (count_valid) begin
        item_gain  <= gain_add(count_first ? '0 : item_gain, GAIN_BITS'(count));
        item_ways  <= count_first ? 4'd1 : item_ways + 1'b1;
        item_class <= count_class;
        item_last  <= count_last;
      end
    end

    // A pair decided in a gap of the stream becomes its own reference, so
    // its diff restarts at -1.
    always_ff @(posedge clk) begin
      if (rst) begin
        stay_diff_sum   <= '0;
        stay_diff_carry <= '0;
        take_diff_sum   <= '0;
        take_diff_carry <= '0;
      end
      else if (product_step || compare_step || count_valid) begin
        stay_diff_sum   <= stay_sum;
        stay_diff_carry <= stay_carry;
        take_diff_sum   <= take_sum;
        take_diff_carry <= take_carry;
      end
      else begin
        stay_diff_sum   <= diff_sum;
        stay_diff_carry <= diff_carry;
        take_diff_sum   <= '1;
        take_diff_carry <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        take_chosen <= 1'b0;
      end
      else if (product_step) begin
        take_chosen <= 1'b1;
      end
      else if (compare_step) begin
        take_chosen <= 1'b0;
      end
      else begin
        take_chosen <= better;
      end
    end

    // Best pair
    always_ff @(posedge clk) begin
      if (round_start) begin
        best_gain[l]  <= '0;
        best_ways[l]  <= 4'd1;
        best_class[l] <= 4'(4 * l);
      end
      else if (merge_win) begin
        best_gain[l]  <= best_gain[merge_source[l]];
        best_ways[l]  <= best_ways[merge_source[l]];
        best_class[l] <= best_class[merge_source[l]];
      end
      else if (better) begin
        best_gain[l]  <= item_gain;
        best_ways[l]  <= item_ways;
        best_class[l] <= {2'(l), item_class};
      end
    end

    always_ff @(posedge clk) begin
      if (rst || round_start) begin
        lane_done <= 1'b0;
      end
      else if (item_valid && item_last) begin
        lane_done <= 1'b1;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Way owners
  // --------------------------------------------------------------------------

  // Classes take their ways in class order from way 0. Ways that nobody
  // owns at the end are shared by every class.
  logic [4:0]                 owner_base;
  logic [MASK_CLASSES:0][4:0] owner_edge;
  logic [NUM_WAYS-1:0]        owned;
  logic [3:0]                 owner [NUM_WAYS];

  assign owner_edge[0] = owner_base;

  for (genvar j = 0; j < MASK_CLASSES; j++) begin : g_owner_edge
    assign owner_edge[j+1] = owner_edge[j] + 5'(alloc[{mask_step, SLOT_BITS'(j)}]);
  end

  always_ff @(posedge clk) begin
    if (state == UPDATE) begin
      owner_base <= '0;
      owned      <= '0;
    end
    else if (state == MASK) begin
      owner_base <= owner_edge[MASK_CLASSES];
      for (int w = 0; w < NUM_WAYS; w++) begin
        for (int j = 0; j < MASK_CLASSES; j++) begin
          if ((5'(w) >= owner_edge[j]) && (5'(w) < owner_edge[j+1])) begin
            owner[w] <= {mask_step, SLOT_BITS'(j)};
            owned[w] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Way mask registers
  // --------------------------------------------------------------------------

  logic hold_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_core <= 1'b0;
    end
    else begin
      hold_core <= mask_hold;
    end
  end

  // A written byte wins over an allocation result on the same edge. Bit 15
  // is written as 1, because way 15 is never owned by one class alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      way_mask <= '1;
    end
    else begin
      if ((state == LOAD) && !hold_core) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          for (int w = 0; w < NUM_WAYS; w++) begin
            way_mask[NUM_WAYS*c + w] <= !owned[w] || (owner[w] == 4'(c));
          end
        end
      end

      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (mask_write && (mask_class == 4'(c))) begin
          if (mask_strb[0]) begin
            way_mask[NUM_WAYS*c +: 8] <= mask_data[7:0];
          end
          if (mask_strb[1]) begin
            way_mask[NUM_WAYS*c + 8 +: 8] <= {1'b1, mask_data[14:8]};
          end
        end
      end
    end
  end

endmodule

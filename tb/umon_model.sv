// ===========================================================================
// umon_model.sv
// Reference model of the utility monitor
// ===========================================================================

package umon_model_pkg;

  // =========================================================================
  // Sizes and register map
  // =========================================================================

  localparam int NUM_CLASSES   = 16;
  localparam int NUM_SETS      = 64;
  localparam int NUM_WAYS      = 16;
  localparam int NUM_POSITIONS = 17;
  localparam int NUM_BANKS     = 4;
  localparam int MISS_POSITION = 16;
  localparam int TAG_ENTRIES   = NUM_CLASSES * NUM_SETS * NUM_WAYS;

  localparam logic [31:0] INTERVAL_DEFAULT = 32'h0001_0000;
  localparam logic [31:0] INTERVAL_MINIMUM = 32'd4096;
  localparam logic [31:0] CLASS_EN_DEFAULT = 32'h0000_FFFF;
  localparam logic [3:0]  REVISION         = 4'd1;

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_INTERVAL  = 12'h004;
  localparam logic [11:0] ADDR_CLASS_EN  = 12'h008;
  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_BIST_STAT = 12'h010;
  localparam logic [11:0] ADDR_MASK      = 12'h100;
  localparam logic [11:0] ADDR_MISS      = 12'h400;
  localparam logic [11:0] ADDR_HIT       = 12'h800;

  typedef enum int {
    ADDRESS_UNMAPPED,
    ADDRESS_CTRL,
    ADDRESS_INTERVAL,
    ADDRESS_CLASS_EN,
    ADDRESS_STATUS,
    ADDRESS_BIST_STAT,
    ADDRESS_MASK,
    ADDRESS_COUNT
  } address_kind_t;

  typedef struct {
    address_kind_t kind;
    int            region;
    int            class_index;
    int            position;
  } address_info_t;

  // =========================================================================
  // Addresses
  // =========================================================================

  function automatic logic [11:0] count_address(int region, int class_index, int position);
    if (position == MISS_POSITION) begin
      return ADDR_MISS + 12'(region * 'h40 + class_index * 4);
    end
    return ADDR_HIT + 12'(region * 'h400 + class_index * 'h40 + position * 4);
  endfunction

  function automatic address_info_t decode_address(logic [11:0] address);
    address_info_t info;
    logic [11:0]   word;
    word             = {address[11:2], 2'b00};
    info.kind        = ADDRESS_UNMAPPED;
    info.region      = 0;
    info.class_index = 0;
    info.position    = 0;
    if (word == ADDR_CTRL) begin
      info.kind = ADDRESS_CTRL;
    end
    else if (word == ADDR_INTERVAL) begin
      info.kind = ADDRESS_INTERVAL;
    end
    else if (word == ADDR_CLASS_EN) begin
      info.kind = ADDRESS_CLASS_EN;
    end
    else if (word == ADDR_STATUS) begin
      info.kind = ADDRESS_STATUS;
    end
    else if (word == ADDR_BIST_STAT) begin
      info.kind = ADDRESS_BIST_STAT;
    end
    else if (word >= ADDR_MASK && word < ADDR_MASK + 12'h040) begin
      info.kind        = ADDRESS_MASK;
      info.class_index = int'(word[5:2]);
    end
    else if (word >= ADDR_MISS && word < ADDR_MISS + 12'h080) begin
      info.kind        = ADDRESS_COUNT;
      info.region      = int'(word[6]);
      info.class_index = int'(word[5:2]);
      info.position    = MISS_POSITION;
    end
    else if (word >= ADDR_HIT) begin
      info.kind        = ADDRESS_COUNT;
      info.region      = int'(word[10]);
      info.class_index = int'(word[9:6]);
      info.position    = int'(word[5:2]);
    end
    return info;
  endfunction

  // =========================================================================
  // Intake hash
  // =========================================================================

  function automatic logic [5:0] set_index(logic [43:0] address);
    return address[5:0] ^ address[11:6];
  endfunction

  function automatic logic [11:0] partial_tag(logic [43:0] address);
    logic [11:0] tag;
    tag = address[23:12] ^ address[35:24] ^ {4'b0000, address[43:36]};
    if (tag == 12'd0) begin
      tag = 12'd1;
    end
    return tag;
  endfunction

  // Builds a line address that hashes to the given set and raw tag, with
  // the remaining bits taken from noise. A raw tag of 0 gives partial tag 1.
  function automatic logic [43:0] make_address(logic [5:0] set, logic [11:0] raw_tag,
                                               logic [63:0] noise);
    logic [43:0] address;
    address[11:6]  = noise[5:0];
    address[5:0]   = set ^ address[11:6];
    address[43:24] = noise[25:6];
    address[23:12] = raw_tag ^ address[35:24] ^ {4'b0000, address[43:36]};
    return address;
  endfunction

  // =========================================================================
  // Lookahead allocation and way masks
  // =========================================================================

  function automatic void lookahead(input longint unsigned hits[NUM_CLASSES][NUM_WAYS],
                                    output int ways[NUM_CLASSES]);
    int remaining;
    foreach (ways[c]) begin
      ways[c] = 0;
    end
    remaining = NUM_WAYS - 1;

    while (remaining > 0) begin
      int              chosen_class;
      longint unsigned chosen_gain;
      int              chosen_ways;
      chosen_class = -1;
      chosen_gain  = 0;
      chosen_ways  = 1;

      for (int c = 0; c < NUM_CLASSES; c++) begin
        longint unsigned gain;
        longint unsigned best_gain;
        int              best_ways;
        gain      = 0;
        best_gain = 0;
        best_ways = 0;

        // Best k of this class, smallest k on a tie
        for (int k = 1; k <= remaining; k++) begin
          gain += hits[c][ways[c] + k - 1];
          if (best_ways == 0 || gain * longint'(best_ways) > best_gain * longint'(k)) begin
            best_gain = gain;
            best_ways = k;
          end
        end

        // Best class, lowest index on a tie
        if (chosen_class < 0 ||
            best_gain * longint'(chosen_ways) > chosen_gain * longint'(best_ways)) begin
          chosen_class = c;
          chosen_gain  = best_gain;
          chosen_ways  = best_ways;
        end
      end

      if (chosen_gain == 0) begin
        break;
      end
      ways[chosen_class] += chosen_ways;
      remaining          -= chosen_ways;
    end
  endfunction

  function automatic void masks_from_ways(input int ways[NUM_CLASSES],
                                          output logic [15:0] masks[NUM_CLASSES]);
    int          next_way;
    logic [15:0] shared;
    next_way = 0;
    foreach (masks[c]) begin
      masks[c] = 16'h0000;
      for (int w = 0; w < ways[c]; w++) begin
        masks[c][next_way + w] = 1'b1;
      end
      next_way += ways[c];
    end
    shared = 16'h0000;
    for (int w = next_way; w < NUM_WAYS; w++) begin
      shared[w] = 1'b1;
    end
    foreach (masks[c]) begin
      masks[c] |= shared;
    end
  endfunction

  function automatic logic [255:0] pack_masks(logic [15:0] masks[NUM_CLASSES]);
    logic [255:0] packed_masks;
    foreach (masks[c]) begin
      packed_masks[16*c +: 16] = masks[c];
    end
    return packed_masks;
  endfunction

  // =========================================================================
  // Model
  // =========================================================================

  function automatic int tag_class(int entry);
    return entry / (NUM_SETS * NUM_WAYS);
  endfunction

  function automatic int tag_set(int entry);
    return (entry / NUM_WAYS) % NUM_SETS;
  endfunction

  function automatic int tag_way(int entry);
    return entry % NUM_WAYS;
  endfunction

  class umon_model;

    // Shadow tags
    logic [11:0] tags      [NUM_CLASSES][NUM_SETS][NUM_WAYS];
    logic [3:0]  positions [NUM_CLASSES][NUM_SETS][NUM_WAYS];

    // Counts bound to a region, and samples not yet bound. A pending sample
    // is later in its class's order than every bound one.
    int unsigned counts        [2][NUM_CLASSES][NUM_POSITIONS];
    int          pending       [NUM_CLASSES][$];
    longint      pending_edge  [NUM_CLASSES][$];
    bit          unresolved    [NUM_CLASSES];
    longint      flip_earliest;
    longint      flip_latest;

    // Interval state
    int          region;
    int          seq;
    logic [15:0] masks [NUM_CLASSES];

    // Registers. The allocator reads MASK_HOLD through a core-domain copy.
    logic [31:0] interval;
    logic [15:0] class_enable;
    bit          mask_hold;
    bit          hold_copy;
    bit          mask_ignored;

    // Memory test results
    logic [15:0] tag_fail;
    logic [3:0]  count_fail;
    bit          test_done;

    // Samples in flight are not bound to the old region if they were
    // transferred this many cycles before the flip.
    int          latency_limit;

    function new();
      latency_limit = 100;
      core_reset();
    endfunction

    // -----------------------------------------------------------------------
    // Resets and memory test
    // -----------------------------------------------------------------------

    // One flat loop walks the shadow tags, because Verilator unrolls nested
    // loops of up to 64 passes into straight code.
    function void init_tags();
      for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
        tags[tag_class(entry)][tag_set(entry)][tag_way(entry)]      = 12'd0;
        positions[tag_class(entry)][tag_set(entry)][tag_way(entry)] = 4'(tag_way(entry));
      end
    endfunction

    function void clear_counts();
      for (int entry = 0; entry < 2 * NUM_CLASSES * NUM_POSITIONS; entry++) begin
        counts[entry / (NUM_CLASSES * NUM_POSITIONS)][(entry / NUM_POSITIONS) % NUM_CLASSES]
              [entry % NUM_POSITIONS] = 0;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        pending[c].delete();
        pending_edge[c].delete();
        unresolved[c] = 1'b0;
      end
    endfunction

    function void core_reset();
      init_tags();
      clear_counts();
      region     = 0;
      seq   = 0;
      foreach (masks[c]) begin
        masks[c] = 16'hFFFF;
      end
      tag_fail   = 16'h0000;
      count_fail = 4'h0;
      test_done  = 1'b0;
      register_reset();
    endfunction

    // The masks stay as they are, and the copy of MASK_HOLD follows the
    // cleared register on the next core edge.
    function void register_reset();
      interval     = INTERVAL_DEFAULT;
      class_enable = CLASS_EN_DEFAULT[15:0];
      mask_hold    = 1'b0;
      hold_copy    = 1'b0;
      mask_ignored = 1'b0;
    endfunction

    function void memory_test(logic [15:0] failed_tags, logic [3:0] failed_banks);
      init_tags();
      clear_counts();
      seq   = (seq + 1) % 65536;
      tag_fail   = failed_tags;
      count_fail = failed_banks;
      test_done  = 1'b1;
    endfunction

    // -----------------------------------------------------------------------
    // Shadow tags
    // -----------------------------------------------------------------------

    function int find_way(int class_index, logic [5:0] set, logic [11:0] tag);
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (tags[class_index][set][w] == tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int peek_position(int class_index, logic [43:0] address);
      int way;
      way = find_way(class_index, set_index(address), partial_tag(address));
      if (way < 0) begin
        return MISS_POSITION;
      end
      return int'(positions[class_index][set_index(address)][way]);
    endfunction

    // Processes one sample and returns its hit position, 16 for a miss
    function int access(int class_index, logic [43:0] address);
      logic [5:0]  set;
      logic [11:0] tag;
      int          way;
      int          position;
      set = set_index(address);
      tag = partial_tag(address);
      way = find_way(class_index, set, tag);

      if (way >= 0) begin
        position = int'(positions[class_index][set][way]);
        for (int w = 0; w < NUM_WAYS; w++) begin
          if (int'(positions[class_index][set][w]) < position) begin
            positions[class_index][set][w] += 4'd1;
          end
        end
        positions[class_index][set][way] = 4'd0;
        return position;
      end

      for (int w = 0; w < NUM_WAYS; w++) begin
        if (positions[class_index][set][w] == 4'd15) begin
          way = w;
        end
      end
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (w != way) begin
          positions[class_index][set][w] += 4'd1;
        end
      end
      tags[class_index][set][way]      = tag;
      positions[class_index][set][way] = 4'd0;
      return MISS_POSITION;
    endfunction

    // Address whose tag stands at the given position, or a new tag for 16
    function logic [43:0] address_at(int class_index, logic [5:0] set, int position,
                                     logic [63:0] noise);
      logic [11:0] tag;
      if (position == MISS_POSITION) begin
        tag = noise[37:26];
        while (tag == 12'd0 || find_way(class_index, set, tag) >= 0) begin
          tag = tag + 12'd1;
        end
        return make_address(set, tag, noise);
      end
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (int'(positions[class_index][set][w]) == position) begin
          tag = tags[class_index][set][w];
        end
      end
      if (tag == 12'd1 && noise[40]) begin
        return make_address(set, 12'd0, noise);
      end
      return make_address(set, tag, noise);
    endfunction

    function int filled_ways(int class_index, logic [5:0] set);
      int filled;
      filled = 0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (tags[class_index][set][w] != 12'd0) begin
          filled++;
        end
      end
      return filled;
    endfunction

    function void copy_tags(umon_model other);
      for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
        tags[tag_class(entry)][tag_set(entry)][tag_way(entry)] =
          other.tags[tag_class(entry)][tag_set(entry)][tag_way(entry)];
        positions[tag_class(entry)][tag_set(entry)][tag_way(entry)] =
          other.positions[tag_class(entry)][tag_set(entry)][tag_way(entry)];
      end
    endfunction

    // -----------------------------------------------------------------------
    // Samples and counts
    // -----------------------------------------------------------------------

    // Takes a transferred sample and returns its position, or -1 when the
    // class is disabled
    function int accept(int class_index, logic [43:0] address, longint transfer_edge);
      int position;
      if (!class_enable[class_index]) begin
        return -1;
      end
      position = access(class_index, address);
      pending[class_index].push_back(position);
      pending_edge[class_index].push_back(transfer_edge);
      return position;
    endfunction

    function bit all_resolved();
      foreach (unresolved[c]) begin
        if (unresolved[c]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Binds every pending sample to the current region, for a drained block
    function void bind_pending();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (!unresolved[c]) begin
          foreach (pending[c][i]) begin
            counts[region][c][pending[c][i]]++;
          end
          pending[c].delete();
          pending_edge[c].delete();
        end
      end
    endfunction

    function int pending_count(int class_index, int position, longint last_edge);
      int total;
      total = 0;
      foreach (pending[class_index][i]) begin
        if (pending[class_index][i] == position && pending_edge[class_index][i] <= last_edge) begin
          total++;
        end
      end
      return total;
    endfunction

    // Count expected from a drained block
    function int unsigned expected_count(int count_region, int class_index, int position);
      int unsigned total;
      total = counts[count_region][class_index][position];
      if (count_region == region && !unresolved[class_index]) begin
        total += pending_count(class_index, position, 64'h7FFF_FFFF_FFFF_FFFF);
      end
      return total;
    endfunction

    // Interval end somewhere between two core edges. Classes with samples
    // pending are resolved later from the counts read back.
    function void flip(longint earliest, longint latest);
      region   = 1 - region;
      seq = (seq + 1) % 65536;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int p = 0; p < NUM_POSITIONS; p++) begin
          counts[region][c][p] = 0;
        end
        unresolved[c] = (pending[c].size() > 0);
      end
      flip_earliest = earliest;
      flip_latest   = latest;
    endfunction

    // Splits the pending samples of a class at the interval end from the
    // final counts of the old region. Returns an empty string on success.
    function string resolve(int class_index, int unsigned observed[NUM_POSITIONS]);
      int          old_region;
      longint      observed_total;
      longint      known_total;
      longint      bound;
      int unsigned histogram [NUM_POSITIONS];
      string       message;
      old_region = 1 - region;

      if (!unresolved[class_index]) begin
        foreach (observed[p]) begin
          if (observed[p] != counts[old_region][class_index][p]) begin
            return $sformatf("class %0d position %0d: old region count %0d, expected %0d",
                             class_index, p, observed[p], counts[old_region][class_index][p]);
          end
        end
        return "";
      end

      observed_total = 0;
      known_total    = 0;
      foreach (observed[p]) begin
        observed_total += observed[p];
        known_total    += counts[old_region][class_index][p];
        histogram[p]    = counts[old_region][class_index][p];
      end
      bound = observed_total - known_total;
      if (bound < 0 || bound > pending[class_index].size()) begin
        return $sformatf("class %0d: old region holds %0d samples, %0d bound and %0d in flight",
                         class_index, observed_total, known_total, pending[class_index].size());
      end

      for (int i = 0; i < bound; i++) begin
        histogram[pending[class_index][i]]++;
      end
      message = "";
      foreach (observed[p]) begin
        if (observed[p] != histogram[p] && message == "") begin
          message = $sformatf("class %0d position %0d: old region count %0d, expected %0d (split after %0d of %0d samples in flight)",
                              class_index, p, observed[p], histogram[p], bound,
                              pending[class_index].size());
        end
      end
      if (message != "") begin
        return message;
      end

      // Split point against the time of the flip
      if (bound > 0 && pending_edge[class_index][bound - 1] > flip_latest) begin
        return $sformatf("class %0d: sample transferred at edge %0d counted before the flip at edge %0d or earlier",
                         class_index, pending_edge[class_index][bound - 1], flip_latest);
      end
      if (bound < pending[class_index].size() &&
          pending_edge[class_index][bound] < flip_earliest - latency_limit) begin
        return $sformatf("class %0d: sample transferred at edge %0d counted after the flip at edge %0d or later",
                         class_index, pending_edge[class_index][bound], flip_earliest);
      end

      foreach (observed[p]) begin
        counts[old_region][class_index][p] = observed[p];
      end
      for (int i = 0; i < bound; i++) begin
        void'(pending[class_index].pop_front());
        void'(pending_edge[class_index].pop_front());
      end
      unresolved[class_index] = 1'b0;
      return "";
    endfunction

    // Masks that the allocation of a region gives
    function void allocation(int count_region, output logic [15:0] new_masks[NUM_CLASSES]);
      longint unsigned hits [NUM_CLASSES][NUM_WAYS];
      int              ways [NUM_CLASSES];
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int p = 0; p < NUM_WAYS; p++) begin
          hits[c][p] = counts[count_region][c][p];
        end
      end
      lookahead(hits, ways);
      masks_from_ways(ways, new_masks);
    endfunction

    // An allocation that completes while the copy of MASK_HOLD is set
    // leaves the masks as they are.
    function void allocate();
      logic [15:0] new_masks [NUM_CLASSES];
      allocation(1 - region, new_masks);
      if (!hold_copy) begin
        masks = new_masks;
      end
    endfunction

    // Copy of MASK_HOLD that an allocation loading the masks on a core edge
    // reads, for a CTRL write performed at a register edge. The copy takes
    // the new value one core edge after the write.
    function bit copy_at(longint load_edge, longint performed_edge, bit old_value, bit new_value);
      return (load_edge >= performed_edge + 2) ? new_value : old_value;
    endfunction

    function logic [15:0] written_mask(logic [15:0] mask, logic [31:0] data, logic [3:0] strobe);
      logic [15:0] merged;
      merged = mask;
      if (strobe[0]) begin
        merged[7:0] = data[7:0];
      end
      if (strobe[1]) begin
        merged[15:8] = {1'b1, data[14:8]};
      end
      return merged;
    endfunction

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    // Applies a write once it has completed and returns 1 when it requests
    // a memory test. The copy of MASK_HOLD has followed by then.
    function bit write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      address_info_t info;
      logic [31:0]   merged;
      info = decode_address(address);
      case (info.kind)
        ADDRESS_INTERVAL: begin
          merged = interval;
          for (int b = 0; b < 4; b++) begin
            if (strobe[b]) begin
              merged[8*b +: 8] = data[8*b +: 8];
            end
          end
          interval = (merged < INTERVAL_MINIMUM) ? INTERVAL_MINIMUM : merged;
        end
        ADDRESS_CLASS_EN: begin
          for (int b = 0; b < 2; b++) begin
            if (strobe[b]) begin
              class_enable[8*b +: 8] = data[8*b +: 8];
            end
          end
        end
        ADDRESS_MASK: begin
          if (mask_hold) begin
            masks[info.class_index] = written_mask(masks[info.class_index], data, strobe);
          end
          else begin
            mask_ignored = 1'b1;
          end
        end
        ADDRESS_CTRL: begin
          if (strobe[0]) begin
            mask_hold = data[1];
            hold_copy = data[1];
            if (data[2]) begin
              mask_ignored = 1'b0;
            end
          end
          return strobe[0] && data[0];
        end
        default: begin
        end
      endcase
      return 1'b0;
    endfunction

    function logic [31:0] bist_status(bit busy);
      logic [31:0] value;
      value        = 32'd0;
      value[15:0]  = busy ? 16'h0000 : tag_fail;
      value[19:16] = busy ? 4'h0 : count_fail;
      value[20]    = test_done;
      value[21]    = busy;
      value[22]    = test_done && !busy && tag_fail == 16'h0000 && count_fail == 4'h0;
      return value;
    endfunction

    // Expected read data of a register in a quiet block, and a mask of the
    // bits that can be checked
    function void expected_read(logic [11:0] address, output logic [31:0] data,
                                output logic [31:0] care);
      address_info_t info;
      info = decode_address(address);
      care = 32'hFFFF_FFFF;
      data = 32'd0;
      case (info.kind)
        ADDRESS_CTRL:      data = {30'd0, mask_hold, 1'b0};
        ADDRESS_INTERVAL:  data = interval;
        ADDRESS_CLASS_EN:  data = {16'h0000, class_enable};
        ADDRESS_STATUS:    data = {16'(seq), REVISION, 7'h00, mask_ignored, 3'b000, 1'(region)};
        ADDRESS_BIST_STAT: data = bist_status(1'b0);
        ADDRESS_MASK:      data = {16'h0000, masks[info.class_index]};
        ADDRESS_COUNT:     data = expected_count(info.region, info.class_index, info.position);
        default:           data = 32'd0;
      endcase
    endfunction

  endclass

endpackage

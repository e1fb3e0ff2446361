--- a/tb/umon_tb.sv
+++ b/tb/umon_tb.sv
@@ -281,7 +281,9 @@
 
   typedef struct packed {
     logic [15:0] seq;
-    logic [11:0] reserved;
+    logic [3:0]  revision;
+    logic [6:0]  reserved;
+    logic        mask_ignored;
     logic        alloc_busy;
     logic        bist_busy;
     logic        init_busy;
@@ -294,6 +296,9 @@
   longint alloc_idle_edge;
   bit     alloc_busy_seen;
 
+  // STATUS reads checked against the model, by the MASK_IGN value seen
+  int     flag_reads [2];
+
   // =========================================================================
   // Traffic
   // =========================================================================
@@ -827,8 +832,14 @@
     task automatic read_status(output status_t status, output axi_access access);
       axi_read_access(ADDR_STATUS, access);
       status = status_t'(access.read_data);
-      if (status.reserved !== 12'h000) begin
-        fail($sformatf("STATUS reserved bits 0x%03h", status.reserved));
+      if (status.reserved !== 7'h00) begin
+        fail($sformatf("STATUS reserved bits 0x%02h", status.reserved));
+      end
+      if (status.revision !== REVISION) begin
+        fail($sformatf("STATUS REV %0d, expected %0d", status.revision, REVISION));
+      end
+      if (status.mask_ignored !== model.mask_ignored) begin
+        fail($sformatf("STATUS.MASK_IGN %b, expected %b", status.mask_ignored, model.mask_ignored));
       end
     endtask
 
@@ -2707,6 +2718,28 @@
       return ((write.address_edge > write.data_edge) ? write.address_edge : write.data_edge) + 2;
     endfunction
 
+    function automatic longint sampled_edge(axi_access read);
+      return read.address_edge + 2;
+    endfunction
+
+    // REV, the reserved bits and MASK_IGN of a STATUS read, against the model
+    function automatic void check_flag_read(axi_access read, string cause);
+      status_t status;
+      if (read.dropped) begin
+        fail($sformatf("%s: STATUS read dropped", cause));
+        return;
+      end
+      status = status_t'(read.read_data);
+      if (status.revision !== REVISION || status.reserved !== 7'h00 ||
+          status.mask_ignored !== model.mask_ignored) begin
+        fail($sformatf("%s: STATUS read on edge %0d returned 0x%08h, expected REV %0d and MASK_IGN %b",
+                       cause, sampled_edge(read), read.read_data, REVISION, model.mask_ignored));
+      end
+      else begin
+        flag_reads[status.mask_ignored]++;
+      end
+    endfunction
+
     function automatic axi_access mask_access(int class_index, logic [31:0] data, logic [3:0] strobe);
       logic [11:0] address;
       address = ADDR_MASK + 12'(4 * class_index);
@@ -2763,17 +2796,29 @@
       end
     endtask
 
+    task automatic check_mask_writes(axi_access writes [$]);
+      axi_access reads [$];
+      check_register_writes(writes, reads);
+    endtask
+
     // Applies completed writes to the model in order. A write that changes a
     // mask shows at the pins whole, on the first core edge after the write
-    // is performed, which is one core edge before BVALID rises.
-    task automatic check_mask_writes(axi_access writes [$]);
+    // is performed, which is one core edge before BVALID rises. A STATUS
+    // read is checked against the model as it stood at the register edge on
+    // which the read sampled, before any write performed on that edge.
+    task automatic check_register_writes(axi_access writes [$], axi_access reads [$]);
       mask_event_t  expected [$];
       longint       limits [$];
       logic [255:0] start;
       logic [255:0] previous;
       string        cause;
+      int           next_read;
       start = pack_masks(model.masks);
       cause = "";
+      foreach (reads[i]) begin
+        axi_wait(reads[i]);
+      end
+      next_read = 0;
       foreach (writes[i]) begin
         longint performed;
         longint bvalid_rise;
@@ -2788,6 +2833,10 @@
           fail($sformatf("write to 0x%03h performed at edge %0d, BVALID rose at edge %0d",
                          writes[i].address, performed, bvalid_rise));
         end
+        while (next_read < reads.size() && sampled_edge(reads[next_read]) <= performed) begin
+          check_flag_read(reads[next_read], {"write ", cause});
+          next_read++;
+        end
         previous = pack_masks(model.masks);
         void'(model.write_register(writes[i].address, writes[i].data, writes[i].strobe));
         if (pack_masks(model.masks) !== previous) begin
@@ -2800,6 +2849,10 @@
         cause = {cause, $sformatf("0x%03h <- 0x%08h strobes %b at edge %0d", writes[i].address,
                                   writes[i].data, writes[i].strobe, performed)};
       end
+      while (next_read < reads.size()) begin
+        check_flag_read(reads[next_read], {"write ", cause});
+        next_read++;
+      end
       check_mask_events(expected, limits, start, {"write ", cause});
     endtask
 
@@ -3597,6 +3650,581 @@
     endtask
 
     // -----------------------------------------------------------------------
+    // Ignored MASK writes and IGN_CLR
+    // -----------------------------------------------------------------------
+
+    function automatic axi_access status_access();
+      return make_access(1'b0, ADDR_STATUS, 32'd0, 4'h0);
+    endfunction
+
+    // STATUS reads queued back to back
+    task automatic poll_status(int count, output axi_access reads [$]);
+      reads.delete();
+      for (int k = 0; k < count; k++) begin
+        reads.push_back(status_access());
+        read_queue.push_back(reads[k]);
+      end
+    endtask
+
+    // Whole STATUS word of a quiet block
+    task automatic check_status_word();
+      logic [31:0] data;
+      logic [31:0] care;
+      model.expected_read(ADDR_STATUS, data, care);
+      check_read(ADDR_STATUS, data, care);
+    endtask
+
+    task automatic ignored_write(int class_index);
+      if (model.mask_hold) begin
+        fail("bench: ignored_write with MASK_HOLD set");
+      end
+      mask_write(class_index, 32'(random64()), 4'(random64()));
+      if (!model.mask_ignored) begin
+        fail("bench: model MASK_IGN clear after an ignored write");
+      end
+    endtask
+
+    // One write on a chosen register edge, with a STATUS read on the same
+    // edge or one register cycle later. The write must change MASK_IGN.
+    task automatic flag_edge(axi_access write, int read_delay);
+      axi_access writes [$];
+      axi_access reads [$];
+      bit        flag_before;
+      longint    target;
+      target = cycle + 8;
+      if (target % 2 != register_edges_parity()) begin
+        target++;
+      end
+      write.at_edge = target;
+      writes.push_back(write);
+      reads.push_back(status_access());
+      reads[0].at_edge = target + 2 * read_delay;
+      write_queue.push_back(write);
+      read_queue.push_back(reads[0]);
+      flag_before = model.mask_ignored;
+      check_register_writes(writes, reads);
+      if (model.mask_ignored == flag_before) begin
+        fail("bench: flag_edge write left MASK_IGN as it was");
+      end
+      if (reads[0].address_edge != write.address_edge + 2 * read_delay ||
+          write.address_edge != write.data_edge) begin
+        fail("bench: flag_edge accesses not on their edges");
+      end
+    endtask
+
+    // Random MASK, CTRL and other writes back to back, with STATUS read
+    // beside them. CTRL.BIST_START stays 0.
+    task automatic random_register_writes(int count, int delay_percent);
+      axi_access   writes [$];
+      axi_access   reads [$];
+      axi_access   write;
+      logic [11:0] others [6];
+      logic [11:0] address;
+      logic [3:0]  strobe;
+      others = '{12'h0FC, 12'h140, 12'h500, 12'h900, ADDR_STATUS, 12'h020};
+      for (int k = 0; k < count; k++) begin
+        case (random_below(8))
+          0, 1, 2: begin
+            address = ADDR_MASK + 12'(4 * random_below(NUM_CLASSES) + random_below(4));
+            write   = make_access(1'b1, address, 32'(random64()), 4'(random64()));
+          end
+          3, 4, 5, 6: begin
+            strobe = 4'(random64());
+            if (random_below(4) != 0) begin
+              strobe[0] = 1'b1;
+            end
+            write = make_access(1'b1, ADDR_CTRL, 32'(random64()) & 32'hFFFF_FFFE, strobe);
+          end
+          default: begin
+            write = make_access(1'b1, others[random_below(6)], 32'(random64()), 4'hF);
+          end
+        endcase
+        if (random_below(100) < delay_percent) begin
+          write.address_delay = random_below(3);
+          write.data_delay    = random_below(3);
+        end
+        writes.push_back(write);
+      end
+      poll_status(2 * count + 4, reads);
+      foreach (writes[i]) begin
+        write_queue.push_back(writes[i]);
+      end
+      check_register_writes(writes, reads);
+    endtask
+
+    // Accesses held in a reset go on the first edges the slave allows,
+    // the writes back to back
+    task automatic check_held_edges(axi_access writes [$], axi_access reads [$]);
+      if (writes[0].address_edge != awready_rise_edge || writes[0].data_edge != awready_rise_edge) begin
+        fail($sformatf("held write to 0x%03h taken at edges %0d and %0d, AWREADY rose for edge %0d",
+                       writes[0].address, writes[0].address_edge, writes[0].data_edge, awready_rise_edge));
+      end
+      for (int i = 1; i < writes.size(); i++) begin
+        if (writes[i].address_edge != writes[i - 1].response_edge + 2) begin
+          fail($sformatf("held write to 0x%03h taken at edge %0d, the slave was free for edge %0d",
+                         writes[i].address, writes[i].address_edge, writes[i - 1].response_edge + 2));
+        end
+      end
+      if (reads.size() > 0 && reads[0].address_edge != arready_rise_edge) begin
+        fail($sformatf("held STATUS read taken at edge %0d, ARREADY rose for edge %0d",
+                       reads[0].address_edge, arready_rise_edge));
+      end
+    endtask
+
+    // -----------------------------------------------------------------------
+    // Runs of MASK_IGN
+    // -----------------------------------------------------------------------
+
+    // Ignored MASK writes set the flag, performed ones and other writes
+    // leave it
+    task automatic run_ignore_set();
+      int unsigned hits [NUM_CLASSES][NUM_WAYS];
+      logic [11:0] others [15];
+      logic [11:0] address;
+      start_up();
+      check_status_word();
+
+      // Every class and byte strobe pattern, low address bits ignored
+      for (int c = 0; c < NUM_CLASSES; c++) begin
+        mask_write(c, 32'(random64()), 4'(c));
+        check_status_word();
+        ctrl_write(32'h4);
+        check_status_quiet();
+        address = ADDR_MASK + 12'(4 * c + 1 + c % 3);
+        axi_write(address, 32'(random64()), 4'(15 - c));
+        check_status_quiet();
+        ctrl_write(32'h4);
+      end
+      check_mask_registers();
+
+      // Writes to the other registers and the unmapped neighbours of the
+      // MASK block leave the flag clear, and leave it set
+      others = '{12'h0FC, 12'h140, 12'h180, 12'h300, 12'h500, 12'h900, ADDR_STATUS, ADDR_BIST_STAT,
+                 12'h014, 12'h020, 12'h040, 12'h080, 12'h200, 12'h400, 12'h800};
+      for (int pass = 0; pass < 2; pass++) begin
+        foreach (others[i]) begin
+          axi_write(others[i], 32'hFFFF_FFFF);
+        end
+        axi_write(ADDR_INTERVAL, 32'hFFFF_FFFF);
+        axi_write(ADDR_CLASS_EN, 32'hFFFF_FFFF);
+        check_status_word();
+        if (pass == 0) begin
+          ignored_write(11);
+        end
+      end
+      axi_write(ADDR_INTERVAL, 32'hFFFF_FFFF);
+
+      // Performed MASK writes leave the flag, clear or set
+      ctrl_write(32'h6);
+      for (int c = 0; c < NUM_CLASSES; c++) begin
+        mask_write(c, 32'(random64()), 4'(15 - c));
+      end
+      check_status_word();
+      ctrl_write(32'h0);
+      ignored_write(7);
+      ctrl_write(32'h2);
+      for (int c = 0; c < NUM_CLASSES; c++) begin
+        mask_write(c, 32'(random64()), 4'(c));
+      end
+      check_status_word();
+      check_mask_registers();
+      check_ctrl();
+
+      // The flag sets on the edge at which the write would be performed
+      ctrl_write(32'h4);
+      for (int k = 0; k < 4; k++) begin
+        flag_edge(mask_access(3 * k + 1, 32'(random64()), 4'(k * 5)), k % 2);
+        ctrl_write(32'h4);
+      end
+      check_status_word();
+
+      // The flag with the other fields: interval ends, an allocation and
+      // the hold
+      ignored_write(14);
+      set_interval(4096);
+      random_curves(hits, 20);
+      wait_flip(0);
+      allocation_done(700);
+      curve_traffic(hits);
+      settle();
+      quiet_flip();
+      check_status_word();
+      ctrl_write(32'h2);
+      pin_random_masks(16'h0FF0);
+      curve_traffic(hits);
+      settle();
+      held_flip();
+      check_status_word();
+      ctrl_write(32'h6);
+      curve_traffic(hits);
+      settle();
+      held_flip();
+      check_status_word();
+      ctrl_write(32'h0);
+      set_interval(32'hFFFF_FFFF);
+      check_status_word();
+    endtask
+
+    // CTRL.IGN_CLR: the values, the byte strobes and the clearing edge, and
+    // back-to-back MASK and CTRL writes
+    task automatic run_ignore_clear();
+      logic [31:0] values [4];
+      logic [31:0] data;
+      logic [3:0]  strobes [5];
+      axi_access   writes [$];
+      axi_access   reads [$];
+      start_up();
+      set_interval(32'hFFFF_FFFF);
+
+      // Each value without BIST_START, from each state of the hold and the flag
+      values = '{32'h0, 32'h2, 32'h4, 32'h6};
+      for (int k = 0; k < 16; k++) begin
+        ctrl_write(32'h4);
+        if (k % 2 == 1) begin
+          ignored_write(k);
+        end
+        if ((k / 2) % 2 == 1) begin
+          ctrl_write(32'h2);
+        end
+        ctrl_write(values[k / 4]);
+        check_ctrl();
+        check_status_word();
+      end
+
+      // Without byte strobe 0 nothing changes, and the upper bits are
+      // ignored
+      strobes = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE};
+      for (int k = 0; k < 4; k++) begin
+        ctrl_write(32'h4);
+        ignored_write(k + 4);
+        if (k % 2 == 1) begin
+          ctrl_write(32'h2);
+        end
+        foreach (strobes[i]) begin
+          data = (k < 2) ? 32'hFFFF_FFFF : 32'(random64()) | 32'h0000_0004;
+          ctrl_write(data, strobes[i]);
+          check_status_word();
+        end
+        check_ctrl();
+        data = (k % 2 == 0) ? 32'hFFFF_FFFA : 32'hFFFF_FFF8;
+        ctrl_write(data, 4'h1);
+        check_ctrl();
+        check_status_word();
+        data = (k % 2 == 0) ? 32'hFFFF_FFFC : 32'hFFFF_FFFE;
+        ctrl_write(data, 4'(random64()) | 4'h1);
+        check_ctrl();
+        check_status_word();
+      end
+
+      // The flag clears on the edge at which the CTRL write is performed
+      for (int k = 0; k < 4; k++) begin
+        ctrl_write(32'h0);
+        ignored_write(k);
+        data = (k < 2) ? 32'h4 : 32'h6;
+        flag_edge(make_access(1'b1, ADDR_CTRL, data, 4'h1), k % 2);
+        check_ctrl();
+      end
+
+      // Back-to-back MASK and CTRL writes, in fixed orders
+      for (int k = 0; k < 4; k++) begin
+        writes.delete();
+        ctrl_write(32'h0);
+        writes.push_back(mask_access(k, 32'(random64()), 4'h3));
+        writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 2 == 0) ? 32'h4 : 32'h6, 4'h1));
+        writes.push_back(mask_access(k + 4, 32'(random64()), 4'h3));
+        writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 2 == 0) ? 32'h2 : 32'h0, 4'h1));
+        writes.push_back(mask_access(k + 8, 32'(random64()), 4'h1));
+        writes.push_back(make_access(1'b1, ADDR_CTRL, 32'h4, (k < 2) ? 4'h1 : 4'hE));
+        writes.push_back(mask_access(k + 12, 32'(random64()), 4'h0));
+        poll_status(2 * writes.size() + 2, reads);
+        foreach (writes[i]) begin
+          write_queue.push_back(writes[i]);
+        end
+        check_register_writes(writes, reads);
+        check_ctrl();
+        check_status_word();
+      end
+
+      // Random mixes, with the address and data apart and slow responses
+      flag_reads[0] = 0;
+      flag_reads[1] = 0;
+      for (int round = 0; round < 6; round++) begin
+        response_ready_percent = (round % 2 == 0) ? 100 : 50;
+        random_register_writes(24, (round < 2) ? 0 : 50);
+        check_ctrl();
+        check_status_word();
+      end
+      response_ready_percent = 100;
+      note($sformatf("STATUS reads beside the writes: %0d with MASK_IGN clear, %0d set",
+                     flag_reads[0], flag_reads[1]));
+      if (flag_reads[0] < 40 || flag_reads[1] < 40) begin
+        fail("bench: random writes gave too few reads of each MASK_IGN value");
+      end
+      ctrl_write(32'h4);
+      check_mask_registers();
+      check_status_quiet();
+    endtask
+
+    // MASK_IGN through memory tests: the values that request a test, and
+    // writes during a test and its sweep
+    task automatic run_ignore_bist();
+      axi_access writes [$];
+      axi_access reads [$];
+      status_t   status;
+      axi_access access;
+      longint    test_length;
+      longint    target;
+      start_up();
+
+      // 0x3 leaves the flag and sets the hold. During the test a performed
+      // write leaves the flag, 0x4 clears it and an ignored write sets it.
+      ignored_write(1);
+      request_bist_ctrl(32'h3);
+      check_ctrl();
+      mask_write(4, 32'(random64()));
+      read_status(status, access);
+      if (status.bist_busy !== 1'b1 || status.mask_ignored !== 1'b1) begin
+        fail($sformatf("STATUS 0x%08h in a memory test started by 0x3, expected BIST_BUSY and MASK_IGN",
+                       access.read_data));
+      end
+      ctrl_write(32'h4);
+      read_status(status, access);
+      ignored_write(5);
+      read_status(status, access);
+      if (status.bist_busy !== 1'b1) begin
+        fail("bench: memory test over before the writes");
+      end
+      wait_bist_done();
+      test_length = bist_done_edge - bist_request_edge;
+      finish_bist();
+      check_ctrl();
+      check_masks_kept();
+      check_status_word();
+
+      // 0x1 leaves the flag and clears the hold
+      ctrl_write(32'h2);
+      request_bist_ctrl(32'h1);
+      check_ctrl();
+      read_status(status, access);
+      wait_bist_done();
+      finish_bist();
+      check_status_word();
+
+      // 0x7 clears the flag and sets the hold, and a 0x5 during the test
+      // clears both and starts nothing
+      request_bist_ctrl(32'h7);
+      check_ctrl();
+      read_status(status, access);
+      ctrl_write(32'h0);
+      ignored_write(9);
+      axi_write(ADDR_CTRL, 32'h5);
+      check_ctrl();
+      read_status(status, access);
+      if (status.bist_busy !== 1'b1) begin
+        fail("bench: memory test over before the 0x5 write");
+      end
+      wait_bist_done();
+      finish_bist();
+      step(200);
+      check_status_quiet();
+      check_status_word();
+
+      // 0x5 clears the flag and the hold
+      ignored_write(13);
+      ctrl_write(32'h2);
+      request_bist_ctrl(32'h5);
+      check_ctrl();
+      read_status(status, access);
+      wait_bist_done();
+      finish_bist();
+      check_masks_kept();
+
+      // Writes across the end of a test and its sweep, with STATUS read
+      // beside them. A test from an idle block always takes as long.
+      ignored_write(2);
+      request_bist_ctrl(32'h1);
+      target = bist_request_edge + test_length - 60;
+      if (target % 2 != register_edges_parity()) begin
+        target++;
+      end
+      writes.delete();
+      for (int k = 0; k < 16; k++) begin
+        case (k % 4)
+          0: writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 8 == 0) ? 32'h4 : 32'h6, 4'h1));
+          1: writes.push_back(mask_access(k, 32'(random64()), 4'(k)));
+          2: writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 8 == 2) ? 32'h0 : 32'h2, 4'h1));
+          default: writes.push_back(mask_access(k, 32'(random64()), 4'h3));
+        endcase
+      end
+      writes[0].at_edge = target;
+      foreach (writes[i]) begin
+        write_queue.push_back(writes[i]);
+      end
+      reads.delete();
+      fork
+        begin
+          while (cycle < target - 4) begin
+            step(1);
+          end
+          poll_status(40, reads);
+        end
+      join_none
+      wait_bist_done();
+      check_register_writes(writes, reads);
+      if (reads.size() == 0 || performed_edge(writes[0]) >= bist_done_edge - 8 ||
+          performed_edge(writes[writes.size() - 1]) <= bist_done_edge) begin
+        fail($sformatf("bench: writes at edges %0d to %0d, memory test over at edge %0d",
+                       performed_edge(writes[0]), performed_edge(writes[writes.size() - 1]),
+                       bist_done_edge));
+      end
+      finish_bist();
+      check_ctrl();
+      check_status_word();
+      ctrl_write(32'h4);
+      check_status_quiet();
+    endtask
+
+    // Both resets clear MASK_IGN, and writes on the first edges after each
+    // reset set and clear it
+    task automatic run_ignore_reset();
+      axi_access writes [$];
+      axi_access reads [$];
+      axi_access none [$];
+      axi_access write;
+      status_t   status;
+      longint    target;
+      string     outcome;
+      bit        init_seen;
+      start_up();
+
+      // Register reset, with and without the hold
+      for (int k = 0; k < 2; k++) begin
+        ctrl_write(32'h0);
+        ignored_write(k);
+        if (k == 1) begin
+          ctrl_write(32'h2);
+          pin_random_masks(16'h0003);
+        end
+        check_status_word();
+        register_reset_pulse(none);
+        check_masks_kept();
+        check_ctrl();
+        check_status_word();
+      end
+
+      // Core reset, with and without the hold
+      for (int k = 0; k < 2; k++) begin
+        ctrl_write(32'h0);
+        ignored_write(k + 2);
+        if (k == 1) begin
+          ctrl_write(32'h2);
+          pin_random_masks(16'h0030);
+        end
+        check_status_word();
+        core_reset_pulse(none);
+        check_masks_kept();
+        check_ctrl();
+        check_status_word();
+      end
+
+      // First edges after each reset: an ignored write sets the flag that
+      // the reset cleared, then 0x6 clears it and a performed write leaves it
+      for (int k = 0; k < 4; k++) begin
+        ctrl_write(32'h0);
+        ignored_write(k + 4);
+        writes.delete();
+        writes.push_back(mask_access(k, 32'(random64()), 4'h3));
+        writes.push_back(make_access(1'b1, ADDR_CTRL, 32'h6, 4'h1));
+        writes.push_back(mask_access(k + 8, 32'(random64()), 4'h3));
+        writes.push_back(make_access(1'b1, ADDR_CTRL, (k % 2 == 0) ? 32'h4 : 32'h0, 4'h1));
+        writes.push_back(mask_access(k + 12, 32'(random64()), 4'h1));
+        reads.delete();
+        fork
+          begin
+            if (k < 2) begin
+              while (reg_rst_n !== 1'b0) begin
+                step(1);
+              end
+            end
+            else begin
+              while (core_rst_n !== 1'b0) begin
+                step(1);
+              end
+            end
+            step(14);
+            poll_status(16, reads);
+          end
+        join_none
+        if (k < 2) begin
+          register_reset_pulse(writes);
+        end
+        else begin
+          core_reset_pulse(writes);
+        end
+        foreach (writes[i]) begin
+          axi_wait(writes[i], 400);
+        end
+        foreach (reads[i]) begin
+          axi_wait(reads[i], 400);
+        end
+        check_held_edges(writes, reads);
+        check_register_writes(writes, reads);
+        status = status_t'((reads.size() > 0) ? reads[0].read_data : 32'hFFFF_FFFF);
+        if (status.mask_ignored !== 1'b0) begin
+          fail("MASK_IGN not cleared by the reset");
+        end
+        init_seen = 1'b0;
+        foreach (reads[i]) begin
+          status = status_t'(reads[i].read_data);
+          if (status.init_busy === 1'b1 && status.mask_ignored === 1'b1) begin
+            init_seen = 1'b1;
+          end
+        end
+        if (k >= 2 && !init_seen) begin
+          fail("STATUS never showed INIT_BUSY and MASK_IGN together after the core reset");
+        end
+        check_ctrl();
+        check_status_word();
+        check_mask_registers();
+      end
+
+      // An ignored write meeting either reset. The reset is asserted after
+      // the write's transfer, before and after the edge at which it is
+      // performed, and the flag is clear afterwards in every case.
+      for (int k = 0; k < 8; k++) begin
+        ctrl_write(32'h4);
+        target = cycle + 8;
+        if (target % 2 != register_edges_parity()) begin
+          target++;
+        end
+        write         = mask_access(k, 32'(random64()), 4'h3);
+        write.at_edge = target;
+        write_queue.push_back(write);
+        while (cycle < target + longint'(k % 4)) begin
+          step(1);
+        end
+        if (k < 4) begin
+          register_reset_pulse(none);
+        end
+        else begin
+          between_edges();
+          core_rst_n = 1'b0;
+          core_reset_pulse(none, 1'b1);
+        end
+        outcome = write.dropped ? "dropped" : write.done ? "completed" : "pending";
+        note($sformatf("ignored write taken at edge %0d, %0s reset asserted after edge %0d: write %0s",
+                       write.address_edge, (k < 4) ? "register" : "core", target + (k % 4) + 1, outcome));
+        if (write.address_edge != target) begin
+          fail("bench: ignored write not taken before the reset");
+        end
+        check_masks_kept();
+        check_ctrl();
+        check_status_word();
+      end
+      check_status_quiet();
+    endtask
+
+    // -----------------------------------------------------------------------
     // Main
     // -----------------------------------------------------------------------
 
@@ -3826,6 +4454,10 @@
         "mask_write":   cycle_limit = 20000;
         "mask_reset":   cycle_limit = 80000;
         "mask_edges":   cycle_limit = 90000;
+        "ignore_set":   cycle_limit = 40000;
+        "ignore_clear": cycle_limit = 30000;
+        "ignore_bist":  cycle_limit = 30000;
+        "ignore_reset": cycle_limit = 20000;
         default: begin
           $display("BENCH FAIL unknown test %s", test_name);
           $finish;
@@ -3849,6 +4481,10 @@
         "mask_write":   steps.run_mask_write();
         "mask_reset":   steps.run_mask_reset();
         "mask_edges":   steps.run_mask_edges();
+        "ignore_set":   steps.run_ignore_set();
+        "ignore_clear": steps.run_ignore_clear();
+        "ignore_bist":  steps.run_ignore_bist();
+        "ignore_reset": steps.run_ignore_reset();
         default:        ;
       endcase
       steps.note($sformatf("%s done, %0d errors so far", test_name, errors));

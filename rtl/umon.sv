// ============================================================================
// umon.sv
// Bussum-UMON utility monitor, top level
// ============================================================================

module umon
  import umon_pkg::*;
#(
  parameter int NUM_ENGINES = 8
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         smp0_valid,
  output logic         smp0_ready,
  input  logic [3:0]   smp0_class,
  input  logic [43:0]  smp0_addr,
  input  logic         smp1_valid,
  output logic         smp1_ready,
  input  logic [3:0]   smp1_class,
  input  logic [43:0]  smp1_addr,

  output logic [255:0] way_mask,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase,

  input  logic         test_mode,
  // Scan inputs are connected by scan insertion.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_pass
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic reg_clk;
  logic divided;
  logic div_clear;
  logic core_sync_n;
  logic reg_sync_n;
  logic reg_reset_n;
  logic rst;
  logic reg_live;
  logic reg_rst;

  umon_rst_sync u_core_rst_sync (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .sync_n (core_sync_n)
  );

  // A core reset also resets the register block.
  assign reg_reset_n = core_rst_n & reg_rst_n;

  umon_rst_sync u_reg_rst_sync (
    .clk    (reg_clk),
    .rst_n  (reg_reset_n),
    .sync_n (reg_sync_n)
  );

  umon_rst_ctrl u_rst_ctrl (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .core_sync_n (core_sync_n),
    .reg_sync_n  (reg_sync_n),
    .rst         (rst),
    .div_clear   (div_clear),
    .reg_live    (reg_live),
    .reg_rst     (reg_rst)
  );

  umon_clk_div u_clk_div (
    .clk       (clk),
    .clear     (div_clear),
    .test_mode (test_mode),
    .divided   (divided),
    .reg_clk   (reg_clk)
  );

  // The phase output is high in the core cycle before each register edge.
  // Its flip-flop is placed at the pin, because only about 210 ps of the
  // cycle are left inside the block.
  logic axi_phase_q;

  always_ff @(posedge clk) begin
    axi_phase_q <= reg_live & (test_mode | (divided & ~div_clear));
  end

  assign axi_phase = axi_phase_q;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [31:0]      interval_limit;
  logic [15:0]      class_enable;
  logic             bist_request;
  logic             phase;
  logic             flip;
  logic             alloc_start;
  logic             last_region;
  logic             clear_all;
  logic [15:0]      seq;
  logic             sample_stop;
  logic             engine_hold;
  logic             count_hold;
  logic             count_busy;
  logic             sweep_start;
  logic             test_start;
  logic             fail_clear;
  logic             test_done;
  logic             sweeping;
  logic             init_busy;
  logic             bist_busy;
  logic             bist_ever_done;
  logic             alloc_busy;
  logic             pipeline_idle;
  logic             intake_idle;
  logic             steer_empty;
  // Every bank keeps its own copy of the region, and bank 0's is used.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]       region;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]      tag_fail;
  logic [3:0]       cnt_fail;
  logic             mask_hold;
  logic             mask_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]       write_word;
  logic [31:0]      write_data;
  logic [3:0]       write_strb;
  // verilator lint_on UNUSEDSIGNAL

  umon_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .interval_limit  (interval_limit),
    .bist_request    (bist_request),
    .bist_pin        (bist_start),
    .alloc_busy      (alloc_busy),
    .pipeline_idle   (pipeline_idle),
    .count_read_busy (count_busy),
    .region          (region[0]),
    .test_done       (test_done),
    .sweeping        (sweeping),
    .any_fail        (|tag_fail | |cnt_fail),
    .phase           (phase),
    .flip            (flip),
    .alloc_start     (alloc_start),
    .last_region     (last_region),
    .clear_all       (clear_all),
    .seq             (seq),
    .sample_stop     (sample_stop),
    .engine_hold     (engine_hold),
    .count_hold      (count_hold),
    .sweep_start     (sweep_start),
    .test_start      (test_start),
    .fail_clear      (fail_clear),
    .init_busy       (init_busy),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_ever_done  (bist_ever_done)
  );

  // ==========================================================================
  // Memory test controller
  // ==========================================================================

  logic       bist_mode;
  logic       bist_clear;
  logic       bt_ce;
  logic       bt_we;
  logic [5:0] bt_addr;
  logic       bt_bg;
  logic       bt_init;
  logic       bt_check;
  logic       bt_expect;
  logic       bc_re;
  logic       bc_we;
  logic [6:0] bc_waddr;
  logic [6:0] bc_raddr;
  logic       bc_bg;
  logic       bc_check;
  logic       bc_expect;

  umon_bist u_bist (
    .clk         (clk),
    .rst         (rst),
    .test_start  (test_start),
    .sweep_start (sweep_start),
    .fail_clear  (fail_clear),
    .test_done   (test_done),
    .sweeping    (sweeping),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bt_ce       (bt_ce),
    .bt_we       (bt_we),
    .bt_addr     (bt_addr),
    .bt_bg       (bt_bg),
    .bt_init     (bt_init),
    .bt_check    (bt_check),
    .bt_expect   (bt_expect),
    .bc_re       (bc_re),
    .bc_we       (bc_we),
    .bc_waddr    (bc_waddr),
    .bc_raddr    (bc_raddr),
    .bc_bg       (bc_bg),
    .bc_check    (bc_check),
    .bc_expect   (bc_expect)
  );

  // ==========================================================================
  // Intake and steering
  // ==========================================================================

  logic        first_valid;
  logic [2:0]  first_engine;
  logic [3:0]  first_class;
  logic [5:0]  first_set;
  logic [11:0] first_tag;
  logic        first_accept;
  logic        second_valid;
  logic [2:0]  second_engine;
  logic [3:0]  second_class;
  logic [5:0]  second_set;
  logic [11:0] second_tag;
  logic        second_accept;
  logic [1:0]  smp_ready;

  umon_intake #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_intake (
    .clk           (clk),
    .rst           (rst),
    .stop          (sample_stop),
    .class_enable  (class_enable),
    .smp_valid     ({smp1_valid, smp0_valid}),
    .smp_ready     (smp_ready),
    .smp_class     ({smp1_class, smp0_class}),
    .smp_addr      ({smp1_addr, smp0_addr}),
    .first_valid   (first_valid),
    .first_engine  (first_engine),
    .first_class   (first_class),
    .first_set     (first_set),
    .first_tag     (first_tag),
    .first_accept  (first_accept),
    .second_valid  (second_valid),
    .second_engine (second_engine),
    .second_class  (second_class),
    .second_set    (second_set),
    .second_tag    (second_tag),
    .second_accept (second_accept),
    .idle          (intake_idle)
  );

  assign smp0_ready = smp_ready[0];
  assign smp1_ready = smp_ready[1];

  logic [NUM_ENGINES-1:0]       q_pop;
  logic [NUM_ENGINES-1:0]       q_valid;
  logic [NUM_ENGINES-1:0][3:0]  q_class;
  logic [NUM_ENGINES-1:0][5:0]  q_set;
  logic [NUM_ENGINES-1:0][11:0] q_tag;

  umon_steer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_steer (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .first_valid   (first_valid),
    .first_engine  (first_engine),
    .first_class   (first_class),
    .first_set     (first_set),
    .first_tag     (first_tag),
    .first_accept  (first_accept),
    .second_valid  (second_valid),
    .second_engine (second_engine),
    .second_class  (second_class),
    .second_set    (second_set),
    .second_tag    (second_tag),
    .second_accept (second_accept),
    .q_pop         (q_pop),
    .q_valid       (q_valid),
    .q_class       (q_class),
    .q_set         (q_set),
    .q_tag         (q_tag),
    .empty         (steer_empty)
  );

  // ==========================================================================
  // Shadow-tag engines
  // ==========================================================================

  logic [NUM_ENGINES-1:0]      engine_busy;
  logic [NUM_ENGINES-1:0]      res_valid;
  logic [NUM_ENGINES-1:0][3:0] res_class;
  logic [NUM_ENGINES-1:0][4:0] res_pos;
  logic [NUM_ENGINES-1:0]      issue_block;
  logic [NUM_BANKS-1:0]        reserve;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine

    localparam int FIRST   = engine_first_class(e, NUM_ENGINES);
    localparam int CLASSES = engine_num_classes(e, NUM_ENGINES);

    logic [CLASSES-1:0] engine_fail;

    // An engine whose classes span two banks honours both reservations.
    assign issue_block[e] = reserve[FIRST / BANK_CLASSES] | reserve[(FIRST + CLASSES - 1) / BANK_CLASSES];

    umon_engine #(
      .ENGINE      (e),
      .NUM_ENGINES (NUM_ENGINES)
    ) u_engine (
      .clk         (clk),
      .rst         (rst),
      .phase       (phase),
      .issue_block (issue_block[e]),
      .hold        (engine_hold),
      .q_valid     (q_valid[e]),
      .q_class     (q_class[e]),
      .q_set       (q_set[e]),
      .q_tag       (q_tag[e]),
      .q_pop       (q_pop[e]),
      .busy        (engine_busy[e]),
      .res_valid   (res_valid[e]),
      .res_class   (res_class[e]),
      .res_pos     (res_pos[e]),
      .bist_mode   (bist_mode),
      .bt_ce       (bt_ce),
      .bt_we       (bt_we),
      .bt_addr     (bt_addr),
      .bt_bg       (bt_bg),
      .bt_init     (bt_init),
      .bt_check    (bt_check),
      .bt_expect   (bt_expect),
      .bist_clear  (bist_clear),
      .tag_fail    (engine_fail)
    );

    assign tag_fail[FIRST +: CLASSES] = engine_fail;

  end

  // ==========================================================================
  // Counter banks
  // ==========================================================================

  function automatic logic feeds_bank(int engine, int bank);
    int first;
    int last;
    first = engine_first_class(engine, NUM_ENGINES);
    last  = first + engine_num_classes(engine, NUM_ENGINES) - 1;
    return (first / BANK_CLASSES <= bank) && (last / BANK_CLASSES >= bank);
  endfunction

  logic [NUM_BANKS-1:0]       bank_busy;
  logic [NUM_BANKS-1:0]       a_req;
  logic [NUM_BANKS-1:0]       a_region;
  logic [NUM_BANKS-1:0][1:0]  a_class;
  logic [NUM_BANKS-1:0][3:0]  a_word;
  logic [NUM_BANKS-1:0]       a_ack;
  logic [NUM_BANKS-1:0]       a_rvalid;
  logic [NUM_BANKS-1:0][63:0] a_rdata;
  logic [NUM_BANKS-1:0]       b_req;
  logic                       b_region;
  logic [1:0]                 b_class;
  logic [3:0]                 b_word;
  logic [NUM_BANKS-1:0]       b_ack;
  logic [NUM_BANKS-1:0]       b_rvalid;
  logic [NUM_BANKS-1:0][63:0] b_rdata;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank

    logic                        inc_valid;
    logic [1:0]                  inc_class;
    logic [4:0]                  inc_pos;
    logic [NUM_ENGINES-1:0]      from_valid;
    logic [NUM_ENGINES-1:0][1:0] from_class;
    logic [NUM_ENGINES-1:0][4:0] from_pos;

    // Engines feeding one bank issue on opposite parities, so at most one
    // result arrives per cycle and an AND-OR selects it. Only engines whose
    // classes reach into the bank take part.
    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_from
      if (feeds_bank(e, b)) begin : g_feed
        assign from_valid[e] = res_valid[e] & (res_class[e][3:2] == 2'(b));
        assign from_class[e] = res_class[e][1:0] & {2{from_valid[e]}};
        assign from_pos[e]   = res_pos[e] & {5{from_valid[e]}};
      end else begin : g_none
        assign from_valid[e] = 1'b0;
        assign from_class[e] = '0;
        assign from_pos[e]   = '0;
      end
    end

    always_comb begin
      inc_class = '0;
      inc_pos   = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        inc_class = inc_class | from_class[e];
        inc_pos   = inc_pos | from_pos[e];
      end
    end

    assign inc_valid = |from_valid;

    umon_counter_bank #(
      .BANK (b)
    ) u_bank (
      .clk        (clk),
      .rst        (rst),
      .inc_valid  (inc_valid),
      .inc_class  (inc_class),
      .inc_pos    (inc_pos),
      .flip       (flip),
      .clear_all  (clear_all),
      .a_req      (a_req[b]),
      .a_region   (a_region[b]),
      .a_class    (a_class[b]),
      .a_word     (a_word[b]),
      .a_ack      (a_ack[b]),
      .a_rvalid   (a_rvalid[b]),
      .a_rdata    (a_rdata[b]),
      .b_req      (b_req[b]),
      .b_region   (b_region),
      .b_class    (b_class),
      .b_word     (b_word),
      .b_ack      (b_ack[b]),
      .b_rvalid   (b_rvalid[b]),
      .b_rdata    (b_rdata[b]),
      .bist_mode  (bist_mode),
      .bc_re      (bc_re),
      .bc_we      (bc_we),
      .bc_waddr   (bc_waddr),
      .bc_raddr   (bc_raddr),
      .bc_bg      (bc_bg),
      .bc_check   (bc_check),
      .bc_expect  (bc_expect),
      .bist_clear (bist_clear),
      .region     (region[b]),
      .reserve    (reserve[b]),
      .busy       (bank_busy[b]),
      .cnt_fail   (cnt_fail[b])
    );

  end

  assign pipeline_idle = intake_idle & steer_empty & ~|engine_busy & ~|res_valid & ~|bank_busy;

  // ==========================================================================
  // Allocator
  // ==========================================================================

  umon_alloc u_alloc (
    .clk         (clk),
    .rst         (rst),
    .start       (alloc_start),
    .last_region (last_region),
    .a_req       (a_req),
    .a_region    (a_region),
    .a_class     (a_class),
    .a_word      (a_word),
    .a_ack       (a_ack),
    .a_rvalid    (a_rvalid),
    .a_rdata     (a_rdata),
    .busy        (alloc_busy),
    .way_mask    (way_mask),
    .mask_hold   (mask_hold),
    .mask_write  (mask_write),
    .mask_class  (write_word[3:0]),
    .mask_data   (write_data[14:0]),
    .mask_strb   (write_strb[1:0])
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  umon_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_live       (reg_live),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr[11:2]),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr[11:2]),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .interval_limit (interval_limit),
    .class_enable   (class_enable),
    .bist_request   (bist_request),
    .mask_hold      (mask_hold),
    .mask_write     (mask_write),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_strb     (write_strb),
    .region         (region[0]),
    .init_busy      (init_busy),
    .bist_busy      (bist_busy),
    .alloc_busy     (alloc_busy),
    .seq            (seq),
    .tag_fail       (tag_fail),
    .cnt_fail       (cnt_fail),
    .bist_ever_done (bist_ever_done),
    .way_mask       (way_mask),
    .clk            (clk),
    .rst            (rst),
    .count_hold     (count_hold),
    .count_busy     (count_busy),
    .b_req          (b_req),
    .b_region       (b_region),
    .b_class        (b_class),
    .b_word         (b_word),
    .b_ack          (b_ack),
    .b_rvalid       (b_rvalid),
    .b_rdata        (b_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement and drive scan_out then.
  assign scan_out = '0;

endmodule

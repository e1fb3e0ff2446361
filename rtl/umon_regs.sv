// ============================================================================
// umon_regs.sv
// AXI4-Lite register slave and count read agent
// ============================================================================

module umon_regs
  import umon_pkg::*;
(
  // Register domain
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_live,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:2]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:2]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic [31:0]  interval_limit,
  output logic [15:0]  class_enable,
  output logic         bist_request,
  output logic         mask_hold,

  // Way mask writes to the core domain. The write registers leave under
  // their own names, so that synthesis keeps the register names.
  output logic         mask_write,
  output logic [9:0]   write_word,
  output logic [31:0]  write_data,
  output logic [3:0]   write_strb,

  // Core domain status
  input  logic         region,
  input  logic         init_busy,
  input  logic         bist_busy,
  input  logic         alloc_busy,
  input  logic [15:0]  seq,
  input  logic [15:0]  tag_fail,
  input  logic [3:0]   cnt_fail,
  input  logic         bist_ever_done,
  input  logic [255:0] way_mask,

  // Core domain count reads
  input  logic         clk,
  input  logic         rst,
  input  logic         count_hold,
  output logic         count_busy,
  output logic [3:0]   b_req,
  output logic         b_region,
  output logic [1:0]   b_class,
  output logic [3:0]   b_word,
  input  logic [3:0]   b_ack,
  input  logic [3:0]   b_rvalid,
  input  logic [3:0][63:0] b_rdata
);

  localparam logic [31:0] INTERVAL_RESET = 32'h0001_0000;
  localparam logic [31:0] INTERVAL_MIN   = 32'd4096;

  logic [31:0] interval;
  logic [31:0] interval_stored;

  // The registers as the register block holds them. The core domain sees
  // them through the gates of the output section.
  logic [31:0] interval_last;
  logic [15:0] enable_reg;
  logic        hold_reg;
  logic        bist_write;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        written;
  logic        perform;
  logic [31:0] interval_merged;
  logic [15:0] enable_merged;
  logic        mask_ign;

  // Address and data are held while their ready is low.
  assign perform = ~awready_q & ~wready_q & ~written;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      bvalid_q  <= 1'b0;
      written   <= 1'b0;
    end else begin
      if (axi_awvalid & awready_q) begin
        awready_q <= 1'b0;
      end
      if (axi_wvalid & wready_q) begin
        wready_q <= 1'b0;
      end
      if (perform) begin
        written <= 1'b1;
      end
      if (written & ~bvalid_q) begin
        bvalid_q <= 1'b1;
      end
      if (bvalid_q & axi_bready) begin
        bvalid_q  <= 1'b0;
        written   <= 1'b0;
        awready_q <= 1'b1;
        wready_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axi_awvalid & awready_q) begin
      write_word <= axi_awaddr[11:2];
    end
    if (axi_wvalid & wready_q) begin
      write_data <= axi_wdata;
      write_strb <= axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign interval_merged[8*b +: 8] = write_strb[b] ? write_data[8*b +: 8] : interval[8*b +: 8];
  end

  // INTERVAL is kept as its last cycle, which the timer compares against,
  // so the subtraction stays off the core clock.
  assign interval        = interval_last + 32'd1;
  assign interval_stored = (interval_merged < INTERVAL_MIN) ? INTERVAL_MIN : interval_merged;

  for (genvar b = 0; b < 2; b++) begin : g_enable_byte
    assign enable_merged[8*b +: 8] = write_strb[b] ? write_data[8*b +: 8] : enable_reg[8*b +: 8];
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      interval_last <= INTERVAL_RESET - 32'd1;
      enable_reg    <= 16'hFFFF;
      bist_write    <= 1'b0;
      hold_reg      <= 1'b0;
      mask_ign      <= 1'b0;
    end else begin
      if (perform & (write_word == 10'h001)) begin
        interval_last <= interval_stored - 32'd1;
      end
      if (perform & (write_word == 10'h002)) begin
        enable_reg <= enable_merged;
      end
      if (perform & (write_word == 10'h000) & write_strb[0]) begin
        hold_reg <= write_data[1];
      end

      // A MASK write with the hold clear is dropped whatever its strobes.
      if (perform & (write_word[9:4] == 6'h04) & ~hold_reg) begin
        mask_ign <= 1'b1;
      end else if (perform & (write_word == 10'h000) & write_strb[0] & write_data[2]) begin
        mask_ign <= 1'b0;
      end

      // A BIST_START write is high for the one register cycle after the
      // edge that performs it. The core takes it at its rising edge and
      // judges it there against its own state.
      bist_write <= perform & (write_word == 10'h000) & write_strb[0] & write_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REGISTER,
    READ_COUNT_WAIT,
    READ_COUNT,
    READ_RESPOND
  } read_state_t;

  read_state_t read_state;

  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [9:0]  read_word;
  logic        count_address;
  logic        count_request;
  logic        count_issue;
  logic        count_ack;
  logic [31:0] count_data;
  logic [31:0] register_data;

  logic        count_region;
  logic [3:0]  count_class;
  logic [3:0]  count_word;
  logic        count_half;

  // HIT[r][c][p] at 0x800 + 0x400r + 0x40c + 4p, MISS[r][c] at 0x400 + 0x40r + 4c
  assign count_address = axi_araddr[11] | (axi_araddr[11:7] == 5'b01000);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      read_state    <= READ_IDLE;
      arready_q     <= 1'b1;
      rvalid_q      <= 1'b0;
      count_request <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (axi_arvalid) begin
            arready_q <= 1'b0;
            if (count_address & (count_ack | count_busy)) begin
              read_state <= READ_COUNT_WAIT;
            end else if (count_address) begin
              count_request <= 1'b1;
              read_state    <= READ_COUNT;
            end else begin
              read_state <= READ_REGISTER;
            end
          end
        end
        READ_REGISTER: begin
          rvalid_q   <= 1'b1;
          read_state <= READ_RESPOND;
        end
        // The agent may still finish a read that a register reset dropped,
        // so a new read waits until it is idle and its acknowledge is low.
        READ_COUNT_WAIT: begin
          if (~count_ack & ~count_busy) begin
            count_request <= 1'b1;
            read_state    <= READ_COUNT;
          end
        end
        READ_COUNT: begin
          if (count_ack) begin
            count_request <= 1'b0;
            rvalid_q      <= 1'b1;
            read_state    <= READ_RESPOND;
          end
        end
        READ_RESPOND: begin
          if (axi_rready) begin
            rvalid_q   <= 1'b0;
            arready_q  <= 1'b1;
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axi_arvalid & arready_q) begin
      read_word <= axi_araddr[11:2];
      if (axi_araddr[11]) begin
        count_region <= axi_araddr[10];
        count_class  <= axi_araddr[9:6];
        count_word   <= {1'b0, axi_araddr[5:3]};
        count_half   <= axi_araddr[2];
      end else begin
        count_region <= axi_araddr[6];
        count_class  <= axi_araddr[5:2];
        count_word   <= 4'd8;
        count_half   <= 1'b0;
      end
    end
  end

  always_comb begin
    case (read_word)
      10'h000: register_data = {30'h0, hold_reg, 1'b0};
      10'h001: register_data = interval;
      10'h002: register_data = {16'h0, enable_reg};
      10'h003: register_data = {seq, 4'h1, 7'h0, mask_ign, alloc_busy, bist_busy | bist_write, init_busy, region};
      10'h004: register_data = {9'h0, bist_ever_done & ~(|tag_fail) & ~(|cnt_fail),
                                bist_busy | bist_write, bist_ever_done, cnt_fail, tag_fail};
      default: register_data = '0;
    endcase
    if (read_word[9:4] == 6'h04) begin
      register_data = {16'h0, way_mask[16*read_word[3:0] +: 16]};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      rdata_q <= '0;
    end else if (read_state == READ_REGISTER) begin
      rdata_q <= register_data;
    end else if ((read_state == READ_COUNT) & count_ack) begin
      rdata_q <= count_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // Handshake outputs drop with the register reset, before the logic behind
  // them has been reset.
  assign axi_awready = awready_q & reg_live;
  assign axi_wready  = wready_q & reg_live;
  assign axi_bvalid  = bvalid_q & reg_live;
  assign axi_arready = arready_q & reg_live;
  assign axi_rvalid  = rvalid_q & reg_live;
  assign axi_rdata   = rdata_q;
  assign axi_bresp   = 2'b00;
  assign axi_rresp   = 2'b00;

  // The register reset acts on the registers one register edge after
  // reg_live falls, so everything that goes to the core domain is gated by
  // reg_live as well: from the edge at which the handshake outputs fall,
  // the core sees the default values and no write, test or count request.
  assign interval_limit = reg_live ? interval_last : INTERVAL_RESET - 32'd1;
  assign class_enable   = enable_reg | {16{~reg_live}};
  assign mask_hold      = hold_reg & reg_live;
  assign bist_request   = bist_write & reg_live;
  assign count_issue    = count_request & reg_live;

  // The core loads a written mask on both core edges of the register cycle
  // between the write and bvalid, so the pins change before the response.
  assign mask_write = written & ~bvalid_q & hold_reg & reg_live & (write_word[9:4] == 6'h04);

  // --------------------------------------------------------------------------
  // Count read agent (core domain)
  // --------------------------------------------------------------------------

  // Four-phase handshake with the register domain, so a register reset in
  // the middle of a read leaves no stale request behind.
  typedef enum logic [1:0] {
    AGENT_IDLE,
    AGENT_REQUEST,
    AGENT_WAIT
  } agent_state_t;

  agent_state_t agent_state;

  logic [1:0]  agent_bank;
  logic        agent_half;
  logic [63:0] agent_rdata;

  assign agent_rdata = b_rdata[agent_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      agent_state <= AGENT_IDLE;
      b_req       <= '0;
      count_ack   <= 1'b0;
    end else begin
      case (agent_state)
        AGENT_IDLE: begin
          if (~count_issue) begin
            count_ack <= 1'b0;
          end else if (~count_ack & ~count_hold) begin
            b_req[count_class[3:2]] <= 1'b1;
            agent_state             <= AGENT_REQUEST;
          end
        end
        AGENT_REQUEST: begin
          if (b_ack[agent_bank]) begin
            b_req       <= '0;
            agent_state <= AGENT_WAIT;
          end
        end
        AGENT_WAIT: begin
          if (b_rvalid[agent_bank]) begin
            count_ack   <= 1'b1;
            agent_state <= AGENT_IDLE;
          end
        end
        default: begin
          agent_state <= AGENT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((agent_state == AGENT_IDLE) & count_issue & ~count_ack & ~count_hold) begin
      agent_bank <= count_class[3:2];
      agent_half <= count_half;
      b_region   <= count_region;
      b_class    <= count_class[1:0];
      b_word     <= count_word;
    end
    if ((agent_state == AGENT_WAIT) & b_rvalid[agent_bank]) begin
      count_data <= agent_half ? agent_rdata[63:32] : agent_rdata[31:0];
    end
  end

  assign count_busy = agent_state != AGENT_IDLE;

endmodule

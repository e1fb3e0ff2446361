// ============================================================================
// umon_ctrl.sv
// Interval timer, sweep and memory test sequencing
// ============================================================================

module umon_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] interval_limit,
  input  logic        bist_request,
  input  logic        bist_pin,

  input  logic        alloc_busy,
  input  logic        pipeline_idle,
  input  logic        count_read_busy,
  input  logic        region,
  input  logic        test_done,
  input  logic        sweeping,
  input  logic        any_fail,

  output logic        phase,
  output logic        flip,
  output logic        alloc_start,
  output logic        last_region,
  output logic        clear_all,
  output logic [15:0] seq,

  output logic        sample_stop,
  output logic        engine_hold,
  output logic        count_hold,
  output logic        sweep_start,
  output logic        test_start,
  output logic        fail_clear,

  output logic        init_busy,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_pass,
  output logic        bist_ever_done
);

  typedef enum logic [2:0] {
    BOOT,
    SWEEP,
    IDLE,
    WAIT,
    DRAIN,
    TEST
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Issue parity
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // --------------------------------------------------------------------------
  // Test requests
  // --------------------------------------------------------------------------

  logic pin_q;
  logic request_q;
  logic take;

  // The pin is sampled during reset too, so a level held through reset is
  // not taken for a rising edge. The register block's request is high for
  // one register cycle; the core takes it at its rising edge alone, at the
  // core edge after the write, and ignores it there if a test is running.
  always_ff @(posedge clk) begin
    pin_q     <= bist_pin;
    request_q <= bist_request;
  end

  assign take = ((bist_pin & ~pin_q) | (bist_request & ~request_q)) & ~bist_busy;

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  logic start_delay;
  logic alloc_active;
  logic timer_run;
  logic timer_due;
  logic [31:0] elapsed;

  assign alloc_active = alloc_busy | flip | start_delay | alloc_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= BOOT;
      bist_busy      <= 1'b0;
      bist_done      <= 1'b0;
      bist_pass      <= 1'b0;
      bist_ever_done <= 1'b0;
      sweep_start    <= 1'b0;
      test_start     <= 1'b0;
      fail_clear     <= 1'b0;
      clear_all      <= 1'b0;
      seq            <= '0;
      flip           <= 1'b0;
      start_delay    <= 1'b0;
      alloc_start    <= 1'b0;
      elapsed        <= '0;
    end else begin
      sweep_start <= 1'b0;
      test_start  <= 1'b0;
      fail_clear  <= 1'b0;
      clear_all   <= 1'b0;
      flip        <= 1'b0;
      start_delay <= flip;
      alloc_start <= start_delay;

      if (take) begin
        bist_busy  <= 1'b1;
        bist_done  <= 1'b0;
        bist_pass  <= 1'b0;
        fail_clear <= 1'b1;
      end

      if (timer_run) begin
        if (~timer_due) begin
          elapsed <= elapsed + 32'd1;
        end else if (~alloc_active) begin
          elapsed <= '0;
          flip    <= 1'b1;
        end
      end

      // SEQ moves on the edge that flips or clears the banks, so STATUS
      // never pairs a new sequence count with old counts.
      if (flip | clear_all) begin
        seq <= seq + 16'd1;
      end

      case (state)
        BOOT: begin
          sweep_start <= 1'b1;
          state       <= SWEEP;
        end
        SWEEP: begin
          if (~sweep_start & ~sweeping) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (bist_busy) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (~alloc_active) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_idle & ~count_read_busy) begin
            test_start <= 1'b1;
            state      <= TEST;
          end
        end
        TEST: begin
          if (test_done) begin
            clear_all      <= 1'b1;
            bist_busy      <= 1'b0;
            bist_done      <= 1'b1;
            bist_pass      <= ~any_fail;
            bist_ever_done <= 1'b1;
            state          <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Interval timer
  // --------------------------------------------------------------------------

  // The timer holds from the edge after a taken test request until the test ends.
  assign timer_run = (state == IDLE) & ~bist_busy;
  assign timer_due = elapsed >= interval_limit;

  assign last_region = ~region;

  // --------------------------------------------------------------------------
  // Holds
  // --------------------------------------------------------------------------

  assign init_busy   = (state == BOOT) | (state == SWEEP) | sweeping;
  assign sample_stop = (state != IDLE) | bist_busy;
  assign engine_hold = (state == BOOT) | (state == SWEEP) | (state == TEST);
  assign count_hold  = (state != IDLE) | bist_busy;

endmodule

// Gearbox start-up of one link direction, run in the core clock.
module nd_link_start #(
  parameter bit PROBE        = 1'b0,  // wait for the edge clock to be seen running, then start again
  parameter int STEP_CYCLES  = 8,     // core cycles between two steps
  parameter int STOP_DELAY   = 0,     // core cycles the domain is held in reset before the stop
  parameter int RESET_DELAY  = 0,     // core cycles from a reset to the gearbox reset, after the stop takes effect
  parameter int LOSS_CYCLES  = 94     // heartbeat silence taken as a lost edge clock, with PROBE
) (
  input  logic clk,
  input  logic rst,                   // asynchronous assertion, released in clk
  input  logic restart,               // one-cycle request
  input  logic heartbeat,             // divided-clock heartbeat, synchronized
  // The outputs start asserted from configuration, before the reset has been seen.
  /* verilator lint_off PROCASSINIT */
  output logic stop          = 1'b1,  // ECLKSYNCB STOP, or the request for it with RESET_DELAY
  output logic stop_hold     = 1'b1,  // high while the divider and gearboxes are reset and released
  output logic gearbox_reset = 1'b1,  // CLKDIVF RST and the RST of every DDR element
  output logic domain_reset  = 1'b1   // to the divided-clock domain's reset synchronizer
  /* verilator lint_on PROCASSINIT */
);

  localparam int PROBE_CHANGES = 8;
  localparam int TIMER_BITS    = $clog2(LOSS_CYCLES + 1);
  localparam int DRAIN_BITS    = $clog2(STOP_DELAY + 2);

  typedef enum logic [2:0] {
    START_DRAIN,      // edge clock running, domain in reset, before the stop
    START_RESET,      // stopped, divider and gearboxes in reset
    START_RELEASE,    // stopped, resets released
    START_CLOCK,      // edge clock running, domain still in reset
    START_PROBE,      // edge clock released to see whether it runs
    START_STOP,       // edge clock stopped again before the resets
    START_RUN
  } start_state_t;

  start_state_t              state;
  logic [TIMER_BITS-1:0]     timer;
  logic [TIMER_BITS-1:0]     silence;
  logic [3:0]                changes;
  logic                      heartbeat_before;
  logic                      clock_seen;
  logic                      step_done;
  logic                      beat;
  logic                      clock_gone;
  logic [DRAIN_BITS-1:0]     drain_count;
  logic                      drain_done;

  assign step_done  = timer == TIMER_BITS'(STEP_CYCLES - 1);
  assign beat       = heartbeat != heartbeat_before;
  assign clock_gone = state == START_RUN && PROBE && silence == TIMER_BITS'(LOSS_CYCLES);
  assign drain_done = drain_count == DRAIN_BITS'(STOP_DELAY > 0 ? STOP_DELAY - 1 : 0);

  // DELAYED SEQUENCE RESET
  // With RESET_DELAY set, a reset raises the domain reset at once, the stop STOP_DELAY cycles after the reset is
  // seen, and resets the sequence, and with it the divider and the gearboxes, only RESET_DELAY cycles later. The
  // stop then lands on a word boundary first. The sequence leaves reset a cycle after rst, and a reset shorter
  // than the delay still runs the sequence.
  logic sequence_reset;
  logic reset_waiting;
  /* verilator lint_off UNUSEDSIGNAL */
  logic reset_drained;                // read with STOP_DELAY only
  /* verilator lint_on UNUSEDSIGNAL */

  if (RESET_DELAY > 0) begin : g_delayed_reset
    // delayed_reset is also the asynchronous reset of the sequence below
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    logic [1:0]            reset_seen    = '1;
    logic                  delay_running = 1'b0;
    logic                  delayed_reset = 1'b1;
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PROCASSINIT */
    logic [TIMER_BITS-1:0] delay_count;

    // rst rises asynchronously, so it is sampled twice before it starts the count
    always_ff @(posedge clk) begin
      reset_seen <= {reset_seen[0], rst};

      if (reset_seen[1] && rst && !delay_running && !delayed_reset) begin
        delay_running <= 1'b1;
        delay_count   <= '0;
      end else if (delay_running) begin
        delay_count <= delay_count + 1'b1;
        if (delay_count == TIMER_BITS'(RESET_DELAY - 1)) begin
          delay_running <= 1'b0;
          delayed_reset <= 1'b1;
        end
      end

      if (delayed_reset && !rst) delayed_reset <= 1'b0;
    end

    assign sequence_reset = delayed_reset;
    assign reset_waiting  = delay_running || reset_seen[1];
    assign reset_drained  = delay_running && delay_count >= TIMER_BITS'(STOP_DELAY);
  end else begin : g_direct_reset
    assign sequence_reset = rst;
    assign reset_waiting  = 1'b0;
    assign reset_drained  = 1'b1;
  end

  // OUTPUTS
  // Every output is a flop set by a reset, so the gearboxes stop and reset with or without the divided clock.
  logic stop_state;

  assign stop_state = state == START_RESET || state == START_RELEASE || state == START_STOP;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) domain_reset <= 1'b1;
    else     domain_reset <= state != START_RUN || restart || clock_gone || reset_waiting;
  end

  // With STOP_DELAY set, the domain is held in reset for STOP_DELAY cycles before the stop, so the lanes carry
  // the drain's IDLE words when the edge clock stops, even where the stop misses the word boundary at the pins.
  if (STOP_DELAY > 0) begin : g_stop_drained
    always_ff @(posedge clk or posedge sequence_reset) begin
      if (sequence_reset) stop <= 1'b1;
      else                stop <= stop_state || clock_gone || (reset_waiting && reset_drained);
    end
  end else begin : g_stop_at_once
    always_ff @(posedge clk or posedge rst) begin
      if (rst) stop <= 1'b1;
      else     stop <= stop_state || restart || clock_gone || reset_waiting;
    end
  end

  always_ff @(posedge clk or posedge sequence_reset) begin
    if (sequence_reset) begin
      stop_hold     <= 1'b1;
      gearbox_reset <= 1'b1;
    end else begin
      stop_hold     <= state == START_RESET || state == START_RELEASE;
      gearbox_reset <= state == START_RESET;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or posedge sequence_reset) begin
    if (sequence_reset) begin
      state       <= START_RESET;
      timer       <= '0;
      drain_count <= '0;
      silence     <= '0;
      changes     <= '0;
      clock_seen  <= 1'b0;
    end else begin
      timer <= step_done ? timer : timer + 1'b1;

      // clock watch
      if (beat || gearbox_reset) silence <= '0;
      else if (silence != TIMER_BITS'(LOSS_CYCLES)) silence <= silence + 1'b1;

      case (state)
        START_DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_done) begin
            state <= START_STOP;
            timer <= '0;
          end
        end
        START_RESET: if (step_done) begin
          state <= START_RELEASE;
          timer <= '0;
        end
        START_RELEASE: if (step_done) begin
          state <= START_CLOCK;
          timer <= '0;
        end
        START_CLOCK: if (step_done) begin
          if (PROBE && !clock_seen) state <= START_PROBE;
          else                      state <= START_RUN;
          timer   <= '0;
          changes <= '0;
        end
        START_PROBE: begin
          if (beat) changes <= changes + 1'b1;
          else if (silence == TIMER_BITS'(LOSS_CYCLES)) changes <= '0;
          if (changes == 4'(PROBE_CHANGES)) begin
            state      <= START_STOP;
            timer      <= '0;
            clock_seen <= 1'b1;
          end
        end
        START_STOP: if (step_done) begin
          state <= START_RESET;
          timer <= '0;
        end
        START_RUN: if (clock_gone) begin
          state      <= START_STOP;
          timer      <= '0;
          clock_seen <= 1'b0;
        end
        default: state <= START_RESET;
      endcase

      // A restart drains the domain where STOP_DELAY is set, stops the edge clock and then runs the whole
      // sequence, probe included.
      if (restart) begin
        state       <= STOP_DELAY > 0 ? START_DRAIN : START_STOP;
        timer       <= '0;
        drain_count <= '0;
        clock_seen  <= 1'b0;
      end
    end
  end

  // heartbeat edge
  always_ff @(posedge clk) heartbeat_before <= heartbeat;

endmodule

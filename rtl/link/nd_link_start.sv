// Gearbox start-up of one link direction, run in the core clock.
module nd_link_start #(
  parameter bit PROBE        = 1'b0,  // wait for the edge clock to be seen running, then start again
  parameter int STEP_CYCLES  = 8,     // core cycles between two steps
  parameter int QUIET_CYCLES = 0,     // core cycles the edge clock still runs after the domain reset, before a stop
  parameter int LOSS_CYCLES  = 94     // heartbeat silence taken as a lost edge clock, with PROBE
) (
  input  logic clk,
  input  logic rst,                   // asynchronous assertion, released in clk
  input  logic restart,               // one-cycle request
  input  logic heartbeat,             // divided-clock heartbeat, synchronized
  // The outputs start asserted from configuration, before the reset has been seen.
  /* verilator lint_off PROCASSINIT */
  output logic stop          = 1'b1,  // ECLKSYNCB STOP
  output logic gearbox_reset = 1'b1,  // CLKDIVF RST and the RST of every DDR element
  output logic domain_reset  = 1'b1   // to the divided-clock domain's reset synchronizer
  /* verilator lint_on PROCASSINIT */
);

  localparam int PROBE_CHANGES = 8;
  localparam int TIMER_LIMIT   = (QUIET_CYCLES > LOSS_CYCLES) ? QUIET_CYCLES : LOSS_CYCLES;
  localparam int TIMER_BITS    = $clog2(TIMER_LIMIT + 1);
  localparam int QUIET_LAST    = (QUIET_CYCLES > 0) ? QUIET_CYCLES - 1 : 0;

  typedef enum logic [2:0] {
    START_RESET,      // stopped, divider and gearboxes in reset
    START_RELEASE,    // stopped, resets released
    START_CLOCK,      // edge clock running, domain still in reset
    START_PROBE,      // edge clock released to see whether it runs
    START_STOP,       // edge clock stopped again before the resets
    START_RUN,
    START_QUIET       // domain in reset, edge clock still running
  } start_state_t;

  start_state_t              state;
  logic [TIMER_BITS-1:0]     timer;
  logic [TIMER_BITS-1:0]     silence;
  logic [3:0]                changes;
  logic                      heartbeat_before;
  logic                      clock_seen;
  logic                      step_done;
  logic                      quiet_done;
  logic                      beat;
  logic                      clock_gone;
  logic                      quiet_first;

  assign step_done   = timer == TIMER_BITS'(STEP_CYCLES - 1);
  assign quiet_done  = timer == TIMER_BITS'(QUIET_LAST);
  assign beat        = heartbeat != heartbeat_before;
  assign clock_gone  = state == START_RUN && PROBE && silence == TIMER_BITS'(LOSS_CYCLES);
  assign quiet_first = QUIET_CYCLES > 0 && (state == START_RUN || state == START_QUIET);

  // QUIET RESET
  // With QUIET_CYCLES set, a reset puts the domain in reset at once but stops the edge clock only QUIET_CYCLES
  // later, so the domain can fill the lanes with words that cannot alias before the stop cuts one in two. The
  // sequence then leaves reset one cycle after rst, and a reset shorter than QUIET_CYCLES still gets its stop.
  logic sequence_reset;
  logic reset_waiting;

  if (QUIET_CYCLES > 0) begin : g_quiet_reset
    // quiet_reset is also the asynchronous reset of the sequence below
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    logic [1:0]            reset_seen    = '1;
    logic                  quiet_running = 1'b0;
    logic                  quiet_reset   = 1'b1;
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PROCASSINIT */
    logic [TIMER_BITS-1:0] quiet_count;

    // rst rises asynchronously, so it is sampled twice before it starts the count
    always_ff @(posedge clk) begin
      reset_seen <= {reset_seen[0], rst};

      if (reset_seen[1] && rst && !quiet_running && !quiet_reset) begin
        quiet_running <= 1'b1;
        quiet_count   <= '0;
      end else if (quiet_running) begin
        quiet_count <= quiet_count + 1'b1;
        if (quiet_count == TIMER_BITS'(QUIET_LAST)) begin
          quiet_running <= 1'b0;
          quiet_reset   <= 1'b1;
        end
      end

      if (quiet_reset && !rst) quiet_reset <= 1'b0;
    end

    assign sequence_reset = quiet_reset;
    assign reset_waiting  = quiet_running || reset_seen[1];
  end else begin : g_direct_reset
    assign sequence_reset = rst;
    assign reset_waiting  = 1'b0;
  end

  // OUTPUTS
  // Every output is a flop set by its reset, so the gearboxes stop and reset with or without the divided clock.
  always_ff @(posedge clk or posedge sequence_reset) begin
    if (sequence_reset) begin
      stop          <= 1'b1;
      gearbox_reset <= 1'b1;
    end else begin
      stop          <= state == START_RESET || state == START_RELEASE || state == START_STOP;
      gearbox_reset <= state == START_RESET;
      if ((restart && !quiet_first) || clock_gone) stop <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      domain_reset  <= 1'b1;
    end else begin
      domain_reset  <= state != START_RUN;
      if (restart || clock_gone || reset_waiting) domain_reset <= 1'b1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or posedge sequence_reset) begin
    if (sequence_reset) begin
      state      <= START_RESET;
      timer      <= '0;
      silence    <= '0;
      changes    <= '0;
      clock_seen <= 1'b0;
    end else begin
      if (state == START_QUIET ? !quiet_done : !step_done) timer <= timer + 1'b1;

      // clock watch
      if (beat || gearbox_reset) silence <= '0;
      else if (silence != TIMER_BITS'(LOSS_CYCLES)) silence <= silence + 1'b1;

      case (state)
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
        START_QUIET: if (quiet_done) begin
          state <= START_STOP;
          timer <= '0;
        end
        default: state <= START_RESET;
      endcase

      // A restart stops the edge clock first and then runs the whole sequence, probe included. With QUIET_CYCLES
      // set, a running domain is first held in reset with its edge clock running.
      if (restart && !(quiet_first && state == START_QUIET)) begin
        if (quiet_first) state <= START_QUIET;
        else             state <= START_STOP;
        timer      <= '0;
        clock_seen <= 1'b0;
      end
    end
  end

  // heartbeat edge
  always_ff @(posedge clk) heartbeat_before <= heartbeat;

endmodule

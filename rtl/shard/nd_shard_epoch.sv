// Open and durable epochs, with a count per epoch of the pages whose oldest unacknowledged change it holds.
module nd_shard_epoch (
  input  logic        clk,
  input  logic        rst,
  output logic        ready,               // counter clear after reset finished

  input  logic [15:0] epoch_period_us,
  input  logic [15:0] dirty_threshold,
  input  logic        change_mark,         // a change was applied in the open epoch
  input  logic        dirty_mark,          // and its page had no pending change before
  input  logic        hold,                // durable epoch must not move

  input  logic        update_valid,
  input  logic [5:0]  update_index,       // epoch[5:0]
  input  logic        update_up,           // 1 count a page, 0 release it

  output logic [7:0]  open_epoch,
  output logic [7:0]  durable_epoch
);

  // MICROSECOND TICK
  // The core clock is 93.75 MHz, so 4 per cycle against 375 gives one tick per microsecond.
  logic [8:0]  tick_fraction;
  logic        tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_fraction <= '0;
      tick          <= 1'b0;
    end else if (tick_fraction >= 9'd371) begin
      tick_fraction <= tick_fraction - 9'd371;
      tick          <= 1'b1;
    end else begin
      tick_fraction <= tick_fraction + 9'd4;
      tick          <= 1'b0;
    end
  end

  // CLOSE THE OPEN EPOCH
  logic [15:0] age_us;
  logic [15:0] dirty_pages;
  logic        changed;
  logic [7:0]  unfinished;
  logic        close;

  assign unfinished = open_epoch - durable_epoch;

  always_ff @(posedge clk) begin
    if (rst) close <= 1'b0;
    else close <= !close && changed && unfinished < 8'd64 &&
                  (age_us >= epoch_period_us || (dirty_threshold != 16'd0 && dirty_pages >= dirty_threshold));
  end

  // A change marked in the cycle of a close belongs to the epoch that is closing.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_epoch  <= 8'd1;
      age_us      <= '0;
      dirty_pages <= '0;
      changed     <= 1'b0;
    end else if (close) begin
      open_epoch  <= open_epoch + 1'b1;
      age_us      <= '0;
      dirty_pages <= '0;
      changed     <= 1'b0;
    end else begin
      if (tick && age_us != 16'hffff) age_us <= age_us + 1'b1;
      if (dirty_mark && dirty_pages != 16'hffff) dirty_pages <= dirty_pages + 1'b1;
      if (change_mark) changed <= 1'b1;
    end
  end

  // PAGE COUNTS
  // At most 64 epochs are unfinished, so the low six bits name one uniquely. The counts sit in
  // distributed RAM, cleared by a sweep after reset, and an update is applied one cycle after it arrives.
  logic [14:0] pages [64];
  logic [6:0]  clear_count;
  logic        clearing;
  logic        update_q;
  logic [5:0]  update_slot;
  logic        update_up_q;
  logic [5:0]  next_index;
  logic [14:0] next_pages;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      clearing    <= 1'b1;
      update_q    <= 1'b0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 1'b1;
        if (clear_count == 7'd63) clearing <= 1'b0;
      end
      update_q     <= update_valid;
      update_slot  <= update_index;
      update_up_q  <= update_up;
    end
  end

  assign ready = !clearing;

  always_ff @(posedge clk) begin
    if (clearing)
      pages[clear_count[5:0]] <= '0;
    else if (update_q)
      pages[update_slot] <= update_up_q ? pages[update_slot] + 1'b1 : pages[update_slot] - 1'b1;
  end

  // DURABLE EPOCH
  assign next_index = 6'(durable_epoch + 1'b1);
  assign next_pages = pages[next_index];

  always_ff @(posedge clk) begin
    if (rst) durable_epoch <= 8'd0;
    else if (!clearing && !hold && !update_valid && !update_q &&
             8'(durable_epoch + 1'b1) != open_epoch && next_pages == '0)
      durable_epoch <= durable_epoch + 1'b1;
  end

endmodule

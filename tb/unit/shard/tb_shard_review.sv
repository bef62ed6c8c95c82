`timescale 1ns/1ps
// Core side of one SDRAM channel that holds several commands at once and resets on request.
module review3_channel (
  input  logic        clk,
  input  logic        rst,
  input  logic        mem_cmd_valid,
  output logic        mem_cmd_ready,
  input  logic        mem_cmd_write,
  input  logic [21:0] mem_cmd_addr,
  input  logic [5:0]  mem_cmd_len,
  input  logic [3:0]  mem_cmd_id,
  input  logic        mem_wdata_valid,
  output logic        mem_wdata_ready,
  input  logic [31:0] mem_wdata,
  output logic        mem_rdata_valid,
  output logic [31:0] mem_rdata,
  output logic        mem_rdata_last,
  output logic [3:0]  mem_rdata_id,
  output logic        mem_rdata_corrected,
  output logic        mem_rdata_uncorrectable,
  output logic        mem_done_valid,
  output logic [3:0]  mem_done_id,
  output logic        mem_channel_up
);

  localparam int DEPTH = 4;

  bit [31:0] storage [0:(1 << 22) - 1];

  // SEC-DED FAILURES
  // A listed word reads back uncorrectable until it is written again.
  int bad_words [$];

  function automatic bit is_bad(input int address);
    bit result;
    result = 1'b0;
    for (int i = 0; i < bad_words.size(); i++) if (bad_words[i] == address) result = 1'b1;
    return result;
  endfunction

  task automatic clear_bad(input int address);
    for (int i = bad_words.size() - 1; i >= 0; i--) if (bad_words[i] == address) bad_words.delete(i);
  endtask

  task automatic inject(input int address);
    bad_words.push_back(address);
  endtask

  // KNOBS AND COUNTERS
  int read_percent;
  int max_latency;
  int bad_reads;                          // uncorrectable words delivered
  int bad_reads_shared;                   // of them, with another command in the queue beside it
  int resets;
  int torn_writes;                        // writes cut inside their words by a reset
  int first_cycle_takes;                  // commands taken in the first cycle after a reset
  int up_wait, up_wait_longest;           // cycles from the end of a reset to the next command taken
  bit up_waiting;
  bit reset_request;
  int reset_cycles;

  logic [31:0] rng;
  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  initial begin
    read_percent      = 100;
    max_latency       = 8;
    bad_reads         = 0;
    bad_reads_shared  = 0;
    resets            = 0;
    torn_writes       = 0;
    first_cycle_takes = 0;
    up_wait_longest   = 0;
    up_waiting        = 1'b0;
    reset_request     = 1'b0;
    reset_cycles      = 40;
    rng               = 32'h6c07_8965;
  end

  // COMMAND QUEUE
  // Entry 0 is the oldest and the only one that moves data to or from the array.
  int          count;
  bit          q_write [DEPTH];
  int          q_addr  [DEPTH];
  int          q_len   [DEPTH];
  logic [3:0]  q_id    [DEPTH];
  int          q_in    [DEPTH];           // write words taken
  int          q_out   [DEPTH];           // read words delivered
  int          q_delay [DEPTH];
  bit          q_behind [DEPTH];          // another command was in the queue when this one came
  bit [31:0]   q_data  [DEPTH][32];
  int          down_left;
  bit          just_up;

  task automatic pop();
    for (int i = 0; i < DEPTH - 1; i++) begin
      q_write[i] = q_write[i + 1];
      q_addr[i]  = q_addr[i + 1];
      q_len[i]   = q_len[i + 1];
      q_id[i]    = q_id[i + 1];
      q_in[i]    = q_in[i + 1];
      q_out[i]   = q_out[i + 1];
      q_delay[i] = q_delay[i + 1];
      q_behind[i] = q_behind[i + 1];
      for (int w = 0; w < 32; w++) q_data[i][w] = q_data[i + 1][w];
    end
    count--;
  endtask

  function automatic int write_target();
    int result;
    result = -1;
    for (int i = DEPTH - 1; i >= 0; i--) if (i < count && q_write[i] && q_in[i] < q_len[i]) result = i;
    return result;
  endfunction

  // The words of unconfirmed writes, taken in command order, reach the array up to a random word.
  task automatic tear_writes();
    int total, cut, n;
    total = 0;
    for (int i = 0; i < count; i++) if (q_write[i]) total += q_in[i];
    cut = total == 0 ? 0 : int'(next_random() % (total + 1));
    n = 0;
    for (int i = 0; i < count; i++) begin
      if (q_write[i]) begin
        if (n < cut && cut < n + q_len[i]) torn_writes++;
        for (int w = 0; w < q_in[i]; w++) begin
          if (n < cut) begin
            storage[q_addr[i] + w] = q_data[i][w];
            clear_bad(q_addr[i] + w);
          end
          n++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    int t;
    mem_rdata_valid         <= 1'b0;
    mem_rdata_last          <= 1'b0;
    mem_rdata_corrected     <= 1'b0;
    mem_rdata_uncorrectable <= 1'b0;
    mem_done_valid          <= 1'b0;
    if (rst) begin
      count          = 0;
      down_left      = 0;
      just_up        = 1'b0;
      mem_channel_up <= 1'b1;
    end else if (reset_request) begin
      reset_request = 1'b0;
      tear_writes();
      count          = 0;
      resets++;
      down_left      = reset_cycles;
      mem_channel_up <= 1'b0;
    end else if (down_left > 0) begin
      down_left--;
      if (down_left == 0) begin
        mem_channel_up <= 1'b1;
        just_up    = 1'b1;
        up_waiting = 1'b1;
        up_wait    = 0;
      end
    end else begin
      // taken at this edge, with the ready of the cycle before
      if (up_waiting && !(mem_cmd_valid && mem_cmd_ready)) up_wait++;
      if (mem_cmd_valid && mem_cmd_ready) begin
        if (just_up) first_cycle_takes++;
        if (up_waiting && up_wait > up_wait_longest) up_wait_longest = up_wait;
        up_waiting = 1'b0;
        if (mem_cmd_len == 0 || mem_cmd_len > 32) $fatal(1, "channel: bad length %0d", mem_cmd_len);
        if (mem_cmd_addr[6:0] + mem_cmd_len > 128) $fatal(1, "channel: burst crosses a page");
        q_write[count] = mem_cmd_write;
        q_addr[count]  = mem_cmd_addr;
        q_len[count]   = mem_cmd_len;
        q_id[count]    = mem_cmd_id;
        q_in[count]    = 0;
        q_out[count]   = 0;
        q_delay[count] = 2 + int'(next_random() % max_latency);
        q_behind[count] = count > 0;
        count++;
      end
      just_up = 1'b0;
      if (mem_wdata_valid && mem_wdata_ready) begin
        t = write_target();
        if (t < 0) $fatal(1, "channel: write word without a write");
        q_data[t][q_in[t]] = mem_wdata;
        q_in[t]++;
      end

      // oldest command
      if (count > 0) begin
        if (q_delay[0] > 0) q_delay[0]--;
        else if (q_write[0]) begin
          if (q_in[0] == q_len[0]) begin
            for (int w = 0; w < q_len[0]; w++) begin
              storage[q_addr[0] + w] = q_data[0][w];
              clear_bad(q_addr[0] + w);
            end
            mem_done_valid <= 1'b1;
            mem_done_id    <= q_id[0];
            pop();
          end
        end else if (int'(next_random() % 100) < read_percent) begin
          bit bad;
          bad = is_bad(q_addr[0] + q_out[0]);
          if (bad) begin
            bad_reads++;
            if (count > 1 || q_behind[0]) bad_reads_shared++;
          end
          mem_rdata_valid         <= 1'b1;
          mem_rdata               <= bad ? ~storage[q_addr[0] + q_out[0]] : storage[q_addr[0] + q_out[0]];
          mem_rdata_uncorrectable <= bad;
          mem_rdata_id            <= q_id[0];
          mem_rdata_last          <= q_out[0] + 1 == q_len[0];
          q_out[0]++;
          if (q_out[0] == q_len[0]) pop();
        end
      end
    end
    mem_cmd_ready   <= !rst && !reset_request && down_left == 0 && count < DEPTH;
    mem_wdata_ready <= !rst && !reset_request && down_left == 0 && write_target() >= 0;
  end

endmodule


module tb_shard_review;

`define HANDSHAKE(ready) begin #1; while (!(ready)) begin @(negedge clk); #1; end @(posedge clk); @(negedge clk); end

  import nd_pkg::*;

  localparam int SHARD = 1;
  localparam int NB = 24;
  localparam logic [15:0] SESSION = 16'h3c02;
  localparam int OP_SNAPSHOT = 0;         // background operation codes of the shard
  localparam int OP_MERGE    = 1;
  localparam logic [15:0] EPOCH_HOLD = 16'hffff;

  logic clk = 1'b0;
  logic rst;
  always #5 clk = ~clk;

  // DUT PORTS
  logic         req_valid, req_ready;
  logic [2:0]   req_kind;
  logic         req_host;
  logic [15:0]  req_token;
  logic [8:0]   req_qidx;
  logic [7:0]   req_handle;
  logic [255:0] req_fp;
  logic [63:0]  req_extent;
  logic         rsp_valid, rsp_ready;
  logic [3:0]   rsp_kind;
  logic         rsp_host;
  logic [15:0]  rsp_token;
  logic [8:0]   rsp_qidx;
  logic [7:0]   rsp_handle;
  logic [63:0]  rsp_extent;
  logic [31:0]  rsp_count, rsp_stamp;
  logic         rsp_inserted;
  logic [7:0]   rsp_code, rsp_epoch;
  logic [13:0]  rsp_slot;
  logic [3:0]   rsp_entry;
  logic [7:0]   durable_epoch;
  logic         lost_valid, lost_ready;
  logic [13:0]  lost_slot;
  logic [3:0]   lost_entry;
  logic         freed_valid, freed_ready;
  logic [31:0]  freed_word;
  logic         fill_req_valid, fill_req_ready;
  logic [29:0]  fill_req_bucket;
  logic [13:0]  fill_req_slot;
  logic         fill_data_valid, fill_data_ready;
  logic [13:0]  fill_data_slot;
  logic [1:0]   fill_data_chunk;
  logic [31:0]  fill_data_word;
  logic         fill_data_last;
  logic         fill_done_valid, fill_done_ready;
  logic [13:0]  fill_done_slot;
  logic         flush_valid, flush_ready, flush_first, flush_last, flush_resend;
  logic [13:0]  flush_slot;
  logic [29:0]  flush_bucket;
  logic [31:0]  flush_version, flush_word;
  logic         resend_valid, resend_ready;
  logic [13:0]  resend_slot;
  logic         ack_valid, ack_ready;
  logic [29:0]  ack_bucket;
  logic [15:0]  ack_session;
  logic [31:0]  ack_version;
  logic         ack_result_valid, ack_merged;
  logic [15:0]  epoch_period_us, dirty_threshold;
  logic         enable;
  logic         mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [21:0]  mem_cmd_addr;
  logic [5:0]   mem_cmd_len;
  logic [3:0]   mem_cmd_id;
  logic         mem_wdata_valid, mem_wdata_ready;
  logic [31:0]  mem_wdata;
  logic         mem_rdata_valid;
  logic [31:0]  mem_rdata;
  logic         mem_rdata_last;
  logic [3:0]   mem_rdata_id;
  logic         mem_rdata_corrected, mem_rdata_uncorrectable;
  logic         mem_done_valid;
  logic [3:0]   mem_done_id;
  logic         mem_channel_up;
  logic [7:0]   event_pulse;

  nd_shard #(.SHARD(SHARD)) dut (.*, .session(SESSION));

  review3_channel channel (.*);

  // CHECKS
  int checks, errors;
  longint cycle;
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("%0t FAIL %s", $time, what);
      if (errors == 20) begin
        $display("RESULT FAIL %0d of %0d checks failed, stopped early", errors, checks);
        $finish;
      end
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // BUCKETS AND FINGERPRINTS
  logic [29:0] bucket [NB];
  int          slot_of [NB];

  function automatic logic [255:0] fp_of(input int b, input int n);
    logic [255:0] fp;
    for (int w = 0; w < 8; w++) fp[32 * w +: 32] = 32'(b * 32'h9e37_79b1 + n * 32'h85eb_ca6b + w * 32'hc2b2_ae35);
    fp[255:226] = bucket[b];
    fp[15:0]    = 16'h4000 + 16'(b * 64 + n);
    return fp;
  endfunction

  function automatic logic [63:0] extent_of(input int b, input int n);
    return {32'hE000_0000 + 32'(b), 32'(n)};
  endfunction

  function automatic int bucket_index(input logic [29:0] value);
    int result;
    result = -1;
    for (int b = 0; b < NB; b++) if (bucket[b] == value) result = b;
    return result;
  endfunction

  function automatic int address(input int b, input bit snapshot, input int word);
    return int'(page_address(14'(slot_of[b]), snapshot, 7'(word)));
  endfunction

  // LOGICAL PAGES AND THE DURABLE STORE
  logic [31:0] model_page [NB][128];
  logic [31:0] store_page [NB][128];
  logic [31:0] store_version [NB];

  function automatic int find_entry(input int b, input logic [255:0] fp);
    int result;
    bit same;
    result = -1;
    for (int k = 9; k >= 0; k--) begin
      if (model_page[b][2][k]) begin
        same = 1'b1;
        for (int w = 0; w < 8; w++) if (model_page[b][8 + 12 * k + w] != fp[(7 - w) * 32 +: 32]) same = 1'b0;
        if (same) result = k;
      end
    end
    return result;
  endfunction

  function automatic int count_of(input int b, input int n);
    int k;
    k = find_entry(b, fp_of(b, n));
    return k < 0 ? -1 : int'(model_page[b][8 + 12 * k + 10]);
  endfunction

  task automatic remove_entry(input int b, input int k);
    model_page[b][2][k] = 1'b0;
    model_page[b][3 + k / 2][16 * (k % 2) +: 16] = 16'd0;
  endtask

  // Version, and the epoch field of word 2, depend on timing and are left out of image comparisons.
  function automatic logic [4095:0] masked(input logic [4095:0] page);
    logic [4095:0] result;
    result = page;
    result[32 +: 32] = '0;
    result[74 +: 6]  = '0;
    return result;
  endfunction

  function automatic logic [4095:0] pack_model(input int b);
    logic [4095:0] result;
    for (int w = 0; w < 128; w++) result[32 * w +: 32] = model_page[b][w];
    result[80 +: 16] = SESSION;
    return result;
  endfunction

  function automatic logic [4095:0] pack_store(input int b);
    logic [4095:0] result;
    for (int w = 0; w < 128; w++) result[32 * w +: 32] = store_page[b][w];
    return result;
  endfunction

  // REQUESTS AND EXPECTED REPLIES
  // A reply is predicted from the logical page when its request is issued, since one page applies its
  // requests in the order they arrive.
  logic [15:0] next_token [2];
  bit          live     [2][4096];
  int          exp_bucket [2][4096];
  logic [3:0]  exp_kind   [2][4096];
  logic [31:0] exp_count  [2][4096];
  logic [63:0] exp_extent [2][4096];
  int          exp_entry  [2][4096];
  bit          exp_inserted [2][4096];
  logic [7:0]  exp_code   [2][4096];
  logic [31:0] got_count  [2][4096];
  int          outstanding;
  int          replies;
  int          last_index;
  logic [7:0]  last_change_epoch;
  int          taken_op [2][4096];        // background operation holding the page when the request was taken

  task automatic predict(input int host, input int t, input logic [2:0] kind, input int b, input int n);
    logic [255:0] fp;
    int k, free_k, h;
    fp = fp_of(b, n);
    k = find_entry(b, fp);
    free_k = -1;
    for (int i = 9; i >= 0; i--) if (!model_page[b][2][i]) free_k = i;
    exp_bucket[host][t]   = b;
    exp_entry[host][t]    = k;
    exp_inserted[host][t] = 1'b0;
    exp_code[host][t]     = 8'd0;
    exp_count[host][t]    = 32'd0;
    exp_extent[host][t]   = 64'd0;
    h = 16 * host;
    if (kind == SREQ_LOOKUP) begin
      exp_kind[host][t] = k >= 0 ? SRSP_HIT : SRSP_ABSENT;
      if (k >= 0) begin
        exp_count[host][t]  = model_page[b][8 + 12 * k + 10];
        exp_extent[host][t] = {model_page[b][8 + 12 * k + 8], model_page[b][8 + 12 * k + 9]};
      end
    end else if (kind == SREQ_REFERENCE) begin
      if (k < 0 && free_k < 0) exp_kind[host][t] = SRSP_FULL;
      else begin
        exp_kind[host][t] = SRSP_APPLIED;
        if (k < 0) begin
          k = free_k;
          exp_inserted[host][t] = 1'b1;
          for (int w = 0; w < 8; w++) model_page[b][8 + 12 * k + w] = fp[(7 - w) * 32 +: 32];
          {model_page[b][8 + 12 * k + 8], model_page[b][8 + 12 * k + 9]} = extent_of(b, n);
          model_page[b][8 + 12 * k + 10] = 32'd0;
          model_page[b][8 + 12 * k + 11] = 32'd0;
          model_page[b][2][k] = 1'b1;
          model_page[b][3 + k / 2][16 * (k % 2) +: 16] = fp[15:0];
        end
        model_page[b][8 + 12 * k + 10]++;
        model_page[b][8 + 12 * k + 11][h +: 16] = next_token[host];
        exp_entry[host][t]  = k;
        exp_count[host][t]  = model_page[b][8 + 12 * k + 10];
        exp_extent[host][t] = {model_page[b][8 + 12 * k + 8], model_page[b][8 + 12 * k + 9]};
      end
    end else begin
      if (k < 0) begin
        exp_kind[host][t] = SRSP_ERROR;
        exp_code[host][t] = ERR_ABSENT;
      end else if (model_page[b][8 + 12 * k + 10] == 0) begin
        exp_kind[host][t] = SRSP_ERROR;
        exp_code[host][t] = ERR_UNDERFLOW;
      end else begin
        exp_kind[host][t] = SRSP_DECREMENTED;
        model_page[b][8 + 12 * k + 10]--;
        model_page[b][8 + 12 * k + 11][h +: 16] = next_token[host];
        exp_count[host][t] = model_page[b][8 + 12 * k + 10];
      end
    end
  endtask

  task automatic issue(input int host, input logic [2:0] kind, input int b, input int n);
    int t;
    t = next_token[host][11:0];
    while (live[host][t]) @(negedge clk);
    predict(host, t, kind, b, n);
    live[host][t]        = 1'b1;
    outstanding++;
    last_index = t;
    req_valid  <= 1'b1;
    req_kind   <= kind;
    req_host   <= host[0];
    req_token  <= next_token[host];
    req_qidx   <= 9'(t);
    req_handle <= 8'(t);
    req_fp     <= fp_of(b, n);
    req_extent <= extent_of(b, n);
    next_token[host] = next_token[host] + 1'b1;
    if (next_token[host] == 16'd0) next_token[host] = 16'd1;
    `HANDSHAKE(req_ready)
    req_valid <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst && req_valid && req_ready) begin
      int b;
      b = bucket_index(req_fp[255:226]);
      taken_op[req_host][req_token[11:0]] = (dut.core.bg_claim_valid && slot_of[b] >= 0 &&
                                             dut.core.bg_claim_slot == 14'(slot_of[b])) ? int'(dut.core.bg_op) : -1;
    end
  end

  always @(posedge clk) begin
    if (!rst && rsp_valid && rsp_ready) take_reply();
  end

  task automatic take_reply();
    int h, t, b;
    h = rsp_host;
    t = rsp_token[11:0];
    check(live[h][t], $sformatf("reply without a request, host %0d token %h", h, rsp_token));
    if (live[h][t]) begin
      b = exp_bucket[h][t];
      live[h][t]      = 1'b0;
      got_count[h][t] = rsp_count;
      if (rsp_kind == SRSP_APPLIED || rsp_kind == SRSP_DECREMENTED) last_change_epoch = rsp_epoch;
      outstanding--;
      replies++;
      slot_of[b] = rsp_slot;
      check(rsp_qidx == 9'(t) && rsp_handle == 8'(t), "queue index or handle not echoed");
      check(rsp_kind == exp_kind[h][t], $sformatf("bucket %0d token %h: reply kind %0d expected %0d", b,
                                                  rsp_token, rsp_kind, exp_kind[h][t]));
      if (rsp_kind == exp_kind[h][t]) begin
        if (rsp_kind == SRSP_HIT || rsp_kind == SRSP_APPLIED || rsp_kind == SRSP_DECREMENTED)
          check(rsp_count == exp_count[h][t], $sformatf("bucket %0d token %h: count %0d expected %0d", b,
                                                        rsp_token, rsp_count, exp_count[h][t]));
        if (rsp_kind == SRSP_HIT || rsp_kind == SRSP_APPLIED)
          check(rsp_extent == exp_extent[h][t], $sformatf("bucket %0d token %h: extent", b, rsp_token));
        if (rsp_kind == SRSP_APPLIED) check(rsp_inserted == exp_inserted[h][t], "inserted flag");
        if (rsp_kind != SRSP_ABSENT && rsp_kind != SRSP_ERROR && rsp_kind != SRSP_FULL)
          check(rsp_entry == 4'(exp_entry[h][t]), $sformatf("bucket %0d token %h: entry %0d expected %0d", b,
                                                            rsp_token, rsp_entry, exp_entry[h][t]));
        if (rsp_kind == SRSP_ERROR) check(rsp_code == exp_code[h][t], "error code");
      end
    end
  endtask

  task automatic wait_replies(input int limit, input string what);
    int n;
    n = 0;
    while (outstanding != 0 && n < limit) begin
      @(negedge clk);
      n++;
    end
    check(outstanding == 0, $sformatf("%s: %0d requests never answered", what, outstanding));
  endtask

  task automatic call(input int host, input logic [2:0] kind, input int b, input int n);
    issue(host, kind, b, n);
    wait_replies(200000, "request");
  endtask

  // FILL SERVICE
  int          fill_wanted_b [$];
  logic [13:0] fill_wanted_slot [$];

  always @(posedge clk) begin
    if (!rst && fill_req_valid && fill_req_ready) begin
      int b;
      b = bucket_index(fill_req_bucket);
      check(b >= 0, "fill of an unknown bucket");
      if (b >= 0) begin
        fill_wanted_b.push_back(b);
        fill_wanted_slot.push_back(fill_req_slot);
      end
    end
  end

  task automatic serve_fills();
    forever begin
      @(negedge clk);
      if (fill_wanted_b.size() != 0) begin
        int b;
        logic [13:0] slot;
        b    = fill_wanted_b.pop_front();
        slot = fill_wanted_slot.pop_front();
        repeat (20) @(negedge clk);
        for (int c = 0; c < 4; c++) begin
          for (int w = 0; w < 32; w++) begin
            fill_data_valid <= 1'b1;
            fill_data_slot  <= slot;
            fill_data_chunk <= 2'(c);
            fill_data_word  <= store_page[b][32 * c + w];
            fill_data_last  <= w == 31;
            `HANDSHAKE(fill_data_ready)
          end
        end
        fill_data_valid <= 1'b0;
        fill_done_valid <= 1'b1;
        fill_done_slot  <= slot;
        `HANDSHAKE(fill_done_ready)
        fill_done_valid <= 1'b0;
      end
    end
  endtask

  // FLUSH CAPTURE
  // Every image is kept. What the stand-in SoC does with one depends on its bucket's mode.
  localparam int SOC_TAKE = 0;            // store if newer and acknowledge
  localparam int SOC_HOLD = 1;            // keep it unacknowledged until the test decides
  int            soc_mode [NB];
  logic [31:0]   image [128];
  int            image_words;
  int            flush_b [$];
  logic [31:0]   flush_v [$];
  bit            flush_again [$];
  logic [4095:0] flush_page [$];
  longint        flush_cycle [$];
  int            held [$];                // indexes of held images
  int            images [NB];

  always @(posedge clk) begin
    if (rst) image_words <= 0;
    else if (flush_valid && flush_ready) begin
      check((image_words == 0) == flush_first, "flush first marker");
      check((image_words == 127) == flush_last, "flush last marker");
      image[image_words] = flush_word;
      image_words <= image_words + 1;
      if (flush_last) begin
        image_words <= 0;
        take_image();
      end
    end
  end

  task automatic take_image();
    int b;
    logic [4095:0] page;
    b = bucket_index(flush_bucket);
    check(b >= 0, "flush of an unknown bucket");
    for (int w = 0; w < 128; w++) page[32 * w +: 32] = image[w];
    check(image[0] == {2'b00, flush_bucket} && image[1] == flush_version && image[2][31:16] == SESSION,
          "image header does not match the flush");
    if (b >= 0) begin
      images[b]++;
      flush_b.push_back(b);
      flush_v.push_back(flush_version);
      flush_again.push_back(flush_resend);
      flush_page.push_back(page);
      flush_cycle.push_back(cycle);
      if (soc_mode[b] == SOC_TAKE) soc_take(flush_b.size() - 1, 20 + int'(cycle % 17));
      else if (soc_mode[b] == SOC_HOLD) held.push_back(flush_b.size() - 1);
    end
  endtask

  function automatic logic [31:0] image_word(input int i, input int w);
    logic [4095:0] page;
    page = flush_page[i];
    return page[32 * w +: 32];
  endfunction

  // ACKNOWLEDGEMENTS
  int          ack_index [$];
  longint      ack_due [$];
  int          ack_sent_b [$];            // order of acknowledgements, for their results
  logic [31:0] ack_sent_v [$];
  int          merged [NB];
  logic [31:0] merged_version [NB];
  longint      ack_cycle [NB];

  task automatic soc_take(input int i, input int delay);
    int b;
    b = flush_b[i];
    if (flush_v[i] > store_version[b]) begin
      for (int w = 0; w < 128; w++) store_page[b][w] = image_word(i, w);
      store_version[b] = flush_v[i];
    end
    ack_index.push_back(i);
    ack_due.push_back(cycle + delay);
  endtask

  task automatic release_held(input int b);
    for (int j = held.size() - 1; j >= 0; j--) begin
      if (flush_b[held[j]] == b) begin
        soc_take(held[j], 5);
        held.delete(j);
      end
    end
  endtask

  task automatic lose_held(input int b);
    for (int j = held.size() - 1; j >= 0; j--) if (flush_b[held[j]] == b) held.delete(j);
  endtask

  task automatic serve_acks();
    forever begin
      @(negedge clk);
      if (ack_index.size() != 0 && ack_due[0] <= cycle) begin
        int i;
        i = ack_index.pop_front();
        void'(ack_due.pop_front());
        ack_valid   <= 1'b1;
        ack_bucket  <= bucket[flush_b[i]];
        ack_session <= SESSION;
        ack_version <= flush_v[i];
        ack_sent_b.push_back(flush_b[i]);
        ack_sent_v.push_back(flush_v[i]);
        ack_cycle[flush_b[i]] = cycle;
        `HANDSHAKE(ack_ready)
        ack_valid <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && ack_result_valid) begin
      check(ack_sent_b.size() != 0, "acknowledgement result without an acknowledgement");
      if (ack_sent_b.size() != 0) begin
        if (ack_merged) begin
          merged[ack_sent_b[0]]++;
          merged_version[ack_sent_b[0]] = ack_sent_v[0];
        end
        void'(ack_sent_b.pop_front());
        void'(ack_sent_v.pop_front());
      end
    end
  end

  task automatic resend(input int b);
    resend_valid <= 1'b1;
    resend_slot  <= 14'(slot_of[b]);
    `HANDSHAKE(resend_ready)
    resend_valid <= 1'b0;
  endtask

  // FREED words, gathered into the fingerprint and extent of the tenth
  logic [287:0] freed_head;
  int           freed_words;
  logic         freed_done;
  logic [255:0] freed_fp;
  logic [63:0]  freed_extent;

  assign freed_done = !rst && freed_valid && freed_ready && freed_words == 9;
  assign {freed_fp, freed_extent} = {freed_head, freed_word};

  always @(posedge clk) begin
    if (rst) begin
      freed_words <= 0;
    end else if (freed_valid && freed_ready) begin
      freed_head  <= {freed_head[255:0], freed_word};
      freed_words <= freed_words == 9 ? 0 : freed_words + 1;
    end
  end

  // LOST CHANGES AND FREED
  int           lost_count;
  logic [255:0] freed_seen [$];
  longint       freed_at [$];

  always @(posedge clk) begin
    if (!rst && lost_valid && lost_ready) begin
      lost_count++;
      $display("%0t lost change slot %h entry %0d", $time, lost_slot, lost_entry);
    end
    if (freed_done) begin
      freed_seen.push_back(freed_fp);
      freed_at.push_back(cycle);
    end
  end

  // EPOCHS
  // A dirty page is snapshotted as soon as it has no flush in flight, whatever the epoch. The open epoch closes
  // only when a test asks, so the durable epoch moves only in the waits below.
  task automatic close_epoch();
    epoch_period_us = 16'd1;
    repeat (300) @(negedge clk);
    epoch_period_us = EPOCH_HOLD;
  endtask

  function automatic bit epoch_at_most(input logic [7:0] a, input logic [7:0] b);
    return 8'(b - a) < 8'd128;
  endfunction

  task automatic wait_image(input int b, input int seen_before, input int limit, input string what);
    int n;
    n = 0;
    while (images[b] == seen_before && n < limit) begin
      @(negedge clk);
      n++;
    end
    check(images[b] > seen_before, $sformatf("%s: bucket %0d was not flushed", what, b));
  endtask

  // Close epochs until the given one is durable.
  task automatic wait_durable(input logic [7:0] epoch, input int limit, input string what);
    int n;
    n = 0;
    epoch_period_us = 16'd2;
    while (!epoch_at_most(epoch, durable_epoch) && n < limit) begin
      @(negedge clk);
      n++;
    end
    epoch_period_us = EPOCH_HOLD;
    check(epoch_at_most(epoch, durable_epoch), $sformatf("%s: epoch %0d never durable (durable %0d)", what, epoch,
                                                         durable_epoch));
  endtask

  // A page is settled when the store holds its logical state.
  task automatic check_store(input int b, input string what);
    logic [4095:0] expected, held_page;
    expected = masked(pack_model(b));
    held_page = masked(pack_store(b));
    check(held_page == expected, $sformatf("%s: durable page of bucket %0d differs from the logical page", what, b));
    if (held_page != expected)
      for (int w = 0; w < 128; w++)
        if (held_page[32 * w +: 32] != expected[32 * w +: 32])
          $display("  word %0d durable %h logical %h", w, held_page[32 * w +: 32], expected[32 * w +: 32]);
  endtask

  // Set up a page with durable entries 0 to entries-1 at the given count.
  task automatic prepare(input int b, input int entries, input int count);
    for (int n = 0; n < entries; n++) for (int c = 0; c < count; c++) issue(n % 2, SREQ_REFERENCE, b, n);
    wait_replies(200000, "prepare");
    close_epoch();
    wait_durable(last_change_epoch, 200000, "prepare");
    check_store(b, "prepare");
  endtask

  // Wait for the background to claim a page for an operation.
  task automatic wait_claim(input int b, input int op, input int limit, output bit seen);
    int n;
    n = 0;
    seen = 1'b0;
    while (n < limit && !seen) begin
      @(negedge clk);
      n++;
      seen = dut.core.bg_claim_valid && slot_of[b] >= 0 && dut.core.bg_claim_slot == 14'(slot_of[b]) &&
             int'(dut.core.bg_op) == op;
    end
  endtask

  // REVIEW CASE TESTS

  // Snapshot slot word 5 and live word 40 both unreadable when the flush's port goes down.
  task automatic review3_rebuild_torn();
    int b, n, first, bad_images;
    logic [4095:0] sent;
    logic [31:0] version;
    logic [7:0] epoch;
    bit resending;
    b = 0;
    prepare(b, 4, 1);

    // flush v carries +1 on entry 3 and is held at the SoC
    soc_mode[b] = SOC_HOLD;
    first = images[b];
    call(0, SREQ_REFERENCE, b, 3);
    close_epoch();
    wait_image(b, first, 50000, "flush v");
    sent    = flush_page[flush_page.size() - 1];
    version = flush_v[flush_v.size() - 1];

    // +1 on entry 2 waits in the pending part
    call(1, SREQ_REFERENCE, b, 2);
    epoch = last_change_epoch;

    // port down: the image never reached a SoC, and both copies have a bad word
    lose_held(b);
    soc_mode[b] = SOC_TAKE;
    channel.inject(address(b, 1'b1, 5));
    channel.inject(address(b, 1'b0, 40));
    first = flush_b.size();
    resend(b);

    // the hub sends the flush again on each time-out until an acknowledgement merges
    n = 0;
    epoch_period_us = 16'd2;
    while (!epoch_at_most(epoch, durable_epoch) && n < 300000) begin
      @(negedge clk);
      n++;
      if (n % 6000 == 0 && merged_version[b] < version) resend(b);
    end
    epoch_period_us = EPOCH_HOLD;
    check(epoch_at_most(epoch, durable_epoch),
          $sformatf("page never left FLUSHING: epoch %0d of the pending change not durable (durable %0d)", epoch,
                    durable_epoch));
    if (!epoch_at_most(epoch, durable_epoch))
      $display("  refill active %0b phase %0d, background state %0d, request state %0d, %0d FLUSH after the re-send",
               dut.core.refill_active, dut.core.refill_phase, dut.core.bg_state, dut.core.fg_state,
               flush_b.size() - first);
    repeat (3000) @(negedge clk);

    bad_images = 0;
    for (int i = first; i < flush_b.size(); i++) begin
      if (flush_b[i] == b && !(flush_page[i] == sent && flush_v[i] == version) &&
          masked(flush_page[i]) != masked(pack_model(b))) begin
        logic [4095:0] seen, logical;
        seen    = masked(flush_page[i]);
        logical = masked(pack_model(b));
        bad_images++;
        $display("  image %0d version %0d (resend %0b) is neither flush v nor the logical page", i, flush_v[i],
                 flush_again[i]);
        for (int w = 0; w < 128; w++)
          if (seen[32 * w +: 32] != logical[32 * w +: 32])
            $display("    word %0d image %h logical %h", w, seen[32 * w +: 32], logical[32 * w +: 32]);
      end
    end
    check(bad_images == 0, $sformatf("%0d FLUSH images of the page mix two snapshots", bad_images));
    check(flush_b.size() > first, "no FLUSH followed the re-send");
    check(lost_count == 0, "a change was reported lost");
    check_store(b, "after the re-send");
    call(0, SREQ_LOOKUP, b, 2);
    call(1, SREQ_LOOKUP, b, 3);
  endtask

  // In-flight 4000 and pending 200 on one key when the slot cannot be read. The SoC holds back its
  // acknowledgements, so the changes pile up behind the flush in flight.
  int issued;
  task automatic review3_rebuild_range();
    int b, first, n, low, high, answered;
    logic [31:0] version;
    b = 1;
    soc_mode[b] = SOC_HOLD;
    first = images[b];
    call(0, SREQ_REFERENCE, b, 0);
    wait_image(b, first, 50000, "flush of the insert");
    for (int i = 0; i < 4000; i++) begin
      issue(i % 2, SREQ_REFERENCE, b, 0);
      if (outstanding >= 8) while (outstanding > 4) @(negedge clk);
    end
    wait_replies(200000, "4000 changes");

    // the insert is merged, and the 4000 go out in the next flush, which is held
    first = images[b];
    release_held(b);
    wait_image(b, first, 50000, "flush of 4000");
    version = flush_v[flush_v.size() - 1];
    check(image_word(flush_v.size() - 1, 18) == 32'd4001, "flush does not carry the 4000 changes");

    // 200 more, of which those beyond the range of the delta word wait
    issued = 0;
    answered = replies;
    fork
      for (int i = 0; i < 200; i++) begin
        issue(i % 2, SREQ_REFERENCE, b, 0);
        issued++;
      end
    join_none
    repeat (40000) @(negedge clk);
    answered = replies - answered;
    $display("changes answered while the flush of 4000 is in flight: %0d of 200", answered);

    lose_held(b);
    soc_mode[b] = SOC_TAKE;
    channel.inject(address(b, 1'b1, 5));
    first = flush_b.size();
    resend(b);
    while (issued < 200) @(negedge clk);
    wait_replies(400000, "last 200 changes");
    n = 0;
    epoch_period_us = 16'd2;
    while (!epoch_at_most(last_change_epoch, durable_epoch) && n < 400000) begin
      @(negedge clk);
      n++;
      if (n % 20000 == 0 && merged_version[b] < version) resend(b);
    end
    epoch_period_us = EPOCH_HOLD;
    check(epoch_at_most(last_change_epoch, durable_epoch), "changes never durable after the re-send");

    low = 32'h7fff_ffff;
    high = 0;
    for (int i = first; i < flush_b.size(); i++) begin
      if (flush_b[i] == b) begin
        n = int'(image_word(i, 18));
        if (n < low) low = n;
        if (n > high) high = n;
      end
    end
    $display("counts carried by FLUSH after the re-send: %0d to %0d", low, high);
    check(flush_b.size() > first && flush_v[first] == version + 1 && flush_again[first],
          "re-send from the unreadable slot did not come as a rebuilt image");
    check(low >= 4001 && high == 4201, $sformatf("FLUSH counts %0d to %0d, expected from 4001 up to 4201 last",
                                                 low, high));
    check(store_page[b][18] == 32'd4201, $sformatf("durable count %0d, expected 4201", store_page[b][18]));
    call(0, SREQ_LOOKUP, b, 0);
    check(channel.storage[address(b, 1'b0, 18)] == 32'd4201,
          $sformatf("live count word %0d, expected 4201", channel.storage[address(b, 1'b0, 18)]));
  endtask

  // A removal-only flush in flight, a change on the page, unreadable slot, re-send.
  task automatic review3_rebuild_epoch();
    int b, other, first, n, after_rebuild;
    longint rebuilt_ack;
    logic [31:0] version;
    logic [7:0] epoch;
    b = 2;
    other = 3;
    prepare(b, 2, 1);
    prepare(other, 1, 1);

    // the -1 leaves entry 0 at zero, and the merge of its flush removes it with a flush of its own
    first = images[b];
    call(0, SREQ_DECREMENT, b, 0);
    close_epoch();
    wait_image(b, first, 50000, "flush of the -1");
    soc_mode[b] = SOC_HOLD;
    wait_image(b, first + 1, 50000, "removal flush");
    version = flush_v[flush_v.size() - 1];
    check(image_word(flush_page.size() - 1, 2) % 2 == 0, "removal flush still holds entry 0");
    remove_entry(b, 0);

    // a change on entry 1 while the removal flush is in flight
    call(1, SREQ_REFERENCE, b, 1);
    epoch = last_change_epoch;
    close_epoch();

    lose_held(b);
    soc_mode[b] = SOC_HOLD;
    channel.inject(address(b, 1'b1, 5));
    first = images[b];
    resend(b);
    wait_image(b, first, 50000, "rebuilt flush");
    after_rebuild = images[b];
    check(flush_v[flush_v.size() - 1] == version + 1,
          $sformatf("re-send did not come as version %0d", version + 1));
    check(masked(flush_page[flush_page.size() - 1]) == masked(pack_model(b)),
          "rebuilt image is not the logical page");

    // nothing of the change may be durable before the rebuilt version is acknowledged
    epoch_period_us = 16'd2;
    repeat (20000) @(negedge clk);
    check(!epoch_at_most(epoch, durable_epoch), "change durable before its flush was acknowledged");
    check(freed_seen.size() == 0, "FREED before the removal was acknowledged");
    release_held(b);
    soc_mode[b] = SOC_TAKE;
    while (ack_index.size() != 0) @(negedge clk);
    repeat (2) @(negedge clk);
    rebuilt_ack = ack_cycle[b];
    n = 0;
    while (!epoch_at_most(epoch, durable_epoch) && n < 100000) begin
      @(negedge clk);
      n++;
    end
    check(epoch_at_most(epoch, durable_epoch), "change not released after the rebuilt flush was acknowledged");

    // later epochs close on another page, and the page itself gets no further flush
    for (int i = 0; i < 6; i++) begin
      call(0, SREQ_REFERENCE, other, 0);
      repeat (2000) @(negedge clk);
    end
    wait_durable(last_change_epoch, 100000, "other page");
    repeat (5000) @(negedge clk);
    epoch_period_us = EPOCH_HOLD;
    check(images[b] == after_rebuild, $sformatf("%0d further flushes of the page followed the rebuilt one",
                                                images[b] - after_rebuild));
    check(freed_seen.size() == 1 && freed_seen[0] == fp_of(b, 0), "FREED of the removed entry not sent once");
    if (freed_seen.size() != 0) check(freed_at[0] >= rebuilt_ack, "FREED before the acknowledgement");
    check_store(b, "after the rebuild");
  endtask

  // A +1 and a -1 cancel in the pending window of a flush that carries another entry, and the way of the cancelled
  // key must be free once that flush is merged.
  task automatic review3_cancel_frees();
    int first;
    // buckets 12 to 20 key entry 0 of way 0 into delta set 0
    prepare(12, 2, 1);
    soc_mode[12] = SOC_HOLD;
    first = images[12];
    call(0, SREQ_REFERENCE, 12, 1);
    close_epoch();
    wait_image(12, first, 50000, "flush of entry 1");
    call(1, SREQ_REFERENCE, 12, 0);
    call(0, SREQ_DECREMENT, 12, 0);
    first = merged[12];
    soc_mode[12] = SOC_TAKE;
    release_held(12);
    repeat (5000) @(negedge clk);
    check(merged[12] > first, "flush of entry 1 never merged");

    // eight more keys in the same set while the epoch stays open, so no snapshot can free a way
    for (int b = 13; b <= 20; b++) soc_mode[b] = SOC_HOLD;
    for (int b = 13; b <= 20; b++) issue(b % 2, SREQ_REFERENCE, b, 0);
    wait_replies(100000, "eight keys in one delta set");
    for (int b = 13; b <= 20; b++) begin
      soc_mode[b] = SOC_TAKE;
      release_held(b);
    end
    close_epoch();
    wait_durable(last_change_epoch, 200000, "eight keys");
    for (int b = 12; b <= 20; b++) check_store(b, "eight keys");
  endtask

  // Lookups timed into merges of their own page.
  task automatic review3_merge_lookup();
    int b, first, covered;
    bit seen;
    b = 4;
    prepare(b, 2, 2);
    covered = 0;
    for (int d = 0; d < 100; d++) begin
      soc_mode[b] = SOC_HOLD;
      first = images[b];
      call(d % 2, SREQ_REFERENCE, b, 0);
      close_epoch();
      wait_image(b, first, 50000, "flush before the merge");
      call(1, SREQ_REFERENCE, b, 0);
      soc_mode[b] = SOC_TAKE;
      release_held(b);
      wait_claim(b, OP_MERGE, 20000, seen);
      check(seen, "merge of the page not seen");
      repeat (d) @(negedge clk);
      issue(d % 2, SREQ_LOOKUP, b, 0);
      if (taken_op[d % 2][last_index] == OP_MERGE) covered++;
      issue(1 - d % 2, SREQ_LOOKUP, b, 1);
      wait_replies(100000, "lookup during a merge");
      close_epoch();
      wait_durable(last_change_epoch, 100000, "merge round");
    end
    $display("lookups issued while the merge held the page: %0d of 100", covered);
    check(covered >= 20, "too few lookups met the merge");
    check_store(b, "merge rounds");
  endtask

  // Inserts timed into snapshots of their own page.
  task automatic review3_snapshot_insert();
    int b, first, covered;
    int delays [8] = '{0, 10, 25, 50, 80, 120, 170, 230};
    logic [4095:0] page_before, page_after;
    bit seen;
    b = 5;
    prepare(b, 1, 1);
    covered = 0;
    for (int r = 0; r < 8; r++) begin
      first = flush_b.size();
      call(0, SREQ_REFERENCE, b, 0);
      page_before = masked(pack_model(b));
      epoch_period_us = 16'd1;
      wait_claim(b, OP_SNAPSHOT, 20000, seen);
      epoch_period_us = EPOCH_HOLD;
      check(seen, "snapshot of the page not seen");
      repeat (delays[r]) @(negedge clk);
      issue(1, SREQ_REFERENCE, b, 1 + r);
      if (taken_op[1][last_index] == OP_SNAPSHOT) covered++;
      wait_replies(100000, "insert during a snapshot");
      page_after = masked(pack_model(b));
      close_epoch();
      wait_durable(last_change_epoch, 100000, "insert round");
      for (int i = first; i < flush_b.size(); i++)
        if (flush_b[i] == b)
          check(masked(flush_page[i]) == page_before || masked(flush_page[i]) == page_after,
                $sformatf("round %0d: image version %0d is neither before nor after the insert", r, flush_v[i]));
      check_store(b, "insert round");
    end
    $display("inserts taken while the snapshot held the page: %0d of 8", covered);
    check(covered >= 3, "too few inserts met the snapshot");
    for (int n = 0; n < 9; n++) call(n % 2, SREQ_LOOKUP, b, n);
  endtask

  // Channel resets with several accesses in the channel.
  function automatic bit queued(input bit write, input int address_value, input int length);
    bit result;
    result = 1'b0;
    for (int i = 0; i < channel.count; i++)
      if (channel.q_write[i] == write && channel.q_addr[i] == address_value &&
          (length == 0 || channel.q_len[i] == length))
        result = 1'b1;
    return result;
  endfunction

  // A lookup reads words 2 to 7 of the live page first.
  function automatic bit header_queued(input int b);
    bit result;
    result = 1'b0;
    for (int i = 0; i < channel.count; i++)
      if (!channel.q_write[i] && channel.q_addr[i] >= address(b, 1'b0, 0) && channel.q_addr[i] < address(b, 1'b0, 8))
        result = 1'b1;
    return result;
  endfunction

  // A read of the page at a snapshot-sized burst that has delivered at least some words.
  function automatic bit snapshot_read_partial(input int b);
    bit result;
    result = 1'b0;
    for (int w = 0; w < 128; w += 16)
      if (channel.count > 0 && !channel.q_write[0] && channel.q_addr[0] == address(b, 1'b0, w) &&
          channel.q_out[0] >= 3 && channel.q_out[0] < channel.q_len[0])
        result = 1'b1;
    return result;
  endfunction

  function automatic bit slot_write_queued(input int b);
    bit result;
    result = 1'b0;
    for (int i = 0; i < channel.count; i++)
      if (channel.q_write[i] && channel.q_addr[i] >= address(b, 1'b1, 0) &&
          channel.q_addr[i] < address(b, 1'b1, 0) + 128 &&
          channel.q_in[i] >= 2)
        result = 1'b1;
    return result;
  endfunction

  task automatic lookups_until(input int b, input int n_entry, input int limit, output bit fired,
                               input int kind_of_case, input int target);
    int n;
    fired = 1'b0;
    n = 0;
    // A lookup is issued only when the port can take it at once, so the condition below is sampled every cycle
    // however deep the shard's request register is.
    while (!fired && n < limit) begin
      if (outstanding < 3 && req_ready) issue(n % 2, SREQ_LOOKUP, b, n_entry);
      @(negedge clk);
      n++;
      if (header_queued(b) && channel.count >= 2 &&
          ((kind_of_case == 0 && snapshot_read_partial(target)) ||
           (kind_of_case == 1 && slot_write_queued(target)) ||
           (kind_of_case == 2 && queued(1'b1, address(target, 1'b0, 18), 1)))) begin
        $display("%0t channel reset with %0d commands queued", $time, channel.count);
        for (int i = 0; i < channel.count; i++)
          $display("  %s address %h length %0d, %0d words in, %0d out", channel.q_write[i] ? "write" : "read",
                   channel.q_addr[i], channel.q_len[i], channel.q_in[i], channel.q_out[i]);
        channel.reset_request = 1'b1;
        fired = 1'b1;
      end
    end
  endtask

  task automatic check_memory(input int b, input string what);
    logic [4095:0] live_page, logical, slot_page;
    int last;
    for (int w = 0; w < 128; w++) live_page[32 * w +: 32] = channel.storage[address(b, 1'b0, w)];
    logical = pack_model(b);
    live_page[74 +: 22] = '0;
    logical[74 +: 22]   = '0;
    logical[32 +: 32]   = store_version[b];
    check(live_page == logical, $sformatf("%s: live page of bucket %0d differs from the specification", what, b));
    if (live_page != logical)
      for (int w = 0; w < 128; w++)
        if (live_page[32 * w +: 32] != logical[32 * w +: 32])
          $display("  live word %0d %h expected %h", w, live_page[32 * w +: 32], logical[32 * w +: 32]);
    last = -1;
    for (int i = 0; i < flush_b.size(); i++) if (flush_b[i] == b && !flush_again[i]) last = i;
    if (last >= 0) begin
      for (int w = 0; w < 128; w++) slot_page[32 * w +: 32] = channel.storage[address(b, 1'b1, w)];
      check(slot_page == flush_page[last], $sformatf("%s: snapshot slot of bucket %0d is not its last image", what, b));
    end
  endtask

  task automatic review3_reset_in_flight();
    int p, q, l, first;
    bit fired, seen;
    p = 6;
    q = 7;
    l = 8;
    prepare(p, 3, 1);
    prepare(q, 3, 1);
    prepare(l, 3, 1);
    channel.read_percent = 35;
    channel.max_latency  = 40;
    channel.reset_cycles = 60;

    // A: snapshot read with words delivered, and a lookup's header read behind it
    call(0, SREQ_REFERENCE, p, 1);
    epoch_period_us = 16'd1;
    wait_claim(p, OP_SNAPSHOT, 20000, seen);
    epoch_period_us = EPOCH_HOLD;
    lookups_until(l, 2, 20000, fired, 0, p);
    check(fired, "no reset during a snapshot read with a lookup queued");
    wait_replies(100000, "after reset A");
    wait_durable(last_change_epoch, 200000, "after reset A");

    // B: snapshot-slot write, and a lookup's header read behind it
    call(1, SREQ_REFERENCE, p, 2);
    epoch_period_us = 16'd1;
    wait_claim(p, OP_SNAPSHOT, 20000, seen);
    epoch_period_us = EPOCH_HOLD;
    lookups_until(l, 0, 20000, fired, 1, p);
    check(fired, "no reset during a snapshot-slot write with a lookup queued");
    wait_replies(100000, "after reset B");
    wait_durable(last_change_epoch, 200000, "after reset B");

    // C: merge count write of another page, and a lookup's header read behind it
    soc_mode[q] = SOC_HOLD;
    first = images[q];
    call(0, SREQ_REFERENCE, q, 0);
    close_epoch();
    wait_image(q, first, 50000, "flush before the merge");
    soc_mode[q] = SOC_TAKE;
    release_held(q);
    wait_claim(q, OP_MERGE, 20000, seen);
    lookups_until(l, 1, 20000, fired, 2, q);
    check(fired, "no reset during a merge count write with a lookup queued");
    wait_replies(100000, "after reset C");
    wait_durable(last_change_epoch, 200000, "after reset C");

    channel.read_percent = 100;
    channel.max_latency  = 8;
    for (int n = 0; n < 3; n++) begin
      call(0, SREQ_LOOKUP, p, n);
      call(1, SREQ_LOOKUP, q, n);
      call(0, SREQ_LOOKUP, l, n);
    end
    repeat (2000) @(negedge clk);
    $display("resets %0d, torn writes %0d, commands taken in the first cycle after a reset %0d", channel.resets,
             channel.torn_writes, channel.first_cycle_takes);
    $display("first command at most %0d cycles after the end of a reset", channel.up_wait_longest);
    check_store(p, "resets");
    check_store(q, "resets");
    check_memory(p, "resets");
    check_memory(q, "resets");
    check_memory(l, "resets");
  endtask

  // Lookups of another page keep the channel busy until the bad word has been read.
  task automatic lookups_until_bad(input int b, input int limit);
    int n, bad_before;
    bad_before = channel.bad_reads;
    n = 0;
    while (channel.bad_reads == bad_before && n < limit) begin
      if (outstanding < 3) issue(n % 2, SREQ_LOOKUP, b, n % 2);
      @(negedge clk);
      n++;
    end
  endtask

  // An uncorrectable word on one access while others are in the channel.
  task automatic review3_ecc_in_flight();
    int p, q, first, shared;
    bit seen;
    p = 9;
    q = 10;
    prepare(p, 2, 1);
    prepare(q, 2, 1);
    channel.read_percent = 50;

    // A: snapshot read meets the bad word, lookups of another page queued
    channel.inject(address(p, 1'b0, 20));
    call(0, SREQ_REFERENCE, p, 0);
    shared = channel.bad_reads_shared;
    epoch_period_us = 16'd1;
    wait_claim(p, OP_SNAPSHOT, 20000, seen);
    epoch_period_us = EPOCH_HOLD;
    check(seen, "snapshot of the page not seen");
    lookups_until_bad(q, 200000);
    wait_replies(200000, "snapshot with a bad word");
    close_epoch();
    wait_durable(last_change_epoch, 300000, "snapshot with a bad word");
    check(channel.bad_reads_shared > shared, "bad snapshot word not read while another access was queued");
    check_store(p, "snapshot with a bad word");
    call(1, SREQ_LOOKUP, p, 0);
    call(1, SREQ_LOOKUP, p, 1);

    // B: merge count read meets the bad word, with a lookup queued
    soc_mode[p] = SOC_HOLD;
    first = images[p];
    call(0, SREQ_REFERENCE, p, 0);
    close_epoch();
    wait_image(p, first, 50000, "flush before the merge");
    channel.inject(address(p, 1'b0, 18));
    shared = channel.bad_reads_shared;
    soc_mode[p] = SOC_TAKE;
    release_held(p);
    wait_claim(p, OP_MERGE, 20000, seen);
    check(seen, "merge of the page not seen");
    lookups_until_bad(q, 200000);
    wait_replies(200000, "merge with a bad count word");
    repeat (20000) @(negedge clk);
    check(channel.bad_reads_shared > shared, "bad count word not read while another access was queued");
    call(0, SREQ_LOOKUP, p, 0);
    check_store(p, "merge with a bad count word");

    // C: lookup entry read meets the bad word while another page is snapshotted
    call(1, SREQ_REFERENCE, q, 1);
    channel.inject(address(p, 1'b0, 8 + 12 + 3));
    shared = channel.bad_reads_shared;
    epoch_period_us = 16'd1;
    wait_claim(q, OP_SNAPSHOT, 20000, seen);
    epoch_period_us = EPOCH_HOLD;
    check(seen, "snapshot of the other page not seen");
    issue(0, SREQ_LOOKUP, p, 1);
    wait_replies(200000, "lookup with a bad entry word");
    close_epoch();
    wait_durable(last_change_epoch, 300000, "lookup with a bad entry word");
    check(channel.bad_reads_shared > shared, "bad entry word not read while another access was queued");
    check_store(q, "lookup with a bad entry word");
    check_store(p, "lookup with a bad entry word");
    check(lost_count == 0, "a change was reported lost");
    $display("uncorrectable words read %0d, with another access queued %0d", channel.bad_reads,
             channel.bad_reads_shared);
  endtask

  // A merge claims the page right after a -1 on it.
  longint fg_delta_cycle, gap_best;
  always @(posedge clk) begin
    if (!rst && dut.core.delta_write && dut.core.delta_owner == 2'd1) fg_delta_cycle <= cycle;
  end

  task automatic review3_merge_after_decrement();
    int b, first, close_gaps;
    bit seen;
    longint gap;
    b = 11;
    prepare(b, 1, 3);
    close_gaps = 0;
    gap_best = 1000000;
    // d below 0 lets the acknowledgement go first, so the -1 meets a merge already running
    for (int d = -30; d < 40; d++) begin
      soc_mode[b] = SOC_HOLD;
      first = images[b];
      call(0, SREQ_REFERENCE, b, 0);
      close_epoch();
      wait_image(b, first, 50000, "flush before the -1");
      soc_mode[b] = SOC_TAKE;
      fork
        begin
          repeat (d < 0 ? -d : 0) @(negedge clk);
          issue(1, SREQ_DECREMENT, b, 0);
        end
        begin
          repeat (d > 0 ? d : 0) @(negedge clk);
          release_held(b);
        end
      join
      wait_claim(b, OP_MERGE, 20000, seen);
      check(seen, "merge of the page not seen");
      // The merge waited for the -1 when the acknowledgement came in before the -1 reached the delta table.
      gap = cycle - fg_delta_cycle;
      if (ack_cycle[b] < fg_delta_cycle) begin
        close_gaps++;
        if (gap < gap_best) gap_best = gap;
      end
      wait_replies(100000, "-1 before a merge");
      close_epoch();
      wait_durable(last_change_epoch, 100000, "-1 before a merge");
      check_store(b, $sformatf("round %0d", d));
      call(0, SREQ_LOOKUP, b, 0);
    end
    $display("merges that waited for the -1: %0d of 70, claim %0d cycles after its delta write at best", close_gaps,
             gap_best);
    check(close_gaps >= 3, "too few merges claimed the page right after the -1");
    check(count_of(b, 0) == 3, "model count");
  endtask

  // TRACE
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && !rst && mem_cmd_valid && mem_cmd_ready)
      $display("%0t command %s bank %0d word %0d length %0d id %0d, queued %0d, background %0d op %0d claim %0b",
               $time, mem_cmd_write ? "write" : "read", mem_cmd_addr[21:20], mem_cmd_addr[6:0], mem_cmd_len,
               mem_cmd_id, channel.count, dut.core.bg_state, dut.core.bg_op, dut.core.bg_claim_valid);
    if (trace && !rst && dut.core.delta_write)
      $display("%0t delta write owner %0d key %h pending %0d in flight %0d", $time, dut.core.delta_owner,
               dut.core.delta_write_key, dut.core.delta_write_pending, dut.core.delta_write_in_flight);
    if (trace && !rst && rsp_valid && rsp_ready)
      $display("%0t reply kind %0d count %0d token %h", $time, rsp_kind, rsp_count, rsp_token);
  end

  // MAIN
  string test;
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "review3_rebuild_torn";
    checks = 0;
    errors = 0;
    cycle = 0;
    outstanding = 0;
    replies = 0;
    lost_count = 0;
    next_token[0] = 16'h0100;
    next_token[1] = 16'h8000;
    for (int h = 0; h < 2; h++) for (int t = 0; t < 4096; t++) live[h][t] = 1'b0;

    // buckets 12 to 20 put entry 0 of way 0 into delta set 0: set = {h, 00000, h}
    for (int b = 0; b < NB; b++) begin
      logic [12:0] set;
      logic [3:0]  h;
      h = 4'(b - 11);
      set = (b >= 12 && b <= 20) ? {h, 5'd0, h} : 13'h0400 + 13'(b * 41);
      bucket[b] = {15'h0200 + 15'(b * 7), set, 2'(SHARD)};
      for (int w = 0; w < 128; w++) store_page[b][w] = 32'd0;
      store_page[b][0] = {2'b00, bucket[b]};
      for (int w = 0; w < 128; w++) model_page[b][w] = store_page[b][w];
      store_version[b]  = 32'd0;
      slot_of[b]        = -1;
      soc_mode[b]       = SOC_TAKE;
      images[b]         = 0;
      merged[b]         = 0;
      merged_version[b] = 32'd0;
      ack_cycle[b]      = 0;
    end

    req_valid       = 1'b0;
    rsp_ready       = 1'b1;
    lost_ready      = 1'b1;
    freed_ready     = 1'b1;
    fill_req_ready  = 1'b1;
    flush_ready     = 1'b1;
    fill_data_valid = 1'b0;
    fill_done_valid = 1'b0;
    resend_valid    = 1'b0;
    ack_valid       = 1'b0;
    enable          = 1'b1;
    epoch_period_us = EPOCH_HOLD;
    dirty_threshold = 16'd0;
    rst = 1'b1;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    fork
      serve_fills();
      serve_acks();
      forever begin
        @(negedge clk);
        rsp_ready   <= (cycle % 7) != 3;
        flush_ready <= (cycle % 5) != 1;
      end
    join_none
    while (!dut.core.tables_ready) @(negedge clk);

    $display("test %s", test);
    if      (test == "review3_rebuild_torn")          review3_rebuild_torn();
    else if (test == "review3_rebuild_range")         review3_rebuild_range();
    else if (test == "review3_rebuild_epoch")         review3_rebuild_epoch();
    else if (test == "review3_cancel_frees")          review3_cancel_frees();
    else if (test == "review3_merge_lookup")          review3_merge_lookup();
    else if (test == "review3_snapshot_insert")       review3_snapshot_insert();
    else if (test == "review3_reset_in_flight")       review3_reset_in_flight();
    else if (test == "review3_ecc_in_flight")         review3_ecc_in_flight();
    else if (test == "review3_merge_after_decrement") review3_merge_after_decrement();
    else check(1'b0, {"unknown test ", test});

    if (errors == 0 && checks > 0) $display("RESULT PASS %0d checks", checks);
    else                           $display("RESULT FAIL %0d of %0d checks failed", errors, checks);
    $finish;
  end

  // progress watchdog
  initial begin
    #100ms;
    $display("RESULT FAIL time limit");
    $finish;
  end

endmodule

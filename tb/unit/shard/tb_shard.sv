`timescale 1ns/1ps
// Self-checking testbench of one shard against a scoreboard, a behavioural channel and a scheduler stand-in.
module tb_shard;

  // Stimulus changes at the falling edge. Ready is read just after it, the beat moves at the next rising edge,
  // and the task resumes at the falling edge after that.
`define HANDSHAKE(ready) begin #1; while (!(ready)) begin @(negedge clk); #1; end @(posedge clk); @(negedge clk); end

  import nd_pkg::*;

  localparam int SHARD = 1;
  localparam int NB = 33;                 // buckets used
  localparam int NB_DELTA = 25;           // buckets 16 to 24 share one delta set, 25 to 27 take memory errors
  localparam int NB_REPLACE = 28;         // buckets 28 to 30 share a set for the replacement case
  localparam int NB_FAILING = 30;         // its first fill fails the check
  localparam int NB_SHARED = 31;          // buckets 31 and 32 share a set and the low three tag bits
  localparam int NB_RANDOM = 16;          // buckets of the random phases; the rest share one delta set
  localparam int NF = 12;                 // fingerprints per bucket
  localparam logic [15:0] SESSION = 16'h5a01;
  localparam logic [1:0]  BG_SNAPSHOT = 2'd0;   // background operation codes of the shard
  localparam logic [1:0]  BG_MERGE    = 2'd1;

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

  tb_shard_memory memory (.*);

  // RANDOM
  logic [31:0] rng;
  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction
  function automatic int unsigned below(input int unsigned n);
    return random32() % n;
  endfunction

  // CHECKS
  int checks, errors;
  longint cycle;
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("%0t FAIL %s", $time, what);
      // Twenty failures say enough, and a broken design can otherwise run on to the time limit
      if (errors == 20) begin
        $display("RESULT FAIL %0d of %0d checks failed, stopped early", errors, checks);
        $finish;
      end
    end
  endtask

  // A case the run has to reach. Its failure says the run proves too little, not that the RTL is wrong, so a planted
  // fault is never counted as caught by it alone.
  task automatic cover_check(input bit condition, input string what);
    check(condition, {"coverage: ", what});
  endtask

  // BUCKETS AND FINGERPRINTS
  logic [29:0]  bucket [NB];
  logic [255:0] fps [NB][NF];

  // Loops here avoid return and break, which upset one simulator's thread handling.
  function automatic int bucket_index(input logic [29:0] value);
    int result;
    result = -1;
    for (int b = 0; b < NB; b++) if (bucket[b] == value) result = b;
    return result;
  endfunction

  // DURABLE STORE AND LOGICAL PAGES
  logic [31:0] store_page [NB][128];
  logic [31:0] store_version [NB];
  logic [31:0] model_page [NB][128];
  int          durable_change [NB];      // changes of the bucket contained in the durable page
  int          change_count [NB];
  int          last_image_change [NB];
  logic [31:0] acked_version [NB];
  logic [31:0] flush_version_of [NB];    // version of the image last sent new or rebuilt
  logic [31:0] last_image [NB][128];
  bit          image_outstanding [NB];
  int          slot_of [NB];

  function automatic logic [4095:0] pack_page(input int b);
    logic [4095:0] result;
    for (int w = 0; w < 128; w++) result[32 * w +: 32] = model_page[b][w];
    return result;
  endfunction

  function automatic int find_entry(input int b, input logic [255:0] fp);
    int result;
    bit same;
    result = -1;
    for (int k = 9; k >= 0; k--) begin
      if (model_page[b][2][k]) begin
        same = 1'b1;
        for (int w = 0; w < 8; w++)
          if (model_page[b][8 + 12 * k + w] != fp[(7 - w) * 32 +: 32]) same = 1'b0;
        if (same) result = k;
      end
    end
    return result;
  endfunction

  // another entry with the same tag is read and rejected before the match
  function automatic bit tag_collision(input int b, input logic [255:0] fp, input int found);
    logic [31:0] tags;
    bit result;
    result = 1'b0;
    for (int k = 0; k < 10; k++) begin
      tags = model_page[b][3 + k / 2];
      if (model_page[b][2][k] && k != found && (found < 0 || k < found) &&
          (k % 2 == 1 ? tags[31:16] : tags[15:0]) == fp[15:0])
        result = 1'b1;
    end
    return result;
  endfunction

  // History of logical page states after each change, searched by flush images.
  logic [4095:0] history_page [$];
  int            history_bucket [$];
  int            history_change [$];

  // Applied changes not yet known durable
  int change_bucket [$];
  int change_entry [$];
  int change_number [$];
  int change_epoch [$];
  logic [7:0] newest_epoch, last_change_epoch;
  bit         any_change;

  function automatic bit epoch_at_most(input logic [7:0] a, input logic [7:0] b);
    return 8'(b - a) < 8'd128;
  endfunction

  task automatic remove_entry(input int b, input int k);
    model_page[b][2][k] = 1'b0;
    if (k % 2 == 1) model_page[b][3 + k / 2][31:16] = 16'd0;
    else            model_page[b][3 + k / 2][15:0]  = 16'd0;
  endtask

  function automatic bit all_durable();
    bit result;
    result = 1'b1;
    for (int i = 0; i < change_bucket.size(); i++)
      if (durable_change[change_bucket[i]] < change_number[i]) result = 1'b0;
    return result;
  endfunction

  // COVERAGE
  int cover_hit, cover_absent, cover_insert, cover_existing, cover_full, cover_decrement;
  int cover_underflow, cover_error_absent, cover_collision, cover_merged, cover_stale, cover_resend;
  int cover_evict, cover_fill, cover_images, cover_snapshot_overlap, cover_merge_overlap;
  int cover_insert_overlap, cover_delta_wait, cover_removed, cover_freed, cover_memory_errors;
  int cover_uncorrectable, cover_lost, cover_refills, cover_fill_failed, cover_rebuilt, cover_parked, cover_reinsert;
  bit fill_failed [NB];
  bit corrupt_fill [NB];
  bit corrupt_always [NB];
  int          corrupt_word [NB];        // word of chunk 0 that a corrupt fill changes
  logic [31:0] corrupt_mask [NB];

  // REQUEST RECORDS
  logic [2:0]  record_kind   [2][4096];
  int          record_bucket [2][4096];
  int          record_finger [2][4096];
  logic [63:0] record_extent [2][4096];
  int          record_order  [2][4096];
  longint      record_time   [2][4096];
  longint      hit_cycles, hit_count, hit_worst, quiet_hit_best;
  longint      last_reply_cycles;                // request taken to reply, of the last reply
  bit          record_live   [2][4096];
  int          issued_to [NB];
  int          replied_to [NB];
  logic [15:0] next_token [2];
  int          outstanding;
  logic [31:0] expected_stamp;
  int          replies;

  // REPLY CHECK
  always @(posedge clk) begin
    if (!rst && rsp_valid && rsp_ready) check_reply();
  end

  task automatic check_reply();
    begin
      int h, t, b, f, k;
      bit memory_failure;
      logic [255:0] fp;
      logic [31:0]  count;
      h = rsp_host;
      t = rsp_token[11:0];
      check(record_live[h][t], $sformatf("reply without request host %0d token %0h", h, rsp_token));
      b  = record_bucket[h][t];
      f  = record_finger[h][t];
      fp = fps[b][f];
      record_live[h][t] = 1'b0;
      last_reply_cycles = record_time[h][t] >= 0 ? cycle - record_time[h][t] : -1;
      outstanding--;
      replies++;
      memory_failure = rsp_kind == SRSP_ERROR && rsp_code == ERR_MEMORY;
      if (memory_failure) begin
        check(fill_failed[b], "ERROR(memory) without a failed fill");
        check(rsp_stamp == 0, "ERROR(memory) carries a stamp");
        cover_fill_failed++;
      end else begin
        check(rsp_stamp == expected_stamp, $sformatf("stamp %0d expected %0d", rsp_stamp, expected_stamp));
        expected_stamp++;
      end
      check(record_order[h][t] == replied_to[b],
            $sformatf("bucket %0d reply out of order (%0d, expected %0d)", b, record_order[h][t], replied_to[b]));
      replied_to[b]++;
      check(rsp_qidx == 9'(t) && rsp_handle == 8'(t ^ 5), "qidx or handle not echoed");
      check(rsp_slot[13:1] == bucket[b][14:2], "slot outside the bucket's set");
      slot_of[b] = rsp_slot;
      k = find_entry(b, fp);
      if (tag_collision(b, fp, k)) cover_collision++;
      count = k >= 0 ? model_page[b][8 + 12 * k + 10] : 32'd0;
      // An entry at count 0 may have been removed by a merge since the model last saw it.
      if (k >= 0 && count == 0 &&
          ((record_kind[h][t] == SREQ_LOOKUP && rsp_kind == SRSP_ABSENT) ||
           (record_kind[h][t] == SREQ_REFERENCE && rsp_kind == SRSP_APPLIED && rsp_inserted) ||
           (record_kind[h][t] == SREQ_DECREMENT && rsp_kind == SRSP_ERROR && rsp_code == ERR_ABSENT))) begin
        remove_entry(b, k);
        cover_removed++;
        k = -1;
      end
      if (k < 0 && record_kind[h][t] == SREQ_REFERENCE && rsp_kind == SRSP_APPLIED && rsp_inserted &&
          model_page[b][2][rsp_entry] && model_page[b][8 + 12 * rsp_entry + 10] == 0) begin
        remove_entry(b, rsp_entry);
        cover_removed++;
      end
      if (!memory_failure) case (record_kind[h][t])
        SREQ_LOOKUP: begin
          if (k >= 0) begin
            cover_hit++;
            if (record_time[h][t] >= 0 && !dut.core.op_replay) begin
              hit_cycles += cycle - record_time[h][t];
              hit_count++;
              if (cycle - record_time[h][t] > hit_worst) hit_worst = cycle - record_time[h][t];
            end
            check(rsp_kind == SRSP_HIT, $sformatf("lookup b%0d f%0d kind %0d expected HIT", b, f, rsp_kind));
            check(rsp_count == count, $sformatf("lookup b%0d f%0d count %0d expected %0d", b, f, rsp_count, count));
            check(rsp_extent == {model_page[b][8 + 12 * k + 8], model_page[b][8 + 12 * k + 9]}, "lookup extent");
            check(rsp_entry == 4'(k), "lookup entry index");
          end else begin
            cover_absent++;
            check(rsp_kind == SRSP_ABSENT, $sformatf("lookup b%0d f%0d kind %0d expected ABSENT", b, f, rsp_kind));
          end
        end
        SREQ_REFERENCE: begin
          int free_k;
          free_k = -1;
          for (int i = 9; i >= 0; i--) if (!model_page[b][2][i]) free_k = i;
          if (k < 0 && free_k < 0) begin
            cover_full++;
            check(rsp_kind == SRSP_FULL, $sformatf("reference b%0d f%0d kind %0d expected FULL", b, f, rsp_kind));
          end else begin
            check(rsp_kind == SRSP_APPLIED, $sformatf("reference b%0d f%0d kind %0d expected APPLIED", b, f, rsp_kind));
            if (k >= 0) begin
              cover_existing++;
              check(!rsp_inserted, "reference on an existing entry reported inserted");
              check(rsp_count == count + 1, $sformatf("reference b%0d f%0d count %0d expected %0d", b, f, rsp_count, count + 1));
              check(rsp_extent == {model_page[b][8 + 12 * k + 8], model_page[b][8 + 12 * k + 9]}, "reference extent");
              model_page[b][8 + 12 * k + 10] = count + 1;
            end else begin
              cover_insert++;
              k = free_k;
              check(rsp_inserted, "insert not reported");
              check(rsp_count == 1, "insert count");
              check(rsp_extent == record_extent[h][t], "insert extent");
              for (int w = 0; w < 8; w++) model_page[b][8 + 12 * k + w] = fp[(7 - w) * 32 +: 32];
              model_page[b][8 + 12 * k + 8]  = record_extent[h][t][63:32];
              model_page[b][8 + 12 * k + 9]  = record_extent[h][t][31:0];
              model_page[b][8 + 12 * k + 10] = 32'd1;
              model_page[b][8 + 12 * k + 11] = 32'd0;
              model_page[b][2][k] = 1'b1;
              cancel_freed(b, fp);
              if (k % 2 == 1) model_page[b][3 + k / 2][31:16] = fp[15:0];
              else            model_page[b][3 + k / 2][15:0]  = fp[15:0];
            end
            check(rsp_entry == 4'(k), $sformatf("reference entry %0d expected %0d", rsp_entry, k));
            if (h == 1) model_page[b][8 + 12 * k + 11][31:16] = rsp_token;
            else        model_page[b][8 + 12 * k + 11][15:0]  = rsp_token;
          end
        end
        default: begin
          if (k < 0) begin
            cover_error_absent++;
            check(rsp_kind == SRSP_ERROR && rsp_code == ERR_ABSENT, "decrement of an absent entry");
          end else if (count == 0) begin
            cover_underflow++;
            check(rsp_kind == SRSP_ERROR && rsp_code == ERR_UNDERFLOW, "decrement below zero");
          end else begin
            cover_decrement++;
            check(rsp_kind == SRSP_DECREMENTED, $sformatf("decrement b%0d kind %0d", b, rsp_kind));
            check(rsp_count == count - 1, $sformatf("decrement b%0d count %0d expected %0d", b, rsp_count, count - 1));
            check(rsp_entry == 4'(k), "decrement entry index");
            model_page[b][8 + 12 * k + 10] = count - 1;
            if (h == 1) model_page[b][8 + 12 * k + 11][31:16] = rsp_token;
            else        model_page[b][8 + 12 * k + 11][15:0]  = rsp_token;
          end
        end
      endcase

      // a change gets a history entry and waits to become durable
      if (rsp_kind == SRSP_APPLIED || rsp_kind == SRSP_DECREMENTED) begin
        check(!epoch_at_most(rsp_epoch, durable_epoch), "change tagged with an epoch already durable");
        change_count[b]++;
        history_page.push_back(pack_page(b));
        history_bucket.push_back(b);
        history_change.push_back(change_count[b]);
        change_bucket.push_back(b);
        change_entry.push_back(rsp_entry);
        change_number.push_back(change_count[b]);
        change_epoch.push_back(rsp_epoch);
        if (!any_change || epoch_at_most(newest_epoch, rsp_epoch)) newest_epoch = rsp_epoch;
        last_change_epoch = rsp_epoch;
`ifdef TRACE
        $display("%0t change %0d of bucket %0d: kind %0d entry %0d epoch %0d count %0d", $time, change_count[b], b,
                 rsp_kind, rsp_entry, rsp_epoch, rsp_count);
`endif
        any_change = 1'b1;
      end
    end
  endtask

  // DURABLE EPOCH CHECK
  logic [7:0] last_durable;
  always @(posedge clk) begin
    if (rst) last_durable <= 8'd0;
    else if (durable_epoch != last_durable) begin
      check(durable_epoch == 8'(last_durable + 1), "durable epoch skipped");
      for (int i = change_bucket.size() - 1; i >= 0; i--) begin
        if (durable_change[change_bucket[i]] >= change_number[i]) begin
          change_bucket.delete(i);
          change_entry.delete(i);
          change_number.delete(i);
          change_epoch.delete(i);
        end else if (epoch_at_most(8'(change_epoch[i]), durable_epoch)) begin
          check(1'b0, $sformatf("epoch %0d durable but change %0d of bucket %0d is not",
                                durable_epoch, change_number[i], change_bucket[i]));
        end
      end
      last_durable <= durable_epoch;
    end
  end

  // FILL SERVICE
  logic [29:0] fill_queue_bucket [$];
  logic [13:0] fill_queue_slot [$];
  int          fill_requests [NB];
  bit          hold_fills;

  always @(posedge clk) begin
    fill_req_ready <= below(100) < 70;
    if (!rst && fill_req_valid && fill_req_ready) take_fill_request();
  end

  task automatic take_fill_request();
    begin
      int b;
      b = bucket_index(fill_req_bucket);
      check(b >= 0, "fill of an unknown bucket");
      check(fill_req_slot[13:1] == fill_req_bucket[14:2], "fill slot outside the bucket's set");
      if (b >= 0) fill_requests[b]++;
      cover_fill++;
      fill_queue_bucket.push_back(fill_req_bucket);
      fill_queue_slot.push_back(fill_req_slot);
    end
  endtask

  task automatic serve_fills();
    forever begin
      @(negedge clk);
      if (fill_queue_bucket.size() != 0 && !hold_fills) begin
        int b, order [4];
        logic [13:0] slot;
        b = bucket_index(fill_queue_bucket[0]);
        slot = fill_queue_slot[0];
        void'(fill_queue_bucket.pop_front());
        void'(fill_queue_slot.pop_front());
        repeat (5 + below(60)) @(negedge clk);
        for (int c = 0; c < 4; c++) order[c] = c;
        for (int c = 3; c > 0; c--) begin
          int j, swap;
          j = below(c + 1);
          swap = order[c]; order[c] = order[j]; order[j] = swap;
        end
        for (int c = 0; c < 4; c++) begin
          for (int w = 0; w < 32; w++) begin
            fill_data_valid <= 1'b1;
            fill_data_slot  <= slot;
            fill_data_chunk <= 2'(order[c]);
            fill_data_word  <= (corrupt_fill[b] && order[c] == 0 && w == corrupt_word[b]) ?
                                 store_page[b][w] ^ corrupt_mask[b] : store_page[b][32 * order[c] + w];
            fill_data_last  <= w == 31;
            `HANDSHAKE(fill_data_ready)
`ifdef TRACE
            $display("%0t tb fill word %0d of chunk %0d sent", $time, w, order[c]);
`endif
            if (below(4) == 0) begin
              fill_data_valid <= 1'b0;
              @(negedge clk);
            end
          end
        end
        fill_failed[b]  = corrupt_fill[b];
        corrupt_fill[b] = corrupt_always[b];
        fill_data_valid <= 1'b0;
        fill_done_valid <= 1'b1;
        fill_done_slot  <= slot;
        `HANDSHAKE(fill_done_ready)
        fill_done_valid <= 1'b0;
      end
    end
  endtask

  // FLUSH SERVICE
  logic [31:0] image [128];
  int          image_words;
  int          pending_ack_bucket [$];
  logic [31:0] pending_ack_version [$];
  logic [15:0] pending_ack_session [$];
  int          pending_ack_change [$];
  longint      pending_ack_due [$];
  bit          pending_ack_store [$];
  logic [13:0] pending_resend [$];
  bit          expect_merged [$];
  int          ack_delay_max;
  bit          hold_acks;
  int          held_bucket;               // bucket whose acknowledgements alone are held, or -1
  bit          replies_at_once;
  bit          hold_replies;
  logic [319:0] image_freed [NB][10];
  int           image_freed_count [NB];
  logic [319:0] expected_freed [$];
  logic [319:0] optional_freed [$];       // acknowledged, then inserted again: FREED may or may not come
  int           insert_bucket [$];
  int           insert_change [$];
  logic [255:0] insert_print [$];

  // An insert of a removed fingerprint cancels its FREED while the removal is not yet acknowledged. Once it is,
  // the FREED may already be on its way, so either outcome is accepted.
  task automatic cancel_freed(input int b, input logic [255:0] fp);
    insert_bucket.push_back(b);
    insert_change.push_back(change_count[b] + 1);
    insert_print.push_back(fp);
    for (int i = 0; i < image_freed_count[b]; i++)
      if (image_freed[b][i][319:64] == fp) begin
        image_freed[b][i] = '0;
        cover_reinsert++;
      end
    for (int i = expected_freed.size() - 1; i >= 0; i--) begin
      logic [319:0] notice;
      notice = expected_freed[i];
      if (notice[319:64] == fp) begin
        optional_freed.push_back(notice);
        expected_freed.delete(i);
      end
    end
  endtask

  // Whether a fingerprint removed from entry k was inserted again by a change in (after, upto].
  function automatic bit inserted_again(input int b, input int k, input logic [4095:0] page, input int after,
                                        input int upto);
    logic [255:0] fp;
    bit result;
    for (int w = 0; w < 8; w++) fp[32 * (7 - w) +: 32] = page[32 * (8 + 12 * k + w) +: 32];
    result = 1'b0;
    for (int i = 0; i < insert_bucket.size(); i++)
      if (insert_bucket[i] == b && insert_change[i] > after && insert_change[i] <= upto && insert_print[i] == fp)
        result = 1'b1;
    return result;
  endfunction

  int          resend_percent;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    flush_ready <= below(100) < 75;
  end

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
    int b, found, removed_count;
    bit same;
    logic [4095:0] seen, state, matched;
    b = bucket_index(flush_bucket);
    check(b >= 0, "flush of an unknown bucket");
    check(image[0] == {2'b00, flush_bucket}, "image bucket word");
    check(image[1] == flush_version, "image version word");
    check(image[2][31:16] == SESSION, "image session");
    check(flush_slot[13:1] == flush_bucket[14:2], "flush slot");
    if (b >= 0 && flush_resend && flush_version == flush_version_of[b]) begin
      cover_resend++;
      for (int w = 0; w < 128; w++) check(image[w] == last_image[b][w], "resent image differs");
      queue_ack(b, flush_version, SESSION, last_image_change[b], cycle + 10 + below(ack_delay_max), 1'b1);
    end else if (b >= 0) begin
      // A re-send whose snapshot slot could not be read comes as a new snapshot one version up.
      if (flush_resend) begin
        cover_rebuilt++;
        check(image_outstanding[b] && flush_version == flush_version_of[b] + 1,
              $sformatf("rebuilt flush b%0d version %0d, in flight %0d", b, flush_version, flush_version_of[b]));
      end else begin
        cover_images++;
        check(!image_outstanding[b], "second flush of a bucket before the first was acknowledged");
        check(flush_version == store_version[b] + 1, $sformatf("flush b%0d version %0d, durable %0d",
                                                              b, flush_version, store_version[b]));
      end
      flush_version_of[b] = flush_version;
      for (int w = 0; w < 128; w++) seen[32 * w +: 32] = image[w];
      seen[32 +: 32] = '0;
      seen[74 +: 22] = '0;
      found = -1;
      for (int i = 0; i < history_page.size(); i++) begin
        if (history_bucket[i] == b && history_change[i] >= last_image_change[b]) begin
          state = history_page[i];
          state[32 +: 32] = '0;
          state[74 +: 22] = '0;
          // entries at count 0 that the image no longer has were removed by the merge before it
          for (int k = 0; k < 10; k++) begin
            if (state[64 + k] && !seen[64 + k] && state[32 * (8 + 12 * k + 10) +: 32] == 0) begin
              state[64 + k] = 1'b0;
              state[32 * (3 + k / 2) + 16 * (k % 2) +: 16] = 16'd0;
            end
          end
          if (state == seen) begin
            found = history_change[i];
            matched = history_page[i];
          end
        end
      end
      check(found > 0, $sformatf("flush image of bucket %0d matches no prefix of its changes", b));
`ifdef TRACE
    if (image[2][9:0] != last_image[b][2][9:0])
      $display("%0t image of bucket %0d version %0d map %b after %b", $time, b, flush_version, image[2][9:0],
               last_image[b][2][9:0]);
`endif
`ifdef TRACE
      if (found <= 0) begin
        for (int i = 0; i < history_page.size(); i++) begin
          if (history_bucket[i] == b && history_change[i] >= last_image_change[b]) begin
            state = history_page[i];
            $display("  against change %0d:", history_change[i]);
            for (int w = 0; w < 128; w++)
              if (state[32 * w +: 32] != seen[32 * w +: 32])
                $display("    word %0d image %h model %h", w, seen[32 * w +: 32], state[32 * w +: 32]);
          end
        end
      end
`endif
      if (found > 0) begin
        last_image_change[b] = found;
        for (int i = history_page.size() - 1; i >= 0; i--) begin
          if (history_bucket[i] == b && history_change[i] < found) begin
            history_page.delete(i);
            history_bucket.delete(i);
            history_change.delete(i);
          end
        end
      end
      // removals carried by the image reach the model page, and their FREED is due once it is acknowledged
      removed_count = 0;
      for (int k = 0; k < 10; k++) begin
        if (found > 0 && matched[64 + k] && !image[2][k]) begin
          logic [319:0] notice;
          for (int w = 0; w < 10; w++) notice[32 * (9 - w) +: 32] = matched[32 * (8 + 12 * k + w) +: 32];
          image_freed[b][removed_count] = notice;
          for (int i = 0; i < insert_bucket.size(); i++)
            if (insert_bucket[i] == b && insert_change[i] > found && insert_print[i] == notice[319:64]) begin
              image_freed[b][removed_count] = '0;
              cover_reinsert++;
            end
`ifdef TRACE
          $display("%0t image of bucket %0d removes %h", $time, b, notice[319:256]);
`endif
          removed_count++;
          same = 1'b1;
          for (int w = 0; w < 8; w++)
            if (model_page[b][8 + 12 * k + w] != matched[32 * (8 + 12 * k + w) +: 32]) same = 1'b0;
          if (model_page[b][2][k] && model_page[b][8 + 12 * k + 10] == 0 && same) remove_entry(b, k);
        end
      end
      image_freed_count[b] = removed_count;
      // the remaining history of the bucket reflects the removals too
      for (int i = 0; i < history_page.size(); i++) begin
        if (history_bucket[i] == b && found > 0) begin
          state = history_page[i];
          for (int k = 0; k < 10; k++) begin
            if (matched[64 + k] && !image[2][k] && state[64 + k] &&
                state[32 * (8 + 12 * k) +: 256] == matched[32 * (8 + 12 * k) +: 256] &&
                !inserted_again(b, k, matched, found, history_change[i])) begin
              state[64 + k] = 1'b0;
              state[32 * (3 + k / 2) + 16 * (k % 2) +: 16] = 16'd0;
            end
          end
          history_page[i] = state;
        end
      end
      for (int w = 0; w < 128; w++) last_image[b][w] = image[w];
      image_outstanding[b] = 1'b1;
`ifdef TRACE
      $display("%0t image of bucket %0d version %0d holds changes up to %0d", $time, b, flush_version, found);
`endif
      queue_ack(b, flush_version, SESSION, found, cycle + 10 + below(ack_delay_max), 1'b1);
      if (below(100) < resend_percent) pending_resend.push_back(flush_slot);
    end
  endtask

  task automatic queue_ack(input int b, input logic [31:0] version, input logic [15:0] ack_session_value,
                           input int change, input longint due, input bit store);
    pending_ack_bucket.push_back(b);
    pending_ack_version.push_back(version);
    pending_ack_session.push_back(ack_session_value);
    pending_ack_change.push_back(change);
    pending_ack_due.push_back(due);
    pending_ack_store.push_back(store);
  endtask

  // an acknowledgement in its version compare while the version of its flush is written
  int ack_copy_test, cover_ack_copy, cover_ack_version_write;
  always @(posedge clk)
    if (!rst && dut.core.ack_b_valid && (dut.core.infl_write_new || dut.core.infl_write_chain) &&
        dut.core.ack_b_select[dut.core.infl_write_index])
      cover_ack_version_write++;

  // acknowledgements, resends and stale copies
  task automatic serve_acks();
    int due_index, b, target;
    logic [31:0] v;
    bit merge, copy_sent;
    copy_sent = 1'b0;
    forever begin
      @(negedge clk);
      if (copy_sent) ack_valid <= 1'b0;
      copy_sent = 1'b0;
      if (pending_resend.size() != 0 && below(50) == 0) begin
        resend_valid <= 1'b1;
        resend_slot  <= pending_resend[0];
        `HANDSHAKE(resend_ready)
        resend_valid <= 1'b0;
        void'(pending_resend.pop_front());
      end
      due_index = -1;
      for (int i = pending_ack_due.size() - 1; i >= 0; i--)
        if (pending_ack_due[i] <= cycle && !hold_acks && pending_ack_bucket[i] != held_bucket) due_index = i;
      if (due_index >= 0) begin
        b = pending_ack_bucket[due_index];
        v = pending_ack_version[due_index];
        merge = pending_ack_session[due_index] == SESSION && image_outstanding[b] && v == flush_version_of[b];
        if (pending_ack_store[due_index] && pending_ack_session[due_index] == SESSION && v > store_version[b]) begin
          for (int w = 0; w < 128; w++) store_page[b][w] = last_image[b][w];
          store_version[b] = v;
          durable_change[b] = pending_ack_change[due_index];
`ifdef TRACE
          $display("%0t store bucket %0d version %0d changes up to %0d", $time, b, v, pending_ack_change[due_index]);
`endif
        end
        if (merge) begin
          acked_version[b] = v;
          image_outstanding[b] = 1'b0;
          for (int i = 0; i < image_freed_count[b]; i++)
            if (image_freed[b][i] != '0) expected_freed.push_back(image_freed[b][i]);
          image_freed_count[b] = 0;
        end
        expect_merged.push_back(merge);
        ack_valid   <= 1'b1;
        ack_bucket  <= bucket[b];
        ack_session <= pending_ack_session[due_index];
        ack_version <= v;
        // stale copies: a duplicate later, or one from another session
        if (below(100) < 15)
          queue_ack(b, v, below(3) == 0 ? 16'(SESSION + 1) : SESSION, pending_ack_change[due_index],
                    cycle + below(3000), 1'b0);
        pending_ack_bucket.delete(due_index);
        pending_ack_version.delete(due_index);
        pending_ack_session.delete(due_index);
        pending_ack_change.delete(due_index);
        pending_ack_due.delete(due_index);
        pending_ack_store.delete(due_index);
        `HANDSHAKE(ack_ready)
        ack_valid <= 1'b0;
      end else if (ack_copy_test != 0 && !hold_acks && ack_ready && dut.core.infl_valid[dut.core.bg_infl] &&
                   dut.core.infl_acked[dut.core.bg_infl]) begin
        // A copy of the acknowledgement of the flush being merged whenever the shard can take one during the
        // merge, so that some meet the version write of a chained removal snapshot in the version compare.
        target = dut.core.bg_infl;
        b = bucket_index({dut.core.infl_tag_ram[target], dut.core.infl_slot[target][13:1], 2'(SHARD)});
        v = dut.core.infl_version_ram[target];
        check(b >= 0, "flush being merged has no bucket of the test");
        if (b >= 0) begin
          expect_merged.push_back(image_outstanding[b] && v == flush_version_of[b]);
          ack_valid   <= 1'b1;
          ack_bucket  <= bucket[b];
          ack_session <= SESSION;
          ack_version <= v;
          copy_sent   = 1'b1;
          cover_ack_copy++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && ack_result_valid) begin
      check(expect_merged.size() != 0, "acknowledgement result without an acknowledgement");
      if (expect_merged.size() != 0) begin
        check(ack_merged == expect_merged[0], $sformatf("acknowledgement merged %0d expected %0d",
                                                         ack_merged, expect_merged[0]));
        if (ack_merged) cover_merged++;
        else            cover_stale++;
        void'(expect_merged.pop_front());
      end
    end
  end

  // LOST CHANGES
  // A lost entry takes the words of the refilled page, and its changes that were not durable are dropped.
  int lost_seen [NB][10];

  always @(negedge clk) lost_ready <= below(100) < 50;

  always @(posedge clk) begin
    if (!rst && lost_valid && lost_ready) take_lost();
  end

  task automatic take_lost();
    int b, k;
    b = -1;
    for (int i = 0; i < NB; i++) if (slot_of[i] == int'(lost_slot)) b = i;
    k = lost_entry;
    check(b >= 0 && k < 10, "lost notice for an unknown page");
    if (b >= 0 && k < 10) begin
      lost_seen[b][k]++;
      cover_lost++;
      for (int w = 0; w < 12; w++) model_page[b][8 + 12 * k + w] = store_page[b][8 + 12 * k + w];
      model_page[b][2][k] = store_page[b][2][k];
      model_page[b][3 + k / 2][16 * (k % 2) +: 16] = store_page[b][3 + k / 2][16 * (k % 2) +: 16];
      for (int i = change_bucket.size() - 1; i >= 0; i--) begin
        if (change_bucket[i] == b && change_entry[i] == k && durable_change[b] < change_number[i]) begin
          change_bucket.delete(i);
          change_entry.delete(i);
          change_number.delete(i);
          change_epoch.delete(i);
        end
      end
      change_count[b]++;
      history_page.push_back(pack_page(b));
      history_bucket.push_back(b);
      history_change.push_back(change_count[b]);
    end
  endtask

  // Uncorrectable errors in live pages: a lost insert, a kept change and a bad last-token word.
  task automatic memory_errors();
    int lookups_before;
    // A: an insert still pending when its page is refilled is lost
    issue(0, SREQ_REFERENCE, 25, 0);
    wait_quiet(100000);
    wait_durable(200000);
    hold_acks = 1'b1;
    issue(0, SREQ_REFERENCE, 25, 0);
    wait_quiet(100000);
    wait_image(25);
    issue(1, SREQ_REFERENCE, 25, 1);
    wait_quiet(100000);
    memory.inject(int'(page_address(14'(slot_of[25]), 1'b0, 7'd3)));
    issue(0, SREQ_LOOKUP, 25, 1);
    repeat (3000) @(negedge clk);
    hold_acks = 1'b0;
    wait_quiet(200000);
    check(lost_seen[25][1] == 1 && lost_seen[25][0] == 0, "lost insert not reported exactly once");

    // B: a change pending in an entry the refilled page has is kept, with its last token
    issue(1, SREQ_REFERENCE, 26, 0);
    wait_quiet(100000);
    wait_durable(200000);
    hold_acks = 1'b1;
    issue(1, SREQ_REFERENCE, 26, 0);
    wait_quiet(100000);
    wait_image(26);
    issue(0, SREQ_REFERENCE, 26, 0);
    wait_quiet(100000);
    memory.inject(int'(page_address(14'(slot_of[26]), 1'b0, 7'(8 + 5))));
    issue(1, SREQ_LOOKUP, 26, 0);
    repeat (3000) @(negedge clk);
    hold_acks = 1'b0;
    wait_quiet(200000);
    check(lost_seen[26][0] == 0, "kept change reported lost");

    // C: a pending change whose last-token word cannot be read is lost
    issue(0, SREQ_REFERENCE, 27, 0);
    wait_quiet(100000);
    wait_durable(200000);
    hold_acks = 1'b1;
    issue(0, SREQ_REFERENCE, 27, 0);
    wait_quiet(100000);
    wait_image(27);
    issue(1, SREQ_REFERENCE, 27, 0);
    wait_quiet(100000);
    memory.inject(int'(page_address(14'(slot_of[27]), 1'b0, 7'(8 + 11))));
    issue(0, SREQ_LOOKUP, 27, 0);
    repeat (3000) @(negedge clk);
    hold_acks = 1'b0;
    wait_quiet(200000);
    check(lost_seen[27][0] == 1, "change under a bad token word not reported lost");
    wait_durable(400000);
    lookups_before = cover_hit;
    issue(1, SREQ_LOOKUP, 25, 0);
    issue(1, SREQ_LOOKUP, 26, 0);
    issue(1, SREQ_LOOKUP, 27, 0);
    wait_quiet(100000);
    check(cover_hit == lookups_before + 3, "pages after refill do not answer");

    // D: a re-send whose snapshot slot cannot be read is rebuilt from the live page with both delta parts
    rebuild_unreadable_slot(26);

    // E: a refill whose every fill fails its check is given up after four requests
    refill_keeps_failing(25);
    cover_memory_errors++;
  endtask

  task automatic refill_keeps_failing(input int b);
    int fills_before, failed_before;
    issue(0, SREQ_REFERENCE, b, 0);
    wait_quiet(100000);
    wait_durable(200000);
    hold_acks = 1'b1;
    issue(0, SREQ_REFERENCE, b, 0);
    wait_quiet(100000);
    wait_image(b);
    issue(1, SREQ_REFERENCE, b, 0);
    wait_quiet(100000);
    corrupt_always[b] = 1'b1;
    corrupt_fill[b]   = 1'b1;
    fills_before  = fill_requests[b];
    failed_before = cover_fill_failed;
    memory.inject(int'(page_address(14'(slot_of[b]), 1'b0, 7'd3)));
    issue(0, SREQ_LOOKUP, b, 0);
    repeat (3000) @(negedge clk);
    hold_acks = 1'b0;
    wait_quiet(400000);
    check(fill_requests[b] - fills_before == 4,
          $sformatf("refill requested %0d times, expected 4", fill_requests[b] - fills_before));
    check(cover_fill_failed == failed_before + 1, "request waiting for a given-up refill not answered ERROR(memory)");
    repeat (20000) @(negedge clk);
    check(fill_requests[b] - fills_before == 4, "refill requested again after it was given up");
    corrupt_always[b] = 1'b0;
    corrupt_fill[b]   = 1'b0;
    wait_durable(400000);
    issue(1, SREQ_LOOKUP, b, 0);
    wait_quiet(100000);
    check(!fill_failed[b], "page not filled again after the refill was given up");
  endtask

  task automatic rebuild_unreadable_slot(input int b);
    int rebuilt_before, n;
    issue(1, SREQ_REFERENCE, b, 1);
    wait_quiet(100000);
    wait_durable(200000);
    hold_acks = 1'b1;
    issue(1, SREQ_REFERENCE, b, 1);
    wait_quiet(100000);
    wait_image(b);
    issue(0, SREQ_REFERENCE, b, 1);
    wait_quiet(100000);
    rebuilt_before = cover_rebuilt;
    memory.inject(int'(page_address(14'(slot_of[b]), 1'b1, 7'd5)));
    pending_resend.push_back(14'(slot_of[b]));
    n = 0;
    while (cover_rebuilt == rebuilt_before && n < 20000) begin
      @(negedge clk);
      n++;
    end
    check(cover_rebuilt == rebuilt_before + 1, "re-send from an unreadable snapshot slot was not rebuilt");
    hold_acks = 1'b0;
    wait_quiet(200000);
    wait_durable(400000);
    repeat (3000) @(negedge clk);
    check(!image_outstanding[b], "rebuilt flush never acknowledged");
  endtask

  // REBUILD SKIPPED
  // A re-send that finds its snapshot slot unreadable skips the rebuild when the flush was acknowledged during the
  // slot read. The acknowledgement is let through once the re-send has started reading.
  localparam logic [3:0] BG_RESEND = 4'd3;
  int rebuild_skip_test, cover_rebuild_skip;

  always @(posedge clk)
    if (!rst && dut.core.rebuild_hold && !dut.core.bg_claim_valid &&
        (dut.core.infl_acked[dut.core.bg_infl] || !dut.core.infl_valid[dut.core.bg_infl] ||
         (dut.core.refill_active && dut.core.refill_slot == dut.core.bg_slot)))
      cover_rebuild_skip++;

  task automatic rebuild_skip_after_ack(input int b, input int rounds);
    int rebuilt_before, skipped_before, n, resend_percent_before;
    resend_percent_before = resend_percent;
    resend_percent = 0;
    for (int r = 0; r < rounds; r++) begin
      issue(r % 2, SREQ_REFERENCE, b, 2);
      wait_quiet(100000);
      wait_durable(200000);
      hold_acks = 1'b1;
      issue(r % 2, SREQ_REFERENCE, b, 2);
      wait_quiet(100000);
      wait_image(b);
      repeat (200) @(negedge clk);
      rebuilt_before = cover_rebuilt;
      skipped_before = cover_rebuild_skip;
      memory.inject(int'(page_address(14'(slot_of[b]), 1'b1, 7'(5 + r))));
      pending_resend.push_back(14'(slot_of[b]));
      n = 0;
      while (!(dut.core.bg_op == BG_RESEND && dut.core.bg_slot == 14'(slot_of[b]) && dut.core.bg_burst != 3'd0) &&
             n < 20000) begin
        @(negedge clk);
        n++;
      end
      check(n < 20000, "re-send of the slot never started");
      for (int i = 0; i < pending_ack_due.size(); i++) if (pending_ack_bucket[i] == b) pending_ack_due[i] = cycle;
      hold_acks = 1'b0;
      wait_quiet(100000);
      wait_durable(400000);
      repeat (3000) @(negedge clk);
      check(cover_rebuild_skip == skipped_before + 1, "rebuild claim not skipped after the acknowledgement");
      check(cover_rebuilt == rebuilt_before, "flush rebuilt after its acknowledgement");
      check(!image_outstanding[b], "acknowledged flush still outstanding");
    end
    resend_percent = resend_percent_before;
  endtask

  task automatic wait_image(input int b);
    int n;
    n = 0;
    while (!image_outstanding[b] && n < 100000) begin
      @(negedge clk);
      n++;
    end
    check(image_outstanding[b], "page was not flushed");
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

  // FREED NOTICES
  always @(negedge clk) freed_ready <= below(100) < 60;

  always @(posedge clk) begin
    if (freed_done) take_freed();
  end

  task automatic take_freed();
    int found;
    found = -1;
    for (int i = expected_freed.size() - 1; i >= 0; i--)
      if (expected_freed[i] == {freed_fp, freed_extent}) found = i;
    if (found < 0) begin
      for (int i = optional_freed.size() - 1; i >= 0; i--)
        if (optional_freed[i] == {freed_fp, freed_extent}) begin
          optional_freed.delete(i);
          found = -2;
        end
    end
    check(found != -1, $sformatf("FREED of fingerprint %h not expected", freed_fp[255:224]));
`ifdef TRACE
    if (found < 0) begin
      $display("  FREED %h extent %h; expected:", freed_fp, freed_extent);
      for (int i = 0; i < expected_freed.size(); i++) $display("    %h", expected_freed[i]);
    end
`endif
    if (found >= 0) expected_freed.delete(found);
    cover_freed++;
`ifdef TRACE
    $display("%0t FREED %h", $time, freed_fp[255:192]);
`endif
  endtask

  // OVERLAP AND EVENT COVERAGE
  logic refill_seen;
  always @(posedge clk) begin
    if (!rst && event_pulse[7]) cover_uncorrectable++;
    refill_seen <= dut.core.refill_active;
    if (!rst && dut.core.refill_active && !refill_seen) cover_refills++;
  end

  always @(posedge clk) begin
    if (!rst && dut.core.dir_write_enable) begin
      for (int w = 0; w < 2; w++) begin
        logic [2:0] old_state, new_state;
        old_state = dut.core.dir_read_word[18 * w + 15 +: 3];
        new_state = dut.core.dir_write_word[18 * w + 15 +: 3];
        if (new_state >= WAY_EVICTING && old_state < WAY_EVICTING) cover_evict++;
      end
    end
  end

  // requests taken while a background operation holds their page
  always @(posedge clk) begin
    if (!rst && req_valid && req_ready) begin
      int b;
      b = bucket_index(req_fp[255:226]);
      record_time[req_host][req_token[11:0]] = cycle;
      if (dut.core.bg_claim_valid && slot_of[b] >= 0 && dut.core.bg_claim_slot == 14'(slot_of[b])) begin
        if (dut.core.bg_op == BG_SNAPSHOT) cover_snapshot_overlap++;
        if (dut.core.bg_op == BG_MERGE)    cover_merge_overlap++;
        if (req_kind == SREQ_REFERENCE && find_entry(b, req_fp) < 0) cover_insert_overlap++;
      end
    end
  end

  // REQUESTS
  task automatic issue(input int host, input logic [2:0] kind, input int b, input int f);
    int t;
    t = next_token[host][11:0];
    while (record_live[host][t]) begin
      @(negedge clk);
    end
    record_kind[host][t]   = kind;
    record_bucket[host][t] = b;
    record_finger[host][t] = f;
    record_extent[host][t] = {32'(b), 32'(f) ^ 32'hE000_0000};
    record_order[host][t]  = issued_to[b];
    record_time[host][t]   = -1;
    record_live[host][t]   = 1'b1;
    issued_to[b]++;
    outstanding++;
    req_valid  <= 1'b1;
    req_kind   <= kind;
    req_host   <= host[0];
    req_token  <= next_token[host];
    req_qidx   <= 9'(t);
    req_handle <= 8'(t ^ 5);
    req_fp     <= fps[b][f];
    req_extent <= record_extent[host][t];
    next_token[host] = next_token[host] + 1'b1;
    `HANDSHAKE(req_ready)
    req_valid <= 1'b0;
  endtask

  task automatic random_traffic(input int count, input int max_outstanding);
    for (int n = 0; n < count; n++) begin
      int b, f, roll;
      logic [2:0] kind;
      while (outstanding >= max_outstanding) @(negedge clk);
      b = below(4) == 0 ? 0 : below(NB_RANDOM);
      f = below(NF);
      roll = below(100);
      kind = roll < 55 ? SREQ_LOOKUP : (roll < 85 ? SREQ_REFERENCE : SREQ_DECREMENT);
      issue(below(2), kind, b, f);
      if (below(3) == 0) repeat (below(20)) @(negedge clk);
    end
  endtask

  task automatic wait_quiet(input int limit);
    int n;
    n = 0;
    while (outstanding != 0 && n < limit) begin
      @(negedge clk);
      n++;
    end
    check(outstanding == 0, $sformatf("%0d requests never answered", outstanding));
  endtask

  // Wait until every applied change is durable and the durable epoch has passed the newest one.
  task automatic wait_durable(input int limit);
    int n;
    n = 0;
    while ((!all_durable() || (any_change && !epoch_at_most(newest_epoch, durable_epoch))) && n < limit) begin
      @(negedge clk);
      n++;
    end
    check(all_durable(), "changes never became durable");
    check(!any_change || epoch_at_most(newest_epoch, durable_epoch),
          $sformatf("durable epoch %0d never reached %0d", durable_epoch, newest_epoch));
  endtask

  // Requests to one page timed into a snapshot or a merge of that page.
  task automatic overlap_page(input int b, input int rounds);
    for (int r = 0; r < rounds; r++) begin
      int n, f;
      issue(0, SREQ_REFERENCE, b, 2);
      n = 0;
      while (!(dut.core.bg_claim_valid && slot_of[b] >= 0 && dut.core.bg_claim_slot == 14'(slot_of[b]) &&
               dut.core.bg_op == (r % 2 == 0 ? BG_SNAPSHOT : BG_MERGE)) && n < 20000) begin
        @(negedge clk);
        n++;
      end
      f = 3 + below(NF - 3);
      issue(1, SREQ_LOOKUP, b, 2);
      issue(0, SREQ_REFERENCE, b, f);
      wait_quiet(100000);
    end
  endtask

  // Nine inserts keyed into one delta set of eight ways, with every flush acknowledgement held back.
  task automatic delta_set_full();
    int replies_before;
    hold_acks = 1'b1;
    for (int b = NB_RANDOM; b < NB_DELTA - 1; b++) issue(b % 2, SREQ_REFERENCE, b, 0);
    wait_quiet(100000);
    replies_before = replies;
`ifdef TRACE
    $display("delta set 0: %h %h %h %h %h %h %h %h", dut.core.delta.g_way[0].entries.storage[0],
             dut.core.delta.g_way[1].entries.storage[0], dut.core.delta.g_way[2].entries.storage[0],
             dut.core.delta.g_way[3].entries.storage[0], dut.core.delta.g_way[4].entries.storage[0],
             dut.core.delta.g_way[5].entries.storage[0], dut.core.delta.g_way[6].entries.storage[0],
             dut.core.delta.g_way[7].entries.storage[0]);
    for (int b = NB_RANDOM; b < NB; b++) $display("bucket %0d slot %h", b, slot_of[b]);
`endif
    issue(0, SREQ_REFERENCE, NB_DELTA - 1, 0);
    issue(1, SREQ_LOOKUP, NB_DELTA - 1, 0);
    repeat (20000) @(negedge clk);
    check(replies == replies_before, "a change went ahead while its delta set was full");
    hold_acks = 1'b0;
    wait_quiet(200000);
    check(replies == replies_before + 2, "waiting change and the lookup behind it were not answered");
    cover_delta_wait++;
  endtask

  // Page flushed, acknowledged and replaced while its epoch is still open.
  task automatic replaced_before_close();
    logic [7:0] epoch_of_change;
    int fills_before;
    epoch_period_us = 16'hffff;
    dirty_threshold = 16'd0;
    repeat (200) @(negedge clk);
    issue(0, SREQ_REFERENCE, NB_REPLACE, 5);
    wait_quiet(100000);
    epoch_of_change = last_change_epoch;
`ifdef TRACE
    $display("replacement case: change epoch %0d open %0d age %0d dirty %0d changed %0d", epoch_of_change,
             dut.core.open_epoch, dut.core.epochs.age_us, dut.core.epochs.dirty_pages, dut.core.epochs.changed);
`endif
    check(epoch_of_change == dut.core.open_epoch, "epoch closed under the change");
    while (image_outstanding[NB_REPLACE] || !all_durable()) @(negedge clk);
    repeat (200) @(negedge clk);
    for (int i = 0; i < 6; i++) begin
      issue(1, SREQ_LOOKUP, NB_REPLACE + 1 + (i % 2), i);
      wait_quiet(100000);
    end
    fills_before = fill_requests[NB_REPLACE];
    issue(0, SREQ_LOOKUP, NB_REPLACE, 5);
    wait_quiet(100000);
    check(fill_requests[NB_REPLACE] > fills_before, "page of the changed bucket was not replaced");
    check(dut.core.open_epoch == epoch_of_change, "epoch closed early in the replacement case");
    epoch_period_us = 16'd3;
    dirty_threshold = 16'd6;
    wait_durable(200000);
    check(epoch_at_most(epoch_of_change, durable_epoch), "epoch of a replaced page never completed");
  endtask

  // REVIEW CASES
  // The shard's part of the 4 us budget: 4 us less 0.86 us outside the shard, 294 core cycles.
  localparam int SHARD_BUDGET = 294;

  // A hit on a page issued while the page's snapshot runs.
  task automatic review3_lookup_in_snapshot(input int b, input int rounds);
    for (int r = 0; r < rounds; r++) begin
      int n;
      issue(0, SREQ_REFERENCE, b, 2);
      wait_quiet(100000);
      n = 0;
      while (!(dut.core.bg_claim_valid && slot_of[b] >= 0 && dut.core.bg_claim_slot == 14'(slot_of[b]) &&
               dut.core.bg_op == BG_SNAPSHOT) && n < 100000) begin
        @(negedge clk);
        n++;
      end
      check(n < 100000, "no snapshot of the page to look up under");
      issue(1, SREQ_LOOKUP, b, 2);
      wait_quiet(100000);
      check(last_reply_cycles >= 0 && last_reply_cycles <= SHARD_BUDGET,
            $sformatf("lookup under a snapshot answered after %0d cycles", last_reply_cycles));
    end
  endtask

  // Four hits to four cached pages back to back while a fifth page is snapshotted.
  // The four pages and the snapshotted one sit in sets of their own, so all stay cached.
  task automatic review3_lookup_queue(input int rounds);
    int queue_bucket [4] = '{13, 14, 15, 3};
    longint worst;
    worst = 0;
    for (int r = 0; r < rounds; r++) begin
      int n;
      for (int i = 0; i < 4; i++) issue(i % 2, SREQ_LOOKUP, queue_bucket[i], 4);
      wait_quiet(100000);
      issue(0, SREQ_REFERENCE, 12, 2);
      wait_quiet(100000);
      n = 0;
      while (!(dut.core.bg_claim_valid && slot_of[12] >= 0 && dut.core.bg_claim_slot == 14'(slot_of[12]) &&
               dut.core.bg_op == BG_SNAPSHOT) && n < 100000) begin
        @(negedge clk);
        n++;
      end
      for (int i = 0; i < 4; i++) issue(i % 2, SREQ_LOOKUP, queue_bucket[i], 4);
      wait_quiet(100000);
      if (last_reply_cycles > worst) worst = last_reply_cycles;
    end
    $display("four queued lookups: the last answered after %0d cycles at worst", worst);
    check(worst <= SHARD_BUDGET, $sformatf("fourth queued lookup answered after %0d cycles", worst));
  endtask

  // A change and a lookup parked on a page during its merge get the page before the background claims it again.
  // The merge leaves a pending part, so the page is dirty again and its snapshot is due at once.
  task automatic parked_before_background(input int b, input int rounds);
    for (int r = 0; r < rounds; r++) begin
      int n, claims, done;
      bit on, was_on;
      issue(0, SREQ_REFERENCE, b, 2);
      wait_quiet(100000);
      wait_durable(400000);
      hold_acks = 1'b1;
      issue(0, SREQ_REFERENCE, b, 2);
      wait_quiet(100000);
      wait_image(b);
      issue(1, SREQ_REFERENCE, b, 2);
      wait_quiet(100000);
      hold_acks = 1'b0;
      n = 0;
      while (!(dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b]) && dut.core.bg_op == BG_MERGE) &&
             n < 100000) begin
        @(negedge clk);
        n++;
      end
      check(n < 100000, "no merge of the page");
      claims = 0;
      done   = 0;
      fork
        begin
          issue(1, SREQ_REFERENCE, b, 2);
          issue(0, SREQ_LOOKUP, b, 2);
        end
        begin
          was_on = 1'b1;
          n = 0;
          while (done < 2 && n < 100000) begin
            @(negedge clk);
            n++;
            on = dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b]);
            if (on && !was_on) claims++;
            was_on = on;
            if (dut.core.park_valid && dut.core.park_new) cover_parked++;
            if (dut.core.rsp_valid && dut.core.rsp_ready && dut.core.rsp_slot == 14'(slot_of[b])) done++;
          end
        end
      join
      check(claims == 0, $sformatf("background claimed the page %0d times ahead of requests parked on it", claims));
      wait_quiet(100000);
    end
    wait_durable(400000);
    check(cover_parked > 0, "no request parked on the merged page");
  endtask

  // A fingerprint removed by a merge and inserted again before the removal is acknowledged gets no FREED.
  task automatic reinsert_before_freed(input int b, input int f, input int rounds);
    issue(0, SREQ_REFERENCE, b, f);
    wait_quiet(100000);
    for (int r = 0; r < rounds; r++) begin
      int n;
      wait_durable(400000);
      issue(1, SREQ_DECREMENT, b, f);
      wait_quiet(100000);
      n = 0;
      while (!(dut.core.bg_removed && dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b])) &&
             n < 200000) begin
        @(negedge clk);
        n++;
      end
      check(n < 200000, "the entry was never removed");
      hold_acks = 1'b1;
      issue(0, SREQ_REFERENCE, b, f);
      wait_quiet(100000);
      repeat (2000) @(negedge clk);
      hold_acks = 1'b0;
      wait_durable(400000);
    end
    repeat (2000) @(negedge clk);
    check(cover_reinsert > 0, "no removed fingerprint was inserted again before its acknowledgement");
  endtask

  // ZERO-COUNT REMOVAL
  // Snapshot-slot writes of one page and the reply to one request, timed at the shard's ports.
  bit          watch_on;
  logic [21:0] watch_base;
  int          slot_writes, slot_words;
  longint      last_slot_write;
  bit          watch_host;
  logic [15:0] watch_token;
  bit          watch_taken, watch_replied;
  longint      watch_take_cycle, watch_reply_cycle;
  logic [3:0]  watch_kind;
  logic [31:0] watch_count;

  always @(posedge clk) begin
    if (!rst && watch_on && mem_cmd_valid && mem_cmd_ready && mem_cmd_write &&
        mem_cmd_addr[21:7] == watch_base[21:7]) begin
      slot_writes++;
      slot_words += mem_cmd_len;
      last_slot_write = cycle;
    end
    if (!rst && req_valid && req_ready && req_host == watch_host && req_token == watch_token) begin
      watch_taken      = 1'b1;
      watch_take_cycle = cycle;
    end
    if (!rst && rsp_valid && rsp_ready && rsp_host == watch_host && rsp_token == watch_token) begin
      watch_replied     = 1'b1;
      watch_reply_cycle = cycle;
      watch_kind        = rsp_kind;
      watch_count       = rsp_count;
    end
  end

  task automatic start_watch(input int b);
    watch_base      = page_address(14'(slot_of[b]), 1'b1, 7'd0);
    slot_writes     = 0;
    slot_words      = 0;
    last_slot_write = -1;
    watch_on        = 1'b1;
  endtask

  task automatic issue_watched(input int host, input logic [2:0] kind, input int b, input int f);
    watch_host    = host[0];
    watch_token   = next_token[host];
    watch_taken   = 1'b0;
    watch_replied = 1'b0;
    issue(host, kind, b, f);
  endtask

  // One lookup whose answer is checked here, not only against the scoreboard.
  task automatic lookup_answer(input int b, input int f, input logic [3:0] kind, input logic [31:0] count,
                               input string when);
    issue_watched(1, SREQ_LOOKUP, b, f);
    wait_quiet(100000);
    check(watch_replied && watch_kind == kind && (kind != SRSP_HIT || watch_count == count),
          $sformatf("lookup of b%0d f%0d %s the removal: kind %0d count %0d, expected kind %0d count %0d", b, f,
                    when, watch_kind, watch_count, kind, count));
  endtask

  // A lookup of another entry issued after slot write k of a snapshot of its page. A lookup may share any
  // snapshot, the one a zero-count removal chains included, so it must be answered before the last slot write.
  task automatic lookup_in_slot_writes(input int b, input int position, input int f, input bit removal);
    int n;
    string snapshot, side;
    if (removal) snapshot = "removal";
    else         snapshot = "plain";
    n = 0;
    while (slot_writes < position && n < 100000) begin
      @(negedge clk);
      n++;
    end
    check(slot_writes >= position, $sformatf("no slot write %0d of the %s snapshot", position, snapshot));
    issue_watched(1, SREQ_LOOKUP, b, f);
    wait_quiet(100000);
    n = 0;
    while (slot_words < 128 && n < 100000) begin
      @(negedge clk);
      n++;
    end
    // A further write of the slot would show in the word count.
    repeat (1000) @(negedge clk);
    watch_on = 1'b0;
    check(slot_words == 128, $sformatf("%s snapshot wrote %0d slot words in %0d writes", snapshot, slot_words,
                                       slot_writes));
    check(watch_taken && watch_take_cycle < last_slot_write,
          $sformatf("lookup taken at cycle %0d, not before the last slot write at %0d", watch_take_cycle,
                    last_slot_write));
    if (watch_reply_cycle < last_slot_write) side = "before";
    else                                     side = "after";
    $display("%s snapshot: lookup taken after slot write %0d of %0d, answered %0d cycles later, %0d cycles %s the last",
             snapshot, position, slot_writes, watch_reply_cycle - watch_take_cycle,
             watch_reply_cycle < last_slot_write ? last_slot_write - watch_reply_cycle
                                                 : watch_reply_cycle - last_slot_write, side);
    check(watch_replied && watch_reply_cycle < last_slot_write,
          $sformatf("lookup taken after slot write %0d of the %s snapshot answered %0d cycles after the last slot write",
                    position, snapshot, watch_reply_cycle - last_slot_write));
  endtask

  // Entries 0 to 2 of a page. Each round takes a plain snapshot of the page and then removes entry 1, and a
  // lookup of entry 0 or 2 meets each snapshot early, midway or late in its slot writes.
  task automatic lookup_during_removal(input int b, input int rounds);
    int position [3] = '{1, 3, 5};
    for (int f = 2; f < 5; f++) issue(0, SREQ_REFERENCE, b, f);
    wait_quiet(100000);
    wait_durable(400000);
    repeat (2000) @(negedge clk);
    for (int r = 0; r < rounds; r++) begin
      start_watch(b);
      issue(0, SREQ_REFERENCE, b, 2);
      lookup_in_slot_writes(b, position[r % 3], r % 2 == 0 ? 4 : 2, 1'b0);
      wait_durable(400000);
      repeat (2000) @(negedge clk);

      // The flush that carries the -1 is held until the watch is set, so its merge removes entry 1 after that.
      hold_acks = 1'b1;
      issue(1, SREQ_DECREMENT, b, 3);
      wait_quiet(100000);
      wait_image(b);
      repeat (2000) @(negedge clk);
      start_watch(b);
      hold_acks = 1'b0;
      lookup_in_slot_writes(b, position[r % 3], r % 2 == 0 ? 2 : 4, 1'b1);
      check(!model_page[b][2][1], "entry 1 was not removed");
      wait_durable(400000);
      repeat (2000) @(negedge clk);

      issue(1, SREQ_REFERENCE, b, 3);
      wait_quiet(100000);
      wait_durable(400000);
      repeat (2000) @(negedge clk);
    end
  endtask

  // Words of the live page in the SDRAM model, and how a page differs from the one expected.
  function automatic logic [31:0] live_word(input int b, input int w);
    return memory.storage[page_address(14'(slot_of[b]), 1'b0, 7'(w))];
  endfunction

  function automatic logic [31:0] slot_word(input int b, input int w);
    return memory.storage[page_address(14'(slot_of[b]), 1'b1, 7'(w))];
  endfunction

  logic [31:0] seen [128];
  logic [31:0] expected [128];

  task automatic compare_page(input string what);
    int differing;
    differing = 0;
    for (int w = 0; w < 128; w++)
      if (seen[w] !== expected[w]) begin
        if (differing < 4) $display("  %s word %0d: %h, expected %h", what, w, seen[w], expected[w]);
        differing++;
      end
    check(differing == 0, $sformatf("%s differs from the page before the merge in %0d words", what, differing));
  endtask

  // The merge that takes entry 0 of a page to zero. Against the live page before the merge, the live page after
  // it may differ only in the version word, the count words the merge changed, map bit 0 and tag 0, and the
  // removal's image also in its own version, session and epoch and in the counts of the pending parts it carries.
  task automatic removal_page_words(input int b);
    logic [31:0] old_page [128];
    logic [31:0] merged_version;
    int n, freed_before;
    freed_before = cover_freed;
    issue(0, SREQ_LOOKUP, b, 5);
    wait_quiet(100000);
    check(model_page[b][2][0] && model_page[b][8 + 10] == 1, "entry 0 of the page does not start at count 1");

    // the -1 that leaves entry 0 at zero, and a +1 on entry 2 in the same flush or the next
    hold_acks = 1'b1;
    issue(1, SREQ_DECREMENT, b, 4);
    issue(0, SREQ_REFERENCE, b, 6);
    wait_quiet(100000);
    wait_image(b);
    repeat (2000) @(negedge clk);
    lookup_answer(b, 4, SRSP_HIT, 32'd0, "before");
    lookup_answer(b, 5, SRSP_HIT, model_page[b][8 + 12 + 10], "before");
    lookup_answer(b, 6, SRSP_HIT, model_page[b][8 + 24 + 10], "before");
    for (int w = 0; w < 128; w++) old_page[w] = live_word(b, w);
    merged_version = flush_version_of[b];

    // live page after the merge: the flush in flight held every count the merge writes
    for (int w = 0; w < 128; w++) expected[w] = old_page[w];
    expected[1] = merged_version;
    for (int k = 0; k < 10; k++)
      if (old_page[2][k]) expected[8 + 12 * k + 10] = last_image[b][8 + 12 * k + 10];
    expected[2][0] = 1'b0;
    expected[3][15:0] = 16'd0;

    // The removal's own acknowledgement is held, so no later merge writes the live page.
    start_watch(b);
    hold_acks = 1'b0;
    n = 0;
    while (acked_version[b] != merged_version && n < 100000) begin
      @(negedge clk);
      n++;
    end
    hold_acks = 1'b1;
    check(acked_version[b] == merged_version, "flush carrying the -1 was not acknowledged");
    n = 0;
    while (slot_writes == 0 && n < 100000) begin
      @(negedge clk);
      n++;
    end
    check(slot_writes > 0, "no snapshot chained to the removal");
    for (int w = 0; w < 128; w++) seen[w] = live_word(b, w);
    compare_page("live page at the removal's first slot write");

    n = 0;
    while (flush_version_of[b] != merged_version + 1 && n < 100000) begin
      @(negedge clk);
      n++;
    end
    check(flush_version_of[b] == merged_version + 1, "removal snapshot not sent");
    repeat (1000) @(negedge clk);
    watch_on = 1'b0;
    for (int w = 0; w < 128; w++) seen[w] = live_word(b, w);
    compare_page("live page after the removal");

    // removal image: the logical counts, version one up, session and epoch of the snapshot
    for (int k = 0; k < 10; k++)
      if (expected[2][k]) expected[8 + 12 * k + 10] = model_page[b][8 + 12 * k + 10];
    expected[1] = merged_version + 1;
    expected[2][31:16] = SESSION;
    for (int w = 0; w < 128; w++) seen[w] = last_image[b][w];
    expected[2][15:10] = seen[2][15:10];
    compare_page("removal image");
    for (int w = 0; w < 128; w++) seen[w] = slot_word(b, w);
    compare_page("snapshot slot of the removal");

    lookup_answer(b, 4, SRSP_ABSENT, 32'd0, "after");
    lookup_answer(b, 5, SRSP_HIT, expected[8 + 12 + 10], "after");
    lookup_answer(b, 6, SRSP_HIT, expected[8 + 24 + 10], "after");
    hold_acks = 1'b0;
    wait_durable(400000);
    repeat (2000) @(negedge clk);
    check(cover_freed == freed_before + 1, "no FREED for the removed entry");
  endtask

  // LOOKUPS PARKED TOGETHER
  // The replies to a group of requests of one page, and every SDRAM access while the group is answered with the
  // cycles it entered and left the channel, judged once the page's slot is known.
  localparam int HANDON_GAP = 80;         // core cycles from one reply to the next of lookups handed on
  localparam int ABSENT_GAP = 18;         // the same for a lookup that finds no candidate
  bit          group_on;
  int          group_bucket;
  bit          group_host [$];
  logic [15:0] group_token [$];
  logic [2:0]  group_kind [$];
  bit          group_absent [$];          // a lookup that finds no candidate
  int          group_changes;
  int          parks_seen;
  bit          reply_host [$];
  logic [15:0] reply_token [$];
  logic [31:0] reply_stamp [$];
  bit          reply_inserted [$];
  longint      reply_cycle [$];
  longint      command_cycle [$];
  longint      command_end [$];           // last read word or write done, -1 while in the channel
  logic [21:0] command_address [$];
  logic [5:0]  command_length [$];
  logic [3:0]  command_id [$];
  bit          command_write [$];

  task automatic command_left(input logic [3:0] id, input bit write);
    int found;
    found = -1;
    for (int c = command_cycle.size() - 1; c >= 0; c--)
      if (command_end[c] < 0 && command_id[c] == id && command_write[c] == write) found = c;
    if (found >= 0) command_end[found] = cycle;
  endtask

  always @(posedge clk) begin
    if (!rst && group_on && rsp_valid && rsp_ready && record_bucket[rsp_host][rsp_token[11:0]] == group_bucket) begin
      reply_host.push_back(rsp_host);
      reply_token.push_back(rsp_token);
      reply_stamp.push_back(rsp_stamp);
      reply_inserted.push_back(rsp_inserted);
      reply_cycle.push_back(cycle);
    end
    if (!rst && group_on && mem_rdata_valid && mem_rdata_last) command_left(mem_rdata_id, 1'b0);
    if (!rst && group_on && mem_done_valid) command_left(mem_done_id, 1'b1);
    if (!rst && group_on && dut.core.park_valid && dut.core.park_new) parks_seen++;
    if (!rst && group_on && mem_cmd_valid && mem_cmd_ready) begin
      command_cycle.push_back(cycle);
      command_end.push_back(-1);
      command_address.push_back(mem_cmd_addr);
      command_length.push_back(mem_cmd_len);
      command_id.push_back(mem_cmd_id);
      command_write.push_back(mem_cmd_write);
    end
  end

  task automatic start_group(input int b);
    group_bucket = b;
    group_host.delete();
    group_token.delete();
    group_kind.delete();
    group_absent.delete();
    group_changes = 0;
    parks_seen = 0;
    reply_host.delete();
    reply_token.delete();
    reply_stamp.delete();
    reply_inserted.delete();
    reply_cycle.delete();
    command_cycle.delete();
    command_end.delete();
    command_address.delete();
    command_length.delete();
    command_id.delete();
    command_write.delete();
    replies_at_once = 1'b1;
    group_on = 1'b1;
  endtask

  // A lookup of the group must find its entry at the first candidate, or find no candidate, for the bounds to
  // apply.
  task automatic issue_group(input int host, input logic [2:0] kind, input int b, input int f);
    int k;
    k = find_entry(b, fps[b][f]);
    if (kind == SREQ_LOOKUP)
      check(!tag_collision(b, fps[b][f], k), $sformatf("lookup of b%0d f%0d meets another candidate first", b, f));
    group_host.push_back(host[0]);
    group_token.push_back(next_token[host]);
    group_kind.push_back(kind);
    group_changes += kind != SREQ_LOOKUP;
    group_absent.push_back(kind == SREQ_LOOKUP && k < 0 && !tag_collision(b, fps[b][f], k) && group_changes == 0);
    issue(host, kind, b, f);
  endtask

  // Replies in the order the requests were taken, with consecutive stamps. Between two lookups handed on, the page
  // is neither read through its header words nor touched by the background, and the second reply comes within
  // its bound. The bound of a hit holds only while the channel carries no access other than entry reads of the
  // page. A change is handed the page like a lookup, except behind lookups that share a chained snapshot, and the
  // request behind an insert reads the header words again.
  task automatic judge_group(input string what, input bit chain_shared);
    int count, header_reads, page_accesses, other_accesses;
    longint gap;
    logic [21:0] live, snapshot, address;
    string gaps;
    group_on = 1'b0;
    replies_at_once = 1'b0;
    count = group_token.size();
    check(reply_token.size() == count, $sformatf("%s: %0d replies to %0d requests", what, reply_token.size(), count));
    if (reply_token.size() < count) count = reply_token.size();
    live     = page_address(14'(slot_of[group_bucket]), 1'b0, 7'd0);
    snapshot = page_address(14'(slot_of[group_bucket]), 1'b1, 7'd0);
    gaps = "";
    for (int i = 0; i < count; i++) begin
      check(reply_host[i] == group_host[i] && reply_token[i] == group_token[i],
            $sformatf("%s: reply %0d is to host %0d token %h, request %0d was host %0d token %h", what, i,
                      reply_host[i], reply_token[i], i, group_host[i], group_token[i]));
      check(reply_stamp[i] == reply_stamp[0] + 32'(i),
            $sformatf("%s: reply %0d has stamp %0d after first stamp %0d", what, i, reply_stamp[i], reply_stamp[0]));
      if (i > 0) begin
        header_reads   = 0;
        page_accesses  = 0;
        other_accesses = 0;
        for (int c = 0; c < command_cycle.size(); c++) begin
          address = command_address[c];
          if (command_cycle[c] > reply_cycle[i - 1] && command_cycle[c] < reply_cycle[i]) begin
            if (address[21:7] == live[21:7] && !command_write[c] && address[6:0] < 7'd8) header_reads++;
            if ((address[21:7] == live[21:7] && command_write[c]) ||
                (address[21:7] == snapshot[21:7] && !chain_shared))
              page_accesses++;
          end
          if (command_cycle[c] < reply_cycle[i] && (command_end[c] < 0 || command_end[c] > reply_cycle[i - 1]) &&
              !(address[21:7] == live[21:7] && !command_write[c] && command_length[c] == 6'd12 &&
                address[6:0] >= 7'd8 && (address[6:0] - 7'd8) % 12 == 0))
            other_accesses++;
        end
        gap = reply_cycle[i] - reply_cycle[i - 1];
        gaps = {gaps, $sformatf(" %0d%s", gap, other_accesses > 0 ? "*" : "")};
        if (group_kind[i - 1] == SREQ_LOOKUP && group_kind[i] == SREQ_LOOKUP) begin
          if (group_absent[i])
            check(gap == ABSENT_GAP, $sformatf("%s: lookup %0d without a candidate answered %0d cycles after lookup %0d",
                                               what, i, gap, i - 1));
          else if (other_accesses == 0)
            check(gap <= HANDON_GAP, $sformatf("%s: lookup %0d answered %0d cycles after lookup %0d", what, i, gap,
                                               i - 1));
          check(header_reads == 0,
                $sformatf("%s: page header read %0d times between the replies to lookups %0d and %0d", what,
                          header_reads, i - 1, i));
          check(page_accesses == 0,
                $sformatf("%s: page written or snapshotted %0d times between the replies to lookups %0d and %0d",
                          what, page_accesses, i - 1, i));
        end else if (chain_shared && group_kind[i] != SREQ_LOOKUP) begin
          // A change behind lookups that share the chained snapshot waits for its end and reads the page again.
          check(header_reads > 0,
                $sformatf("%s: change %0d answered without reading the page header after the chain", what, i));
        end else begin
          // The request behind an insert is handed the page but reads the header words again.
          check(header_reads == (reply_inserted[i - 1] ? 1 : 0),
                $sformatf("%s: page header read %0d times between the replies to requests %0d and %0d, %s", what,
                          header_reads, i - 1, i, reply_inserted[i - 1] ? "once after an insert" : "a change among them"));
        end
      end
    end
    $display("%s: %0d replies, cycles between them (* with other accesses in the channel):%s", what,
             reply_token.size(), gaps);
  endtask

  // The group's requests, in the order they are issued.
  int         plan_size;
  int         plan_host [16];
  logic [2:0] plan_kind [16];
  int         plan_finger [16];

  task automatic issue_plan(input int b);
    start_group(b);
    for (int i = 0; i < plan_size; i++) issue_group(plan_host[i], plan_kind[i], b, plan_finger[i]);
  endtask

  // Requests of an uncached page issued while its fill is held, so that they all park behind it.
  task automatic group_behind_fill(input int b, input string what);
    int fills_before, replies_before;
    check(slot_of[b] < 0, $sformatf("%s: page already cached", what));
    hold_fills = 1'b1;
    fills_before   = fill_requests[b];
    replies_before = replies;
    issue_plan(b);
    repeat (300) @(negedge clk);
    check(parks_seen == plan_size, $sformatf("%s: %0d of %0d requests parked", what, parks_seen, plan_size));
    check(fill_requests[b] == fills_before + 1 && replies == replies_before,
          $sformatf("%s: %0d fill requests, %0d replies before the fill", what, fill_requests[b] - fills_before,
                    replies - replies_before));
    hold_fills = 1'b0;
    wait_quiet(100000);
    judge_group(what, 1'b0);
  endtask

  // Requests issued while a merge of their page writes it. Lookups may read the page while the merge reads it, so
  // the group is issued once the merge has closed the page, and the channel takes no command until the group has
  // parked. With a pending part left after the merge the page is dirty again and its snapshot is due at once, which
  // must wait until the group has been answered.
  task automatic group_behind_merge(input int b, input bit dirty, input string what);
    int n, ready_before;
    bit merging;
    wait_durable(400000);
    repeat (2000) @(negedge clk);
    hold_acks = 1'b1;
    issue(0, SREQ_REFERENCE, b, 5);
    wait_quiet(100000);
    wait_image(b);
    if (dirty) begin
      issue(1, SREQ_REFERENCE, b, 5);
      wait_quiet(100000);
    end
    hold_acks = 1'b0;
    n = 0;
    while (!(dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b]) && dut.core.bg_op == BG_MERGE) &&
           n < 100000) begin
      @(negedge clk);
      n++;
    end
    check(n < 100000, $sformatf("%s: no merge of the page", what));
    n = 0;
    while (dut.core.bg_shareable && n < 100000) begin
      @(negedge clk);
      n++;
    end
    ready_before = memory.ready_percent;
    memory.ready_percent = 0;
    issue_plan(b);
    merging = 1'b1;
    while (parks_seen < plan_size && merging) begin
      @(negedge clk);
      merging = dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b]) && dut.core.bg_op == BG_MERGE;
    end
    memory.ready_percent = ready_before;
    check(merging, $sformatf("%s: merge ended when %0d of %0d requests had parked", what, parks_seen, plan_size));
    wait_quiet(100000);
    judge_group(what, 1'b0);
    if (dirty) wait_image(b);
  endtask

  // A lookup issued as a merge of its page claims it. It is answered while the merge still reads the page, without
  // parking, and the merge writes the page only after the answer.
  task automatic lookups_during_merge(input int b, input int rounds);
    int n;
    longint write_cycle;
    bit merging;
    for (int r = 0; r < rounds; r++) begin
      wait_durable(400000);
      repeat (2000) @(negedge clk);
      hold_acks = 1'b1;
      issue(r % 2, SREQ_REFERENCE, b, 5);
      wait_quiet(100000);
      wait_image(b);
      hold_acks = 1'b0;
      n = 0;
      while (!(dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b]) && dut.core.bg_op == BG_MERGE) &&
             n < 100000) begin
        @(negedge clk);
        n++;
      end
      check(n < 100000, $sformatf("lookups during merge %0d: no merge of the page", r));
      start_group(b);
      issue_group(r % 2, SREQ_LOOKUP, b, 4 + r % 3);
      write_cycle = -1;
      merging = 1'b1;
      n = 0;
      while (merging && n < 100000) begin
        @(negedge clk);
        n++;
        if (write_cycle < 0 && mem_cmd_valid && mem_cmd_ready && mem_cmd_write &&
            mem_cmd_addr[21:7] == page_address(14'(slot_of[b]), 1'b0, 7'd0) >> 7)
          write_cycle = cycle;
        merging = dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b]) && dut.core.bg_op == BG_MERGE;
      end
      wait_quiet(100000);
      group_on = 1'b0;
      replies_at_once = 1'b0;
      check(parks_seen == 0, $sformatf("lookup during merge %0d parked", r));
      check(reply_cycle.size() == 1 && write_cycle >= 0 && reply_cycle[0] < write_cycle,
            $sformatf("lookup during merge %0d: %0d replies, at cycle %0d, first live write of the merge at %0d", r,
                      reply_cycle.size(), reply_cycle.size() > 0 ? reply_cycle[0] : -1, write_cycle));
      $display("lookup during merge %0d: answered %0d cycles before the merge's first live write", r,
               reply_cycle.size() > 0 ? write_cycle - reply_cycle[0] : 0);
    end
  endtask

  // Lookups of one page from both hosts, of its three entries and of fingerprints with no candidate, parked
  // behind the page's fill and then behind merges, after the lookups of two pages of one set. Last, lookups read
  // the page while merges read it.
  task automatic lookups_handed_on(input int b, input int rounds);
    int fingers [10] = '{4, 5, 9, 6, 4, 10, 11, 5, 6, 4};
    plan_size = 10;
    for (int i = 0; i < plan_size; i++) begin
      plan_host[i]   = i % 2;
      plan_kind[i]   = SREQ_LOOKUP;
      plan_finger[i] = fingers[i];
    end
    lookups_of_two_pages(NB_SHARED, NB_SHARED + 1);
    group_behind_fill(b, "lookups behind a fill");
    plan_size = 8;
    for (int r = 0; r < rounds; r++) group_behind_merge(b, r % 2 == 1, $sformatf("lookups behind merge %0d", r));
    lookups_during_merge(b, rounds);
  endtask

  // Lookups of two pages of one set whose tags agree in their low bits, issued while the fill of one of them is
  // held. The lookups of the cached page must be answered at once, and only those of the page being filled park.

  task automatic lookups_of_two_pages(input int b, input int other);
    int fingers [8] = '{4, 4, 5, 5, 6, 6, 4, 5};
    int hits_before;
    for (int f = 4; f < 7; f++) issue(1, SREQ_LOOKUP, other, f);
    wait_quiet(100000);
    check(slot_of[b] < 0 && slot_of[other] >= 0, "pages of one set: the first is cached or the second is not");
    hits_before = cover_hit;
    hold_fills = 1'b1;
    start_group(b);
    for (int i = 0; i < 8; i++) issue(i % 2, SREQ_LOOKUP, i % 2 == 0 ? b : other, fingers[i]);
    repeat (3000) @(negedge clk);
    check(parks_seen == 4, $sformatf("%0d of the 4 lookups of the page being filled parked", parks_seen));
    check(cover_hit == hits_before + 4,
          $sformatf("%0d of the 4 lookups of the cached page answered while the other page's fill was held",
                    cover_hit - hits_before));
    hold_fills = 1'b0;
    wait_quiet(100000);
    group_on = 1'b0;
    replies_at_once = 1'b0;
    check(slot_of[b] >= 0 && slot_of[b] / 2 == slot_of[other] / 2, "pages of one set not cached in one set");
    check(cover_hit == hits_before + 8, "lookups of two pages of one set did not all hit");
    $display("lookups of two pages of one set: %0d parked behind the fill", parks_seen);
  endtask

  // Lookups and a +1 issued while a merge removes an entry of their page. The lookups at the head of the page's
  // waiters share the snapshot chained to the removal and are answered before its last slot write, and the +1
  // and the lookups behind it wait for the chain to end.
  // The page may be snapshotted again once the +1 has been applied, so the chain's end is its 128th slot word.
  longint chain_end;
  int     chain_words;
  always @(posedge clk)
    if (!rst && watch_on && mem_cmd_valid && mem_cmd_ready && mem_cmd_write && mem_cmd_addr[21:7] == watch_base[21:7])
    begin
      if (chain_words < 128) chain_end = cycle;
      chain_words += mem_cmd_len;
    end

  task automatic lookups_on_removal(input int b, input int rounds);
    int fingers [5] = '{2, 4, 4, 2, 4};
    int n, shared;
    bit merging;
    for (int f = 2; f < 5; f++) issue(0, SREQ_REFERENCE, b, f);
    wait_quiet(100000);
    plan_size = 5;
    for (int i = 0; i < plan_size; i++) begin
      plan_host[i]   = i % 2;
      plan_kind[i]   = i == 2 ? SREQ_REFERENCE : SREQ_LOOKUP;
      plan_finger[i] = fingers[i];
    end
    for (int r = 0; r < rounds; r++) begin
      wait_durable(400000);
      repeat (2000) @(negedge clk);
      hold_acks = 1'b1;
      issue(1, SREQ_DECREMENT, b, 3);
      wait_quiet(100000);
      wait_image(b);
      repeat (2000) @(negedge clk);
      hold_acks = 1'b0;
      n = 0;
      while (!(dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b]) && dut.core.bg_op == BG_MERGE &&
               dut.core.bg_removed) && n < 100000) begin
        @(negedge clk);
        n++;
      end
      check(n < 100000, "no merge removing an entry");
      chain_words = 0;
      start_watch(b);
      issue_plan(b);
      merging = 1'b1;
      while (parks_seen < plan_size && merging) begin
        @(negedge clk);
        merging = dut.core.bg_claim_valid && dut.core.bg_claim_slot == 14'(slot_of[b]) && dut.core.bg_op == BG_MERGE;
      end
      check(merging, $sformatf("removal merge %0d ended when %0d of %0d requests had parked", r, parks_seen,
                               plan_size));
      wait_quiet(100000);
      n = 0;
      while (chain_words < 128 && n < 100000) begin
        @(negedge clk);
        n++;
      end
      watch_on = 1'b0;
      check(chain_words >= 128, $sformatf("removal snapshot wrote %0d slot words", chain_words));
      check(!model_page[b][2][1], "entry 1 was not removed");
      shared = 0;
      for (int i = 0; i < reply_cycle.size(); i++) if (reply_cycle[i] < chain_end) shared++;
      $display("removal merge %0d: %0d of %0d replies before the last slot write", r, shared, reply_cycle.size());
      check(shared == 2, $sformatf("removal merge %0d: %0d replies before the chained snapshot's last slot write, %s",
                                   r, shared, "expected the two lookups ahead of the +1"));
      judge_group($sformatf("lookups and a +1 on removal merge %0d", r), 1'b1);
      issue(0, SREQ_REFERENCE, b, 3);
      wait_quiet(100000);
    end
  endtask

  // Changes among lookups of one page: an insert followed by lookups of it, a -1 and a +1 on an entry that lookups
  // before them read.
  task automatic changes_among_lookups(input int b, input int rounds);
    int fingers [10] = '{4, 5, 7, 7, 7, 6, 6, 6, 4, 6};
    plan_size = 10;
    for (int i = 0; i < plan_size; i++) begin
      plan_host[i]   = i % 2;
      plan_kind[i]   = SREQ_LOOKUP;
      plan_finger[i] = fingers[i];
    end
    plan_kind[2] = SREQ_REFERENCE;
    plan_kind[6] = SREQ_DECREMENT;
    plan_kind[9] = SREQ_REFERENCE;
    group_behind_fill(b, "changes among lookups behind a fill");
    check(find_entry(b, fps[b][7]) == 3, "insert among lookups did not take entry 3");
    // each round inserts the next fingerprint, and the lookup behind them reads the one inserted before
    for (int r = 0; r < rounds; r++) begin
      plan_finger[2] = 8 + r;
      plan_finger[3] = 8 + r;
      plan_finger[4] = 7 + r;
      group_behind_merge(b, r % 2 == 0, $sformatf("changes among lookups behind merge %0d", r));
      check(find_entry(b, fps[b][8 + r]) == 4 + r, $sformatf("insert among lookups behind merge %0d", r));
    end
    lookups_on_removal(15, 2);
  endtask

  // Two -1 back to back on one entry, after a +1, until the second finds the count at zero. The random phases
  // reach an underflow only with some timings, since an entry at zero is soon removed.
  task automatic decrements_below_zero(input int b, input int f);
    int underflows_before;
    underflows_before = cover_underflow;
    for (int i = 0; i < 64 && cover_underflow == underflows_before; i++) begin
      issue(0, SREQ_REFERENCE, b, f);
      wait_quiet(100000);
      issue(0, SREQ_DECREMENT, b, f);
      issue(1, SREQ_DECREMENT, b, f);
      wait_quiet(100000);
    end
  endtask

  // Three +1 of one page parked behind its fill, whose replies are held at the port. The reply register takes the
  // first, which hands the page on, and the second holds the page in its reply while a snapshot of the page waits
  // to claim it and the look-ahead holds a hit of another page. The third is then woken instead of handed the page,
  // since the look-ahead's request goes first, and the wake-up comes in the cycle in which the snapshot's claim
  // test clears. The woken +1 must still get the page before the snapshot.
  localparam logic [3:0] AHEAD_READY = 4'd7;   // look-ahead state holding a page with its header words read
  bit          wakeup_watch;
  logic [13:0] wakeup_slot;
  int          wakeup_bucket;
  int          wakeup_replies;                  // replies to the page's requests leaving the shard's core
  int          cover_wakeup_at_claim;

  always @(posedge clk) begin
    if (!rst && wakeup_watch && dut.core.claim_armed && dut.core.claim_clear_q && dut.core.replay_room_q &&
        dut.core.wait_replay_valid && dut.core.bg_want_slot == wakeup_slot)
      cover_wakeup_at_claim++;
    if (!rst && dut.core.rsp_valid && dut.core.rsp_ready &&
        record_bucket[dut.core.rsp_host][dut.core.rsp_token[11:0]] == wakeup_bucket)
      wakeup_replies++;
  end

  task automatic wakeup_at_claim(input int b, input int other, input int f);
    int n, claims, met_before;
    bit on, was_on;
    wait_durable(400000);
    issue(1, SREQ_LOOKUP, other, 4);
    wait_quiet(100000);
    check(slot_of[b] < 0 && slot_of[other] >= 0, $sformatf("wake-up at a claim, b%0d: page cached or other page not", b));

    // parked behind the fill
    wakeup_bucket  = b;
    wakeup_replies = 0;
    hold_fills = 1'b1;
    for (int i = 0; i < 3; i++) issue(i % 2, SREQ_REFERENCE, b, f + i);
    repeat (300) @(negedge clk);
    check(outstanding == 3, $sformatf("wake-up at a claim, b%0d: %0d requests left before the fill", b, outstanding));

    // a reply held with the page and a successor, and the snapshot of the page waiting for it
    hold_replies = 1'b1;
    hold_fills   = 1'b0;
    n = 0;
    while (!(dut.core.rsp_valid && !dut.core.rsp_ready && dut.core.wait_successor_valid && dut.core.claim_armed &&
             dut.core.bg_want_slot == dut.core.rsp_slot) && n < 100000) begin
      @(negedge clk);
      n++;
    end
    check(n < 100000, $sformatf("wake-up at a claim, b%0d: no snapshot waited for a held reply", b));
    wakeup_slot  = dut.core.rsp_slot;
    wakeup_watch = 1'b1;
    met_before   = cover_wakeup_at_claim;

    // a hit of another page taken by the look-ahead
    fork
      issue(0, SREQ_LOOKUP, other, 5);
    join_none
    n = 0;
    while (dut.core.ahead_state != AHEAD_READY && n < 10000) begin
      @(negedge clk);
      n++;
    end
    check(n < 10000, $sformatf("wake-up at a claim, b%0d: look-ahead did not hold the other page", b));

    // No claim of the page until the core has answered all three. Their replies may wait at the port afterwards.
    hold_replies = 1'b0;
    claims = 0;
    was_on = 1'b1;
    n = 0;
    while (wakeup_replies < 3 && n < 100000) begin
      @(negedge clk);
      n++;
      on = dut.core.bg_claim_valid && dut.core.bg_claim_slot == wakeup_slot;
      if (on && !was_on) claims++;
      was_on = on;
    end
    check(claims == 0, $sformatf("wake-up at a claim, b%0d: background claimed the page %0d times ahead of the woken +1",
                                 b, claims));
    wait_quiet(100000);
    wakeup_watch  = 1'b0;
    wakeup_bucket = -1;
    cover_check(cover_wakeup_at_claim > met_before, $sformatf("wake-up at a claim, b%0d: no wake-up met the claim test", b));
    wait_durable(400000);
  endtask

  // RE-SEND DURING A SNAPSHOT
  // A re-send asked for while a snapshot of another page runs. A snapshot that has not finished reading its live
  // page steps back: its bursts in flight finish, the copy's slot read follows at once, and the snapshot is taken
  // again behind the copy. A snapshot that has read its page finishes first, and the copy follows it.
  // While a round is measured the channel model takes every command and read word at once, so a 16-word read holds
  // it for at most 43 cycles (the command, up to 26 cycles of latency and 16 words). The copy must then reach the
  // flush port within the snapshot's two bursts in flight and the eight of the slot read, plus 48 cycles for the
  // search of 16 in-flight entries, the choice, the command and confirmation paths and the start of the stream.
  localparam int CLOCK_NS      = 10;
  localparam int BURST_CYCLES  = 43;
  localparam int RESEND_STEPS  = 48;
  localparam int COPY_BOUND    = 10 * BURST_CYCLES + RESEND_STEPS;
  localparam int IDLE_BOUND    = 8 * BURST_CYCLES + RESEND_STEPS;
  localparam int RESEND_COPY   = 13;      // page whose flush is sent again
  localparam int RESEND_OTHER  = 14;      // a second flush in flight
  localparam int RESEND_SNAP   = 12;      // page snapshotted meanwhile
  localparam int AT_IDLE       = 0;       // request positions: no snapshot running
  localparam int AFTER_READ    = 8;       // eight cycles after the snapshot's last read word
  localparam int AT_SLOT_WRITE = 9;       // at the snapshot's first slot write

  bit          resend_watch;
  logic [21:0] snap_live, snap_slot;
  logic [15:0] snap_read_ids;
  int          snap_reads, snap_page_reads, snap_reads_done, snap_slot_writes, reads_done_at_request;
  int          copies_seen, snap_images_seen;
  longint      resend_taken, copy_first, copy_last, image_first;

  always @(posedge clk) begin
    if (!rst && resend_watch) begin
      if (mem_cmd_valid && mem_cmd_ready && !mem_cmd_write && mem_cmd_len == 6'd16 &&
          mem_cmd_addr[21:7] == snap_live[21:7]) begin
        snap_reads++;
        if (mem_cmd_addr[6:0] == 7'd0) snap_page_reads++;
        snap_read_ids[mem_cmd_id] = 1'b1;
      end
      if (mem_rdata_valid && mem_rdata_last && snap_read_ids[mem_rdata_id]) begin
        snap_read_ids[mem_rdata_id] = 1'b0;
        snap_reads_done++;
      end
      if (mem_cmd_valid && mem_cmd_ready && mem_cmd_write && mem_cmd_addr[21:7] == snap_slot[21:7])
        snap_slot_writes++;
      if (resend_valid && resend_ready) begin
        resend_taken          = cycle;
        reads_done_at_request = snap_reads_done;
      end
      if (flush_valid && flush_first && flush_resend && flush_bucket == bucket[RESEND_COPY] && copy_first < 0)
        copy_first = cycle;
      if (flush_valid && flush_ready && flush_last && flush_resend && flush_bucket == bucket[RESEND_COPY]) begin
        copy_last = cycle;
        copies_seen++;
      end
      if (flush_valid && flush_first && !flush_resend && flush_bucket == bucket[RESEND_SNAP] && image_first < 0)
        image_first = cycle;
      if (flush_valid && flush_ready && flush_last && !flush_resend && flush_bucket == bucket[RESEND_SNAP])
        snap_images_seen++;
    end
  end

  // nanoseconds from the re-send request taken at cycle from
  function automatic longint ns_after(input longint at, input longint from);
    return at < 0 ? -1 : (at - from) * CLOCK_NS;
  endfunction

  function automatic longint since_request(input longint at);
    return ns_after(at, resend_taken);
  endfunction

  // the re-send of the copy's flush
  task automatic ask_copy_resend();
    resend_valid <= 1'b1;
    resend_slot  <= 14'(slot_of[RESEND_COPY]);
    `HANDSHAKE(resend_ready)
    resend_valid <= 1'b0;
  endtask

  // The flush sent again is merged once, and the live page holds its count.
  task automatic check_copy_merged(input string where, input logic [31:0] copy_version);
    int k;
    k = find_entry(RESEND_COPY, fps[RESEND_COPY][2]);
    check(!image_outstanding[RESEND_COPY] && acked_version[RESEND_COPY] == copy_version,
          $sformatf("%s: flush sent again not merged (version %0d, merged %0d)", where, copy_version,
                    acked_version[RESEND_COPY]));
    check(k >= 0 && live_word(RESEND_COPY, 8 + 12 * k + 10) == model_page[RESEND_COPY][8 + 12 * k + 10],
          $sformatf("%s: live count of the page sent again %0d, expected %0d", where,
                    live_word(RESEND_COPY, 8 + 12 * k + 10), model_page[RESEND_COPY][8 + 12 * k + 10]));
  endtask

  // One round: two flushes in flight with their acknowledgements held, a change of a third page whose snapshot
  // starts at once, and the re-send of the first flush at the given position of that snapshot.
  task automatic resend_round(input int position, input int f);
    int n, k, ready_before, read_before;
    logic [31:0] copy_version, snap_version;
    string where;
    if (position == AT_IDLE)                 where = "re-send with the background idle";
    else if (position < AFTER_READ)          where = $sformatf("re-send at read burst %0d of a snapshot", position);
    else if (position == AFTER_READ)         where = "re-send after a snapshot's page read";
    else                                     where = "re-send at a snapshot's first slot write";
    wait_durable(400000);
    repeat (2000) @(negedge clk);
    hold_acks = 1'b1;
    issue(0, SREQ_REFERENCE, RESEND_COPY, 2);
    issue(1, SREQ_REFERENCE, RESEND_OTHER, 4);
    wait_quiet(100000);
    wait_image(RESEND_COPY);
    wait_image(RESEND_OTHER);
    repeat (200) @(negedge clk);
    copy_version = flush_version_of[RESEND_COPY];
    snap_version = flush_version_of[RESEND_SNAP];

    // watch from the change of the snapshotted page on
    snap_live        = page_address(14'(slot_of[RESEND_SNAP]), 1'b0, 7'd0);
    snap_slot        = page_address(14'(slot_of[RESEND_SNAP]), 1'b1, 7'd0);
    snap_read_ids    = '0;
    snap_reads       = 0;
    snap_page_reads  = 0;
    snap_reads_done  = 0;
    snap_slot_writes = 0;
    copies_seen      = 0;
    snap_images_seen = 0;
    copy_first       = -1;
    copy_last        = -1;
    image_first      = -1;
    ready_before = memory.ready_percent;
    read_before  = memory.read_percent;
    memory.ready_percent = 100;
    memory.read_percent  = 100;
    resend_watch = 1'b1;
    if (position != AT_IDLE) issue(position % 2, SREQ_REFERENCE, RESEND_SNAP, f);

    n = 0;
    while (!(position == AT_IDLE || (position < AFTER_READ && snap_reads >= position) ||
             (position == AFTER_READ && snap_reads_done == 8) || (position == AT_SLOT_WRITE && snap_slot_writes > 0)) &&
           n < 100000) begin
      @(negedge clk);
      n++;
    end
    check(n < 100000, $sformatf("%s: the snapshot never got there", where));
    if (position == AFTER_READ) repeat (8) @(negedge clk);
    ask_copy_resend();

    n = 0;
    while ((copies_seen == 0 || (position != AT_IDLE && snap_images_seen == 0)) && n < 20000) begin
      @(negedge clk);
      n++;
    end
    memory.ready_percent = ready_before;
    memory.read_percent  = read_before;
    wait_quiet(100000);
    repeat (2000) @(negedge clk);
    resend_watch = 1'b0;
    $display("%s: copy at %0d ns, its last word at %0d ns, snapshot image at %0d ns, bound %0d ns, page read %0d times",
             where, since_request(copy_first), since_request(copy_last), since_request(image_first),
             (position == AT_IDLE ? IDLE_BOUND : COPY_BOUND) * CLOCK_NS, snap_page_reads);
    check(copies_seen == 1, $sformatf("%s: %0d copies sent", where, copies_seen));

    // where the request met the snapshot
    if (position != AT_IDLE && position < AFTER_READ)
      cover_check(reads_done_at_request < 8, $sformatf("%s: page read over at the request", where));
    if (position >= AFTER_READ)
      cover_check(reads_done_at_request == 8, $sformatf("%s: page read not over at the request", where));

    // order and time of the copy
    if (position == AT_IDLE) begin
      check(copy_first >= 0 && copy_first - resend_taken <= IDLE_BOUND,
            $sformatf("%s: copy on the flush port %0d ns after the request, bound %0d ns", where,
                      since_request(copy_first), IDLE_BOUND * CLOCK_NS));
    end else if (position < AFTER_READ) begin
      check(copy_first >= 0 && (image_first < 0 || copy_first < image_first),
            $sformatf("copy behind a snapshot in its page read: %s, copy at %0d ns, snapshot image at %0d ns", where,
                      since_request(copy_first), since_request(image_first)));
      check(copy_first >= 0 && copy_first - resend_taken <= COPY_BOUND,
            $sformatf("copy behind a snapshot in its page read: %s, copy at %0d ns, bound %0d ns", where,
                      since_request(copy_first), COPY_BOUND * CLOCK_NS));
      check(snap_page_reads == 2,
            $sformatf("copy behind a snapshot in its page read: %s, page read %0d times, not stepped back and taken again",
                      where, snap_page_reads));
    end else begin
      check(image_first >= 0 && copy_first > image_first,
            $sformatf("%s: copy at %0d ns ahead of the snapshot image at %0d ns", where, since_request(copy_first),
                      since_request(image_first)));
      check(snap_page_reads == 1, $sformatf("%s: page read %0d times", where, snap_page_reads));
    end

    // the snapshot's one image carries every change, one version up
    if (position != AT_IDLE) begin
      k = find_entry(RESEND_SNAP, fps[RESEND_SNAP][f]);
      check(snap_images_seen == 1, $sformatf("%s: %0d snapshot images sent", where, snap_images_seen));
      check(last_image_change[RESEND_SNAP] == change_count[RESEND_SNAP],
            $sformatf("%s: snapshot image holds changes up to %0d of %0d", where, last_image_change[RESEND_SNAP],
                      change_count[RESEND_SNAP]));
      check(last_image[RESEND_SNAP][1] == snap_version + 1,
            $sformatf("%s: snapshot image version %0d after %0d", where, last_image[RESEND_SNAP][1], snap_version));
      check(k >= 0 && last_image[RESEND_SNAP][8 + 12 * k + 10] == model_page[RESEND_SNAP][8 + 12 * k + 10],
            $sformatf("%s: snapshot image count %0d, expected %0d", where, last_image[RESEND_SNAP][8 + 12 * k + 10],
                      model_page[RESEND_SNAP][8 + 12 * k + 10]));
    end

    // Both acknowledgements merge, and the copy's own comes back stale. The live pages then hold the counts.
    hold_acks = 1'b0;
    wait_durable(400000);
    repeat (3000) @(negedge clk);
    check_copy_merged(where, copy_version);
    if (position != AT_IDLE) begin
      check(!image_outstanding[RESEND_SNAP] && acked_version[RESEND_SNAP] == snap_version + 1,
            $sformatf("%s: snapshot flush not merged (version %0d, merged %0d)", where, snap_version + 1,
                      acked_version[RESEND_SNAP]));
      check(live_word(RESEND_SNAP, 1) == snap_version + 1 &&
            live_word(RESEND_SNAP, 8 + 12 * k + 10) == model_page[RESEND_SNAP][8 + 12 * k + 10],
            $sformatf("%s: live page after the merge has version %0d count %0d, expected %0d and %0d", where,
                      live_word(RESEND_SNAP, 1), live_word(RESEND_SNAP, 8 + 12 * k + 10), snap_version + 1,
                      model_page[RESEND_SNAP][8 + 12 * k + 10]));
    end
    issue(0, SREQ_LOOKUP, RESEND_COPY, 2);
    if (position != AT_IDLE) issue(1, SREQ_LOOKUP, RESEND_SNAP, f);
    wait_quiet(100000);
  endtask

  // Positions in the snapshot's page read, where it steps back, or after it, where it finishes first.
  task automatic resend_during_snapshot(input bit in_read);
    int resend_percent_before;
    int positions_in_read [3] = '{1, 3, 6};
    resend_percent_before = resend_percent;
    resend_percent = 0;
    while (pending_resend.size() != 0) @(negedge clk);
    issue(0, SREQ_LOOKUP, RESEND_SNAP, 4);
    issue(1, SREQ_LOOKUP, RESEND_COPY, 4);
    issue(0, SREQ_LOOKUP, RESEND_OTHER, 4);
    wait_quiet(100000);
    resend_round(AT_IDLE, 0);
    if (in_read) for (int r = 0; r < 3; r++) resend_round(positions_in_read[r], 2 + r);
    else begin
      resend_round(AFTER_READ, 2);
      resend_round(AT_SLOT_WRITE, 3);
      resend_round(AFTER_READ, 2);
      resend_round(AT_SLOT_WRITE, 3);
    end
    wait_durable(400000);
    resend_percent = resend_percent_before;
  endtask

  // RE-SEND DURING A MERGE
  // A re-send asked for while the merge of another page's acknowledged flush runs. A merge still reading its words
  // steps back like a snapshot and is taken again behind the copy, so the copy must reach the flush port before any
  // write of the merged page and within COPY_BOUND, because the merge has at most two reads in flight and none is
  // longer than a 16-word burst. A merge that has begun its writes finishes first, chained snapshot included, and
  // the copy follows it. The flush sent again keeps its acknowledgement held until the copy is out.
  localparam int MERGE_PAGE     = 12;     // page whose flush is merged
  localparam int MERGE_REMOVED  = 7;      // fingerprint taken to zero by the removal merges
  localparam int PLAIN_MERGE    = 0;      // merge kinds
  localparam int REMOVAL_MERGE  = 1;      // a count reaches zero and the whole page is read
  localparam int CHAINED_MERGE  = 2;      // merge of the removal's chained snapshot, which sends the FREED
  localparam int AT_HEADER_READ = 0;      // request positions in the merge
  localparam int AT_LOOKUPS     = 1;      // header words back, delta lookups running
  localparam int AT_COUNT_READ  = 2;
  localparam int AT_PAGE_READ   = 3;      // second burst of the whole-page read
  localparam int AT_LIVE_WRITE  = 4;
  localparam logic [1:0] RECORD_TO_SEND = 2'd3;   // state of a removal record whose FREED is due

  bit          merge_watch;
  logic [13:0] merge_slot;
  logic [31:0] merge_version;             // version of the flush whose merge is met
  logic [15:0] merge_header_ids;
  bit          merge_on, merge_claimed, merge_requested;
  int          merge_claims, header_reads, headers_done, count_reads, page_reads, live_writes;
  int          writes_at_request, writes_before_copy, merge_copies, records_at_request;
  bit          merge_at_request;
  longint      merge_request_at, merge_copy_first, merge_released, merge_write_after;

  always @(posedge clk) begin
    if (!rst && merge_watch) begin
      merge_on = dut.core.bg_claim_valid && dut.core.bg_claim_slot == merge_slot && dut.core.bg_op == BG_MERGE &&
                 dut.core.bg_version == merge_version;
      if (merge_on && !merge_claimed) merge_claims++;
      merge_claimed = merge_on;

      // commands of the live page
      if (mem_cmd_valid && mem_cmd_ready && mem_cmd_addr[21:7] == page_address(merge_slot, 1'b0, 7'd0) >> 7) begin
        if (mem_cmd_write && merge_on) live_writes++;
        if (mem_cmd_write && merge_requested && merge_write_after < 0) merge_write_after = cycle;
        if (mem_cmd_write && merge_requested && merge_copy_first < 0) writes_before_copy++;
        if (!mem_cmd_write && merge_on && mem_cmd_len == 6'd8) begin
          header_reads++;
          merge_header_ids[mem_cmd_id] = 1'b1;
        end
        if (!mem_cmd_write && merge_on && mem_cmd_len == 6'd1)  count_reads++;
        if (!mem_cmd_write && merge_on && mem_cmd_len == 6'd16) page_reads++;
      end
      if (mem_rdata_valid && mem_rdata_last && merge_header_ids[mem_rdata_id]) begin
        merge_header_ids[mem_rdata_id] = 1'b0;
        headers_done++;
      end

      if (resend_valid && resend_ready) begin
        merge_requested   = 1'b1;
        merge_request_at  = cycle;
        merge_at_request  = merge_on;
        writes_at_request = live_writes;
        records_at_request = 0;
        for (int r = 0; r < 8; r++)
          if (dut.core.record_state[r] == RECORD_TO_SEND && dut.core.record_infl[r] == dut.core.bg_infl)
            records_at_request++;
      end
      if (merge_requested && merge_released < 0 &&
          !(dut.core.bg_claim_valid && dut.core.bg_claim_slot == merge_slot))
        merge_released = cycle;
      if (flush_valid && flush_first && flush_resend && flush_bucket == bucket[RESEND_COPY] && merge_copy_first < 0)
        merge_copy_first = cycle;
      if (flush_valid && flush_ready && flush_last && flush_resend && flush_bucket == bucket[RESEND_COPY])
        merge_copies++;
    end
  end

  function automatic longint after_request(input longint at);
    return ns_after(at, merge_request_at);
  endfunction

  // One round: the flush of the copy's page in flight with its acknowledgement held, changes of the merged page
  // flushed and acknowledged, and the re-send at the given position of the merge.
  task automatic merge_round(input int kind, input int position);
    int n, k, freed_before, ready_before, read_before, last_changed, differing;
    logic [31:0] copy_version, live;
    bit reached;
    string kind_name, position_name, where;
    case (kind)
      PLAIN_MERGE:   kind_name = "a merge of counts";
      REMOVAL_MERGE: kind_name = "a removal merge";
      default:       kind_name = "the merge of a chained snapshot";
    endcase
    case (position)
      AT_HEADER_READ: position_name = "the header read";
      AT_LOOKUPS:     position_name = "the delta lookups";
      AT_COUNT_READ:  position_name = "the first count read";
      AT_PAGE_READ:   position_name = "the second page burst";
      default:        position_name = "the first live write";
    endcase
    where = $sformatf("re-send at %s of %s", position_name, kind_name);

    // the fingerprint to remove is in the page at count 1
    if (kind != PLAIN_MERGE && find_entry(MERGE_PAGE, fps[MERGE_PAGE][MERGE_REMOVED]) < 0) begin
      issue(0, SREQ_REFERENCE, MERGE_PAGE, MERGE_REMOVED);
      wait_quiet(100000);
    end
    wait_durable(400000);
    repeat (3000) @(negedge clk);
    k = find_entry(MERGE_PAGE, fps[MERGE_PAGE][MERGE_REMOVED]);
    if (kind != PLAIN_MERGE)
      check(k >= 0 && model_page[MERGE_PAGE][8 + 12 * k + 10] == 1,
            $sformatf("%s: no entry at count 1 to remove", where));

    // both flushes out, the merged page's led by the -1 to zero in a removal round
    freed_before = cover_freed;
    hold_acks    = 1'b1;
    held_bucket  = RESEND_COPY;
    if (kind != PLAIN_MERGE) issue(0, SREQ_DECREMENT, MERGE_PAGE, MERGE_REMOVED);
    last_changed = kind == PLAIN_MERGE ? 6 : 4;
    for (int f = 2; f <= last_changed; f++) issue(f % 2, SREQ_REFERENCE, MERGE_PAGE, f);
    issue(1, SREQ_REFERENCE, RESEND_COPY, 2);
    wait_quiet(100000);
    wait_image(RESEND_COPY);
    wait_image(MERGE_PAGE);
    repeat (200) @(negedge clk);
    copy_version  = flush_version_of[RESEND_COPY];
    merge_version = flush_version_of[MERGE_PAGE] + (kind == CHAINED_MERGE ? 1 : 0);

    // watch from the merged page's acknowledgement on
    merge_slot         = 14'(slot_of[MERGE_PAGE]);
    merge_header_ids   = '0;
    merge_claimed      = 1'b0;
    merge_requested    = 1'b0;
    merge_at_request   = 1'b0;
    merge_claims       = 0;
    header_reads       = 0;
    headers_done       = 0;
    count_reads        = 0;
    page_reads         = 0;
    live_writes        = 0;
    writes_at_request  = 0;
    writes_before_copy = 0;
    records_at_request = 0;
    merge_copies       = 0;
    merge_request_at   = -1;
    merge_copy_first   = -1;
    merge_released     = -1;
    merge_write_after  = -1;
    ready_before = memory.ready_percent;
    read_before  = memory.read_percent;
    memory.ready_percent = 100;
    memory.read_percent  = 100;
    merge_watch = 1'b1;
    hold_acks   = 1'b0;

    n = 0;
    reached = 1'b0;
    while (!reached && n < 100000) begin
      @(negedge clk);
      n++;
      case (position)
        AT_HEADER_READ: reached = header_reads > 0;
        AT_LOOKUPS:     reached = headers_done > 0;
        AT_COUNT_READ:  reached = count_reads > 0;
        AT_PAGE_READ:   reached = page_reads > 1;
        default:        reached = live_writes > 0;
      endcase
    end
    check(reached, $sformatf("%s: the merge never got there", where));
    ask_copy_resend();

    n = 0;
    while (merge_copies == 0 && n < 20000) begin
      @(negedge clk);
      n++;
    end
    memory.ready_percent = ready_before;
    memory.read_percent  = read_before;
    held_bucket = -1;
    wait_durable(400000);
    repeat (3000) @(negedge clk);
    merge_watch = 1'b0;
    $display("%s: copy at %0d ns, page released at %0d ns, first live write at %0d ns, %0d claims, bound %0d ns",
             where, after_request(merge_copy_first), after_request(merge_released), after_request(merge_write_after),
             merge_claims, COPY_BOUND * CLOCK_NS);
    check(merge_copies == 1, $sformatf("%s: %0d copies sent", where, merge_copies));

    // order and time of the copy
    if (position != AT_LIVE_WRITE) begin
      cover_check(merge_at_request && writes_at_request == 0, $sformatf("%s: merge not reading at the request", where));
      check(merge_copy_first >= 0 && writes_before_copy == 0,
            $sformatf("copy behind a merge in its reads: %s, copy at %0d ns after %0d live writes of the merged page",
                      where, after_request(merge_copy_first), writes_before_copy));
      check(merge_copy_first >= 0 && merge_copy_first - merge_request_at <= COPY_BOUND,
            $sformatf("copy behind a merge in its reads: %s, copy at %0d ns, bound %0d ns", where,
                      after_request(merge_copy_first), COPY_BOUND * CLOCK_NS));
      check(merge_claims == 2,
            $sformatf("copy behind a merge in its reads: %s, merge claimed its page %0d times, %s", where,
                      merge_claims, "not stepped back and taken again"));
    end else begin
      cover_check(merge_at_request && writes_at_request > 0, $sformatf("%s: merge not writing at the request", where));
      check(merge_released >= 0 && merge_copy_first > merge_released,
            $sformatf("%s: copy at %0d ns ahead of the merge's end at %0d ns", where, after_request(merge_copy_first),
                      after_request(merge_released)));
      check(merge_claims == 1, $sformatf("%s: merge claimed its page %0d times", where, merge_claims));
    end
    if (kind == CHAINED_MERGE)
      cover_check(records_at_request > 0, $sformatf("%s: no FREED marked for sending at the request", where));

    // Every flush is merged. The live page then holds the model's map, tags and counts.
    check(!image_outstanding[MERGE_PAGE] && acked_version[MERGE_PAGE] == flush_version_of[MERGE_PAGE],
          $sformatf("%s: merged page's flush %0d not merged", where, flush_version_of[MERGE_PAGE]));
    check(live_word(MERGE_PAGE, 1) == acked_version[MERGE_PAGE],
          $sformatf("%s: live page version %0d, merged %0d", where, live_word(MERGE_PAGE, 1),
                    acked_version[MERGE_PAGE]));
    differing = 0;
    live = live_word(MERGE_PAGE, 2);
    if (live[9:0] != model_page[MERGE_PAGE][2][9:0]) differing++;
    for (int w = 3; w < 8; w++) if (live_word(MERGE_PAGE, w) != model_page[MERGE_PAGE][w]) differing++;
    for (int e = 0; e < 10; e++)
      if (model_page[MERGE_PAGE][2][e] &&
          live_word(MERGE_PAGE, 8 + 12 * e + 10) != model_page[MERGE_PAGE][8 + 12 * e + 10]) begin
        $display("  %s: entry %0d count %0d, expected %0d", where, e, live_word(MERGE_PAGE, 8 + 12 * e + 10),
                 model_page[MERGE_PAGE][8 + 12 * e + 10]);
        differing++;
      end
    check(differing == 0, $sformatf("%s: live page differs from the model in %0d header or count words", where,
                                    differing));
    if (kind != PLAIN_MERGE) begin
      check(find_entry(MERGE_PAGE, fps[MERGE_PAGE][MERGE_REMOVED]) < 0,
            $sformatf("%s: entry at zero not removed", where));
      check(cover_freed == freed_before + 1, $sformatf("%s: %0d FREED notices, expected 1", where,
                                                       cover_freed - freed_before));
    end else begin
      check(cover_freed == freed_before, $sformatf("%s: %0d FREED notices, expected none", where,
                                                   cover_freed - freed_before));
    end

    check_copy_merged(where, copy_version);
    for (int f = 2; f <= MERGE_REMOVED; f++) issue(f % 2, SREQ_LOOKUP, MERGE_PAGE, f);
    issue(0, SREQ_LOOKUP, RESEND_COPY, 2);
    wait_quiet(100000);
  endtask

  // Positions in the merge's reads, where it steps back, or at its first write, where it finishes first.
  task automatic resend_during_merge(input bit in_reads);
    int resend_percent_before;
    resend_percent_before = resend_percent;
    resend_percent = 0;
    while (pending_resend.size() != 0) @(negedge clk);

    // five entries of the merged page, so that a merge of counts reads five count words
    for (int f = 2; f < 7; f++) issue(f % 2, SREQ_REFERENCE, MERGE_PAGE, f);
    issue(1, SREQ_REFERENCE, RESEND_COPY, 2);
    wait_quiet(100000);
    if (in_reads) begin
      merge_round(PLAIN_MERGE, AT_HEADER_READ);
      merge_round(PLAIN_MERGE, AT_LOOKUPS);
      merge_round(PLAIN_MERGE, AT_COUNT_READ);
      merge_round(REMOVAL_MERGE, AT_LOOKUPS);
      merge_round(REMOVAL_MERGE, AT_PAGE_READ);
      merge_round(CHAINED_MERGE, AT_HEADER_READ);
      merge_round(CHAINED_MERGE, AT_LOOKUPS);
    end else begin
      merge_round(PLAIN_MERGE, AT_LIVE_WRITE);
      merge_round(REMOVAL_MERGE, AT_LIVE_WRITE);
      merge_round(CHAINED_MERGE, AT_LIVE_WRITE);
    end
    wait_durable(400000);
    resend_percent = resend_percent_before;
  endtask

  // MAIN
  int requests, drop_rate, seed, delta_wait_test, memory_error_test, memory_latency, review_test, late_percent;
  int parked_test, reinsert_test, removal_test, handon_test, wakeup_test, fill_check_test, snapshot_resend_test;
  int merge_resend_test;
  logic [31:0] spare_rng;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("requests=%d", requests)) requests = 3000;
    if (!$value$plusargs("drops=%d", drop_rate)) drop_rate = 0;
    if (!$value$plusargs("ackdelay=%d", ack_delay_max)) ack_delay_max = 1500;
    if (!$value$plusargs("deltawait=%d", delta_wait_test)) delta_wait_test = 0;
    if (!$value$plusargs("ecc=%d", memory_error_test)) memory_error_test = 0;
    if (!$value$plusargs("review=%d", review_test)) review_test = 0;
    if (!$value$plusargs("late=%d", late_percent)) late_percent = 0;
    if (!$value$plusargs("parked=%d", parked_test)) parked_test = 0;
    if (!$value$plusargs("reinsert=%d", reinsert_test)) reinsert_test = 0;
    if (!$value$plusargs("ackcopy=%d", ack_copy_test)) ack_copy_test = 0;
    if (!$value$plusargs("removal=%d", removal_test)) removal_test = 0;
    if (!$value$plusargs("handon=%d", handon_test)) handon_test = 0;
    if (!$value$plusargs("wakeup=%d", wakeup_test)) wakeup_test = 0;
    if (!$value$plusargs("fillcheck=%d", fill_check_test)) fill_check_test = 0;
    if (!$value$plusargs("snapresend=%d", snapshot_resend_test)) snapshot_resend_test = 0;
    if (!$value$plusargs("mrgresend=%d", merge_resend_test)) merge_resend_test = 0;
    for (int b = 0; b < NB; b++) begin
      corrupt_word[b] = 3;
      corrupt_mask[b] = 32'h1;
    end
    hold_fills      = 1'b0;
    replies_at_once = 1'b0;
    hold_replies    = 1'b0;
    wakeup_watch    = 1'b0;
    wakeup_bucket   = -1;
    cover_wakeup_at_claim = 0;
    group_on        = 1'b0;
    watch_on = 1'b0;
    resend_watch = 1'b0;
    merge_watch  = 1'b0;
    if (!$value$plusargs("rbdskip=%d", rebuild_skip_test)) rebuild_skip_test = 0;
    cover_rebuild_skip = 0;
    cover_ack_copy = 0;
    cover_ack_version_write = 0;
    hold_acks = 1'b0;
    held_bucket = -1;
    cover_delta_wait = 0;
    resend_percent = 10;
    rng = 32'h9e37_79b9 ^ 32'(seed * 7919);
    memory.rng = 32'h2545_f491 ^ 32'(seed * 104729);
    memory.drop_per_million = drop_rate;
    memory.late_percent     = late_percent;
    if ($value$plusargs("memlatency=%d", memory_latency)) begin
      memory.max_latency   = memory_latency;
      memory.ready_percent = 100;
      memory.read_percent  = 100;
    end

    checks = 0;
    errors = 0;
    cycle = 0;
    outstanding = 0;
    expected_stamp = 0;
    replies = 0;
    any_change = 1'b0;
    next_token[0] = 16'h0100;
    next_token[1] = 16'h8000;
    for (int h = 0; h < 2; h++) for (int t = 0; t < 4096; t++) record_live[h][t] = 1'b0;

    // buckets: four sets of three buckets, then four buckets alone in their sets
    for (int b = 0; b < NB; b++) begin
      logic [12:0] set;
      logic [14:0] tag;
      logic [3:0]  high;
      // Buckets 16 to 24 have their first entry keyed into delta set 0: set = {t, 00000, t}.
      high = 4'(b - 15);
      set = b < 12 ? 13'h0100 + 13'(b / 3) : (b < NB_RANDOM ? 13'h0800 + 13'(37 * b) :
            (b < NB_DELTA ? {high, 5'd0, high} : (b < NB_REPLACE ? 13'h1500 + 13'(b) :
            (b < NB_SHARED ? 13'h1600 : 13'h1700))));
      tag = b < NB_SHARED ? 15'h0100 + 15'(13 * b) : 15'h0208 + 15'(8 * (b - NB_SHARED));
      bucket[b] = {tag, set, 2'(SHARD)};
      // The later buckets take their fingerprints from a generator of their own, so that the random sequence
      // of every phase stays as it was before they were added.
      spare_rng = 32'h6a09_e667 ^ 32'(b);
      for (int f = 0; f < NF; f++) begin
        logic [255:0] fp;
        for (int w = 0; w < 8; w++) begin
          if (b < NB_SHARED) fp[32 * w +: 32] = random32();
          else begin
            spare_rng = spare_rng ^ (spare_rng << 13);
            spare_rng = spare_rng ^ (spare_rng >> 17);
            spare_rng = spare_rng ^ (spare_rng << 5);
            fp[32 * w +: 32] = spare_rng;
          end
        end
        fp[255:226] = bucket[b];
        if (f == 1) fp[15:0] = fps[b][0][15:0];
        fps[b][f] = fp;
      end
      for (int w = 0; w < 128; w++) store_page[b][w] = 32'd0;
      store_page[b][0] = {2'b00, bucket[b]};
      store_version[b] = 32'd0;
      // every fourth bucket starts with three durable entries
      if ((b % 4 == 2 && b < NB_RANDOM) || b >= NB_SHARED) begin
        store_version[b] = 32'd5;
        store_page[b][1] = 32'd5;
        for (int k = 0; k < 3; k++) begin
          logic [255:0] fp;
          fp = fps[b][4 + k];
          store_page[b][2][k] = 1'b1;
          if (k % 2 == 1) store_page[b][3 + k / 2][31:16] = fp[15:0];
          else            store_page[b][3 + k / 2][15:0]  = fp[15:0];
          for (int w = 0; w < 8; w++) store_page[b][8 + 12 * k + w] = fp[(7 - w) * 32 +: 32];
          store_page[b][8 + 12 * k + 8]  = 32'hABCD_0000 + 32'(b);
          store_page[b][8 + 12 * k + 9]  = 32'(k);
          store_page[b][8 + 12 * k + 10] = 32'(1 + k);
          store_page[b][8 + 12 * k + 11] = 32'h0001_0001;
        end
      end
      for (int w = 0; w < 128; w++) model_page[b][w] = store_page[b][w];
      acked_version[b]     = store_version[b];
      flush_version_of[b]  = store_version[b];
      durable_change[b]    = 0;
      change_count[b]      = 0;
      last_image_change[b] = 0;
      image_outstanding[b] = 1'b0;
      issued_to[b]         = 0;
      replied_to[b]        = 0;
      fill_requests[b]     = 0;
      slot_of[b]           = -1;
    end

    req_valid       = 1'b0;
    rsp_ready       = 1'b1;
    fill_data_valid = 1'b0;
    fill_done_valid = 1'b0;
    resend_valid    = 1'b0;
    ack_valid       = 1'b0;
    enable          = 1'b1;
    epoch_period_us = 16'd8;
    dirty_threshold = 16'd6;
    rst = 1'b1;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    fork
      serve_fills();
      serve_acks();
      forever begin
        @(negedge clk);
        rsp_ready <= (below(100) < 85 || replies_at_once) && !hold_replies;
      end
    join_none

    // wait for the clear sweeps
    while (!dut.core.tables_ready) @(negedge clk);

    // a fill that fails its check answers its waiting requests ERROR(memory), and the next one succeeds
    $display("fill failing its check");
    store_page[NB_FAILING][2][0] = 1'b1;
    store_page[NB_FAILING][3][15:0] = fps[NB_FAILING][0][15:0];
    for (int w = 0; w < 8; w++) store_page[NB_FAILING][8 + w] = fps[NB_FAILING][0][(7 - w) * 32 +: 32];
    store_page[NB_FAILING][8 + 10] = 32'd3;
    for (int w = 0; w < 128; w++) model_page[NB_FAILING][w] = store_page[NB_FAILING][w];

    // Word 0 off by one bit first, then the tag. Every failed fill must count one memory-error event (event 7),
    // the one event the default log mask logs.
    if (fill_check_test) begin
      corrupt_word[NB_FAILING] = 0;
      corrupt_mask[NB_FAILING] = 32'h80;
      corrupt_fill[NB_FAILING] = 1'b1;
      issue(0, SREQ_LOOKUP, NB_FAILING, 0);
      wait_quiet(100000);
      check(cover_fill_failed == 1, "a LOOKUP waiting for a fill whose word 0 is off was not answered ERROR(memory)");
      check(cover_uncorrectable == 1, $sformatf("a fill whose word 0 is off counted %0d memory-error events, expected 1",
                                                cover_uncorrectable));
      corrupt_word[NB_FAILING] = 3;
      corrupt_mask[NB_FAILING] = 32'h1;
    end
    corrupt_fill[NB_FAILING] = 1'b1;
    issue(0, SREQ_LOOKUP, NB_FAILING, 0);
    issue(1, SREQ_REFERENCE, NB_FAILING, 0);
    wait_quiet(100000);
    check(cover_fill_failed == (fill_check_test ? 3 : 2),
          "requests waiting for a failed fill were not answered ERROR(memory)");
    if (fill_check_test)
      check(cover_uncorrectable == 2, $sformatf("two failed fills counted %0d memory-error events, expected 2",
                                                cover_uncorrectable));
    issue(0, SREQ_LOOKUP, NB_FAILING, 0);
    wait_quiet(100000);
    check(!fill_failed[NB_FAILING], "page was not filled again");

    if (memory_error_test) begin
      $display("uncorrectable errors in live pages");
      memory_errors();
    end

    if (delta_wait_test) begin
      $display("inserts into a full delta set");
      delta_set_full();
      wait_durable(400000);
    end

    if (review_test == 1) begin
      $display("review case: lookups under a snapshot of their page");
      review3_lookup_in_snapshot(6, 8);
      wait_durable(400000);
    end
    if (review_test == 2) begin
      $display("review case: four lookups queued at the shard");
      review3_lookup_queue(8);
      wait_durable(400000);
    end
    if (parked_test) begin
      $display("requests parked on a merge get the page before the next snapshot");
      parked_before_background(13, 6);
    end
    if (reinsert_test) begin
      $display("fingerprint inserted again before its removal is acknowledged");
      reinsert_before_freed(14, 9, 4);
    end
    if (removal_test == 1) begin
      $display("lookups during the snapshot chained to a zero-count removal");
      lookup_during_removal(15, 6);
    end
    if (removal_test == 2) begin
      $display("page words and answers around a zero-count removal");
      removal_page_words(2);
    end

    if (handon_test == 1) begin
      $display("lookups of one page parked together");
      lookups_handed_on(10, 4);
    end
    if (handon_test == 2) begin
      $display("changes among lookups of one page parked together");
      changes_among_lookups(14, 3);
    end

    if (wakeup_test) begin
      $display("request woken in the cycle a snapshot may claim its page");
      for (int r = 0; r < 3; r++) wakeup_at_claim(4 * (r + 1), 1, 2 * r);
      $display("wake-ups at a claim test of their page: %0d", cover_wakeup_at_claim);
    end

    if (snapshot_resend_test == 1) begin
      $display("re-send while a snapshot reads its page");
      resend_during_snapshot(1'b1);
    end
    if (snapshot_resend_test == 2) begin
      $display("re-send after a snapshot has read its page");
      resend_during_snapshot(1'b0);
    end
    if (merge_resend_test == 1) begin
      $display("re-send while a merge reads its words");
      resend_during_merge(1'b1);
    end
    if (merge_resend_test == 2) begin
      $display("re-send after a merge has begun its writes");
      resend_during_merge(1'b0);
    end

    $display("random traffic, %0d requests", requests);
    random_traffic(requests, 40);
    wait_quiet(400000);
    wait_durable(400000);

    $display("requests during a snapshot or a merge of their page");
    overlap_page(6, 24);
    wait_durable(400000);

    $display("page replaced before its epoch closed");
    replaced_before_close();

    $display("second random phase");
    random_traffic(requests / 3, 12);
    wait_quiet(400000);
    wait_durable(400000);

    // after the random phases, so that they run as without it
    $display("decrements below zero");
    decrements_below_zero(5, 0);
    wait_durable(400000);

    if (rebuild_skip_test) begin
      $display("re-send from an unreadable snapshot slot after the flush was acknowledged");
      rebuild_skip_after_ack(27, 4);
    end

    // lookup latency with nothing else in the shard
    quiet_hit_best = 1000000;
    for (int i = 0; i < 8; i++) begin
      longint start;
      issue(0, SREQ_LOOKUP, NB_REPLACE, 5);
      wait_quiet(100000);
      repeat (300) @(negedge clk);
      start = cycle;
      issue(0, SREQ_LOOKUP, NB_REPLACE, 5);
      wait_quiet(100000);
      if (cycle - start < quiet_hit_best) quiet_hit_best = cycle - start;
    end
    $display("lookup hit on an idle shard: %0d cycles from request to reply", quiet_hit_best);

    // coverage of the cases that the run has to reach
    if (requests >= 1000) begin
      cover_check(cover_hit > 0 && cover_absent > 0, "lookups did not both hit and miss");
      cover_check(cover_insert > 0 && cover_existing > 0, "references did not both insert and add");
      cover_check(cover_full > 0, "no reference reached a full bucket");
      cover_check(cover_decrement > 0 && cover_underflow > 0 && cover_error_absent > 0, "decrement cases");
      cover_check(cover_collision > 0, "no tag collision");
      cover_check(cover_merged > 0 && cover_stale > 0, "acknowledgements did not both merge and go stale");
      cover_check(cover_resend > 0, "no flush was sent again");
      cover_check(cover_evict > 0, "no dirty page was evicted");
      cover_check(cover_snapshot_overlap > 0 && cover_merge_overlap > 0, "no request met a snapshot and a merge of its page");
      cover_check(cover_insert_overlap > 0, "no insert met a background operation on its page");
      cover_check(cover_freed > 0, "no zero-count removal reached FREED");
    end
    if (drop_rate != 0) cover_check(memory.drops_mid_access > 0, "no channel reset hit an access");
    if (late_percent != 0) cover_check(memory.overtakes > 0, "no confirmation overtook the last word of a read");
    if (late_percent != 0) $display("late read words %0d, confirmations ahead of them %0d", memory.late_words,
                                    memory.overtakes);
    if (delta_wait_test != 0) cover_check(cover_delta_wait > 0, "delta set never filled");
    if (ack_copy_test != 0) cover_check(cover_ack_version_write > 0, "no acknowledgement met a version write in its compare");
    if (ack_copy_test != 0) $display("acknowledgement copies %0d, in the compare at a version write %0d", cover_ack_copy,
                                     cover_ack_version_write);
    if (memory_error_test != 0) cover_check(cover_memory_errors > 0, "memory error cases did not finish");
    repeat (2000) @(negedge clk);
    check(expected_freed.size() == 0, $sformatf("%0d FREED notices never sent", expected_freed.size()));
`ifdef TRACE
    for (int i = 0; i < expected_freed.size(); i++) $display("  missing FREED %h", expected_freed[i]);
    for (int r = 0; r < 8; r++) $display("  record %0d state %0d slot %h infl %0d", r, dut.core.record_state[r],
                                         dut.core.record_slot[r], dut.core.record_infl[r]);
    $display("  infl valid %b acked %b", dut.core.infl_valid, dut.core.infl_acked);
`endif

    $display("replies %0d, images %0d, fills %0d, merged %0d, stale %0d, resent %0d, evictions %0d",
             replies, cover_images, cover_fill, cover_merged, cover_stale, cover_resend, cover_evict);
    $display("hit %0d absent %0d insert %0d add %0d full %0d decrement %0d underflow %0d absent-error %0d collision %0d",
             cover_hit, cover_absent, cover_insert, cover_existing, cover_full, cover_decrement,
             cover_underflow, cover_error_absent, cover_collision);
    $display("overlap snapshot %0d merge %0d insert %0d, channel resets %0d (%0d mid-access), durable epoch %0d",
             cover_snapshot_overlap, cover_merge_overlap, cover_insert_overlap, memory.drops,
             memory.drops_mid_access, durable_epoch);
    if (hit_count != 0)
      $display("lookup hits served at once: %0d, request taken to reply %0d cycles on average, %0d at worst",
               hit_count, hit_cycles / hit_count, hit_worst);
    $display("removals seen %0d, FREED %0d, uncorrectable reads %0d, lost notices %0d, refills %0d, rebuilt %0d",
             cover_removed, cover_freed, cover_uncorrectable, cover_lost, cover_refills, cover_rebuilt);
    if (errors == 0) $display("RESULT PASS %0d checks", checks);
    else             $display("RESULT FAIL %0d of %0d checks failed", errors, checks);
    $finish;
  end

`ifdef TRACE
  always @(negedge clk) begin
    if (mem_cmd_valid || mem_wdata_valid || mem_rdata_valid || mem_done_valid)
      $display("%0t mem cmd %b/%b w%b a%h l%0d id%0d wdata %b/%b rdata %b last %b id%0d done %b id%0d access %0d", $time,
               mem_cmd_valid, mem_cmd_ready, mem_cmd_write, mem_cmd_addr, mem_cmd_len, mem_cmd_id,
               mem_wdata_valid, mem_wdata_ready, mem_rdata_valid, mem_rdata_last, mem_rdata_id,
               mem_done_valid, mem_done_id, dut.core.access.state, " m%0d c%0d s%0d f%0d b%0d bg%0d burst%0d", memory.state, memory.op_count, dut.core.access.sent, dut.core.access.fetched, dut.core.access.buffer_count, dut.core.bg_state, dut.core.bg_burst);
  end
  always @(negedge clk) begin
    if (fill_data_valid && fill_data_ready) $display("%0t dut takes fill word, count %0d last %b", $time, dut.core.fill_count, fill_data_last);
  end
  always @(negedge clk) begin
    if (fill_data_valid || fill_done_valid || fill_req_valid)
      $display("%0t fill data %b/%b last %b done %b/%b request %b/%b background %0d count %0d", $time,
               fill_data_valid, fill_data_ready, fill_data_last, fill_done_valid, fill_done_ready,
               fill_req_valid, fill_req_ready, dut.core.bg_state, dut.core.fill_count);
  end
`endif

  // progress watchdog
  int quiet_cycles;
  always @(negedge clk) begin
    if (rst || (rsp_valid && rsp_ready) || outstanding == 0) quiet_cycles <= 0;
    else quiet_cycles <= quiet_cycles + 1;
    if (quiet_cycles == 300000) begin
      $display("%0t no reply for 300000 cycles: outstanding %0d, request state %0d, background state %0d",
               $time, outstanding, dut.core.fg_state, dut.core.bg_state);
      $display("RESULT FAIL stalled");
      $finish;
    end
  end

  // overall time limit
  initial begin
    #200ms;
    $display("RESULT FAIL time limit");
    $finish;
  end

endmodule

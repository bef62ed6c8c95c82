`timescale 1ns/1ps
// Protocol-case driver for one shard: plays a translated case at the shard's ports and checks what it states.
module tb_shard_cases;

  import nd_pkg::*;

`define HANDSHAKE(ready) begin #1; while (!(ready)) begin @(negedge clk); #1; end @(posedge clk); @(negedge clk); end

  localparam int SHARD = 0;
  localparam int TIMEOUT = 200000;        // cycles a wait may take before it fails
  localparam int QUIET = 400;             // idle cycles that end a settle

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
  logic [15:0]  session;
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

  nd_shard #(.SHARD(SHARD)) dut (.*);

  tb_shard_memory memory (.*);

  // CHECKS
  int checks, errors;
  int script, line;
  bit trace;
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t FAIL line %0d: %s", $time, line, what);
    end
  endtask

  longint cycle;
  always @(posedge clk) cycle <= rst ? 0 : cycle + 1;

  // DURABLE STORE
  logic [29:0] store_bucket [16];
  logic [31:0] store_page [16][128];
  int          store_pages;

  function automatic int store_index(input logic [29:0] bucket);
    int result;
    result = -1;
    for (int i = 0; i < store_pages; i++) if (store_bucket[i] == bucket) result = i;
    return result;
  endfunction

  task automatic store_add(input logic [29:0] bucket);
    if (store_index(bucket) < 0) begin
      store_bucket[store_pages] = bucket;
      for (int w = 0; w < 128; w++) store_page[store_pages][w] = 32'd0;
      store_page[store_pages][0] = {2'b00, bucket};
      store_pages++;
    end
  endtask

  // FLUSH IMAGES
  logic [29:0] image_bucket [64];
  logic [31:0] image_page [64][128];
  bit          image_resent [64];
  bit          image_seen [64];
  int          images;
  logic [31:0] assembling [128];
  int          words;

  always @(posedge clk) begin
    if (rst) words <= 0;
    else if (flush_valid && flush_ready) begin
      assembling[words] = flush_word;
      words <= flush_last ? 0 : words + 1;
      if (flush_last) begin
        image_bucket[images] = flush_bucket;
        for (int w = 0; w < 128; w++) image_page[images][w] = assembling[w];
        image_resent[images] = flush_resend;
        image_seen[images] = 1'b0;
        images++;
      end
    end
  end

  // FILL REQUESTS AND SLOTS
  logic [29:0] fill_seen_bucket [64];
  logic [13:0] fill_seen_slot [64];
  bit          fill_served [64];
  int          fills;
  logic [29:0] slot_bucket [16];
  logic [13:0] slot_value [16];
  int          slots;

  always @(posedge clk) begin
    if (!rst && fill_req_valid && fill_req_ready) begin
      fill_seen_bucket[fills] = fill_req_bucket;
      fill_seen_slot[fills] = fill_req_slot;
      fill_served[fills] = 1'b0;
      fills++;
      slot_bucket[slots] = fill_req_bucket;
      slot_value[slots] = fill_req_slot;
      slots++;
    end
  end

  function automatic int slot_of(input logic [29:0] bucket);
    int result;
    result = -1;
    for (int i = 0; i < slots; i++) if (slot_bucket[i] == bucket) result = slot_value[i];
    return result;
  endfunction

  // REPLIES AND CHANGES
  // Expected immediate results by host and token; a -1 is keyed by its handle with host 2.
  logic [3:0]  want_kind [3][256];
  logic [31:0] want_count [3][256];
  bit          want_inserted [3][256];
  bit          want_live [3][256];
  bit          got_reply [3][256];
  logic [7:0]  change_epoch [3][256];
  longint      reply_cycle [3][256];
  longint      ack_cycle;                // cycle of the latest acknowledgement handshake
  int          replies;

  always @(posedge clk) begin
    if (!rst && rsp_valid && rsp_ready) begin
      int h, t;
      h = rsp_kind == SRSP_DECREMENTED || (rsp_kind == SRSP_ERROR && rsp_handle != 8'hff) ? 2 : rsp_host;
      t = h == 2 ? rsp_handle : rsp_token[7:0];
      replies++;
      if (trace) $display("%0t reply kind %0d host %0d token %h slot %h entry %0d delta set %h", $time, rsp_kind,
                          rsp_host, rsp_token, rsp_slot, rsp_entry, {rsp_slot[4:0], rsp_entry} ^ rsp_slot[13:5]);
      check(want_live[h][t], $sformatf("reply kind %0d for host %0d token %0h that no request expects",
                                       rsp_kind, rsp_host, rsp_token));
      if (want_live[h][t]) begin
        check(rsp_kind == want_kind[h][t], $sformatf("reply to %0d/%0h has kind %0d, the model gives %0d",
                                                    h, t, rsp_kind, want_kind[h][t]));
        check(rsp_count == want_count[h][t], $sformatf("reply to %0d/%0h has count %0d, the model gives %0d",
                                                      h, t, rsp_count, want_count[h][t]));
        if (rsp_kind == SRSP_APPLIED)
          check(rsp_inserted == want_inserted[h][t], $sformatf("reply to %0d/%0h inserted %0d", h, t, rsp_inserted));
        want_live[h][t] = 1'b0;
        got_reply[h][t] = 1'b1;
        change_epoch[h][t] = rsp_epoch;
        reply_cycle[h][t] = cycle;
      end
    end
  end

  function automatic int pending_replies();
    int result;
    result = 0;
    for (int h = 0; h < 3; h++) for (int t = 0; t < 256; t++) if (want_live[h][t]) result++;
    return result;
  endfunction

  function automatic bit durable(input int h, input int t);
    logic [7:0] ahead;
    ahead = change_epoch[h][t] - durable_epoch;
    return got_reply[h][t] && (ahead == 8'd0 || ahead > 8'd64);
  endfunction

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

  // FREED
  logic [255:0] freed_seen [16];
  int           freeds;
  always @(posedge clk) begin
    if (freed_done) begin
      freed_seen[freeds] = freed_fp;
      freeds++;
    end
  end

  // ACKNOWLEDGEMENT RESULTS
  bit expect_merged [$];
  int ack_results;
  always @(posedge clk) begin
    if (!rst && ack_result_valid) begin
      check(expect_merged.size() != 0, "acknowledgement result without an acknowledgement");
      if (expect_merged.size() != 0) begin
        check(ack_merged == expect_merged[0], $sformatf("acknowledgement merged %0d, the model says %0d",
                                                         ack_merged, expect_merged[0]));
        void'(expect_merged.pop_front());
      end
      ack_results++;
    end
  end

  // ACTIVITY AND FOOTPRINTS
  longint last_activity;
  longint read_time;
  logic [21:0] read_addr;
  always @(posedge clk) begin
    if (rsp_valid || flush_valid || fill_req_valid || freed_valid || mem_cmd_valid || ack_result_valid ||
        lost_valid || req_valid || fill_data_valid)
      last_activity <= cycle;
    if (mem_cmd_valid && mem_cmd_ready && !mem_cmd_write) begin
      read_time = cycle;
      read_addr = mem_cmd_addr;
    end
  end

  task automatic settle();
    int waited;
    waited = 0;
    while (cycle - last_activity < QUIET && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(waited < TIMEOUT, "the shard never went quiet");
  endtask

  // STIMULUS
  int          offset;
  bit          aligned;
  bit          rushed;                   // the next acknowledgement follows at the offset, not after a settle
  logic [127:0] command;                 // one word of the script, read with %s

  task automatic request(input logic [2:0] kind, input int host, input logic [15:0] token, input logic [7:0] handle,
                         input logic [255:0] fp, input logic [63:0] extent, input logic [3:0] kind_out,
                         input logic [31:0] count_out, input bit inserted_out);
    int h, t;
    h = kind == SREQ_DECREMENT ? 2 : host;
    t = kind == SREQ_DECREMENT ? handle : token[7:0];
    want_kind[h][t] = kind_out;
    want_count[h][t] = count_out;
    want_inserted[h][t] = inserted_out;
    want_live[h][t] = 1'b1;
    got_reply[h][t] = 1'b0;
    req_kind   <= kind;
    req_host   <= 1'(host);
    req_token  <= token;
    req_qidx   <= kind == SREQ_REFERENCE ? 9'(token) : 9'd510;
    req_handle <= kind == SREQ_DECREMENT ? handle : 8'hff;
    req_fp     <= fp;
    req_extent <= extent;
    req_valid  <= 1'b1;
    `HANDSHAKE(req_ready)
    req_valid  <= 1'b0;
  endtask

  task automatic serve_fill(input logic [29:0] bucket);
    int index, waited, s;
    index = -1;
    waited = 0;
    while (index < 0 && waited < TIMEOUT) begin
      for (int i = 0; i < fills; i++) if (fill_seen_bucket[i] == bucket && !fill_served[i]) index = i;
      if (index < 0) begin
        @(negedge clk);
        waited++;
      end
    end
    check(index >= 0, $sformatf("no fill request for bucket %h", bucket));
    if (index >= 0) begin
      fill_served[index] = 1'b1;
      s = store_index(bucket);
      for (int c = 0; c < 4; c++) begin
        for (int w = 0; w < 32; w++) begin
          fill_data_valid <= 1'b1;
          fill_data_slot  <= fill_seen_slot[index];
          fill_data_chunk <= 2'(c);
          fill_data_word  <= s >= 0 ? store_page[s][32 * c + w] : (32 * c + w == 0 ? {2'b00, bucket} : 32'd0);
          fill_data_last  <= w == 31;
          `HANDSHAKE(fill_data_ready)
        end
      end
      fill_data_valid <= 1'b0;
      fill_done_valid <= 1'b1;
      fill_done_slot  <= fill_seen_slot[index];
      `HANDSHAKE(fill_done_ready)
      fill_done_valid <= 1'b0;
    end
  endtask

  task automatic wait_fill_request(input logic [29:0] bucket);
    int waited;
    bit found;
    found = 1'b0;
    waited = 0;
    while (!found && waited < TIMEOUT) begin
      for (int i = 0; i < fills; i++) if (fill_seen_bucket[i] == bucket) found = 1'b1;
      if (!found) begin
        @(negedge clk);
        waited++;
      end
    end
    check(found, $sformatf("no FILL_REQUEST for bucket %h", bucket));
  endtask

  function automatic int find_image(input logic [29:0] bucket, input logic [31:0] version);
    int result;
    result = -1;
    for (int i = 0; i < images; i++)
      if (image_bucket[i] == bucket && image_page[i][1] == version && result < 0) result = i;
    return result;
  endfunction

  task automatic wait_image(input logic [29:0] bucket, input logic [31:0] version, output int index);
    int waited;
    waited = 0;
    index = find_image(bucket, version);
    while (index < 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
      index = find_image(bucket, version);
    end
    check(index >= 0, $sformatf("no FLUSH of bucket %h version %0d", bucket, version));
  endtask

  function automatic int entry_of(input int index, input logic [255:0] fp);
    int result;
    bit same;
    result = -1;
    for (int k = 0; k < 10; k++) begin
      same = image_page[index][2][k];
      for (int w = 0; w < 8; w++) if (image_page[index][8 + 12 * k + w] != fp[(7 - w) * 32 +: 32]) same = 1'b0;
      if (same) result = k;
    end
    return result;
  endfunction

  // A field check of an image or of the store: count, last0, last1, or absent (value ignored).
  logic [31:0] page [128];

  task automatic check_entry(input string where, input logic [127:0] field, input logic [255:0] fp,
                             input logic [31:0] value);
    int k;
    bit same;
    k = -1;
    for (int e = 0; e < 10; e++) begin
      same = page[2][e];
      for (int w = 0; w < 8; w++) if (page[8 + 12 * e + w] != fp[(7 - w) * 32 +: 32]) same = 1'b0;
      if (same) k = e;
    end
    if (field == 128'("absent")) check(k < 0, $sformatf("%s still holds fp %h", where, fp[255:224]));
    else if (k < 0) check(1'b0, $sformatf("%s holds no entry for fp %h", where, fp[255:224]));
    else if (field == 128'("count"))
      check(page[8 + 12 * k + 10] == value, $sformatf("%s count %0d, the case states %0d", where,
                                                      page[8 + 12 * k + 10], value));
    else if (field == 128'("last0"))
      check(page[8 + 12 * k + 11][15:0] == value[15:0], $sformatf("%s last0 %h, the case states %h", where,
                                                                  page[8 + 12 * k + 11][15:0], value[15:0]));
    else
      check(page[8 + 12 * k + 11][31:16] == value[15:0], $sformatf("%s last1 %h, the case states %h", where,
                                                                   page[8 + 12 * k + 11][31:16], value[15:0]));
  endtask

  task automatic apply_image(input int index);
    int s;
    logic [31:0] held, offered;
    s = store_index(image_bucket[index]);
    if (s < 0) begin
      store_add(image_bucket[index]);
      s = store_index(image_bucket[index]);
    end
    held = store_page[s][1];
    offered = image_page[index][1];
    if (image_page[index][2][31:16] > store_page[s][2][31:16] ||
        (image_page[index][2][31:16] == store_page[s][2][31:16] && offered > held))
      for (int w = 0; w < 128; w++) store_page[s][w] = image_page[index][w];
  endtask

  task automatic acknowledge(input logic [29:0] bucket, input logic [31:0] version, input bit merged);
    int index;
    index = find_image(bucket, version);
    check(index >= 0, $sformatf("acknowledgement of bucket %h version %0d, which was never flushed", bucket, version));
    if (index >= 0) apply_image(index);
    expect_merged.push_back(merged);
    ack_bucket  <= bucket;
    ack_session <= session;
    ack_version <= version;
    ack_valid   <= 1'b1;
    `HANDSHAKE(ack_ready)
    ack_cycle = cycle;
    ack_valid   <= 1'b0;
  endtask

  task automatic wait_due(input int h, input int t, input bit due);
    int waited;
    waited = 0;
    if (due) begin
      while (!durable(h, t) && waited < TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      check(durable(h, t), $sformatf("change %0d/%0h is never durable (epoch %0d, durable %0d)", h, t,
                                     change_epoch[h][t], durable_epoch));
    end else begin
      check(!durable(h, t), $sformatf("change %0d/%0h is durable before the case allows", h, t));
    end
  endtask

  // Footprint of a pass: its first read of the page's live copy after this point.
  task automatic align_on_read(input logic [29:0] bucket);
    longint since;
    int waited, s;
    logic [21:0] base;
    waited = 0;
    while (pending_replies() != 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    since = cycle;
    s = slot_of(bucket);
    base = page_address(14'(s), 1'b0, 7'd0);
    while (!(read_time >= since && read_addr[21:7] == base[21:7]) && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(waited < TIMEOUT, $sformatf("no pass read bucket %h", bucket));
    repeat (offset) @(negedge clk);
    aligned = 1'b1;
  endtask

  task automatic play();
    logic [31:0] a, b, c, d, e, f, g, h;
    logic [255:0] fp;
    logic [63:0] extent;
    logic [127:0] field;
    int index, code;
    while (!$feof(script)) begin
      code = $fscanf(script, "%s", command);
      if (code != 1) break;
      line++;
      case (command)
        128'("store"): begin
          code = $fscanf(script, "%h", a);
          store_add(30'(a));
          index = store_index(30'(a));
          for (int w = 0; w < 128; w++) begin
            code = $fscanf(script, "%h", b);
            store_page[index][w] = b;
          end
        end
        128'("req"), 128'("landed"): begin
          code = $fscanf(script, "%d %d %h %h %h %h %d %h %d", a, b, c, d, fp, extent, e, f, g);
          if (!aligned) settle();
          aligned = 1'b0;
          request(3'(a), b, 16'(c), 8'(d), fp, extent, 4'(e), f, g[0]);
        end
        128'("fill"): begin
          code = $fscanf(script, "%h", a);
          serve_fill(30'(a));
        end
        128'("fill_request"): begin
          code = $fscanf(script, "%h", a);
          wait_fill_request(30'(a));
        end
        128'("flush"): begin
          code = $fscanf(script, "%h %d %d", a, b, c);
          wait_image(30'(a), b, index);
          for (int i = 0; i < c; i++) begin
            code = $fscanf(script, "%s %h %h", field, fp, d);
            if (index >= 0) begin
              for (int w = 0; w < 128; w++) page[w] = image_page[index][w];
              check_entry($sformatf("FLUSH of bucket %h version %0d", a, b), field, fp, d);
            end
          end
          if (index >= 0) image_seen[index] = 1'b1;
        end
        128'("write"): begin
          code = $fscanf(script, "%h %d", a, b);
          index = find_image(30'(a), b);
          check(index >= 0, "write of an image that was never flushed");
          if (index >= 0) apply_image(index);
        end
        128'("ack"): begin
          code = $fscanf(script, "%h %d %d", a, b, c);
          if (rushed) repeat (offset) @(negedge clk);
          else settle();
          rushed = 1'b0;
          acknowledge(30'(a), b, c[0]);
        end
        128'("resend"): begin
          code = $fscanf(script, "%h", a);
          resend_slot  <= 14'(slot_of(30'(a)));
          resend_valid <= 1'b1;
          `HANDSHAKE(resend_ready)
          resend_valid <= 1'b0;
        end
        128'("align"): begin
          code = $fscanf(script, "%h", a);
          align_on_read(30'(a));
        end
        128'("epoch"): begin
          settle();
          repeat (4 * 94 * epoch_period_us) @(negedge clk);
          settle();
        end
        128'("due"): begin
          code = $fscanf(script, "%d %h %d", a, b, c);
          wait_due(a, b, c[0]);
        end
        128'("durable"): begin
          code = $fscanf(script, "%h %d", a, c);
          index = store_index(30'(a));
          for (int i = 0; i < c; i++) begin
            code = $fscanf(script, "%s %h %h", field, fp, d);
            if (index >= 0) begin
              for (int w = 0; w < 128; w++) page[w] = store_page[index][w];
              check_entry($sformatf("durable bucket %h", a), field, fp, d);
            end else begin
              check(1'b0, $sformatf("the store holds no page of bucket %h", a));
            end
          end
        end
        128'("freed"): begin
          code = $fscanf(script, "%h", fp);
          settle();
          index = -1;
          for (int i = 0; i < freeds; i++) if (freed_seen[i] == fp) index = i;
          check(index >= 0, $sformatf("no FREED for fp %h", fp[255:224]));
        end
        128'("waited"): begin
          code = $fscanf(script, "%d %h", a, b);
          index = 0;
          while (!got_reply[a][b] && index < TIMEOUT) begin
            @(negedge clk);
            index++;
          end
          check(got_reply[a][b] && reply_cycle[a][b] > ack_cycle,
                $sformatf("change %0d/%0h was applied before the merge that frees its count-delta way", a, b));
        end
        128'("rush"): begin
          settle();
          aligned = 1'b1;
          rushed = 1'b1;
        end
        // The acknowledgement follows the request just made by the offset, while its pass is still running.
        128'("follow"): rushed = 1'b1;
        128'("settle"): settle();
        default: begin
          check(1'b0, $sformatf("unknown command %0s", command));
          break;
        end
      endcase
    end
  endtask

  // HUB SIDE DEFAULTS
  initial begin
    string path;
    req_valid = 1'b0;
    rsp_ready = 1'b1;
    lost_ready = 1'b1;
    freed_ready = 1'b1;
    fill_req_ready = 1'b1;
    fill_data_valid = 1'b0;
    fill_done_valid = 1'b0;
    flush_ready = 1'b1;
    resend_valid = 1'b0;
    ack_valid = 1'b0;
    session = 16'h0001;
    epoch_period_us = 16'd4;
    dirty_threshold = 16'd1;
    enable = 1'b1;
    checks = 0;
    errors = 0;
    images = 0;
    fills = 0;
    slots = 0;
    freeds = 0;
    replies = 0;
    ack_results = 0;
    store_pages = 0;
    line = 0;
    aligned = 1'b0;
    rushed = 1'b0;
    last_activity = 0;
    read_time = -1;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=FILE");
    script = $fopen(path, "r");
    if (script == 0) $fatal(1, "cannot open %s", path);
    rst = 1'b1;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (2000) @(negedge clk);
    play();
    settle();
    check(pending_replies() == 0, $sformatf("%0d requests were never answered", pending_replies()));
    check(expect_merged.size() == 0, "an acknowledgement got no result");
    if (errors == 0 && checks > 0)
      $display("RESULT PASS %0d checks, %0d commands, offset %0d", checks, line, offset);
    else
      $display("RESULT FAIL %0d of %0d checks failed, offset %0d", errors, checks, offset);
    $finish;
  end

endmodule

// Shard engine for one quarter of the index, with a register on every stream at its boundary.
module nd_shard #(
  parameter int SHARD = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_kind,
  input  logic         req_host,
  input  logic [15:0]  req_token,
  input  logic [8:0]   req_qidx,
  input  logic [7:0]   req_handle,
  input  logic [255:0] req_fp,
  input  logic [63:0]  req_extent,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [3:0]   rsp_kind,
  output logic         rsp_host,
  output logic [15:0]  rsp_token,
  output logic [8:0]   rsp_qidx,
  output logic [7:0]   rsp_handle,
  output logic [63:0]  rsp_extent,
  output logic [31:0]  rsp_count,
  output logic [31:0]  rsp_stamp,
  output logic         rsp_inserted,
  output logic [7:0]   rsp_code,
  output logic [7:0]   rsp_epoch,
  output logic [13:0]  rsp_slot,
  output logic [3:0]   rsp_entry,

  output logic [7:0]   durable_epoch,

  output logic         lost_valid,
  input  logic         lost_ready,
  output logic [13:0]  lost_slot,
  output logic [3:0]   lost_entry,

  output logic         freed_valid,
  input  logic         freed_ready,
  output logic [31:0]  freed_word,         // ten words: the fingerprint from its top word, extent high and low

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [29:0]  fill_req_bucket,
  output logic [13:0]  fill_req_slot,
  input  logic         fill_data_valid,
  output logic         fill_data_ready,
  input  logic [13:0]  fill_data_slot,
  input  logic [1:0]   fill_data_chunk,
  input  logic [31:0]  fill_data_word,
  input  logic         fill_data_last,
  input  logic         fill_done_valid,
  output logic         fill_done_ready,
  input  logic [13:0]  fill_done_slot,

  output logic         flush_valid,
  input  logic         flush_ready,
  output logic         flush_first,
  output logic         flush_last,
  output logic         flush_resend,
  output logic [13:0]  flush_slot,
  output logic [29:0]  flush_bucket,
  output logic [31:0]  flush_version,
  output logic [31:0]  flush_word,
  input  logic         resend_valid,
  output logic         resend_ready,
  input  logic [13:0]  resend_slot,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [29:0]  ack_bucket,
  input  logic [15:0]  ack_session,
  input  logic [31:0]  ack_version,
  output logic         ack_result_valid,
  output logic         ack_merged,

  input  logic [15:0]  session,
  input  logic [15:0]  epoch_period_us,
  input  logic [15:0]  dirty_threshold,
  input  logic         enable,

  output logic         mem_cmd_valid,
  input  logic         mem_cmd_ready,
  output logic         mem_cmd_write,
  output logic [21:0]  mem_cmd_addr,
  output logic [5:0]   mem_cmd_len,
  output logic [3:0]   mem_cmd_id,
  output logic         mem_wdata_valid,
  input  logic         mem_wdata_ready,
  output logic [31:0]  mem_wdata,
  input  logic         mem_rdata_valid,
  input  logic [31:0]  mem_rdata,
  input  logic         mem_rdata_last,
  input  logic [3:0]   mem_rdata_id,
  input  logic         mem_rdata_corrected,
  input  logic         mem_rdata_uncorrectable,
  input  logic         mem_done_valid,
  input  logic [3:0]   mem_done_id,
  input  logic         mem_channel_up,

  output logic [7:0]   event_pulse
);

  // RESET
  // Each shard takes the core reset through a flop of its own, kept apart by synthesis, so the reset reaches the
  // shard's logic from a flop placed among it and not from the central synchronizer. The shard enters and leaves
  // reset one cycle after the hub and the channel, whose boundary slices hold ready low throughout their reset.
  logic reset_local;

  (* keep *) always_ff @(posedge clk) reset_local <= rst;

  // HUB SIDE SLICES
  logic         core_req_valid, core_req_ready;
  logic [2:0]   core_req_kind;
  logic         core_req_host;
  logic [15:0]  core_req_token;
  logic [8:0]   core_req_qidx;
  logic [7:0]   core_req_handle;
  logic [255:0] core_req_fp;
  logic [63:0]  core_req_extent;

  // Single-entry slices where the engine takes at most one transfer every two cycles: a request moves the
  // request sequencer out of its idle state, a reply is handed over once per request, and a fill completion and
  // a re-send are each taken by a background operation of several cycles. Those slices lose no throughput.
  nd_skid #(.WIDTH(357), .SPARE(1'b0)) request_slice (
    .clk, .rst(reset_local),
    .in_valid(req_valid), .in_ready(req_ready),
    .in_data({req_kind, req_host, req_token, req_qidx, req_handle, req_fp, req_extent}),
    .out_valid(core_req_valid), .out_ready(core_req_ready),
    .out_data({core_req_kind, core_req_host, core_req_token, core_req_qidx, core_req_handle, core_req_fp,
               core_req_extent}));

  logic         core_rsp_valid, core_rsp_ready;
  logic [3:0]   core_rsp_kind;
  logic         core_rsp_host;
  logic [15:0]  core_rsp_token;
  logic [8:0]   core_rsp_qidx;
  logic [7:0]   core_rsp_handle;
  logic [63:0]  core_rsp_extent;
  logic [31:0]  core_rsp_count, core_rsp_stamp;
  logic         core_rsp_inserted;
  logic [7:0]   core_rsp_code, core_rsp_epoch;
  logic [13:0]  core_rsp_slot;
  logic [3:0]   core_rsp_entry;

  nd_skid #(.WIDTH(201), .SPARE(1'b0)) reply_slice (
    .clk, .rst(reset_local),
    .in_valid(core_rsp_valid), .in_ready(core_rsp_ready),
    .in_data({core_rsp_kind, core_rsp_host, core_rsp_token, core_rsp_qidx, core_rsp_handle, core_rsp_extent,
              core_rsp_count, core_rsp_stamp, core_rsp_inserted, core_rsp_code, core_rsp_epoch, core_rsp_slot,
              core_rsp_entry}),
    .out_valid(rsp_valid), .out_ready(rsp_ready),
    .out_data({rsp_kind, rsp_host, rsp_token, rsp_qidx, rsp_handle, rsp_extent, rsp_count, rsp_stamp,
               rsp_inserted, rsp_code, rsp_epoch, rsp_slot, rsp_entry}));

  logic        core_lost_valid, core_lost_ready;
  logic [13:0] core_lost_slot;
  logic [3:0]  core_lost_entry;

  nd_skid #(.WIDTH(18)) lost_slice (
    .clk, .rst(reset_local),
    .in_valid(core_lost_valid), .in_ready(core_lost_ready), .in_data({core_lost_slot, core_lost_entry}),
    .out_valid(lost_valid), .out_ready(lost_ready), .out_data({lost_slot, lost_entry}));

  logic        core_fill_req_valid, core_fill_req_ready;
  logic [29:0] core_fill_req_bucket;
  logic [13:0] core_fill_req_slot;

  nd_skid #(.WIDTH(44)) fill_request_slice (
    .clk, .rst(reset_local),
    .in_valid(core_fill_req_valid), .in_ready(core_fill_req_ready),
    .in_data({core_fill_req_bucket, core_fill_req_slot}),
    .out_valid(fill_req_valid), .out_ready(fill_req_ready), .out_data({fill_req_bucket, fill_req_slot}));

  logic        core_fill_data_valid, core_fill_data_ready;
  logic [13:0] core_fill_data_slot;
  logic [1:0]  core_fill_data_chunk;
  logic [31:0] core_fill_data_word;
  logic        core_fill_data_last;

  nd_skid #(.WIDTH(49)) fill_data_slice (
    .clk, .rst(reset_local),
    .in_valid(fill_data_valid), .in_ready(fill_data_ready),
    .in_data({fill_data_slot, fill_data_chunk, fill_data_word, fill_data_last}),
    .out_valid(core_fill_data_valid), .out_ready(core_fill_data_ready),
    .out_data({core_fill_data_slot, core_fill_data_chunk, core_fill_data_word, core_fill_data_last}));

  logic        core_fill_done_valid, core_fill_done_ready;
  logic [13:0] core_fill_done_slot;

  nd_skid #(.WIDTH(14), .SPARE(1'b0)) fill_done_slice (
    .clk, .rst(reset_local),
    .in_valid(fill_done_valid), .in_ready(fill_done_ready), .in_data(fill_done_slot),
    .out_valid(core_fill_done_valid), .out_ready(core_fill_done_ready), .out_data(core_fill_done_slot));

  logic        core_flush_valid, core_flush_ready, core_flush_first, core_flush_last, core_flush_resend;
  logic [13:0] core_flush_slot;
  logic [29:0] core_flush_bucket;
  logic [31:0] core_flush_version, core_flush_word;

  nd_skid #(.WIDTH(111)) flush_slice (
    .clk, .rst(reset_local),
    .in_valid(core_flush_valid), .in_ready(core_flush_ready),
    .in_data({core_flush_first, core_flush_last, core_flush_resend, core_flush_slot, core_flush_bucket,
              core_flush_version, core_flush_word}),
    .out_valid(flush_valid), .out_ready(flush_ready),
    .out_data({flush_first, flush_last, flush_resend, flush_slot, flush_bucket, flush_version, flush_word}));

  logic        core_resend_valid, core_resend_ready;
  logic [13:0] core_resend_slot;

  nd_skid #(.WIDTH(14), .SPARE(1'b0)) resend_slice (
    .clk, .rst(reset_local),
    .in_valid(resend_valid), .in_ready(resend_ready), .in_data(resend_slot),
    .out_valid(core_resend_valid), .out_ready(core_resend_ready), .out_data(core_resend_slot));

  // SDRAM SIDE REGISTERS
  // The command and word slices are emptied while the channel is down. The controller drops what it had taken,
  // and a command left behind would reach it ahead of the re-issued copy and claim the next write's words.
  logic        channel_up_q;
  logic        slice_flush;

  always_ff @(posedge clk) begin
    if (reset_local) channel_up_q <= 1'b0;
    else     channel_up_q <= mem_channel_up;
  end

  assign slice_flush = reset_local || !channel_up_q;

  logic        core_cmd_valid, core_cmd_ready, core_cmd_write;
  logic [21:0] core_cmd_addr;
  logic [5:0]  core_cmd_len;
  logic [3:0]  core_cmd_id;

  nd_skid #(.WIDTH(33)) command_slice (
    .clk, .rst(slice_flush),
    .in_valid(core_cmd_valid), .in_ready(core_cmd_ready),
    .in_data({core_cmd_write, core_cmd_addr, core_cmd_len, core_cmd_id}),
    .out_valid(mem_cmd_valid), .out_ready(mem_cmd_ready),
    .out_data({mem_cmd_write, mem_cmd_addr, mem_cmd_len, mem_cmd_id}));

  logic        core_wdata_valid, core_wdata_ready;
  logic [31:0] core_wdata;

  nd_skid #(.WIDTH(32)) word_slice (
    .clk, .rst(slice_flush),
    .in_valid(core_wdata_valid), .in_ready(core_wdata_ready), .in_data(core_wdata),
    .out_valid(mem_wdata_valid), .out_ready(mem_wdata_ready), .out_data(mem_wdata));

  logic        rdata_valid_q, rdata_last_q, rdata_corrected_q, rdata_uncorrectable_q, done_valid_q;
  logic [31:0] rdata_q;
  logic [3:0]  rdata_id_q, done_id_q;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      rdata_valid_q <= 1'b0;
      done_valid_q  <= 1'b0;
    end else begin
      rdata_valid_q <= mem_rdata_valid;
      done_valid_q  <= mem_done_valid;
    end
    rdata_q               <= mem_rdata;
    rdata_last_q          <= mem_rdata_last;
    rdata_id_q            <= mem_rdata_id;
    rdata_corrected_q     <= mem_rdata_corrected;
    rdata_uncorrectable_q <= mem_rdata_uncorrectable;
    done_id_q             <= mem_done_id;
  end

  // ENGINE
  nd_shard_core #(.SHARD(SHARD)) core (
    .clk, .rst(reset_local),
    .req_valid(core_req_valid), .req_ready(core_req_ready), .req_kind(core_req_kind), .req_host(core_req_host),
    .req_token(core_req_token), .req_qidx(core_req_qidx), .req_handle(core_req_handle), .req_fp(core_req_fp),
    .req_extent(core_req_extent),
    .rsp_valid(core_rsp_valid), .rsp_ready(core_rsp_ready), .rsp_kind(core_rsp_kind), .rsp_host(core_rsp_host),
    .rsp_token(core_rsp_token), .rsp_qidx(core_rsp_qidx), .rsp_handle(core_rsp_handle),
    .rsp_extent(core_rsp_extent), .rsp_count(core_rsp_count), .rsp_stamp(core_rsp_stamp),
    .rsp_inserted(core_rsp_inserted), .rsp_code(core_rsp_code), .rsp_epoch(core_rsp_epoch),
    .rsp_slot(core_rsp_slot), .rsp_entry(core_rsp_entry),
    .durable_epoch,
    .lost_valid(core_lost_valid), .lost_ready(core_lost_ready), .lost_slot(core_lost_slot),
    .lost_entry(core_lost_entry), .lost_held(lost_valid),
    .freed_valid, .freed_ready, .freed_word,
    .fill_req_valid(core_fill_req_valid), .fill_req_ready(core_fill_req_ready),
    .fill_req_bucket(core_fill_req_bucket), .fill_req_slot(core_fill_req_slot),
    .fill_data_valid(core_fill_data_valid), .fill_data_ready(core_fill_data_ready),
    .fill_data_slot(core_fill_data_slot), .fill_data_chunk(core_fill_data_chunk),
    .fill_data_word(core_fill_data_word), .fill_data_last(core_fill_data_last),
    .fill_done_valid(core_fill_done_valid), .fill_done_ready(core_fill_done_ready),
    .fill_done_slot(core_fill_done_slot),
    .flush_valid(core_flush_valid), .flush_ready(core_flush_ready), .flush_first(core_flush_first),
    .flush_last(core_flush_last), .flush_resend(core_flush_resend), .flush_slot(core_flush_slot),
    .flush_bucket(core_flush_bucket), .flush_version(core_flush_version), .flush_word(core_flush_word),
    .resend_valid(core_resend_valid), .resend_ready(core_resend_ready), .resend_slot(core_resend_slot),
    .ack_valid, .ack_ready, .ack_bucket, .ack_session, .ack_version, .ack_result_valid, .ack_merged,
    .session, .epoch_period_us, .dirty_threshold, .enable,
    .mem_cmd_valid(core_cmd_valid), .mem_cmd_ready(core_cmd_ready), .mem_cmd_write(core_cmd_write),
    .mem_cmd_addr(core_cmd_addr), .mem_cmd_len(core_cmd_len), .mem_cmd_id(core_cmd_id),
    .mem_wdata_valid(core_wdata_valid), .mem_wdata_ready(core_wdata_ready), .mem_wdata(core_wdata),
    .mem_rdata_valid(rdata_valid_q), .mem_rdata(rdata_q), .mem_rdata_last(rdata_last_q),
    .mem_rdata_id(rdata_id_q), .mem_rdata_corrected(rdata_corrected_q),
    .mem_rdata_uncorrectable(rdata_uncorrectable_q), .mem_done_valid(done_valid_q), .mem_done_id(done_id_q),
    .mem_channel_up(channel_up_q),
    .event_pulse);

endmodule

// Shard engine behind its port registers: directory, page access, count deltas, epochs and flushes.
/* verilator lint_off DECLFILENAME */
module nd_shard_core #(
  parameter int SHARD = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_kind,
  input  logic         req_host,
  input  logic [15:0]  req_token,
  input  logic [8:0]   req_qidx,
  input  logic [7:0]   req_handle,
  input  logic [255:0] req_fp,
  input  logic [63:0]  req_extent,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [3:0]   rsp_kind,
  output logic         rsp_host,
  output logic [15:0]  rsp_token,
  output logic [8:0]   rsp_qidx,
  output logic [7:0]   rsp_handle,
  output logic [63:0]  rsp_extent,
  output logic [31:0]  rsp_count,
  output logic [31:0]  rsp_stamp,
  output logic         rsp_inserted,
  output logic [7:0]   rsp_code,
  output logic [7:0]   rsp_epoch,
  output logic [13:0]  rsp_slot,
  output logic [3:0]   rsp_entry,

  output logic [7:0]   durable_epoch,

  output logic         lost_valid,
  input  logic         lost_ready,
  output logic [13:0]  lost_slot,
  output logic [3:0]   lost_entry,
  input  logic         lost_held,          // a lost change still in the port register

  output logic         freed_valid,
  input  logic         freed_ready,
  output logic [31:0]  freed_word,         // ten words: the fingerprint from its top word, extent high and low

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [29:0]  fill_req_bucket,
  output logic [13:0]  fill_req_slot,
  input  logic         fill_data_valid,
  output logic         fill_data_ready,
  input  logic [13:0]  fill_data_slot,
  input  logic [1:0]   fill_data_chunk,
  input  logic [31:0]  fill_data_word,
  input  logic         fill_data_last,
  input  logic         fill_done_valid,
  output logic         fill_done_ready,
  input  logic [13:0]  fill_done_slot,

  output logic         flush_valid,
  input  logic         flush_ready,
  output logic         flush_first,
  output logic         flush_last,
  output logic         flush_resend,
  output logic [13:0]  flush_slot,
  output logic [29:0]  flush_bucket,
  output logic [31:0]  flush_version,
  output logic [31:0]  flush_word,
  input  logic         resend_valid,
  output logic         resend_ready,
  input  logic [13:0]  resend_slot,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [29:0]  ack_bucket,
  input  logic [15:0]  ack_session,
  input  logic [31:0]  ack_version,
  output logic         ack_result_valid,
  output logic         ack_merged,

  input  logic [15:0]  session,
  input  logic [15:0]  epoch_period_us,
  input  logic [15:0]  dirty_threshold,
  input  logic         enable,

  output logic         mem_cmd_valid,
  input  logic         mem_cmd_ready,
  output logic         mem_cmd_write,
  output logic [21:0]  mem_cmd_addr,
  output logic [5:0]   mem_cmd_len,
  output logic [3:0]   mem_cmd_id,
  output logic         mem_wdata_valid,
  input  logic         mem_wdata_ready,
  output logic [31:0]  mem_wdata,
  input  logic         mem_rdata_valid,
  input  logic [31:0]  mem_rdata,
  input  logic         mem_rdata_last,
  input  logic [3:0]   mem_rdata_id,
  input  logic         mem_rdata_corrected,
  input  logic         mem_rdata_uncorrectable,
  input  logic         mem_done_valid,
  input  logic [3:0]   mem_done_id,
  input  logic         mem_channel_up,

  output logic [7:0]   event_pulse
);

  import nd_pkg::WAY_INVALID, nd_pkg::WAY_FILLING, nd_pkg::WAY_CLEAN, nd_pkg::WAY_DIRTY;
  import nd_pkg::WAY_FLUSHING, nd_pkg::WAY_EVICTING, nd_pkg::page_address;
  import nd_pkg::SREQ_LOOKUP, nd_pkg::SREQ_REFERENCE, nd_pkg::SREQ_DECREMENT;
  import nd_pkg::SRSP_HIT, nd_pkg::SRSP_ABSENT, nd_pkg::SRSP_APPLIED, nd_pkg::SRSP_FULL;
  import nd_pkg::SRSP_DECREMENTED, nd_pkg::SRSP_ERROR;
  import nd_pkg::ERR_UNDERFLOW, nd_pkg::ERR_ABSENT, nd_pkg::ERR_MEMORY;

  localparam logic [2:0] WAY_EVICT_FLUSH = 3'd7;   // evicting, its flush in flight
  localparam logic [1:0] WAIT_SLOT  = 2'd0;
  localparam logic [1:0] WAIT_DELTA = 2'd1;
  localparam logic [1:0] WAIT_CHAIN = 2'd2;
  localparam logic [1:0] WAIT_VICTIM = 2'd3;
  localparam int         DIRTY_DEPTH = 1024;
  localparam int         INFLIGHT    = 16;
  localparam int         RECORDS     = 8;
  localparam int         LOSTS       = 8;
  localparam logic [1:0] SHARD_BITS  = 2'(SHARD);

  // Page buffer areas: two flush images, a work page, a fill chunk, FREED records and saved tokens.
  localparam logic [8:0] WORK_AREA   = 9'd256;
  localparam logic [8:0] FILL_AREA   = 9'd384;
  localparam logic [8:0] RECORD_AREA = 9'd416;   // eight records of ten words
  localparam logic [8:0] TOKEN_AREA  = 9'd496;

  typedef enum logic [1:0] {OWN_NONE, OWN_FG, OWN_BG, OWN_AHEAD} owner_t;

  // Word offsets are tables of constants rather than adders, to keep carry chains off the buffer and access
  // addresses. The offset of entry 10 wraps to 0 in seven bits, as the adder did.
  function automatic logic [6:0] entry_word(input logic [3:0] entry, input logic [3:0] word);
    logic [6:0] offset;
    offset = '0;
    for (int e = 0; e < 16; e++)
      if (entry == 4'(e)) offset = 7'(12 * e + 8 + int'(word));
    return offset;
  endfunction

  function automatic logic [8:0] record_word(input logic [2:0] record);
    logic [8:0] address;
    address = RECORD_AREA;
    for (int r = 0; r < RECORDS; r++)
      if (record == 3'(r)) address = RECORD_AREA + 9'(10 * r);
    return address;
  endfunction

  function automatic logic [6:0] tag_word(input logic [3:0] entry);
    logic [6:0] offset;
    offset = '0;
    for (int e = 0; e < 16; e++)
      if (entry == 4'(e)) offset = 7'(3 + e / 2);
    return offset;
  endfunction

  function automatic logic [31:0] fp_word(input logic [255:0] fp, input logic [2:0] index);
    logic [2:0] reversed;
    reversed = ~index;
    return fp[{reversed, 5'd0} +: 32];
  endfunction

  // Directory set word: way w in bits 18w+17:18w, state above tag.
  function automatic logic [35:0] set_way(input logic [35:0] word, input logic way,
                                          input logic [14:0] tag, input logic [2:0] state);
    logic [35:0] result;
    result = word;
    if (way) result[35:18] = {state, tag};
    else     result[17:0]  = {state, tag};
    return result;
  endfunction

  // SUBMODULE WIRES
  logic        directory_ready, delta_ready, epoch_ready, tables_ready;
  logic        dir_read_enable, dir_write_enable, dir_read_victim, dir_write_victim;
  logic [12:0] dir_read_set, dir_write_set;
  logic [35:0] dir_read_word, dir_write_word;
  logic [5:0]  dir_states_early;

  logic               delta_lookup, delta_hit, delta_free_available, delta_write, delta_write_valid;
  logic [17:0]        delta_lookup_key, delta_write_key;
  logic [2:0]         delta_hit_way, delta_free_way, delta_write_way;
  logic signed [12:0] delta_pending, delta_in_flight, delta_write_pending, delta_write_in_flight;

  logic        acc_start, acc_start_owner, acc_write, acc_room, acc_finish_bad;
  logic        acc_read_finish, acc_read_finish_owner, acc_write_finish, acc_write_finish_owner;
  logic        acc_request_finish, acc_request_tag_finish;
  logic [8:0]  acc_start_tag, acc_fetch_tag, acc_read_tag;   // page buffer address of word 0
  logic [21:0] acc_address;
  logic [5:0]  acc_length;
  logic        acc_fetch_background, acc_fetch_valid, acc_fetch_owner, acc_read_valid, acc_read_owner;
  logic        acc_corrected, acc_uncorrectable;
  logic [4:0]  acc_fetch_index, acc_read_index;
  logic [31:0] acc_fetch_data, acc_read_data;

  logic        buf_we;
  logic [8:0]  buf_addr_a, buf_addr_b;
  logic [31:0] buf_wdata, buf_rdata_a, buf_rdata_b;

  logic [7:0]  open_epoch;
  logic        epoch_update, epoch_up, dirty_mark, change_mark, durable_hold;
  logic [5:0]  epoch_update_value;

  assign tables_ready = directory_ready && delta_ready && epoch_ready;

  nd_shard_directory directory (
    .clk, .rst, .ready(directory_ready),
    .read_enable(dir_read_enable), .read_set(dir_read_set),
    .read_word(dir_read_word), .read_states_early(dir_states_early), .read_victim(dir_read_victim),
    .write_enable(dir_write_enable), .write_set(dir_write_set),
    .write_word(dir_write_word), .write_victim(dir_write_victim));

  nd_shard_delta delta (
    .clk, .rst, .ready(delta_ready),
    .lookup_enable(delta_lookup), .lookup_key(delta_lookup_key),
    .hit(delta_hit), .hit_way(delta_hit_way), .pending(delta_pending), .in_flight(delta_in_flight),
    .free_available(delta_free_available), .free_way(delta_free_way),
    .write_request(delta_write), .write_request_way(delta_write_way), .write_key(delta_write_key),
    .write_valid(delta_write_valid), .write_pending(delta_write_pending),
    .write_in_flight(delta_write_in_flight));

  nd_shard_access access (
    .clk, .rst,
    .start(acc_start), .start_owner(acc_start_owner), .start_tag(acc_start_tag), .write(acc_write),
    .address(acc_address), .length(acc_length), .room(acc_room),
    .read_finish(acc_read_finish), .read_finish_owner(acc_read_finish_owner),
    .read_finish_uncorrectable(acc_finish_bad),
    .write_finish(acc_write_finish), .write_finish_owner(acc_write_finish_owner),
    .request_finish(acc_request_finish), .request_tag_finish(acc_request_tag_finish),
    .fetch_background(acc_fetch_background),
    .fetch_valid(acc_fetch_valid), .fetch_owner(acc_fetch_owner),
    .fetch_tag(acc_fetch_tag),
    .fetch_index(acc_fetch_index), .fetch_data(acc_fetch_data),
    .read_valid(acc_read_valid), .read_owner(acc_read_owner), .read_tag(acc_read_tag),
    .read_index(acc_read_index), .read_data(acc_read_data),
    .corrected_pulse(acc_corrected), .uncorrectable_pulse(acc_uncorrectable),
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len, .mem_cmd_id,
    .mem_wdata_valid, .mem_wdata_ready, .mem_wdata,
    .mem_rdata_valid, .mem_rdata, .mem_rdata_last, .mem_rdata_id,
    .mem_rdata_corrected, .mem_rdata_uncorrectable,
    .mem_done_valid, .mem_done_id, .mem_channel_up);

  nd_shard_buffer page_buffer (
    .clk, .write_enable(buf_we), .address_a(buf_addr_a), .write_data(buf_wdata),
    .read_data_a(buf_rdata_a), .address_b(buf_addr_b), .read_data_b(buf_rdata_b));

  nd_shard_epoch epochs (
    .clk, .rst, .ready(epoch_ready), .epoch_period_us, .dirty_threshold, .change_mark, .dirty_mark,
    .hold(durable_hold), .update_valid(epoch_update), .update_index(epoch_update_value), .update_up(epoch_up),
    .open_epoch, .durable_epoch);

  // RESOURCE LOCKS
  // The directory and delta read-modify-writes hold their lock from read to write, so no two of them
  // overlap and no bypass is needed.
  owner_t dir_owner, delta_owner;
  logic   fg_dir_req, bg_dir_req, ahead_dir_req, fg_delta_req, bg_delta_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_owner   <= OWN_NONE;
      delta_owner <= OWN_NONE;
    end else begin
      case (dir_owner)
        OWN_NONE:  if (fg_dir_req) dir_owner <= OWN_FG;
                   else if (bg_dir_req) dir_owner <= OWN_BG;
                   else if (ahead_dir_req) dir_owner <= OWN_AHEAD;
        OWN_FG:    if (!fg_dir_req) dir_owner <= OWN_NONE;
        OWN_BG:    if (!bg_dir_req) dir_owner <= OWN_NONE;
        default:   if (!ahead_dir_req) dir_owner <= OWN_NONE;
      endcase
      case (delta_owner)
        OWN_NONE: if (fg_delta_req) delta_owner <= OWN_FG;
                  else if (bg_delta_req) delta_owner <= OWN_BG;
        OWN_FG:   if (!fg_delta_req) delta_owner <= OWN_NONE;
        default:  if (!bg_delta_req) delta_owner <= OWN_NONE;
      endcase
    end
  end

  // ACCESS ARBITRATION
  // Requests go first. The background keeps at most two bursts of 16 words unconfirmed, so a request
  // access enters the channel behind at most 32 background words, and none enter while a lookup holds
  // the channel between its header and entry reads.
  logic        fg_acc_req, bg_acc_req, fg_acc_grant, bg_acc_grant, fg_reserve;
  logic        main_acc_req, ahead_acc_req, ahead_acc_grant, fg_header_write;
  logic        fg_acc_write, bg_acc_write;
  logic [21:0] fg_acc_address, bg_acc_address, main_acc_address, ahead_acc_address;
  logic [5:0]  fg_acc_length, bg_acc_length;
  logic [8:0]  bg_acc_tag;
  logic        fg_acc_finish, bg_acc_finish, ahead_acc_finish, ahead_word;
  logic [1:0]  bg_in_flight;

  // The look-ahead's header read is a request access too, marked by tag 1, and it goes after the current request's.
  // An insert's header write is marked by tag 2, since it is queued behind the entry write before that has fetched
  // its words.
  assign fg_acc_req      = main_acc_req || ahead_acc_req;
  assign fg_acc_address  = main_acc_req ? main_acc_address : ahead_acc_address;
  assign fg_acc_grant    = fg_acc_req && acc_room;
  assign ahead_acc_grant = fg_acc_grant && !main_acc_req;
  assign bg_acc_grant    = bg_acc_req && !fg_acc_req && !fg_reserve && acc_room && bg_in_flight != 2'd2;
  // The access fields follow the request alone, not the grant: the background is granted only when the request
  // sequencer asks for nothing, and the fields matter only in a granted cycle.
  assign acc_start       = fg_acc_grant || bg_acc_grant;
  assign acc_start_owner = !fg_acc_req;
  assign acc_start_tag   = fg_acc_req ? {7'd0, fg_header_write, !main_acc_req} : bg_acc_tag;
  assign acc_write       = fg_acc_req ? fg_acc_write : bg_acc_write;
  assign acc_address     = fg_acc_req ? fg_acc_address : bg_acc_address;
  assign acc_length      = fg_acc_req ? fg_acc_length : bg_acc_length;

  // One sequencer never has a read and a write finishing in the same cycle, and only reads report errors.
  assign ahead_word       = acc_read_valid && !acc_read_owner && acc_read_tag[0];
  assign ahead_acc_finish = acc_request_tag_finish;
  assign fg_acc_finish    = acc_request_finish;

  // The background acts on its finishes a cycle late, to keep the access queue's return logic off its states and
  // enables. Its count in flight drops with the registered finish, so a finish always finds its access counted.
  logic bg_finish_bad;
  always_ff @(posedge clk) begin
    if (rst) bg_acc_finish <= 1'b0;
    else     bg_acc_finish <= (acc_read_finish && acc_read_finish_owner) || (acc_write_finish && acc_write_finish_owner);
    bg_finish_bad <= acc_finish_bad;
  end

  always_ff @(posedge clk) begin
    if (rst) bg_in_flight <= '0;
    else     bg_in_flight <= bg_in_flight + 2'(bg_acc_grant) - 2'(bg_acc_finish);
  end

  logic [31:0] fg_fetch_data;
  assign acc_fetch_data = acc_fetch_owner ? buf_rdata_a : fg_fetch_data;

  // IN-FLIGHT FLUSHES
  logic [INFLIGHT-1:0] infl_valid, infl_acked, infl_pend_valid, infl_counted;
  logic [INFLIGHT-1:0] infl_pend_counted;   // the pending part holds the page's count, the flush holds none
  logic [INFLIGHT-1:0] infl_removal;        // the flush carries a zero-count removal
  logic [INFLIGHT-1:0] infl_retry;          // a removal was put off, so the flush's merge reads the whole page
  logic [13:0]         infl_slot        [INFLIGHT];


  logic        infl_free_available;
  logic [3:0]  infl_free_index;
  logic        refill_active;
  logic [13:0] refill_slot;

  always_comb begin
    infl_free_available = 1'b0;
    infl_free_index     = '0;
    for (int i = INFLIGHT - 1; i >= 0; i--) begin
      if (!infl_valid[i]) begin
        infl_free_available = 1'b1;
        infl_free_index     = 4'(i);
      end
    end
  end

  // Acknowledged flushes wait for their merge, except the page being refilled, whose refill takes them. Which
  // entries belong to the refill is registered, and a merge chosen one cycle late for such an entry gives way at
  // its start.
  logic       merge_available, drop_available;
  logic [3:0] merge_index, drop_index;
  logic [INFLIGHT-1:0] infl_refill_q;

  always_ff @(posedge clk)
    for (int i = 0; i < INFLIGHT; i++) infl_refill_q[i] <= refill_active && infl_slot[i] == refill_slot;

  always_comb begin
    merge_available = 1'b0;
    merge_index     = '0;
    drop_available  = 1'b0;
    drop_index      = '0;
    for (int i = INFLIGHT - 1; i >= 0; i--) begin
      if (infl_valid[i] && infl_acked[i]) begin
        if (infl_refill_q[i]) begin
          drop_available = 1'b1;
          drop_index     = 4'(i);
        end else begin
          merge_available = 1'b1;
          merge_index     = 4'(i);
        end
      end
    end
  end

  // Flush acknowledgements: the bucket is searched one entry a cycle, each read from RAM and compared a cycle
  // later, the version of the entry found is compared one cycle after that, and the flags and session are tested
  // in the next cycle. The hub waits for each result before it sends the next acknowledgement, so the search costs
  // no throughput, and a page has at most one flush in flight, so the search stops at its first hit.
  logic        infl_write_new, infl_write_chain;
  logic [3:0]  infl_write_index;
  logic        ack_busy, ack_scan, ack_read_valid, ack_hit, ack_end;
  logic [4:0]  ack_scan_index;             // next entry to read, 16 once all were read
  logic [3:0]  ack_read_index;
  logic [12:0] ack_read_set;
  logic [14:0] ack_read_tag;
  logic        ack_b_valid, ack_c_valid;
  logic [29:0] ack_a_bucket, ack_b_bucket, ack_c_bucket;
  logic [15:0] ack_a_session, ack_b_session;
  logic [31:0] ack_a_version, ack_b_version, ack_c_version;
  logic [3:0]  ack_b_index, ack_c_index;
  logic [INFLIGHT-1:0] ack_b_select, ack_c_select;   // the entry found, one-hot or zero
  logic        ack_c_equal;
  logic        ack_c_session_equal;
  logic        ack_c_ok;                   // version and session equal
  logic        ack_match;
  logic [INFLIGHT-1:0] ack_set;            // the acknowledged flag set by this match
  logic [12:0] infl_set_scan;
  logic [14:0] infl_tag_scan;

  assign ack_ready = !ack_busy;
  assign ack_hit   = ack_read_valid && infl_valid[ack_read_index] &&
                     {ack_read_tag, ack_read_set, SHARD_BITS} == ack_a_bucket;
  assign ack_end   = ack_scan && (ack_hit || (ack_read_valid ? ack_read_index == 4'd15 : ack_scan_index[4]));

  // An entry opened in the cycle of its read is skipped, because the RAM still gives its old bucket. Its flush
  // was not yet sent when the acknowledgement came.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_busy       <= 1'b0;
      ack_scan       <= 1'b0;
      ack_read_valid <= 1'b0;
      ack_b_valid    <= 1'b0;
      ack_c_valid    <= 1'b0;
    end else begin
      ack_read_valid <= ack_scan && !ack_end && !ack_scan_index[4] &&
                        !(infl_write_new && infl_write_index == ack_scan_index[3:0]);
      ack_b_valid    <= ack_end;
      ack_c_valid    <= ack_b_valid;
      if (ack_valid && ack_ready) begin
        ack_busy <= 1'b1;
        ack_scan <= 1'b1;
      end else begin
        if (ack_end)     ack_scan <= 1'b0;
        if (ack_c_valid) ack_busy <= 1'b0;
      end
    end
    if (ack_valid && ack_ready) begin
      ack_a_bucket   <= ack_bucket;
      ack_a_session  <= ack_session;
      ack_a_version  <= ack_version;
      ack_scan_index <= '0;
    end else if (ack_scan && !ack_scan_index[4]) begin
      ack_scan_index <= ack_scan_index + 1'b1;
    end
    ack_read_index <= ack_scan_index[3:0];
    ack_read_set   <= infl_set_scan;
    ack_read_tag   <= infl_tag_scan;
    ack_b_bucket  <= ack_a_bucket;
    ack_b_session <= ack_a_session;
    ack_b_version <= ack_a_version;
    ack_b_index   <= ack_read_index;
    ack_b_select  <= '0;
    if (ack_hit) ack_b_select[ack_read_index] <= 1'b1;
    ack_c_bucket  <= ack_b_bucket;
    ack_c_version <= ack_b_version;
    ack_c_index   <= ack_b_index;
    ack_c_select  <= ack_b_select;
  end

  // Fields read by index sit in distributed RAM: slot and tag again for those reads, version, the epoch of
  // the snapshot and the epoch of the oldest change that arrived while it was in flight.
  logic [13:0] infl_slot_ram       [INFLIGHT];
  logic [14:0] infl_tag_ram        [INFLIGHT];
  logic [31:0] infl_version_ram    [INFLIGHT];
  logic [7:0]  infl_epoch_ram      [INFLIGHT];
  logic [7:0]  infl_pend_epoch_ram [INFLIGHT];
  logic [31:0] infl_write_version;
  logic [7:0]  infl_write_epoch;
  logic [13:0] infl_write_slot;
  logic [14:0] infl_write_tag;
  logic        infl_pend_write;
  logic [3:0]  infl_pend_index;
  logic [7:0]  infl_pend_epoch_value;

  always_ff @(posedge clk) begin
    if (infl_write_new) begin
      infl_slot_ram[infl_write_index] <= infl_write_slot;
      infl_tag_ram[infl_write_index]  <= infl_write_tag;
    end
    if (infl_write_new || infl_write_chain) begin
      infl_version_ram[infl_write_index] <= infl_write_version;
      infl_epoch_ram[infl_write_index]   <= infl_write_epoch;
    end
    if (infl_pend_write) infl_pend_epoch_ram[infl_pend_index] <= infl_pend_epoch_value;
  end

  logic [13:0] infl_slot_read, infl_slot_resend;
  logic [14:0] infl_tag_read, infl_tag_resend;
  logic [31:0] infl_version_read, infl_version_resend, ack_version_read;
  logic [5:0]  infl_epoch_read;
  logic [7:0]  infl_pend_epoch_read;
  logic [3:0]  infl_read_index, infl_resend_index;

  assign infl_slot_read       = infl_slot_ram[infl_read_index];
  assign infl_tag_read        = infl_tag_ram[infl_read_index];
  assign infl_version_read    = infl_version_ram[infl_read_index];
  assign infl_epoch_read      = infl_epoch_ram[infl_read_index][5:0];
  assign infl_pend_epoch_read = infl_pend_epoch_ram[infl_read_index];
  assign infl_slot_resend     = infl_slot_ram[infl_resend_index];
  assign infl_set_scan        = infl_slot_ram[ack_scan_index[3:0]][13:1];
  assign infl_tag_scan        = infl_tag_ram[ack_scan_index[3:0]];
  assign infl_tag_resend      = infl_tag_ram[infl_resend_index];
  assign infl_version_resend  = infl_version_ram[infl_resend_index];
  assign ack_version_read     = infl_version_ram[ack_b_index];

  // An acknowledgement of a flush whose image is being rebuilt is stale, since the rebuild sends a newer version.
  logic       rebuild_hold;
  logic [3:0] rebuild_index;

  // The version compare is registered, so it must give what the table holds a cycle later. A chained or rebuilt
  // snapshot that writes the entry's version in the compare cycle also clears its acknowledged flag, and a
  // compare against the old version would set the flag again for a flush the SoC has not seen. The written
  // version is therefore compared instead of the table in that cycle.
  always_ff @(posedge clk)
    ack_c_equal <= (infl_write_new || infl_write_chain) && infl_write_index == ack_b_index ?
                     infl_write_version == ack_b_version : ack_version_read == ack_b_version;

  // The session is compared a cycle early as well. It changes only at the first SESSION write after a core reset,
  // and until then the shard takes no request, so no entry is valid and no acknowledgement can match.
  always_ff @(posedge clk) ack_c_session_equal <= ack_b_session == session;

  // The entry's flags are selected by the one-hot hit rather than by the index, and read in the cycle of the
  // match, so a clear by the background one cycle earlier is seen. Each entry decides its own flag from its own
  // select bit, so neither the flag update nor the rebuild skip waits for the OR of all entries or for a select
  // by bg_infl. The entry found is the one at ack_c_index, so the rebuild hold compares that index.
  assign ack_c_ok  = ack_c_valid && ack_c_equal && ack_c_session_equal;
  assign ack_match = ack_c_ok && |(ack_c_select & infl_valid & ~infl_acked) &&
                     !(rebuild_hold && ack_c_index == rebuild_index);

  always_comb
    for (int i = 0; i < INFLIGHT; i++)
      ack_set[i] = ack_c_ok && ack_c_select[i] && infl_valid[i] && !infl_acked[i] &&
                   !(rebuild_hold && rebuild_index == 4'(i));

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_result_valid <= 1'b0;
      ack_merged       <= 1'b0;
    end else begin
      ack_result_valid <= ack_c_valid;
      ack_merged       <= ack_match;
    end
  end

  // DIRTY PAGE FIFO
  // A slot is in the FIFO exactly while its way is DIRTY or EVICTING, with the epoch of its oldest pending change.
  logic [10:0] dirty_write_pointer, dirty_read_pointer, dirty_count;
  logic        dirty_push, dirty_read;
  logic [21:0] dirty_push_data, dirty_head;

  assign dirty_count = dirty_write_pointer - dirty_read_pointer;

  nd_shard_ram #(.WIDTH(22), .DEPTH(DIRTY_DEPTH)) dirty_fifo (
    .clk, .write_enable(dirty_push), .write_address(dirty_write_pointer[9:0]), .write_data(dirty_push_data),
    .read_enable(dirty_read), .read_address(dirty_read_pointer[9:0]), .read_data(dirty_head));

  always_ff @(posedge clk) begin
    if (rst) dirty_write_pointer <= '0;
    else if (dirty_push) dirty_write_pointer <= dirty_write_pointer + 1'b1;
  end

  // FILL REQUESTS
  logic [2:0]  fill_queue_count;
  logic        fill_push;
  logic [43:0] fill_push_data;

  nd_queue #(.WIDTH(44), .ADDR_BITS(2)) fill_queue (
    .clk(clk), .rst(rst), .push(fill_push), .push_data(fill_push_data),
    .valid(fill_req_valid), .ready(fill_req_ready), .head_data({fill_req_bucket, fill_req_slot}),
    .count(fill_queue_count));

  // FLUSH STREAM
  // Two image areas of the page buffer take turns, so a stalled stream never holds the sequencer.
  logic [1:0]  image_busy;
  logic        stream_push;
  logic [0:0]  stream_push_image;
  logic        stream_push_resend;
  logic [13:0] stream_push_slot;
  logic [29:0] stream_push_bucket;
  logic [31:0] stream_push_version;

  logic [0:0]  stream_image    [2];
  logic        stream_resend_q [2];
  logic [13:0] stream_slot_q   [2];
  logic [29:0] stream_bucket_q [2];
  logic [31:0] stream_version_q[2];
  logic        stream_head, stream_tail;
  logic [1:0]  stream_count;
  logic [7:0]  stream_fetched, stream_sent;
  logic [31:0] stream_word [2];
  logic [1:0]  stream_buffered;
  logic        stream_fetch_pending, stream_fetch, stream_pop, stream_done;

  assign stream_fetch = stream_count != 2'd0 && stream_fetched != 8'd128 &&
                        (2'(stream_buffered) + 2'(stream_fetch_pending)) < 2'(2'd2 + 2'(stream_pop));
  assign buf_addr_b   = {1'b0, stream_image[stream_head], stream_fetched[6:0]};

  assign flush_valid   = stream_buffered != 2'd0;
  assign flush_word    = stream_word[0];
  assign flush_first   = stream_sent == 8'd0;
  assign flush_last    = stream_sent == 8'd127;
  assign flush_resend  = stream_resend_q[stream_head];
  assign flush_slot    = stream_slot_q[stream_head];
  assign flush_bucket  = stream_bucket_q[stream_head];
  assign flush_version = stream_version_q[stream_head];
  assign stream_pop    = flush_valid && flush_ready;
  assign stream_done   = stream_pop && flush_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_head     <= 1'b0;
      stream_tail     <= 1'b0;
      stream_count    <= '0;
      stream_fetched  <= '0;
      stream_sent     <= '0;
      stream_buffered <= '0;
      stream_fetch_pending <= 1'b0;
    end else begin
      if (stream_push) begin
        stream_image[stream_tail]     <= stream_push_image;
        stream_resend_q[stream_tail]  <= stream_push_resend;
        stream_slot_q[stream_tail]    <= stream_push_slot;
        stream_bucket_q[stream_tail]  <= stream_push_bucket;
        stream_version_q[stream_tail] <= stream_push_version;
        stream_tail <= !stream_tail;
      end
      stream_count <= stream_count + 2'(stream_push) - 2'(stream_done);

      stream_fetch_pending <= stream_fetch;
      if (stream_fetch) stream_fetched <= stream_fetched + 1'b1;
      case ({stream_fetch_pending, stream_pop})
        2'b10: begin
          stream_word[stream_buffered[0]] <= buf_rdata_b;
          stream_buffered <= stream_buffered + 1'b1;
        end
        2'b01: begin
          stream_word[0]  <= stream_word[1];
          stream_buffered <= stream_buffered - 1'b1;
        end
        2'b11: begin
          if (stream_buffered == 2'd1) stream_word[0] <= buf_rdata_b;
          else begin
            stream_word[0] <= stream_word[1];
            stream_word[1] <= buf_rdata_b;
          end
        end
        default: ;
      endcase
      if (stream_pop) stream_sent <= stream_sent + 1'b1;
      if (stream_done) begin
        stream_head    <= !stream_head;
        stream_fetched <= '0;
        stream_sent    <= '0;
      end
    end
  end

  // LOST CHANGES
  logic [3:0]  lost_count;
  logic        lost_push;
  logic [17:0] lost_push_data;

  nd_queue #(.WIDTH(18), .ADDR_BITS($clog2(LOSTS))) lost_queue (
    .clk(clk), .rst(rst), .push(lost_push), .push_data(lost_push_data),
    .valid(lost_valid), .ready(lost_ready), .head_data({lost_slot, lost_entry}),
    .count(lost_count));

  assign durable_hold = lost_valid || lost_held;

  // FREED RECORDS
  // A removed entry's fingerprint and extent wait in the page buffer until the flush carrying the removal
  // is acknowledged.
  localparam logic [1:0] RECORD_FREE = 2'd0;
  localparam logic [1:0] RECORD_SNAP = 2'd1;   // removal done, its snapshot not yet taken
  localparam logic [1:0] RECORD_ACK  = 2'd2;   // its flush in flight
  localparam logic [1:0] RECORD_SEND = 2'd3;   // flush acknowledged, FREED to send

  logic [1:0]  record_state [RECORDS];
  logic [13:0] record_slot  [RECORDS];
  logic [3:0]  record_infl  [RECORDS];
  logic        record_free_available, record_send_available;
  logic [2:0]  record_free_index, record_send_index;

  always_comb begin
    record_free_available = 1'b0;
    record_free_index     = '0;
    record_send_available = 1'b0;
    record_send_index     = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (record_state[r] == RECORD_FREE) begin
        record_free_available = 1'b1;
        record_free_index     = 3'(r);
      end
      if (record_state[r] == RECORD_SEND) begin
        record_send_available = 1'b1;
        record_send_index     = 3'(r);
      end
    end
  end

  // WAIT TABLE
  logic        wait_free_available, wait_match_any, wait_waiters_0, wait_waiters_1;
  logic [4:0]  wait_free_index, wait_free_index_next, wait_match_tail;
  logic        park_valid, park_new, park_chain, park_ready_now;
  logic [4:0]  park_index;
  logic [1:0]  park_kind;
  logic        park_way;
  logic        wait_loaded_valid, wait_retire_valid, wait_replay_valid, wait_replay_take, wait_replay_due;
  logic        wait_successor_valid, wait_successor_lookup, hand_on, op_lookup, fg_shared_q;
  logic [4:0]  wait_successor_index;
  logic [4:0]  wait_replay_index;
  logic        fg_slot_event, bg_slot_event, delta_event, share_event, share_pending, share_issue, slot_event_lookups_q;
  logic [13:0] fg_event_slot, bg_event_slot;

  // LOOK-AHEAD
  // While the request sequencer waits for its page words, the next request in the port register does its
  // directory read and, if it hits a page nobody holds or waits for, claims it and reads its header.
  typedef enum logic [3:0] {
    A_IDLE, A_DIR_REQ, A_DIR_W1, A_EVAL, A_ACT, A_HDR, A_HDR_WAIT, A_READY, A_HOLD
  } ahead_state_t;

  ahead_state_t ahead_state;
  logic         ahead_claim_valid, ahead_claim_q, ahead_take, ahead_way_q, ahead_bad, ahead_swap, ahead_open;
  logic [13:0]  ahead_slot;
  logic [31:0]  ahead_hdr [2:7];
  logic [12:0]  ahead_set;
  logic [14:0]  ahead_tag;
  logic [27:0]  ahead_key;

  assign ahead_set    = req_fp[240:228];   // bucket bits 14:2
  assign ahead_tag    = req_fp[255:241];   // bucket bits 29:15
  assign ahead_key    = {ahead_set, ahead_tag};
  assign ahead_open   = ahead_state == A_IDLE || ahead_state == A_HOLD;

  // FOREGROUND REQUEST REGISTERS
  logic [2:0]   op_kind;
  logic         op_host;
  logic [15:0]  op_token;
  logic [8:0]   op_qidx;
  logic [7:0]   op_handle;
  logic [255:0] op_fp;
  logic [63:0]  op_extent;
  logic         op_replay;
  logic [4:0]   op_index;
  logic [29:0]  op_bucket;
  logic [12:0]  op_set;
  logic [14:0]  op_tag;
  logic [27:0]  op_key;

  assign op_bucket = op_fp[255:226];
  assign op_set    = op_bucket[14:2];
  assign op_tag    = op_bucket[29:15];
  assign op_key    = {op_set, op_tag};
  assign op_lookup = op_kind == SREQ_LOOKUP;

  // Wake-ups reach the table one cycle late. A request parks in the cycle after its decision at the
  // earliest, and the table also matches a parking request against the event of that cycle, so none is missed.
  logic        slot_event_q, delta_event_q;
  logic [13:0] event_slot_q;
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_event_q  <= 1'b0;
      delta_event_q <= 1'b0;
    end else begin
      slot_event_q  <= fg_slot_event || bg_slot_event || share_issue;
      delta_event_q <= delta_event;
    end
    slot_event_lookups_q <= !fg_slot_event && !bg_slot_event;
    event_slot_q <= fg_slot_event ? fg_event_slot : bg_event_slot;
  end

  // The wait table registers its key compares, so its match arrives two cycles after the key is set. Both
  // sequencers set their key in the directory request state, two cycles ahead of their decision.
  logic [27:0] match_key_next;
  assign match_key_next =
    ahead_state == A_DIR_REQ || ahead_state == A_DIR_W1 || ahead_state == A_EVAL ? ahead_key : op_key;

  nd_shard_wait waits (
    .clk, .rst,
    .free_available(wait_free_available), .free_index(wait_free_index), .free_index_next(wait_free_index_next),
    .match_key_next, .match_any(wait_match_any), .match_tail(wait_match_tail),
    .query_exclude_valid(op_replay), .query_exclude(op_index),
    .query_waiters_0(wait_waiters_0), .query_waiters_1(wait_waiters_1),
    .park_valid, .park_index, .park_new, .park_chain, .park_after(wait_match_tail),
    .park_key(op_key), .park_kind, .park_way, .park_ready_now, .park_lookup(op_lookup),
    .loaded_valid(wait_loaded_valid), .loaded_index(op_index),
    .retire_valid(wait_retire_valid), .retire_index(op_index), .retire_hand_on(hand_on),
    .successor_valid(wait_successor_valid), .successor_lookup(wait_successor_lookup),
    .successor_index(wait_successor_index),
    .slot_event_valid(slot_event_q), .slot_event(event_slot_q), .delta_event(delta_event_q),
    .slot_event_lookups(slot_event_lookups_q),
    .replay_due(wait_replay_due), .replay_valid(wait_replay_valid), .replay_index(wait_replay_index),
    .replay_take(wait_replay_take));

  logic        payload_write, payload_read;
  logic [8:0]  payload_write_address, payload_read_address;
  logic [35:0] payload_write_data, payload_read_data;

  nd_shard_ram #(.WIDTH(36), .DEPTH(512)) payloads (
    .clk, .write_enable(payload_write), .write_address(payload_write_address), .write_data(payload_write_data),
    .read_enable(payload_read), .read_address(payload_read_address), .read_data(payload_read_data));

  // CLAIMS
  // A page belongs to at most one of the request sequencer and the background sequencer at a time, except
  // that a lookup may share it with a snapshot, the snapshot chained to a removal, or a merge until the merge
  // writes its first count or delta part.
  typedef enum logic [3:0] {
    OP_SNAPSHOT, OP_MERGE, OP_CHAIN, OP_RESEND, OP_CHECK, OP_DROP, OP_RESTORE, OP_SAVE, OP_REBUILD
  } bg_op_t;

  logic        fg_claim_valid, bg_claim_valid;
  logic [13:0] fg_claim_slot, bg_claim_slot;
  bg_op_t      bg_op;
  logic        bg_shareable;                   // a lookup may take the background's page
  logic        share_clear_q;                  // no lookup holds or is about to take the background's page

  // REFILL AFTER AN UNCORRECTABLE ERROR
  localparam logic [2:0] REFILL_SAVE = 3'd0;   // save the old last-token words
  localparam logic [2:0] REFILL_DROP = 3'd1;   // wait for the flush in flight, then drop its parts
  localparam logic [2:0] REFILL_FILL = 3'd2;   // request the fill
  localparam logic [2:0] REFILL_WAIT = 3'd3;   // fill in progress

  logic [2:0]  refill_phase;
  logic [14:0] refill_tag;
  logic [2:0]  refill_state;                   // state the page returns to
  logic [9:0]  token_bad;

  // A flush in flight whose snapshot slot is unreadable can never be acknowledged, so the refill does not wait for
  // it. The version of the refilled page then tells whether the store holds that flush.
  logic        refill_unsent;
  logic [3:0]  refill_infl;
  logic        refill_landed;                  // the refilled page holds the flush: its in-flight parts go

  // FILL ATTEMPTS
  // A fill is requested at most four times. A refill that still fails gives the page up, and a page fill whose
  // written copy keeps reading back uncorrectable is answered like a failed check.
  logic [1:0]  refill_attempts;
  logic        refill_lose_all;                // give-up: every pending part of the page is lost
  logic        refetch_valid;
  logic [13:0] refetch_slot;
  logic [1:0]  refetch_count;
  logic        fill_give_up, giveup_pulse, check_failed;
  logic        abandon_valid;                  // the given-up page's dirty entry still waits in the FIFO
  logic [13:0] abandon_slot;

  // FILL FAILURES
  logic        failed_valid;
  logic [29:0] failed_bucket;

  // FOREGROUND SEQUENCER
  typedef enum logic [5:0] {
    F_IDLE, F_LOAD, F_DIR_REQ, F_DIR_W1, F_EVAL, F_ACT, F_RETRY, F_STORE,
    F_HDR, F_HDR_WAIT, F_TAGS, F_FIRST, F_CAND, F_ENT_WAIT, F_ABSENT,
    F_DELTA_REQ, F_DELTA_W1, F_DELTA_W2, F_DELTA_W3, F_DELTA_MOD, F_DELTA_PARK,
    F_TOKEN, F_TOKEN_WAIT, F_INS_ENTRY, F_INS_HDR, F_INS_HDR_WAIT,
    F_DIRTY_REQ, F_DIRTY_W1, F_DIRTY_MOD, F_ECC_REQ, F_ECC_W1, F_ECC_MOD, F_REPLY, F_FOLLOW
  } fg_state_t;

  (* fsm_encoding = "one-hot" *) fg_state_t fg_state;
  logic        fg_write_token;                 // the request's write is its token word, else an insert
  logic        fg_entry_written;               // an insert's entry write is confirmed
  logic        insert_done;
  logic        fg_header_stale;                // an insert wrote the header words held for the page
  logic [3:0]  fg_step;
  logic [13:0] fg_slot;
  logic [31:0] hdr_word [2:7];
  logic [9:0]  candidates;
  logic [3:0]  fg_entry;
  logic        fg_inserting;
  logic [7:0]  entry_match;
  logic [63:0] entry_extent;
  logic [31:0] entry_count;
  logic [31:0] entry_tokens;
  logic        delta_freed_since;
  logic [3:0]  load_word;
  logic        fg_stamped;
  logic        fg_handed_on;                   // the payload being loaded is a LOOKUP handed the page

  logic [3:0]  r_kind;
  logic [63:0] r_extent;
  logic [31:0] r_count;
  logic        r_inserted;
  logic [7:0]  r_code;
  logic [7:0]  r_epoch;
  logic [31:0] stamp;

  logic [9:0]  entry_map;
  logic [9:0]  tag_hits;
  logic [3:0]  first_candidate, first_free;
  logic        map_full;

  // The tag compare is registered in F_TAGS and the first candidate is taken from it in F_FIRST. The candidate to
  // read next is registered with the candidate set, so F_CAND asks for its access from flops.
  // While an entry is read, the next candidate behind it is prepared from the set without that entry.
  logic [3:0]  next_candidate;
  logic        candidate_any, next_candidate_any;
  logic [9:0]  candidates_rest;

  function automatic logic [3:0] lowest(input logic [9:0] bits);
    logic [3:0] index;
    index = '0;
    for (int k = 9; k >= 0; k--) if (bits[k]) index = 4'(k);
    return index;
  endfunction

  assign candidates_rest = candidates & ~(10'd1 << fg_entry);

  always_ff @(posedge clk) begin
    next_candidate     <= lowest(candidates_rest);
    next_candidate_any <= candidates_rest != '0;
  end

  assign entry_map = hdr_word[2][9:0];
  assign map_full  = entry_map == 10'h3ff;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      tag_hits[k] = entry_map[k] &&
                    (k[0] ? hdr_word[3 + k/2][31:16] : hdr_word[3 + k/2][15:0]) == op_fp[15:0];
    end
    first_free = '0;
    for (int k = 9; k >= 0; k--) if (!entry_map[k]) first_free = 4'(k);
  end

  // Directory way fields of the set word
  logic [2:0]  way_state [2];
  logic [14:0] way_tag   [2];
  assign way_state[0] = dir_read_word[17:15];
  assign way_tag[0]   = dir_read_word[14:0];
  assign way_state[1] = dir_read_word[35:33];
  assign way_tag[1]   = dir_read_word[32:18];

  // Lookup outcome of the set word
  logic       hit_0, hit_1, hit_any, hit_way;
  logic [2:0] hit_state;
  logic       bg_on_0, bg_on_1, clean_0, clean_1, named, named_busy;

  // The background's claimed slot is compared with the request's set a cycle ahead of the decision. The slot only
  // changes when a claim is taken, and no claim is taken in the cycle before the decision (see the claim test).
  logic       claim_on_set_q, claim_way_q;
  always_ff @(posedge clk) begin
    claim_on_set_q <= bg_claim_slot[13:1] == op_set;
    claim_way_q    <= bg_claim_slot[0];
  end
  logic [2:0] named_state;

  assign hit_0       = way_state[0] != WAY_INVALID && way_tag[0] == op_tag;
  assign hit_1       = way_state[1] != WAY_INVALID && way_tag[1] == op_tag;
  assign hit_any     = hit_0 || hit_1;
  assign hit_way     = hit_1;
  assign hit_state   = hit_1 ? way_state[1] : way_state[0];
  assign bg_on_0     = bg_claim_valid && claim_on_set_q && !claim_way_q;
  assign bg_on_1     = bg_claim_valid && claim_on_set_q && claim_way_q;
  assign clean_0     = way_state[0] == WAY_CLEAN && !wait_waiters_0 && !bg_on_0;
  assign clean_1     = way_state[1] == WAY_CLEAN && !wait_waiters_1 && !bg_on_1;
  assign named       = dir_read_victim;
  assign named_state = way_state[named];
  assign named_busy  = named ? bg_on_1 : bg_on_0;

  // Eval decision
  typedef enum logic [2:0] {D_CLAIM, D_PARK, D_FILL, D_EVICT, D_RETRY, D_FAIL, D_CHAIN} decision_t;
  decision_t   decision, decision_q;
  logic [13:0] decision_slot, decision_slot_q;
  logic        fg_fill_soon;
  logic        failed_same;
  logic [2:0]  named_state_q;
  logic        hit_way_q;

  // A fill request decided in F_EVAL is queued in F_ACT, so the background sequencer queues none in between.
  assign fg_fill_soon = fg_state == F_EVAL || (fg_state == F_ACT && decision_q == D_FILL);

  always_comb begin
    decision      = D_PARK;
    decision_slot = {op_set, hit_way};
    // A new request to a page with a waiting request queues behind it; the set word is not used.
    if (!op_replay && wait_match_any) begin
      decision = D_CHAIN;
    end else if (op_replay && failed_same) begin
      decision = D_FAIL;
    end else if (hit_any) begin
      // A snapshot, chained or not, writes neither the live page nor the sum of a key's parts, so a lookup may
      // read the page while it runs, and so may a merge until it closes the page for its writes.
      if ((hit_state == WAY_CLEAN || hit_state == WAY_DIRTY || hit_state == WAY_FLUSHING) &&
          (!(hit_way ? bg_on_1 : bg_on_0) || (op_kind == SREQ_LOOKUP && bg_shareable)))
        decision = D_CLAIM;
    end else begin
      // victim: an invalid way, then a clean one, then the named way if it only has to be flushed
      if (way_state[0] == WAY_INVALID || way_state[1] == WAY_INVALID) begin
        decision      = D_FILL;
        decision_slot = {op_set, way_state[0] != WAY_INVALID};
      end else if (clean_0 || clean_1) begin
        decision      = D_FILL;
        decision_slot = {op_set, (clean_0 && clean_1) ? named : clean_1};
      end else if ((named_state == WAY_DIRTY || named_state == WAY_FLUSHING) && !named_busy) begin
        decision      = D_EVICT;
        decision_slot = {op_set, named};
      end else begin
        decision_slot = {op_set, named};
      end
      if (decision == D_FILL && fill_queue_count == 3'd4) decision = D_RETRY;
    end
  end

  // Delta outcome
  logic signed [12:0] fg_pend, fg_infl, fg_new_pend;
  logic [31:0]        fg_total;
  logic               fg_delta_room, fg_delta_limit;

  // The delta result is registered once more before it is used, with the lock still held.
  logic               fg_hit_q;
  logic [2:0]         fg_way_q;
  logic               fg_underflow_q;
  always_ff @(posedge clk) begin
    if (fg_state == F_DELTA_W3) begin
      fg_pend        <= delta_hit ? delta_pending : 13'sd0;
      fg_infl        <= delta_hit ? delta_in_flight : 13'sd0;
      fg_total       <= entry_count + 32'(delta_hit ? delta_pending : 13'sd0) +
                        32'(delta_hit ? delta_in_flight : 13'sd0);
      fg_hit_q       <= delta_hit;
      fg_way_q       <= delta_hit ? delta_hit_way : delta_free_way;
      fg_delta_room  <= delta_hit || delta_free_available;
      fg_underflow_q <= op_kind == SREQ_DECREMENT &&
                        entry_count + 32'(delta_hit ? delta_pending : 13'sd0) +
                        32'(delta_hit ? delta_in_flight : 13'sd0) == 32'd0;
      // The sum of both parts stays in range too, because a rebuilt snapshot carries them together.
      fg_delta_limit <= op_kind == SREQ_DECREMENT ?
                          (delta_hit && (delta_pending == -13'sd4096 ||
                                         14'(delta_pending) + 14'(delta_in_flight) <= -14'sd4096)) :
                          (delta_hit && (delta_pending == 13'sd4095 ||
                                         14'(delta_pending) + 14'(delta_in_flight) >= 14'sd4095));
    end
  end
  assign fg_new_pend = op_kind == SREQ_DECREMENT ? fg_pend - 13'sd1 : fg_pend + 13'sd1;

  // In-flight entry of the foreground page and its flags, registered, since the page cannot change hands while it
  // is held. The slot compare and the index are taken in two cycles. fg_slot is set at the decision or the
  // handover, and the flags are first used in F_DIRTY_MOD, after the request's SDRAM accesses.
  logic                fg_infl_found, fg_infl_pend, fg_infl_counted;
  logic [3:0]          fg_infl_index;
  logic [INFLIGHT-1:0] fg_infl_hits;
  always_ff @(posedge clk) begin
    for (int i = 0; i < INFLIGHT; i++) fg_infl_hits[i] <= infl_valid[i] && infl_slot[i] == fg_slot;
    fg_infl_found <= |fg_infl_hits;
    fg_infl_index <= '0;
    for (int i = 0; i < INFLIGHT; i++) if (fg_infl_hits[i]) fg_infl_index <= 4'(i);
    fg_infl_pend    <= infl_pend_valid[fg_infl_index];
    fg_infl_counted <= infl_counted[fg_infl_index];
  end

  logic intake_ok, fifo_room;
  always_ff @(posedge clk) fifo_room <= dirty_count < 11'(DIRTY_DEPTH - 24);
  assign intake_ok = tables_ready && enable && wait_free_available && fifo_room && !wait_replay_valid;
  assign ahead_swap = fg_state == F_IDLE && ahead_state == A_READY && tables_ready && fifo_room && wait_free_available;
  assign req_ready  = (fg_state == F_IDLE && intake_ok && ahead_open) || ahead_swap;
  assign wait_replay_take = fg_state == F_IDLE && tables_ready && fifo_room && wait_replay_valid && ahead_open;

  // One fingerprint word select serves the entry compare and the insert write, which never overlap.
  logic [31:0] fp_compared, fp_selected;
  assign fp_selected = fp_word(op_fp, fg_state == F_ENT_WAIT ? acc_read_index[2:0] : acc_fetch_index[2:0]);

  // The entry's fingerprint words are compared a cycle after they arrive, from registers. The compare of word 7
  // is in place long before the read finishes with word 11.
  logic        compare_valid;
  logic [2:0]  compare_index;
  logic [31:0] compare_word;

  always_ff @(posedge clk) begin
    if (rst) compare_valid <= 1'b0;
    else     compare_valid <= fg_state == F_ENT_WAIT && acc_read_valid && !acc_read_owner && !acc_read_tag[0] &&
                              acc_read_index < 5'd8;
    compare_index <= acc_read_index[2:0];
    compare_word  <= acc_read_data;
    fp_compared   <= fp_selected;
    if (compare_valid) entry_match[compare_index] <= compare_word == fp_compared;
  end

  // New words for writes of the foreground page
  logic [31:0] new_tokens;
  logic [31:0] new_header;
  logic [2:0]  header_index;
  assign new_tokens = op_host ? {op_token, fg_inserting ? 16'h0 : entry_tokens[15:0]}
                              : {fg_inserting ? 16'h0 : entry_tokens[31:16], op_token};

  always_comb begin
    // header word fetched, with the entry's map bit and tag put in
    header_index = acc_fetch_index[2:0];
    new_header   = hdr_word[3'd2 + header_index];
    if (header_index == 3'd0) new_header[5'(fg_entry)] = 1'b1;
    if (header_index == 3'd1 + fg_entry[3:1]) begin
      if (fg_entry[0]) new_header[31:16] = op_fp[15:0];
      else             new_header[15:0]  = op_fp[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_fetch_valid) begin
      case ({acc_fetch_tag[1], fg_write_token})
        2'b01:          fg_fetch_data <= new_tokens;
        2'b10, 2'b11:   fg_fetch_data <= new_header;
        default: begin
          if (acc_fetch_index < 5'd8)        fg_fetch_data <= fp_selected;
          else if (acc_fetch_index == 5'd8)  fg_fetch_data <= op_extent[63:32];
          else if (acc_fetch_index == 5'd9)  fg_fetch_data <= op_extent[31:0];
          else if (acc_fetch_index == 5'd10) fg_fetch_data <= 32'd0;
          else                               fg_fetch_data <= new_tokens;
        end
      endcase
    end
  end

  // Foreground control outputs
  always_comb begin
    fg_dir_req   = fg_state == F_DIR_REQ || fg_state == F_DIR_W1 || fg_state == F_EVAL || fg_state == F_ACT ||
                   fg_state == F_DIRTY_REQ || fg_state == F_DIRTY_W1 || fg_state == F_DIRTY_MOD ||
                   fg_state == F_ECC_REQ || fg_state == F_ECC_W1 || fg_state == F_ECC_MOD;
    fg_delta_req = fg_state == F_DELTA_REQ || fg_state == F_DELTA_W1 || fg_state == F_DELTA_W2 ||
                   fg_state == F_DELTA_W3 || fg_state == F_DELTA_MOD;
    fg_reserve     = fg_state == F_HDR_WAIT || fg_state == F_TAGS || fg_state == F_FIRST || fg_state == F_CAND;
    main_acc_req     = 1'b0;
    fg_acc_write     = 1'b0;
    fg_header_write  = 1'b0;
    main_acc_address = page_address(fg_slot, 1'b0, 7'd2);
    fg_acc_length    = 6'd6;
    case (fg_state)
      F_HDR: main_acc_req = 1'b1;
      F_CAND: begin
        main_acc_req     = candidate_any;
        main_acc_address = page_address(fg_slot, 1'b0, entry_word(first_candidate, 4'd0));
        fg_acc_length    = 6'd12;
      end
      F_TOKEN: begin
        main_acc_req     = 1'b1;
        fg_acc_write     = 1'b1;
        main_acc_address = page_address(fg_slot, 1'b0, entry_word(fg_entry, 4'd11));
        fg_acc_length    = 6'd1;
      end
      F_INS_ENTRY: begin
        main_acc_req     = 1'b1;
        fg_acc_write     = 1'b1;
        main_acc_address = page_address(fg_slot, 1'b0, entry_word(fg_entry, 4'd0));
        fg_acc_length    = 6'd12;
      end
      F_INS_HDR: begin
        main_acc_req     = 1'b1;
        fg_acc_write     = 1'b1;
        fg_header_write  = 1'b1;
        main_acc_address = page_address(fg_slot, 1'b0, 7'd2);
        fg_acc_length    = 6'd6;
      end
      default: ;
    endcase
  end

  // Foreground directory, delta, epoch and FIFO actions
  logic        fg_dir_write;
  logic [35:0] fg_dir_word;
  logic        fg_dir_victim;
  logic        fg_became_dirty, fg_first_pending, fg_refill, fg_count_page;
  logic [2:0]  fg_page_state;

  assign fg_page_state    = way_state[fg_slot[0]];

  // The page's way state is selected from the block RAM output a cycle ahead of the directory's output register,
  // because the dirty FIFO's write data and the count update were too deep behind that register.
  logic [2:0] fg_page_state_q;
  always_ff @(posedge clk) fg_page_state_q <= fg_slot[0] ? dir_states_early[5:3] : dir_states_early[2:0];
  assign fg_became_dirty  = fg_state == F_DIRTY_MOD && fg_page_state_q == WAY_CLEAN;
  assign fg_first_pending = fg_state == F_DIRTY_MOD && fg_page_state_q == WAY_FLUSHING && fg_infl_found &&
                            !fg_infl_pend;
  // A lookup that shares its page with a snapshot leaves the refill to the snapshot, which reads the same words. One
  // that shares a merge parks until the merge ends and starts the refill when replayed.
  // The test is registered in F_ECC_W1. Both refill starts hold the directory lock and a shared snapshot or merge
  // ends under it too, so neither input changes before F_ECC_MOD. A chained snapshot has read its page already and
  // may end in between. The lookup then parks, is woken by that end and starts the refill when replayed.
  logic fg_refill_q;
  always_ff @(posedge clk) fg_refill_q <= !refill_active && !(bg_claim_valid && bg_claim_slot == fg_slot);
  assign fg_refill        = fg_state == F_ECC_MOD && fg_refill_q;
  assign change_mark      = fg_state == F_DIRTY_MOD;
  assign dirty_mark       = fg_became_dirty || fg_first_pending;
  // A flush that carries no change (a removal alone) holds no count, so the first change behind it counts the page.
  assign fg_count_page    = fg_became_dirty || (fg_first_pending && !fg_infl_counted);

  always_comb begin
    fg_dir_write  = 1'b0;
    fg_dir_word   = dir_read_word;
    fg_dir_victim = dir_read_victim;
    if (fg_state == F_ACT && decision_q == D_CLAIM && dir_read_victim == hit_way_q) begin
      fg_dir_write  = 1'b1;
      fg_dir_victim = !hit_way_q;
    end
    if (fg_state == F_ACT && decision_q == D_FILL) begin
      fg_dir_write  = 1'b1;
      fg_dir_word   = set_way(dir_read_word, decision_slot_q[0], op_tag, WAY_FILLING);
      fg_dir_victim = !decision_slot_q[0];
    end
    if (fg_state == F_ACT && decision_q == D_EVICT) begin
      fg_dir_write  = 1'b1;
      fg_dir_word   = set_way(dir_read_word, decision_slot_q[0], way_tag[decision_slot_q[0]],
                              named_state_q == WAY_DIRTY ? WAY_EVICTING : WAY_EVICT_FLUSH);
    end
    if (fg_became_dirty) begin
      fg_dir_write = 1'b1;
      fg_dir_word  = set_way(dir_read_word, fg_slot[0], way_tag[fg_slot[0]], WAY_DIRTY);
    end
    if (fg_refill) begin
      fg_dir_write = 1'b1;
      fg_dir_word  = set_way(dir_read_word, fg_slot[0], way_tag[fg_slot[0]], WAY_FILLING);
    end
  end

  // Delta change of the foreground request
  logic              fg_delta_write, fg_delta_valid, fg_park_next, fg_underflow;
  logic [2:0]        fg_delta_way;

  assign fg_underflow   = fg_underflow_q;
  assign fg_delta_way   = fg_way_q;
  // The new pending part is 0 exactly when the old one is -1 before an increment or 1 before a decrement, which
  // keeps the adder off the delta event.
  assign fg_delta_valid = fg_pend != (op_kind == SREQ_DECREMENT ? 13'sd1 : -13'sd1) || fg_infl != 13'sd0;
  assign fg_delta_write = fg_state == F_DELTA_MOD && op_kind != SREQ_LOOKUP && !fg_underflow &&
                          fg_delta_room && !fg_delta_limit;
  assign fg_park_next   = fg_state == F_DELTA_MOD && op_kind != SREQ_LOOKUP && !fg_underflow &&
                          (!fg_delta_room || fg_delta_limit);

  // Parking
  // The park fields are registered in the cycle before the park, in F_EVAL, F_DELTA_MOD and F_ECC_W1, each of
  // which always leads to its parking state one cycle later, so the wait table's update starts from flops. A change
  // without delta room therefore parks in F_DELTA_PARK, one cycle after its decision.
  always_ff @(posedge clk) begin
    if (rst) park_valid <= 1'b0;
    else     park_valid <= (fg_state == F_EVAL && decision != D_CLAIM && decision != D_RETRY && decision != D_FAIL) ||
                           fg_park_next || fg_state == F_ECC_W1;
    park_chain     <= fg_state == F_EVAL && decision == D_CHAIN;
    park_index     <= op_replay ? op_index : wait_free_index_next;
    park_way       <= fg_state == F_EVAL ? decision_slot[0] : fg_slot[0];
    park_ready_now <= fg_state == F_DELTA_MOD && (delta_freed_since || delta_event);
    if (fg_state == F_EVAL)
      park_kind <= decision == D_CHAIN ? WAIT_CHAIN : decision == D_PARK && !hit_any ? WAIT_VICTIM : WAIT_SLOT;
    // A page that cannot start its refill yet waits for any refill to end, which raises a delta event. A merge that
    // holds the page may never read the bad word, so its lookup waits for the merge to end instead.
    else if (fg_state == F_ECC_W1)
      park_kind <= !refill_active && !(bg_claim_valid && bg_claim_slot == fg_slot && bg_op != OP_MERGE) ?
                   WAIT_SLOT : WAIT_DELTA;
    else
      park_kind <= WAIT_DELTA;
  end

  assign park_new   = !op_replay;

`ifndef SYNTHESIS
  // The park index comes from a register, which holds the table's next free entry or the replayed request's own.
  // The request and its entry do not change in the cycle before a park.
  always @(posedge clk)
    if (rst === 1'b0 && park_valid && park_index !== (op_replay ? op_index : wait_free_index))
      $fatal(1, "%m: registered park index %0d differs from entry %0d", park_index,
             op_replay ? op_index : wait_free_index);
`endif

  assign wait_loaded_valid = fg_state == F_STORE && fg_step == 4'd10;
  assign wait_retire_valid = fg_state == F_REPLY && rsp_ready && op_replay;
  // A replayed request that holds its page passes it, with its header words, to the next request of its chain.
  // A change may not share the page, so it is handed the page only when the background did not hold it in the
  // cycle before. The background never claims a page the sequencer holds, so the register cannot miss a claim.
  // A request of another page that the look-ahead holds goes first, so a long chain does not hold it back.
  always_ff @(posedge clk) fg_shared_q <= bg_claim_valid && bg_claim_slot == fg_claim_slot;

  assign hand_on = wait_retire_valid && fg_claim_valid && !ahead_claim_valid &&
                   (wait_successor_lookup || (wait_successor_valid && !fg_shared_q && fifo_room));
  assign fg_slot_event     = fg_state == F_REPLY && rsp_ready;
  assign insert_done       = fg_state == F_INS_HDR_WAIT && fg_acc_finish && fg_entry_written;
  assign fg_event_slot     = fg_slot;

  // Payload store and load
  assign load_word = fg_step - 1'b1;

  always_comb begin
    payload_write         = fg_state == F_STORE;
    payload_write_address = {op_index, fg_step};
    case (fg_step)
      4'd8:    payload_write_data = {4'd0, op_extent[63:32]};
      4'd9:    payload_write_data = {4'd0, op_extent[31:0]};
      4'd10:   payload_write_data = {op_kind[1:0], op_host, op_token, op_qidx, op_handle};
      default: payload_write_data = {4'd0, op_fp[255:224]};
    endcase
    payload_read         = fg_state == F_LOAD && fg_step <= 4'd10;
    payload_read_address = {op_index, fg_step};
  end

  // Request registers
  // They are loaded from the port register, or word by word from the payload store on a replay. The fingerprint
  // goes out to the store word by word, rotating back into place, so a shift serves both directions.
  // They follow the port register in every idle cycle rather than only on the take, to keep the take decision off
  // the enables of about 400 flops. Nothing reads them while the sequencer is idle, and a replay loads every field.
  logic op_shift;
  assign op_shift = (fg_state == F_LOAD && fg_step != 4'd0 && load_word < 4'd8) ||
                    (fg_state == F_STORE && fg_step < 4'd8);

  always_ff @(posedge clk) begin
    if (!rst && fg_state == F_IDLE) begin
      op_kind   <= req_kind;
      op_host   <= req_host;
      op_token  <= req_token;
      op_qidx   <= req_qidx;
      op_handle <= req_handle;
      op_fp     <= req_fp;
      op_extent <= req_extent;
    end else if (!rst) begin
      if (op_shift) op_fp <= {op_fp[223:0], fg_state == F_STORE ? op_fp[255:224] : payload_read_data[31:0]};
      if (fg_state == F_LOAD && load_word == 4'd8) op_extent[63:32] <= payload_read_data[31:0];
      if (fg_state == F_LOAD && load_word == 4'd9) op_extent[31:0]  <= payload_read_data[31:0];
      if (fg_state == F_LOAD && load_word == 4'd10) begin
        op_kind   <= {1'b0, payload_read_data[35:34]};
        op_host   <= payload_read_data[33];
        op_token  <= payload_read_data[32:17];
        op_qidx   <= payload_read_data[16:8];
        op_handle <= payload_read_data[7:0];
      end
    end
  end

  // Foreground state
  always_ff @(posedge clk) begin
    if (rst) begin
      fg_state          <= F_IDLE;
      fg_claim_valid    <= 1'b0;
      fg_handed_on      <= 1'b0;
      fg_header_stale   <= 1'b0;
      op_replay         <= 1'b0;
      stamp             <= '0;
      delta_freed_since <= 1'b0;
    end else begin
      if (delta_event) delta_freed_since <= 1'b1;

      case (fg_state)
        F_IDLE: begin
          fg_step <= '0;
          if (ahead_swap) begin
            op_replay      <= 1'b0;
            fg_slot        <= ahead_slot;
            fg_claim_valid <= 1'b1;
            fg_claim_slot  <= ahead_slot;
            for (int w = 2; w <= 7; w++) hdr_word[w] <= ahead_hdr[w];
            if (ahead_bad) fg_state <= F_ECC_REQ;
            else           fg_state <= F_TAGS;
          end else if (wait_replay_take) begin
            op_replay <= 1'b1;
            op_index  <= wait_replay_index;
            fg_state  <= F_LOAD;
          end else if (req_valid && req_ready) begin
            op_replay <= 1'b0;
            fg_state  <= F_DIR_REQ;
          end
        end

        F_LOAD: begin
          fg_step <= fg_step + 1'b1;
          if (fg_step == 4'd11) begin
            if (fg_handed_on) fg_state <= F_FOLLOW;
            else              fg_state <= F_DIR_REQ;
          end
        end

        // A chain holds requests of one bucket, so the successor goes on with the header words of the page. After an
        // insert it reads them again, which keeps the held words off the insert's timing.
        F_FOLLOW: begin
          fg_handed_on <= 1'b0;
          if (fg_header_stale) fg_state <= F_HDR;
          else                 fg_state <= F_TAGS;
        end

        F_DIR_REQ: if (dir_owner == OWN_FG) fg_state <= F_DIR_W1;
        F_DIR_W1: begin
          failed_same <= failed_valid && op_bucket == failed_bucket;
          fg_state   <= F_EVAL;
        end

        F_EVAL: begin
          decision_q      <= decision;
          decision_slot_q <= decision_slot;
          named_state_q   <= named_state;
          hit_way_q       <= hit_way;
          fg_state        <= F_ACT;
        end

        F_ACT: begin
          fg_slot <= decision_slot_q;
          fg_step <= '0;
          case (decision_q)
            D_CLAIM: begin
              fg_claim_valid <= 1'b1;
              fg_claim_slot  <= decision_slot_q;
              fg_state       <= F_HDR;
            end
            D_RETRY: fg_state <= F_RETRY;
            D_FAIL: begin
              r_kind     <= SRSP_ERROR;
              r_code     <= ERR_MEMORY;
              r_extent   <= op_extent;
              r_count    <= '0;
              r_inserted <= 1'b0;
              r_epoch    <= '0;
              fg_stamped <= 1'b0;
              fg_state   <= F_REPLY;
            end
            default: begin
              if (!op_replay) op_index <= wait_free_index;
              if (op_replay) fg_state <= F_IDLE;
              else           fg_state <= F_STORE;
            end
          endcase
        end

        // Wait for room before reading the set again. Retrying at once would keep the directory lock from the
        // background, whose fill checks may be what frees the room.
        F_RETRY: if (fill_queue_count != 3'd4) fg_state <= F_DIR_REQ;

        F_STORE: begin
          fg_step <= fg_step + 1'b1;
          if (fg_step == 4'd10) fg_state <= F_IDLE;
        end

        F_HDR: if (fg_acc_grant) fg_state <= F_HDR_WAIT;
        F_HDR_WAIT: begin
          if (acc_read_valid && !acc_read_owner && !acc_read_tag[0] && acc_read_index <= 5'd5)
            hdr_word[3'd2 + acc_read_index[2:0]] <= acc_read_data;
          if (fg_acc_finish) begin
            if (acc_finish_bad) fg_state <= F_ECC_REQ;
            else                fg_state <= F_TAGS;
          end
        end

        F_TAGS: begin
          candidates      <= tag_hits;
          fg_inserting    <= 1'b0;
          fg_header_stale <= 1'b0;
          fg_state        <= F_FIRST;
        end
        F_FIRST: begin
          first_candidate <= lowest(candidates);
          candidate_any   <= candidates != '0;
          fg_state        <= F_CAND;
        end

        F_CAND: begin
          fg_entry <= first_candidate;
          if (!candidate_any) fg_state <= F_ABSENT;
          else if (fg_acc_grant) fg_state <= F_ENT_WAIT;
        end

        F_ENT_WAIT: begin
          if (acc_read_valid && !acc_read_owner && !acc_read_tag[0]) begin
            if (acc_read_index == 5'd8)  entry_extent[63:32] <= acc_read_data;
            if (acc_read_index == 5'd9)  entry_extent[31:0]  <= acc_read_data;
            if (acc_read_index == 5'd10) entry_count  <= acc_read_data;
            if (acc_read_index == 5'd11) entry_tokens <= acc_read_data;
          end
          if (fg_acc_finish) begin
            if (acc_finish_bad) fg_state <= F_ECC_REQ;
            else if (entry_match == 8'hff) fg_state <= F_DELTA_REQ;
            else begin
              candidates[fg_entry] <= 1'b0;
              first_candidate      <= next_candidate;
              candidate_any        <= next_candidate_any;
              fg_state <= F_CAND;
            end
          end
        end

        F_ABSENT: begin
          r_extent   <= op_extent;
          r_count    <= '0;
          r_inserted <= 1'b0;
          r_code     <= '0;
          r_epoch    <= '0;
          fg_stamped <= 1'b1;
          if (op_kind == SREQ_REFERENCE && !map_full) begin
            fg_inserting <= 1'b1;
            fg_entry     <= first_free;
            entry_count  <= '0;
            entry_tokens <= '0;
            fg_state     <= F_DELTA_REQ;
          end else begin
            case (op_kind)
              SREQ_LOOKUP:    r_kind <= SRSP_ABSENT;
              SREQ_REFERENCE: r_kind <= SRSP_FULL;
              default: begin
                r_kind <= SRSP_ERROR;
                r_code <= ERR_ABSENT;
              end
            endcase
            fg_state <= F_REPLY;
          end
        end

        F_DELTA_REQ: if (delta_owner == OWN_FG) begin
          delta_freed_since <= delta_event;
          fg_state <= F_DELTA_W1;
        end
        F_DELTA_W1: fg_state <= F_DELTA_W2;
        F_DELTA_W2: fg_state <= F_DELTA_W3;
        F_DELTA_W3: fg_state <= F_DELTA_MOD;

        F_DELTA_MOD: begin
          r_extent   <= fg_inserting ? op_extent : entry_extent;
          r_inserted <= fg_inserting;
          r_code     <= '0;
          r_epoch    <= '0;
          fg_stamped <= 1'b1;
          if (op_kind == SREQ_LOOKUP) begin
            r_kind   <= SRSP_HIT;
            r_count  <= fg_total;
            fg_state <= F_REPLY;
          end else if (fg_underflow) begin
            r_kind   <= SRSP_ERROR;
            r_code   <= ERR_UNDERFLOW;
            r_count  <= '0;
            fg_state <= F_REPLY;
          end else if (fg_park_next) begin
            fg_state <= F_DELTA_PARK;
          end else begin
            r_kind  <= op_kind == SREQ_DECREMENT ? SRSP_DECREMENTED : SRSP_APPLIED;
            r_count <= op_kind == SREQ_DECREMENT ? fg_total - 1'b1 : fg_total + 1'b1;
            fg_entry_written <= 1'b0;
            if (fg_inserting) begin
              fg_write_token <= 1'b0;
              fg_state       <= F_INS_ENTRY;
            end else begin
              fg_write_token <= 1'b1;
              fg_state       <= F_TOKEN;
            end
          end
        end

        F_DELTA_PARK: begin
          fg_claim_valid <= 1'b0;
          fg_step <= '0;
          if (!op_replay) op_index <= wait_free_index;
          if (op_replay) fg_state <= F_IDLE;
          else           fg_state <= F_STORE;
        end

        F_TOKEN: if (fg_acc_grant) fg_state <= F_TOKEN_WAIT;
        F_TOKEN_WAIT: if (fg_acc_finish) fg_state <= F_DIRTY_REQ;

        // The header write is queued right behind the entry write, and the channel keeps their order. The insert
        // is done when both are confirmed, the entry write first.
        F_INS_ENTRY: begin
          fg_header_stale <= 1'b1;
          if (fg_acc_grant) fg_state <= F_INS_HDR;
        end
        F_INS_HDR: begin
          if (fg_acc_finish) fg_entry_written <= 1'b1;
          if (fg_acc_grant)  fg_state <= F_INS_HDR_WAIT;
        end
        F_INS_HDR_WAIT: begin
          if (fg_acc_finish) fg_entry_written <= 1'b1;
          if (insert_done)   fg_state <= F_DIRTY_REQ;
        end

        F_DIRTY_REQ: if (dir_owner == OWN_FG) fg_state <= F_DIRTY_W1;
        F_DIRTY_W1:  fg_state <= F_DIRTY_MOD;
        F_DIRTY_MOD: begin
          r_epoch  <= open_epoch;
          fg_state <= F_REPLY;
        end

        // uncorrectable error in the live page: start its refill and wait for it
        F_ECC_REQ: if (dir_owner == OWN_FG) fg_state <= F_ECC_W1;
        F_ECC_W1:  fg_state <= F_ECC_MOD;
        F_ECC_MOD: begin
          fg_claim_valid <= 1'b0;
          fg_step <= '0;
          if (!op_replay) op_index <= wait_free_index;
          if (op_replay) fg_state <= F_IDLE;
          else           fg_state <= F_STORE;
        end

        F_REPLY: if (rsp_ready) begin
          if (fg_stamped) stamp <= stamp + 1'b1;
          if (hand_on) begin
            op_index     <= wait_successor_index;
            fg_step      <= '0;
            fg_handed_on <= 1'b1;
            fg_state     <= F_LOAD;
          end else begin
            fg_claim_valid <= 1'b0;
            fg_state       <= F_IDLE;
          end
        end

        default: fg_state <= F_IDLE;
      endcase
    end
  end

  assign rsp_valid    = fg_state == F_REPLY;
  assign rsp_kind     = r_kind;
  assign rsp_host     = op_host;
  assign rsp_token    = op_token;
  assign rsp_qidx     = op_qidx;
  assign rsp_handle   = op_handle;
  assign rsp_extent   = r_extent;
  assign rsp_count    = r_count;
  assign rsp_stamp    = fg_stamped ? stamp : 32'd0;   // ERROR(memory) takes no stamp
  assign rsp_inserted = r_inserted;
  assign rsp_code     = r_code;
  assign rsp_epoch    = r_epoch;
  assign rsp_slot     = fg_slot;
  assign rsp_entry    = fg_entry;

  // LOOK-AHEAD SEQUENCER
  // A request that does not hit a free cached page is left in the port register for the request sequencer.
  // The wait-table match is tested again in A_ACT, because a request that the sequencer parked on the same page
  // in the cycle before A_EVAL reaches the match one cycle late.
  logic       ahead_hit_0, ahead_hit_1, ahead_way, ahead_claim;
  logic [2:0] ahead_hit_state;
  logic       ahead_dir_write;

  assign ahead_hit_0     = way_state[0] != WAY_INVALID && way_tag[0] == ahead_tag;
  assign ahead_hit_1     = way_state[1] != WAY_INVALID && way_tag[1] == ahead_tag;
  assign ahead_way       = ahead_hit_1;
  assign ahead_hit_state = ahead_hit_1 ? way_state[1] : way_state[0];
  assign ahead_claim     = !wait_match_any && (ahead_hit_0 || ahead_hit_1) &&
                           (ahead_hit_state == WAY_CLEAN || ahead_hit_state == WAY_DIRTY ||
                            ahead_hit_state == WAY_FLUSHING) &&
                           !(fg_claim_valid && fg_claim_slot == {ahead_set, ahead_way}) &&
                           (!(bg_claim_valid && bg_claim_slot == {ahead_set, ahead_way}) ||
                            (req_kind == SREQ_LOOKUP && bg_shareable));
  assign ahead_take      = ahead_state == A_ACT && ahead_claim_q && !wait_match_any;
  assign ahead_dir_req   = ahead_state == A_DIR_REQ || ahead_state == A_DIR_W1 || ahead_state == A_EVAL ||
                           ahead_state == A_ACT;
  assign ahead_dir_write = ahead_take && dir_read_victim == ahead_way_q;
  assign ahead_acc_req   = ahead_state == A_HDR && !main_acc_req;
  assign ahead_acc_address = page_address(ahead_slot, 1'b0, 7'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_state       <= A_IDLE;
      ahead_claim_valid <= 1'b0;
    end else begin
      case (ahead_state)
        A_IDLE: if (req_valid && intake_ok && fg_claim_valid) ahead_state <= A_DIR_REQ;
        A_DIR_REQ: if (dir_owner == OWN_AHEAD) ahead_state <= A_DIR_W1;
        A_DIR_W1: ahead_state <= A_EVAL;
        A_EVAL: begin
          ahead_claim_q <= ahead_claim;
          ahead_way_q   <= ahead_way;
          ahead_slot    <= {ahead_set, ahead_way};
          ahead_state   <= A_ACT;
        end
        A_ACT: begin
          ahead_claim_valid <= ahead_take;
          if (ahead_take) ahead_state <= A_HDR;
          else            ahead_state <= A_HOLD;
        end
        A_HDR: if (ahead_acc_grant) ahead_state <= A_HDR_WAIT;
        A_HDR_WAIT: begin
          if (ahead_word && acc_read_index <= 5'd5) ahead_hdr[3'd2 + acc_read_index[2:0]] <= acc_read_data;
          if (ahead_acc_finish) begin
            ahead_bad   <= acc_finish_bad;
            ahead_state <= A_READY;
          end
        end
        // With the wait table full the request could not park later, so the page is let go and the request
        // waits in the port register while the sequencer replays parked ones.
        A_READY: begin
          if (ahead_swap) begin
            ahead_claim_valid <= 1'b0;
            ahead_state       <= A_IDLE;
          end else if (fg_state == F_IDLE && !wait_free_available) begin
            ahead_claim_valid <= 1'b0;
            ahead_state       <= A_HOLD;
          end
        end
        A_HOLD: if (req_ready) ahead_state <= A_IDLE;
        default: ahead_state <= A_IDLE;
      endcase
    end
  end

  // INSERT AGAIN BEFORE FREED
  // An insert of a removed fingerprint into its page cancels the removal's FREED record. The records are compared
  // on 48 fingerprint bits, one record per cycle, while the insert writes its entry. Two fingerprints of one page
  // that agree on those bits would cost a FREED notice, about once in 2^48 pairs.
  logic [RECORDS-1:0] record_match_q, record_cancel;
  logic               freed_cancelled;

  always_comb
    for (int r = 0; r < RECORDS; r++)
      record_cancel[r] = insert_done && record_match_q[r] &&
                         record_state[r] != RECORD_FREE;

  // BACKGROUND SEQUENCER
  typedef enum logic [6:0] {
    B_IDLE, B_FILL_RECV, B_FILL_WRITE,
    B_CHK_DIR_REQ, B_CHK_DIR_W1, B_CHK_DIR, B_CHK_RD, B_CHK_WAIT, B_CHK_WORD, B_CHK_END_REQ, B_CHK_END_W1, B_CHK_END_MOD,
    B_REFETCH, B_SNAP_HEAD_RD, B_SNAP_HEAD_Q, B_SNAP_HEAD_CMP, B_SNAP_HEAD, B_SNAP_DIR_REQ, B_SNAP_DIR_W1, B_SNAP_DIR,
    B_REPUSH,
    B_MRG_START, B_MRG_CLAIM, B_RSD_START,
    B_MRG_HDR, B_MRG_MAP_RD, B_MRG_MAP_WAIT, B_MRG_MAP, B_MRG_ENT, B_MRG_ENT_REQ, B_MRG_ENT_W1, B_MRG_ENT_W2,
    B_MRG_ENT_MOD, B_MRG_CNT, B_MRG_ADD, B_MRG_ADD_RD, B_MRG_ADD_WAIT, B_MRG_ADD_SUM, B_MRG_ADD_WR,
    B_MRG_CLOSE, B_MRG_VERSION, B_MRG_WRITE, B_RM_WRITE, B_MRG_COMMIT,
    B_PAGE_RD, B_HDR_RD1, B_HDR_RD2, B_HDR_CAP, B_HDR_LAND,
    B_ENT_NEXT, B_ENT_REQ, B_ENT_W1, B_ENT_W2, B_ENT_MOD, B_CNT_RD, B_CNT_WAIT, B_CNT_ADD, B_CNT_WR,
    B_RM_TAG_RD, B_RM_TAG_WAIT, B_RM_TAG_WR, B_RM_COPY_RD, B_RM_COPY_WAIT, B_RM_COPY_WR,
    B_TOK_RD, B_TOK_WAIT, B_TOK_WR, B_HDR_WR1, B_HDR_WR2, B_PAGE_WR,
    B_EPOCH_UP, B_EPOCH_DOWN, B_DROP_END, B_CHAIN_UP, B_CHAIN_DOWN, B_CHAIN_END,
    B_END_DIR_REQ, B_END_DIR_W1, B_END_DIR_MOD, B_ABORT_REQ, B_ABORT_W1, B_ABORT_MOD,
    B_RF_SAVE, B_RF_SAVE_WAIT, B_RF_FILL, B_FREED_RD, B_EVENT, B_RBD_CLAIM, B_RBD_END, B_GIVE_UP, B_ABANDON
  } bg_state_t;

  (* fsm_encoding = "one-hot" *) bg_state_t bg_state;
  logic [13:0] bg_slot;
  logic [14:0] bg_tag;
  logic [7:0]  bg_epoch;
  logic        bg_counted;
  logic [3:0]  bg_infl;
  logic [0:0]  bg_image;
  // MERGE RECORDS
  // A merge looks its entries up first and writes only the count words that change, then the delta entries.
  logic [9:0]         mrg_hit, mrg_need;
  logic               mrg_whole;                 // a count reaches zero, so the whole-page merge runs
  logic [9:0]         mrg_removed;               // entries removed, whose tag words go to the live page
  logic [RECORDS-1:0] mrg_marked;                // records the merge marked for sending at its claim
  logic               removed_word;

  logic [2:0]  bg_burst;                       // bursts confirmed
  logic [3:0]  bg_issued;                      // bursts queued
  logic [1:0]  bg_area;                        // page's buffer area, 128 words each
  logic [8:0]  bg_base;
  assign bg_base = {bg_area, 7'd0};
  logic [31:0] bg_version;
  logic [31:0] bg_map_word;
  logic [3:0]  bg_entry;
  logic        bg_read_bad;
  logic        bg_removed;
  logic        bg_put_off;                     // a removal waits for a FREED record
  logic        bg_delta_events;
  logic signed [12:0] bg_amount, bg_entry_pend;
  logic [2:0]  bg_record;
  logic [3:0]  bg_copy;
  logic [8:0]  copy_source, copy_target;       // buffer addresses of word bg_copy, stepped with it
  logic [4:0]  fill_count;
  logic [13:0] fill_slot_q;
  logic [1:0]  fill_chunk_q;
  logic        resend_pending;
  logic        bg_step_back;                   // a snapshot still reading its page gives way to a re-send
  logic [13:0] resend_slot_q;
  logic [2:0]  chk_sub;
  logic        chk_ok;
  logic [15:0] chk_tag;
  logic        chk_refill;
  logic [29:0] chk_bucket;
  logic [319:0] freed_words_q;                  // shifted in from the record and out to the hub
  logic [3:0]   freed_left;
  logic         freed_valid_q;

  logic        bg_we;
  logic [8:0]  bg_addr;
  logic [31:0] bg_wdata;

  // Each merged entry's delta way, pending part and in-flight part sit in distributed RAM, read at the current entry.
  logic [28:0]        mrg_record [16];
  logic [2:0]         mrg_way;
  logic signed [12:0] mrg_pend, mrg_amount;

  always_ff @(posedge clk)
    if (bg_state == B_MRG_ENT_MOD) mrg_record[bg_entry] <= {delta_hit_way, delta_pending, delta_in_flight};

  assign {mrg_way, mrg_pend, mrg_amount} = mrg_record[bg_entry];

  // Two entries share a tag word, which is written once.
  assign removed_word = bg_issued < 4'd10 && mrg_removed[bg_issued] &&
                        !(bg_issued[0] && mrg_removed[bg_issued - 1'b1]);

  assign resend_ready = !resend_pending;
  assign chk_bucket   = {bg_tag, bg_slot[13:1], SHARD_BITS};

  // Records of the background's page, registered. A record's slot is set at its removal and the page stays the
  // same from there to the end of the chained snapshot that uses this.
  logic [RECORDS-1:0] record_on_page_q;

  always_ff @(posedge clk)
    for (int r = 0; r < RECORDS; r++) record_on_page_q[r] <= record_slot[r] == bg_slot;

  // Fingerprint bits 47:0 of each record, in distributed RAM, and their compare with the request, one record a
  // cycle: read and compared in four parts, which are registered and joined in the next cycle. A match is at most
  // ten cycles old when an insert uses it, and the request's page and fingerprint were set long before. Only
  // another page's removal can reuse a record while the request holds its own, so a record taken for a removal
  // drops its match, also the one still being compared.
  logic [15:0]         record_print_high [RECORDS];
  logic [31:0]         record_print_low  [RECORDS];
  logic [2:0]          record_sweep, sweep_index;
  logic [47:0]         sweep_print;
  logic [3:0]          sweep_equal;
  logic                sweep_slot_match, taken_q;
  logic [2:0]          taken_record_q;

  assign sweep_print = {record_print_high[record_sweep], record_print_low[record_sweep]};

  always_ff @(posedge clk) begin
    if (bg_state == B_RM_COPY_WR && bg_copy == 4'd6) record_print_high[bg_record] <= buf_rdata_a[15:0];
    if (bg_state == B_RM_COPY_WR && bg_copy == 4'd7) record_print_low[bg_record]  <= buf_rdata_a;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_sweep   <= '0;
      record_match_q <= '0;
    end else begin
      record_sweep <= record_sweep + 1'b1;
      record_match_q[sweep_index] <= sweep_slot_match && &sweep_equal;
      if (taken_q) record_match_q[taken_record_q] <= 1'b0;
      if (bg_state == B_RM_TAG_WR) record_match_q[bg_record] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sweep_index      <= record_sweep;
    for (int k = 0; k < 4; k++) sweep_equal[k] <= sweep_print[12 * k +: 12] == op_fp[12 * k +: 12];
    sweep_slot_match <= record_slot[record_sweep] == fg_slot;
    taken_q          <= !rst && bg_state == B_RM_TAG_WR;
    taken_record_q   <= bg_record;
  end

  logic       image_free;
  logic [0:0] image_pick;
  assign image_free = image_busy != 2'b11;
  assign image_pick = image_busy[0] ? 1'b1 : 1'b0;

  // RE-SEND SEARCH
  // The entry of a re-send is searched one a cycle through the re-send port of the slot RAM instead of by sixteen
  // compares, and the search stops at its first hit. The entry found is tested again in every later cycle, which
  // drops it after an acknowledgement or a free as the parallel search did.
  logic       rsd_scan;
  logic       rsd_hit, rsd_held;
  logic       rsd_found;
  logic [3:0] rsd_index;

  assign rsd_hit   = infl_valid[rsd_index] && !infl_acked[rsd_index] && infl_slot_resend == resend_slot_q;
  assign rsd_found = !rsd_scan && rsd_held && rsd_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsd_scan  <= 1'b0;
      rsd_held  <= 1'b0;
      rsd_index <= '0;
    end else if (resend_valid && resend_ready) begin
      rsd_scan  <= 1'b1;
      rsd_held  <= 1'b0;
      rsd_index <= '0;
    end else if (rsd_scan) begin
      if (rsd_hit)                    rsd_held  <= 1'b1;
      if (rsd_hit || &rsd_index)      rsd_scan  <= 1'b0;
      if (!rsd_hit && !(&rsd_index))  rsd_index <= rsd_index + 1'b1;
    end
  end

  // Choices of the idle sequencer come from registered copies of the table searches.
  logic        image_free_q, rsd_found_q;
  logic [3:0]  merge_index_q, drop_index_q, infl_free_index_q, rsd_index_q;
  logic [2:0]  record_send_index_q;
  logic [0:0]  image_pick_q;
  logic [21:0] head_q;

  always_ff @(posedge clk) begin
    merge_index_q           <= merge_index;
    drop_index_q            <= drop_index;
    infl_free_index_q       <= infl_free_index;
    record_send_index_q     <= record_send_index;
    image_free_q            <= image_free;
    image_pick_q            <= image_pick;
    rsd_found_q             <= rsd_found;
    rsd_index_q             <= rsd_index;
  end

  // The next background operation is chosen one cycle ahead from the table searches, and taken only after
  // the sequencer has been idle for a cycle, so every choice sees the tables as its predecessor left them.
  typedef enum logic [3:0] {
    C_NONE, C_FILL_DATA, C_FILL_DONE, C_SAVE, C_DROP, C_RF_FILL, C_FREED, C_MERGE, C_RESEND, C_SNAPSHOT
  } choice_t;

  // The table searches are registered once more before the choice, so the sequencer waits two idle cycles.
  // Outside the sequencer the tables only gain work, so a choice two cycles old still names a valid one.
  choice_t    bg_choice;
  logic       bg_settled, bg_start;
  logic       resend_turn, resend_yield;
  logic [1:0] bg_idle_age;
  logic       merge_seen, drop_seen, record_seen, snapshot_seen;

  always_ff @(posedge clk) begin
    merge_seen    <= merge_available && image_free;
    drop_seen     <= drop_available;
    record_seen   <= record_send_available;
    snapshot_seen <= dirty_count != '0 && infl_free_available && image_free;
  end

  assign bg_settled = bg_idle_age == 2'd2;
  assign bg_start   = bg_state == B_IDLE && bg_settled && bg_choice != C_NONE;

  // A snapshot or merge that waits to claim its page has changed nothing yet, so it steps back for a found
  // re-send and is chosen again after it. Requests can hold a page for many microseconds.
  assign resend_yield = resend_pending && rsd_found_q && image_free_q;

  // A re-send takes the next turn after the operation that runs while it waits, so fill data and merges hold a
  // copy for a lost port back by one operation only.
  always_ff @(posedge clk)
    resend_turn <= !rst && resend_pending && (resend_turn || bg_state != B_IDLE);

  // A snapshot still reading its page has changed nothing either, and a merge still reading its words has
  // changed only the records it marked for sending, so each steps back for a found re-send as well. It issues no
  // more reads, waits for those in flight, releases its page and page image and wakes the requests parked on the
  // page. A snapshot puts its page back on the dirty list, and a merge its records back to waiting. Without this
  // a copy for a lost port waits for the whole operation, 5 to 10 us under load. An uncorrectable word already
  // read keeps the operation going, so its refill starts.
  logic bg_reading;

  assign bg_reading = (bg_state == B_PAGE_RD && (bg_op == OP_SNAPSHOT || bg_op == OP_MERGE)) ||
                      (bg_op == OP_MERGE &&
                       (bg_state == B_MRG_HDR || bg_state == B_MRG_MAP_RD || bg_state == B_MRG_MAP_WAIT ||
                        bg_state == B_MRG_MAP || bg_state == B_MRG_ENT || bg_state == B_MRG_ENT_REQ ||
                        bg_state == B_MRG_ENT_W1 || bg_state == B_MRG_ENT_W2 || bg_state == B_MRG_ENT_MOD ||
                        bg_state == B_MRG_CNT || bg_state == B_MRG_ADD || bg_state == B_MRG_ADD_RD ||
                        bg_state == B_MRG_ADD_WAIT || bg_state == B_MRG_ADD_SUM || bg_state == B_MRG_ADD_WR));

  always_ff @(posedge clk) begin
    if (rst || bg_state == B_IDLE) bg_step_back <= 1'b0;
    else if (bg_reading && resend_pending && rsd_found_q && !bg_read_bad && !bg_acc_finish) bg_step_back <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bg_choice   <= C_NONE;
      bg_idle_age <= '0;
    end else begin
      if (bg_state != B_IDLE || (bg_settled && bg_choice != C_NONE)) bg_idle_age <= '0;
      else if (!bg_settled)                                          bg_idle_age <= bg_idle_age + 1'b1;
      if (!tables_ready)                                               bg_choice <= C_NONE;
      else if (resend_turn && resend_yield)                            bg_choice <= C_RESEND;
      else if (fill_data_valid)                                        bg_choice <= C_FILL_DATA;
      else if (fill_done_valid)                                        bg_choice <= C_FILL_DONE;
      else if (refill_active && refill_phase == REFILL_SAVE)           bg_choice <= C_SAVE;
      else if (refill_active && refill_phase == REFILL_DROP && drop_seen) bg_choice <= C_DROP;
      else if (refill_active && refill_phase == REFILL_FILL)           bg_choice <= C_RF_FILL;
      else if (record_seen && !freed_valid_q)                          bg_choice <= C_FREED;
      else if (merge_seen)                                             bg_choice <= C_MERGE;
      else if (resend_pending && !rsd_scan)                            bg_choice <= C_RESEND;
      else if (snapshot_seen)                                          bg_choice <= C_SNAPSHOT;
      else                                                             bg_choice <= C_NONE;
    end
  end

  // The claim test is registered, so a claim state waits one cycle before it may claim. The test is taken a cycle
  // ahead of the request sequencer's decision, so F_DIR_W1 is excluded as well as F_EVAL and F_ACT. The cycle in
  // which the sequencer takes the directory lock is excluded too, because the decision compares the claimed slot
  // from a register, a cycle early.
  // The background also waits while a woken request is on its way to its directory read, so a request parked on
  // a page gets the page before the background claims it again. The wait is dropped while the dirty FIFO is
  // nearly full, since the sequencer then takes no replay and only a snapshot makes room. A LOOKUP handed its page
  // holds it already, so only its way to the header words in F_FOLLOW is waited for.
  logic        bg_can_claim, claim_armed, claim_clear_q, replay_near;
  logic [13:0] bg_want_slot;

  // A waiter woken in the cycle before is seen as the wait table's registered replay_valid, which is its
  // replay_due of that cycle. It is joined after the claim register with the dirty FIFO's room of the same cycle,
  // so the wait table's wake-up no longer reaches claim_clear_q in one cycle.
  logic        replay_room_q;

  assign replay_near = fifo_room && (wait_replay_valid ||
                                     (op_replay && ((fg_state == F_LOAD && !fg_handed_on) ||
                                                    fg_state == F_FOLLOW || fg_state == F_DIR_REQ)));

  always_ff @(posedge clk) begin
    claim_clear_q <= !(fg_claim_valid && fg_claim_slot == bg_want_slot) &&
                     !(ahead_claim_valid && ahead_slot == bg_want_slot) &&
                     !replay_near && !(fg_state == F_DIR_REQ && dir_owner == OWN_FG) &&
                     fg_state != F_DIR_W1 && fg_state != F_EVAL && fg_state != F_ACT &&
                     ahead_state != A_DIR_W1 && ahead_state != A_EVAL && ahead_state != A_ACT;
    replay_room_q <= fifo_room;
  end

  assign bg_can_claim = claim_armed && claim_clear_q && !(replay_room_q && wait_replay_valid);

`ifndef SYNTHESIS
  // CLAIM TEST AGAINST ITS ONE-REGISTER FORM
  logic replay_due_room_q;
  always_ff @(posedge clk) replay_due_room_q <= fifo_room && wait_replay_due;

  always @(posedge clk)
    if (rst === 1'b0 && claim_armed === 1'b1 &&
        bg_can_claim !== (claim_clear_q && !replay_due_room_q))
      $fatal(1, "%m: background claim test differs from the wake-up of the cycle before");
`endif

  // A merge closes its page to lookups before it writes. Like the claim test, the sharing test is registered and
  // leaves out the cycles of a decision, which still sees the page open.
  always_ff @(posedge clk)
    share_clear_q <= !(fg_claim_valid && fg_claim_slot == bg_slot) && !(ahead_claim_valid && ahead_slot == bg_slot) &&
                     fg_state != F_EVAL && fg_state != F_ACT && ahead_state != A_EVAL && ahead_state != A_ACT;

  always_comb begin
    case (bg_state)
      B_SNAP_HEAD: bg_want_slot = head_q[21:8];
      default:     bg_want_slot = bg_slot;
    endcase
  end

  assign fill_data_ready = bg_state == B_FILL_RECV;
  assign fill_done_ready = bg_state == B_IDLE && bg_settled && bg_choice == C_FILL_DONE;

  // Background access parameters
  // A removal writes words 1 and 2 as the aligned burst of words 0 to 3, because the buffer address ORs the word
  // index into the tag. Words 0 and 3 go out as the image holds them, which is the live page's own or its new tag.
  logic [6:0] header_first;
  assign header_first = bg_removed ? 7'd0 : 7'd1;

  always_comb begin
    bg_acc_req     = 1'b0;
    bg_acc_write   = 1'b0;
    bg_acc_address = page_address(bg_slot, 1'b0, {bg_issued[2:0], 4'd0});
    bg_acc_length  = 6'd16;
    bg_acc_tag     = {bg_area, bg_issued[2:0], 4'd0};
    case (bg_state)
      B_FILL_WRITE: begin
        bg_acc_req     = bg_issued != 4'd2;
        bg_acc_write   = 1'b1;
        bg_acc_address = page_address(fill_slot_q, 1'b0, {fill_chunk_q, bg_issued[0], 4'd0});
        bg_acc_tag     = FILL_AREA + {4'd0, bg_issued[0], 4'd0};
      end
      B_PAGE_RD: begin
        bg_acc_req     = bg_issued != 4'd8 && !bg_step_back;
        bg_acc_address = page_address(bg_slot, bg_op == OP_RESEND, {bg_issued[2:0], 4'd0});
      end
      B_PAGE_WR: begin
        bg_acc_req     = bg_issued != 4'd8;
        bg_acc_write   = 1'b1;
        bg_acc_address = page_address(bg_slot, bg_op == OP_SNAPSHOT || bg_op == OP_CHAIN || bg_op == OP_REBUILD,
                                      {bg_issued[2:0], 4'd0});
      end
      B_MRG_HDR: begin
        bg_acc_req     = bg_issued == 4'd0 && !bg_step_back;
        bg_acc_address = page_address(bg_slot, 1'b0, 7'd0);
        bg_acc_length  = 6'd8;
        bg_acc_tag     = bg_base;
      end
      B_MRG_CNT: begin
        bg_acc_req     = bg_issued != 4'd10 && mrg_need[bg_issued] && !bg_step_back;
        bg_acc_address = page_address(bg_slot, 1'b0, entry_word(bg_issued, 4'd10));
        bg_acc_length  = 6'd1;
        bg_acc_tag     = {bg_area, entry_word(bg_issued, 4'd10)};
      end
      B_MRG_WRITE: begin
        bg_acc_req     = bg_issued == 4'd10 || (bg_issued < 4'd10 && mrg_need[bg_issued]);
        bg_acc_write   = 1'b1;
        bg_acc_address = page_address(bg_slot, 1'b0, bg_issued == 4'd10 ? header_first : entry_word(bg_issued, 4'd10));
        bg_acc_length  = bg_issued == 4'd10 && bg_removed ? 6'd4 : 6'd1;
        bg_acc_tag     = {bg_area, bg_issued == 4'd10 ? header_first : entry_word(bg_issued, 4'd10)};
      end
      B_RM_WRITE: begin
        bg_acc_req     = bg_issued != 4'd10 && removed_word;
        bg_acc_write   = 1'b1;
        bg_acc_address = page_address(bg_slot, 1'b0, tag_word(bg_issued));
        bg_acc_length  = 6'd1;
        bg_acc_tag     = {bg_area, tag_word(bg_issued)};
      end
      B_RF_SAVE: begin
        bg_acc_req     = 1'b1;
        bg_acc_address = page_address(refill_slot, 1'b0, entry_word(bg_entry, 4'd11));
        bg_acc_length  = 6'd1;
        bg_acc_tag     = {TOKEN_AREA[8:4], bg_entry};
      end
      default: ;
    endcase
  end

  // Buffer port A
  // Every background access carries the buffer address of its word 0 as its tag. The fetch address is put on the
  // port for the whole of a background write, not only when a word is wanted, to keep the fetch decision off the
  // address path. The background only waits for its writes, so it needs the port for nothing else meanwhile.
  // A background tag is aligned to its access (a burst of 16 on a multiple of 16, a header on its page area, a
  // single word at index 0), so the word index is ORed into the tag instead of added.
  always_comb begin
    buf_we     = bg_we;
    buf_addr_a = bg_addr;
    buf_wdata  = bg_wdata;
    if (acc_read_valid && acc_read_owner) begin
      buf_we     = 1'b1;
      buf_addr_a = acc_read_tag | 9'(acc_read_index);
      buf_wdata  = acc_read_data;
    end else if (acc_fetch_background) begin
      buf_we     = 1'b0;
      buf_addr_a = acc_fetch_tag | 9'(acc_fetch_index);
    end
  end

  logic [8:0] record_base;
  assign record_base = record_word(bg_record);

  logic [8:0] chk_address;
  always_comb begin
    case (chk_sub)
      3'd0:    chk_address = WORK_AREA;
      3'd1:    chk_address = WORK_AREA + 9'd2;
      3'd2:    chk_address = {WORK_AREA[8:7], tag_word(bg_entry)};
      3'd3:    chk_address = {WORK_AREA[8:7], entry_word(bg_entry, 4'd0)};
      default: chk_address = {WORK_AREA[8:7], entry_word(bg_entry, 4'd7)};
    endcase
  end

  // Buffer words that feed compares or adds are registered first, since the block RAM output is slow.
  logic [31:0] buffer_word;
  always_ff @(posedge clk) buffer_word <= buf_rdata_a;

  // Words copied within the buffer are written from buffer_word, a cycle after they leave the block RAM, to keep
  // its slow output off the write data. Each copy holds the read address for two cycles first.
  logic [31:0] cleared_tags;
  always_comb begin
    cleared_tags = buffer_word;
    if (bg_entry[0]) cleared_tags[31:16] = 16'd0;
    else             cleared_tags[15:0]  = 16'd0;
  end

  // The count read from the buffer is added and registered before it is written back and tested for zero.
  // The zero test is registered with the sum. a + b is 0 exactly when a ^ b equals (a | b) shifted left by one,
  // which needs no carry chain.
  logic [31:0] counted_word, counted_amount;
  logic        counted_zero;
  assign counted_amount = 32'(bg_amount);
  always_ff @(posedge clk)
    if (bg_state == B_CNT_ADD || bg_state == B_MRG_ADD_SUM) begin
      counted_word <= buffer_word + counted_amount;
      counted_zero <= (buffer_word ^ counted_amount) == {buffer_word[30:0] | counted_amount[30:0], 1'b0};
    end

  // Buffer address of the current entry's word 0, registered. Every state that uses it is entered at least a
  // cycle after bg_entry was last set.
  logic [8:0] entry_base;
  always_ff @(posedge clk) entry_base <= {bg_area, entry_word(bg_entry, 4'd0)};

  always_comb begin
    bg_we    = 1'b0;
    bg_addr  = bg_base;
    bg_wdata = fill_data_word;
    case (bg_state)
      B_FILL_RECV: begin
        bg_we   = fill_data_valid;
        bg_addr = {FILL_AREA[8:5], fill_count};
      end
      B_CHK_RD: bg_addr = chk_address;
      B_HDR_RD1: bg_addr = {bg_area, 7'd1};
      B_HDR_RD2: bg_addr = {bg_area, 7'd2};
      B_CNT_RD: bg_addr = entry_base + 9'd10;
      B_MRG_MAP_RD: bg_addr = {bg_area, 7'd2};
      B_MRG_ADD_RD: bg_addr = entry_base + 9'd10;
      B_MRG_ADD_WR: begin
        bg_we    = 1'b1;
        bg_addr  = entry_base + 9'd10;
        bg_wdata = counted_word;
      end
      B_MRG_VERSION: begin
        bg_we    = 1'b1;
        bg_addr  = {bg_area, 7'd1};
        bg_wdata = bg_version;
      end
      B_CNT_WR: begin
        bg_we    = 1'b1;
        bg_addr  = entry_base + 9'd10;
        bg_wdata = counted_word;
      end
      B_RM_TAG_RD, B_RM_TAG_WAIT: bg_addr = {bg_area, tag_word(bg_entry)};
      B_RM_TAG_WR: begin
        bg_we    = 1'b1;
        bg_addr  = {bg_area, tag_word(bg_entry)};
        bg_wdata = cleared_tags;
      end
      B_RM_COPY_RD, B_RM_COPY_WAIT: bg_addr = copy_source;
      B_RM_COPY_WR: begin
        bg_we    = 1'b1;
        bg_addr  = copy_target;
        bg_wdata = buffer_word;
      end
      B_TOK_RD, B_TOK_WAIT: bg_addr = {TOKEN_AREA[8:4], bg_entry};
      B_TOK_WR: begin
        bg_we    = 1'b1;
        bg_addr  = entry_base + 9'd11;
        bg_wdata = buffer_word;
      end
      B_HDR_WR1: begin
        bg_we    = 1'b1;
        bg_addr  = {bg_area, 7'd1};
        bg_wdata = bg_version;
      end
      B_HDR_WR2: begin
        bg_we    = 1'b1;
        bg_addr  = {bg_area, 7'd2};
        bg_wdata = bg_op == OP_MERGE ? bg_map_word : {session, bg_epoch[5:0], bg_map_word[9:0]};
      end
      B_FREED_RD: bg_addr = copy_target;
      default: ;
    endcase
  end

  // Background directory writes
  logic        bg_dir_write;
  logic [35:0] bg_dir_word;
  logic [2:0]  bg_way_state, bg_end_state, fill_way_state;
  logic        bg_pend;

  assign bg_way_state   = way_state[bg_slot[0]];
  assign fill_way_state = way_state[fill_slot_q[0]];
  assign bg_pend        = infl_pend_valid[bg_infl];

  // The background's in-flight record, registered for the epoch updates. The record and bg_infl stay the same
  // from well before an epoch step until after it.
  logic       bg_pend_q, bg_infl_counted_q, bg_pend_counted_q;
  logic [5:0] bg_infl_epoch_q;
  logic [7:0] bg_pend_epoch_q;
  always_ff @(posedge clk) begin
    bg_pend_q         <= bg_pend;
    bg_infl_counted_q <= infl_counted[bg_infl];
    bg_pend_counted_q <= infl_pend_counted[bg_infl];
    bg_infl_epoch_q   <= infl_epoch_read;
    bg_pend_epoch_q   <= infl_pend_epoch_read;
  end

  always_comb begin
    case (bg_op)
      OP_SNAPSHOT: bg_end_state = bg_way_state == WAY_EVICTING ? WAY_EVICT_FLUSH : WAY_FLUSHING;
      // The registered pending flag is the one of B_END_DIR_W1, when nothing writes the record.
      OP_MERGE: begin
        if (bg_way_state == WAY_EVICT_FLUSH) bg_end_state = bg_pend_q ? WAY_EVICTING : WAY_INVALID;
        else                                 bg_end_state = bg_pend_q ? WAY_DIRTY : WAY_CLEAN;
      end
      default: bg_end_state = refill_state;
    endcase
  end

  always_comb begin
    bg_dir_write = 1'b0;
    bg_dir_word  = dir_read_word;
    if (bg_state == B_CHK_END_MOD && !chk_refill && (!bg_read_bad || fill_give_up) &&
        fill_way_state == WAY_FILLING) begin
      bg_dir_write = 1'b1;
      bg_dir_word  = set_way(dir_read_word, fill_slot_q[0], way_tag[fill_slot_q[0]],
                             chk_ok && !bg_read_bad ? WAY_CLEAN : WAY_INVALID);
    end
    if (bg_state == B_END_DIR_MOD) begin
      bg_dir_write = 1'b1;
      bg_dir_word  = set_way(dir_read_word, bg_slot[0], way_tag[bg_slot[0]], bg_end_state);
    end
    if (bg_state == B_ABORT_MOD && !refill_active) begin
      bg_dir_write = 1'b1;
      bg_dir_word  = set_way(dir_read_word, bg_slot[0], way_tag[bg_slot[0]], WAY_FILLING);
    end
  end

  always_comb begin
    bg_dir_req   = bg_state == B_CHK_DIR_REQ || bg_state == B_CHK_DIR_W1 || bg_state == B_CHK_DIR ||
                   bg_state == B_CHK_END_REQ || bg_state == B_CHK_END_W1 || bg_state == B_CHK_END_MOD ||
                   bg_state == B_SNAP_DIR_REQ || bg_state == B_SNAP_DIR_W1 || bg_state == B_SNAP_DIR ||
                   bg_state == B_END_DIR_REQ || bg_state == B_END_DIR_W1 || bg_state == B_END_DIR_MOD ||
                   bg_state == B_ABORT_REQ || bg_state == B_ABORT_W1 || bg_state == B_ABORT_MOD;
    bg_delta_req = bg_state == B_ENT_REQ || bg_state == B_ENT_W1 || bg_state == B_ENT_W2 ||
                   bg_state == B_ENT_MOD || bg_state == B_MRG_ENT_REQ || bg_state == B_MRG_ENT_W1 ||
                   bg_state == B_MRG_ENT_W2 || bg_state == B_MRG_ENT_MOD || bg_state == B_MRG_COMMIT;
  end

  // Delta moves: pending to in-flight on a snapshot, in-flight to the live count on a merge, in-flight
  // dropped before a refill, and lost pending parts deleted after it.
  logic               bg_delta_write, bg_delta_valid, bg_keep;
  logic signed [12:0] bg_delta_pend_new, bg_delta_infl_new, bg_delta_amount;

  assign bg_keep = bg_map_word[5'(bg_entry)] && !token_bad[bg_entry] && !refill_lose_all;

  // Keep decision from a register. Its inputs are set in B_HDR_LAND, B_ENT_NEXT and earlier, and hold from
  // B_ENT_REQ to B_ENT_MOD, where it is used.
  logic bg_keep_q;
  always_ff @(posedge clk) bg_keep_q <= bg_keep;

  // A +1 and a -1 that cancel free their delta word and leave only the last token as their trace. An entry whose
  // token word is unusable is therefore lost, delta word or not, whenever the page held changes that the store
  // lacks. Registered like the keep decision.
  logic restore_changes, bg_token_lost_q;
  assign restore_changes = refill_state == WAY_DIRTY || refill_state == WAY_EVICTING ||
                           ((refill_state == WAY_FLUSHING || refill_state == WAY_EVICT_FLUSH) &&
                            (bg_pend || !refill_landed));
  always_ff @(posedge clk)
    bg_token_lost_q <= restore_changes && (refill_lose_all || (bg_map_word[5'(bg_entry)] && token_bad[bg_entry]));

  // The sum of both parts is zero exactly when their XOR equals their OR shifted left by one, which keeps the
  // adder off the delta event.
  logic bg_parts_cancel;
  assign bg_parts_cancel = (delta_in_flight ^ delta_pending) == ((delta_in_flight | delta_pending) << 1);

  always_comb begin
    bg_delta_amount   = 13'sd0;
    bg_delta_pend_new = delta_pending;
    bg_delta_infl_new = 13'sd0;
    bg_delta_write    = bg_state == B_ENT_MOD && delta_hit;
    bg_delta_valid    = delta_pending != 13'sd0;
    case (bg_op)
      OP_SNAPSHOT, OP_CHAIN: begin
        bg_delta_amount   = delta_pending;
        bg_delta_pend_new = 13'sd0;
        bg_delta_infl_new = delta_in_flight + delta_pending;
        bg_delta_valid    = !bg_parts_cancel;
      end
      OP_REBUILD: begin
        bg_delta_amount   = delta_in_flight + delta_pending;
        bg_delta_pend_new = 13'sd0;
        bg_delta_infl_new = delta_in_flight + delta_pending;
        bg_delta_valid    = !bg_parts_cancel;
      end
      OP_MERGE: bg_delta_amount = delta_in_flight;
      OP_RESTORE: begin
        bg_delta_pend_new = bg_keep_q ? delta_pending : 13'sd0;
        bg_delta_write    = bg_state == B_ENT_MOD && delta_hit && (!bg_keep_q || refill_landed);
        bg_delta_valid    = bg_keep_q && delta_pending != 13'sd0;
      end
      default: ;
    endcase
  end

  logic bg_shared_busy;
  assign bg_shared_busy = fg_count_page;

  logic mrg_commit_write;
  assign mrg_commit_write = bg_state == B_MRG_COMMIT && bg_entry != 4'd10 && mrg_hit[bg_entry];

  // Shared ports
  always_comb begin
    dir_read_enable = 1'b0;
    dir_read_set    = op_set;
    if (dir_owner == OWN_FG && (fg_state == F_DIR_REQ || fg_state == F_DIRTY_REQ || fg_state == F_ECC_REQ)) begin
      dir_read_enable = 1'b1;
      dir_read_set    = fg_state == F_DIR_REQ ? op_set : fg_slot[13:1];
    end
    if (dir_owner == OWN_AHEAD && ahead_state == A_DIR_REQ) begin
      dir_read_enable = 1'b1;
      dir_read_set    = ahead_set;
    end
    if (dir_owner == OWN_BG && (bg_state == B_CHK_DIR_REQ || bg_state == B_CHK_END_REQ ||
                                bg_state == B_SNAP_DIR_REQ || bg_state == B_END_DIR_REQ ||
                                bg_state == B_ABORT_REQ)) begin
      dir_read_enable = 1'b1;
      dir_read_set    = bg_slot[13:1];
      if (bg_state == B_CHK_DIR_REQ || bg_state == B_CHK_END_REQ) dir_read_set = fill_slot_q[13:1];
    end

    dir_write_enable = 1'b0;
    dir_write_set    = op_set;
    dir_write_word   = fg_dir_word;
    dir_write_victim = fg_dir_victim;
    if (dir_owner == OWN_FG && fg_dir_write) begin
      dir_write_enable = 1'b1;
      dir_write_set    = fg_state == F_ACT ? op_set : fg_slot[13:1];
    end
    if (dir_owner == OWN_AHEAD && ahead_dir_write) begin
      dir_write_enable = 1'b1;
      dir_write_set    = ahead_set;
      dir_write_word   = dir_read_word;
      dir_write_victim = !ahead_way_q;
    end
    if (dir_owner == OWN_BG && bg_dir_write) begin
      dir_write_enable = 1'b1;
      dir_write_set    = bg_state == B_CHK_END_MOD ? fill_slot_q[13:1] : bg_slot[13:1];
      dir_write_word   = bg_dir_word;
      dir_write_victim = dir_read_victim;
    end

    delta_lookup     = 1'b0;
    delta_lookup_key = {fg_slot, fg_entry};
    if (delta_owner == OWN_FG && fg_state == F_DELTA_REQ) delta_lookup = 1'b1;
    if (delta_owner == OWN_BG && (bg_state == B_ENT_REQ || bg_state == B_MRG_ENT_REQ)) begin
      delta_lookup     = 1'b1;
      delta_lookup_key = {bg_slot, bg_entry};
    end

    delta_write           = 1'b0;
    delta_write_way       = fg_delta_way;
    delta_write_key       = {fg_slot, fg_entry};
    delta_write_valid     = fg_delta_valid;
    delta_write_pending   = fg_new_pend;
    delta_write_in_flight = fg_infl;
    if (delta_owner == OWN_FG && fg_delta_write) delta_write = 1'b1;
    if (delta_owner == OWN_BG && bg_delta_write) begin
      delta_write           = 1'b1;
      delta_write_way       = delta_hit_way;
      delta_write_key       = {bg_slot, bg_entry};
      delta_write_valid     = bg_delta_valid;
      delta_write_pending   = bg_delta_pend_new;
      delta_write_in_flight = bg_delta_infl_new;
    end
    if (delta_owner == OWN_BG && mrg_commit_write) begin
      delta_write           = 1'b1;
      delta_write_way       = mrg_way;
      delta_write_key       = {bg_slot, bg_entry};
      delta_write_valid     = mrg_pend != 13'sd0;
      delta_write_pending   = mrg_pend;
      delta_write_in_flight = 13'sd0;
    end

    delta_event = (delta_owner == OWN_FG && fg_delta_write && !fg_delta_valid && fg_hit_q) ||
                  (delta_owner == OWN_BG && bg_delta_write && !bg_delta_valid) ||
                  (delta_owner == OWN_BG && mrg_commit_write && mrg_pend == 13'sd0) ||
                  (bg_state == B_EVENT && bg_delta_events && !fg_slot_event);

    // counts and the dirty FIFO, requests first
    epoch_update       = 1'b0;
    epoch_update_value = open_epoch[5:0];
    epoch_up           = 1'b1;
    dirty_push         = 1'b0;
    if (fg_count_page) begin
      epoch_update = 1'b1;
      dirty_push   = fg_became_dirty;
    end else if (bg_state == B_EPOCH_UP && bg_pend_q) begin
      epoch_update       = !bg_pend_counted_q;
      epoch_update_value = bg_pend_epoch_q[5:0];
      dirty_push         = 1'b1;
    end else if (bg_state == B_EPOCH_DOWN && bg_infl_counted_q) begin
      epoch_update       = 1'b1;
      epoch_update_value = bg_infl_epoch_q;
      epoch_up           = 1'b0;
    end else if (bg_state == B_CHAIN_UP && bg_counted && !bg_pend_counted_q) begin
      epoch_update       = 1'b1;
      epoch_update_value = bg_epoch[5:0];
    end else if (bg_state == B_CHAIN_DOWN && bg_infl_counted_q) begin
      epoch_update       = 1'b1;
      epoch_update_value = bg_infl_epoch_q;
      epoch_up           = 1'b0;
    end else if (bg_state == B_REPUSH) begin
      dirty_push         = 1'b1;
    end else if (bg_state == B_ABANDON) begin
      epoch_update       = 1'b1;
      epoch_update_value = bg_epoch[5:0];
      epoch_up           = 1'b0;
    end

    fill_push      = 1'b0;
    fill_push_data = {op_bucket, decision_slot_q};
    if (fg_state == F_ACT && decision_q == D_FILL) fill_push = 1'b1;
    else if ((bg_state == B_RF_FILL || bg_state == B_REFETCH) && !fg_fill_soon && fill_queue_count != 3'd4) begin
      fill_push      = 1'b1;
      fill_push_data = bg_state == B_RF_FILL ? {refill_tag, refill_slot[13:1], SHARD_BITS, refill_slot}
                                             : {chk_bucket, fill_slot_q};
    end

    // A key of a refill whose store held the unsent flush loses only a pending part, as after a drop.
    lost_push      = bg_state == B_ENT_MOD && bg_op == OP_RESTORE && !bg_keep_q &&
                     ((delta_hit && !(refill_landed && delta_pending == 13'sd0)) || bg_token_lost_q);
    lost_push_data = {bg_slot, bg_entry};
  end

  assign dirty_read = bg_state == B_SNAP_HEAD_RD;

  // FLUSH AND EVENT OUTPUTS OF THE BACKGROUND SEQUENCER
  assign stream_push_image   = bg_image;
  assign stream_push_resend  = bg_op == OP_RESEND || bg_op == OP_REBUILD;
  assign stream_push_slot    = bg_slot;
  assign stream_push_bucket  = {bg_tag, bg_slot[13:1], SHARD_BITS};
  assign stream_push_version = bg_version;
  assign stream_push         = (bg_state == B_END_DIR_MOD && bg_op == OP_SNAPSHOT) ||
                               (bg_state == B_CHAIN_END) || (bg_state == B_RBD_END) ||
                               (bg_state == B_PAGE_RD && bg_acc_finish && bg_burst == 3'd7 &&
                                bg_op == OP_RESEND && !bg_read_bad && !bg_finish_bad);

  // Dirty FIFO entry. A request pushes only as its page turns dirty, so the count update stays off the select.
  assign dirty_push_data = fg_became_dirty ? {fg_slot, open_epoch}
                                           : {bg_slot, bg_state == B_REPUSH ? bg_epoch : bg_pend_epoch_q};

  assign infl_write_new        = bg_state == B_END_DIR_MOD && bg_op == OP_SNAPSHOT;
  assign infl_write_chain      = bg_state == B_CHAIN_END || bg_state == B_RBD_END;
  assign infl_write_index      = bg_infl;
  assign infl_write_version    = bg_version;
  assign infl_write_epoch      = bg_epoch;
  assign infl_write_slot       = bg_slot;
  assign infl_write_tag        = bg_tag;
  assign infl_pend_write       = fg_first_pending;
  assign infl_pend_index       = fg_infl_index;
  assign infl_pend_epoch_value = open_epoch;
  assign infl_read_index       = bg_infl;
  assign infl_resend_index     = rsd_index;

  assign bg_slot_event = bg_state == B_EVENT && !fg_slot_event;
  // A LOOKUP may share the chained snapshot, so the LOOKUPs parked on the page during its merge are woken as the
  // chain starts. Other requests still wait for the chain to end.
  // The wake-up goes out as a slot event of bg_slot marked for lookups only, in the first cycle that carries no other
  // slot event. The chain holds bg_slot for far longer than that.
  assign share_event   = bg_state == B_RM_WRITE && bg_issued == 4'd10 && !bg_acc_finish && bg_in_flight == 2'd0;
  assign share_issue   = share_pending && !fg_slot_event && !bg_slot_event;

  always_ff @(posedge clk) begin
    if (rst) share_pending <= 1'b0;
    else     share_pending <= share_event || (share_pending && !share_issue);
  end
  assign rebuild_hold  = bg_state == B_RBD_CLAIM || (bg_op == OP_REBUILD && bg_claim_valid);
  assign rebuild_index = bg_infl;
  // Registered. The refetch record and the fill slot do not change between the check's directory read and its write.
  always_ff @(posedge clk) fill_give_up <= refetch_valid && refetch_slot == fill_slot_q && refetch_count == 2'd3;
  assign giveup_pulse  = (bg_state == B_GIVE_UP) || (bg_state == B_CHK_END_MOD && !chk_refill && bg_read_bad && fill_give_up);
  assign check_failed  = bg_state == B_CHK_END_MOD && !bg_read_bad && !chk_ok;
  assign bg_event_slot = bg_slot;

  assign freed_valid = freed_valid_q;
  assign freed_word  = freed_words_q[319:288];

  // The record's words are shifted in as they are read and out as the hub takes them, both at the bottom, so they
  // leave from the top in the order read. The sequencer reads a record only while none is offered.
  always_ff @(posedge clk)
    if ((bg_state == B_FREED_RD && bg_copy != 4'd0) || (freed_valid_q && freed_ready))
      freed_words_q <= {freed_words_q[287:0], buf_rdata_a};

  logic fill_done_refill;
  assign fill_done_refill = refill_active && refill_phase == REFILL_WAIT && fill_done_slot == refill_slot;

  // Word 1 of the refilled page against the version of the flush that could not be sent, in B_HDR_CAP. Its
  // result is registered in refill_landed and acted on in B_HDR_LAND. The version is read a cycle early, since
  // bg_infl and its record do not change during the header read.
  logic        restore_landed;
  logic [31:0] restore_version;
  always_ff @(posedge clk) restore_version <= infl_version_read;
  assign restore_landed = buffer_word == restore_version;

  // Head of the dirty FIFO against the abandoned and the refilled slot, taken in B_SNAP_HEAD_CMP and registered
  // for B_SNAP_HEAD. The abandon record changes only in other background states. A refill can start in any
  // cycle, so its compare follows fg_refill as refill_slot does.
  logic head_abandon_q, head_refill_q;
  always_ff @(posedge clk) begin
    head_abandon_q <= abandon_valid && head_q[21:8] == abandon_slot;
    head_refill_q  <= fg_refill ? fg_slot == head_q[21:8] : refill_active && refill_slot == head_q[21:8];
  end

  // Skip test of a rebuild claim, registered for B_RBD_CLAIM from the next values of its inputs. Between the re-send's
  // page read and the claim, bg_infl and bg_slot hold still and infl_valid changes only in other background states.
  // The acknowledged flag is set by a match and cleared only by the background, and a refill can start in any cycle.
  // A match of bg_infl sets its flag only outside the rebuild hold. Its valid and acknowledged terms are left out,
  // since the skip holds whenever either fails.
  logic rebuild_skip_q;
  always_ff @(posedge clk)
    rebuild_skip_q <= infl_acked[bg_infl] || (ack_c_ok && ack_c_select[bg_infl] && !rebuild_hold) ||
                      !infl_valid[bg_infl] || (fg_refill ? fg_slot == bg_slot : refill_active && refill_slot == bg_slot);

  // Background state
  always_ff @(posedge clk) begin
    if (rst) begin
      bg_state           <= B_IDLE;
      bg_op              <= OP_SNAPSHOT;
      bg_claim_valid     <= 1'b0;
      bg_shareable       <= 1'b0;
      dirty_read_pointer <= '0;
      image_busy         <= '0;
      infl_valid         <= '0;
      infl_acked         <= '0;
      infl_pend_valid    <= '0;
      infl_counted       <= '0;
      infl_pend_counted  <= '0;
      infl_removal       <= '0;
      infl_retry         <= '0;
      resend_pending     <= 1'b0;
      fill_count         <= '0;
      refill_active      <= 1'b0;
      failed_valid       <= 1'b0;
      refill_lose_all    <= 1'b0;
      refill_unsent      <= 1'b0;
      refill_landed      <= 1'b0;
      refetch_valid      <= 1'b0;
      abandon_valid      <= 1'b0;
      freed_valid_q      <= 1'b0;
      bg_delta_events    <= 1'b0;
      claim_armed        <= 1'b0;
      for (int r = 0; r < RECORDS; r++) record_state[r] <= RECORD_FREE;
    end else begin
      claim_armed <= 1'b0;

      // table updates from outside the sequencer
      for (int i = 0; i < INFLIGHT; i++) if (ack_set[i]) infl_acked[i] <= 1'b1;
      if (fg_first_pending) begin
        infl_pend_valid[fg_infl_index] <= 1'b1;
        infl_pend_counted[fg_infl_index] <= !infl_counted[fg_infl_index];
      end
      if (stream_done) image_busy[stream_image[stream_head]] <= 1'b0;
      if (resend_valid && resend_ready) begin
        resend_pending <= 1'b1;
        resend_slot_q  <= resend_slot;
      end
      if (freed_valid_q && freed_ready) begin
        freed_left <= freed_left - 1'b1;
        if (freed_left == 4'd1) freed_valid_q <= 1'b0;
      end
      if (fill_push && fg_state == F_ACT && failed_same) failed_valid <= 1'b0;
      if (fg_refill) begin
        refill_active <= 1'b1;
        refill_slot   <= fg_slot;
        refill_tag    <= way_tag[fg_slot[0]];
        refill_state  <= fg_page_state;
        refill_phase  <= REFILL_SAVE;
        refill_attempts <= '0;
        refill_unsent <= 1'b0;
        refill_landed <= 1'b0;
      end

      case (bg_state)
        B_IDLE: begin
          bg_burst        <= '0;
          bg_issued       <= '0;
          bg_entry        <= '0;
          bg_read_bad     <= 1'b0;
          bg_removed      <= 1'b0;
          bg_put_off      <= 1'b0;
          bg_delta_events <= 1'b0;
          if (bg_settled) begin
            case (bg_choice)
              C_FILL_DATA: begin
                fill_count <= '0;
                bg_state   <= B_FILL_RECV;
              end
              C_FILL_DONE: begin
                fill_slot_q <= fill_done_slot;
                chk_refill  <= fill_done_refill;
                bg_slot     <= fill_done_slot;
                bg_op       <= OP_CHECK;
                bg_area     <= WORK_AREA[8:7];
                bg_state    <= B_CHK_DIR_REQ;
              end
              C_SAVE: begin
                bg_op    <= OP_SAVE;
                bg_state <= B_RF_SAVE;
              end
              C_DROP: begin
                bg_op    <= OP_DROP;
                bg_slot  <= refill_slot;
                bg_infl  <= drop_index_q;
                for (int r = 0; r < RECORDS; r++)
                  if (record_state[r] == RECORD_ACK && record_infl[r] == drop_index_q) record_state[r] <= RECORD_SEND;
                bg_state <= B_ENT_NEXT;
              end
              C_RF_FILL: bg_state <= B_RF_FILL;
              C_FREED: begin
                bg_copy         <= '0;
                bg_record       <= record_send_index_q;
                copy_target     <= record_word(record_send_index_q);
                freed_cancelled <= record_state[record_send_index_q] != RECORD_SEND;
                bg_state        <= B_FREED_RD;
              end
              C_MERGE: begin
                bg_op    <= OP_MERGE;
                bg_infl  <= merge_index_q;
                bg_state <= B_MRG_START;
              end
              C_RESEND:   bg_state <= B_RSD_START;
              C_SNAPSHOT: bg_state <= B_SNAP_HEAD_RD;
              default: ;
            endcase
          end
        end

        // fill chunk: take 32 words, then write them to the live page
        B_FILL_RECV: if (fill_data_valid) begin
          if (fill_count == 5'd0) begin
            fill_slot_q  <= fill_data_slot;
            fill_chunk_q <= fill_data_chunk;
          end
          fill_count <= fill_count + 1'b1;
          if (fill_data_last) bg_state <= B_FILL_WRITE;
        end
        B_FILL_WRITE: begin
          if (bg_acc_grant) bg_issued <= bg_issued + 1'b1;
          if (bg_acc_finish) begin
            bg_burst <= bg_burst + 1'b1;
            if (bg_burst == 3'd1) bg_state <= B_IDLE;
          end
        end

        // complete fill: read it back and check it before the page is used
        B_CHK_DIR_REQ: if (dir_owner == OWN_BG) bg_state <= B_CHK_DIR_W1;
        B_CHK_DIR_W1:  bg_state <= B_CHK_DIR;
        B_CHK_DIR: begin
          bg_tag   <= way_tag[fill_slot_q[0]];
          bg_state <= B_PAGE_RD;
        end
        B_CHK_RD: begin
          if (chk_sub >= 3'd2 && bg_entry == 4'd10) bg_state <= B_CHK_END_REQ;
          else if (chk_sub >= 3'd2 && !bg_map_word[5'(bg_entry)]) bg_entry <= bg_entry + 1'b1;
          else bg_state <= B_CHK_WAIT;
        end
        B_CHK_WAIT: bg_state <= B_CHK_WORD;
        B_CHK_WORD: begin
          bg_state <= B_CHK_RD;
          case (chk_sub)
            3'd0: begin
              if (buffer_word != {2'b00, chk_bucket}) chk_ok <= 1'b0;
              chk_sub <= 3'd1;
            end
            3'd1: begin
              bg_map_word <= buffer_word;
              bg_entry    <= '0;
              chk_sub     <= 3'd2;
            end
            3'd2: begin
              chk_tag <= bg_entry[0] ? buffer_word[31:16] : buffer_word[15:0];
              chk_sub <= 3'd3;
            end
            3'd3: begin
              if (buffer_word[31:2] != chk_bucket) chk_ok <= 1'b0;
              chk_sub <= 3'd4;
            end
            default: begin
              if (buffer_word[15:0] != chk_tag) chk_ok <= 1'b0;
              bg_entry <= bg_entry + 1'b1;
              chk_sub  <= 3'd2;
            end
          endcase
        end
        B_CHK_END_REQ: if (dir_owner == OWN_BG) bg_state <= B_CHK_END_W1;
        B_CHK_END_W1:  bg_state <= B_CHK_END_MOD;
        B_CHK_END_MOD: begin
          if (chk_refill && (bg_read_bad || !chk_ok)) begin
            if (refill_attempts == 2'd3) begin
              bg_op           <= OP_RESTORE;
              refill_lose_all <= 1'b1;
              bg_entry        <= '0;
              bg_infl         <= refill_infl;
              bg_state        <= B_ENT_NEXT;
            end else begin
              refill_attempts <= refill_attempts + 1'b1;
              refill_phase    <= REFILL_FILL;
              bg_state        <= B_IDLE;
            end
          end else if (bg_read_bad) begin
            if (fill_give_up) begin
              refetch_valid <= 1'b0;
              if (fill_way_state == WAY_FILLING) begin
                failed_valid  <= 1'b1;
                failed_bucket <= chk_bucket;
              end
              bg_state <= B_EVENT;
            end else begin
              refetch_valid <= 1'b1;
              refetch_slot  <= fill_slot_q;
              refetch_count <= (refetch_valid && refetch_slot == fill_slot_q) ? refetch_count + 1'b1 : 2'd1;
              bg_state      <= B_REFETCH;
            end
          end else if (chk_refill) begin
            bg_op    <= OP_RESTORE;
            bg_entry <= '0;
            bg_infl  <= refill_infl;
            if (refill_unsent) bg_state <= B_HDR_RD1;
            else               bg_state <= B_ENT_NEXT;
          end else begin
            if (!chk_ok && fill_way_state == WAY_FILLING) begin
              failed_valid  <= 1'b1;
              failed_bucket <= chk_bucket;
            end
            bg_state <= B_EVENT;
          end
        end
        B_REFETCH: if (!fg_fill_soon && fill_queue_count != 3'd4) bg_state <= B_IDLE;

        // snapshot of the oldest dirty page
        B_SNAP_HEAD_RD: bg_state <= B_SNAP_HEAD_Q;
        B_SNAP_HEAD_Q: begin
          head_q   <= dirty_head;
          bg_state <= B_SNAP_HEAD_CMP;
        end
        B_SNAP_HEAD_CMP: bg_state <= B_SNAP_HEAD;
        B_SNAP_HEAD: begin
          if (head_abandon_q) begin
            bg_epoch           <= head_q[7:0];
            abandon_valid      <= 1'b0;
            dirty_read_pointer <= dirty_read_pointer + 1'b1;
            bg_state           <= B_ABANDON;
          end else if (head_refill_q) begin
            bg_slot            <= head_q[21:8];
            bg_epoch           <= head_q[7:0];
            dirty_read_pointer <= dirty_read_pointer + 1'b1;
            bg_state           <= B_REPUSH;
          end else if (bg_can_claim) begin
            bg_op              <= OP_SNAPSHOT;
            bg_shareable       <= 1'b1;
            bg_slot            <= head_q[21:8];
            bg_epoch           <= head_q[7:0];
            bg_claim_valid     <= 1'b1;
            bg_claim_slot      <= head_q[21:8];
            bg_infl            <= infl_free_index_q;
            bg_image           <= image_pick_q;
            image_busy[image_pick_q] <= 1'b1;
            bg_area            <= {1'b0, image_pick_q};
            dirty_read_pointer <= dirty_read_pointer + 1'b1;
            bg_state           <= B_SNAP_DIR_REQ;
          end else if (resend_yield) begin
            bg_state           <= B_IDLE;
          end else claim_armed <= 1'b1;
        end
        B_SNAP_DIR_REQ: if (dir_owner == OWN_BG) bg_state <= B_SNAP_DIR_W1;
        B_SNAP_DIR_W1:  bg_state <= B_SNAP_DIR;
        B_SNAP_DIR: begin
          bg_tag   <= way_tag[bg_slot[0]];
          bg_state <= B_PAGE_RD;
        end
        B_REPUSH: if (!bg_shared_busy) begin
          if (bg_step_back) bg_state <= B_EVENT;
          else              bg_state <= B_IDLE;
        end

        // merge of an acknowledged flush
        // A refill that began after the choice takes this flush itself.
        B_MRG_START: begin
          bg_slot    <= infl_slot_read;
          bg_tag     <= infl_tag_read;
          bg_version <= infl_version_read;
          if (refill_active && infl_slot_read == refill_slot) bg_state <= B_IDLE;
          else                                                bg_state <= B_MRG_CLAIM;
        end
        B_MRG_CLAIM: if (!bg_can_claim) begin
          if (resend_yield) bg_state <= B_IDLE;
          else              claim_armed <= 1'b1;
        end else begin
          bg_claim_valid <= 1'b1;
          bg_claim_slot  <= bg_slot;
          bg_shareable   <= 1'b1;
          bg_image       <= image_pick_q;
          image_busy[image_pick_q] <= 1'b1;
          bg_area        <= {1'b0, image_pick_q};
          for (int r = 0; r < RECORDS; r++) begin
            mrg_marked[r] <= record_state[r] == RECORD_ACK && record_infl[r] == bg_infl;
            if (record_state[r] == RECORD_ACK && record_infl[r] == bg_infl) record_state[r] <= RECORD_SEND;
          end
          mrg_hit   <= '0;
          mrg_need  <= '0;
          mrg_whole <= infl_retry[bg_infl];
          mrg_removed <= '0;
          bg_state  <= B_MRG_HDR;
        end

        // header words 0 to 7, for the entry map
        B_MRG_HDR: begin
          if (bg_acc_grant) bg_issued <= bg_issued + 1'b1;
          if (bg_acc_finish) begin
            bg_issued <= '0;
            if (bg_finish_bad) bg_state <= B_ABORT_REQ;
            else                bg_state <= B_MRG_MAP_RD;
          end
        end
        B_MRG_MAP_RD:   bg_state <= B_MRG_MAP_WAIT;
        B_MRG_MAP_WAIT: bg_state <= B_MRG_MAP;
        B_MRG_MAP: begin
          bg_map_word <= buffer_word;
          bg_entry    <= '0;
          bg_state    <= B_MRG_ENT;
        end

        // delta lookups of the entries in use, nothing written yet
        B_MRG_ENT: begin
          if (bg_entry == 4'd10) begin
            bg_issued <= '0;
            bg_state  <= B_MRG_CNT;
          end else if (bg_map_word[5'(bg_entry)]) bg_state <= B_MRG_ENT_REQ;
          else bg_entry <= bg_entry + 1'b1;
        end
        B_MRG_ENT_REQ: if (delta_owner == OWN_BG) bg_state <= B_MRG_ENT_W1;
        B_MRG_ENT_W1:  bg_state <= B_MRG_ENT_W2;
        B_MRG_ENT_W2:  bg_state <= B_MRG_ENT_MOD;
        B_MRG_ENT_MOD: begin
          mrg_hit[bg_entry]    <= delta_hit;
          mrg_need[bg_entry]   <= delta_hit && delta_in_flight != 13'sd0;
          bg_entry <= bg_entry + 1'b1;
          bg_state <= B_MRG_ENT;
        end

        // one-word reads of the count words that change
        B_MRG_CNT: begin
          if (bg_issued != 4'd10 && (bg_acc_grant || !mrg_need[bg_issued])) bg_issued <= bg_issued + 1'b1;
          if (bg_acc_finish && bg_finish_bad) bg_read_bad <= 1'b1;
          if (bg_issued == 4'd10 && bg_in_flight == 2'd0 && !bg_acc_finish) begin
            bg_entry <= '0;
            if (bg_read_bad) bg_state <= B_ABORT_REQ;
            else             bg_state <= B_MRG_ADD;
          end
        end
        B_MRG_ADD: begin
          if (bg_entry == 4'd10) begin
            bg_issued <= '0;
            if (mrg_whole) bg_state <= B_PAGE_RD;
            else begin
              bg_shareable <= 1'b0;
              bg_state     <= B_MRG_CLOSE;
            end
          end else if (mrg_need[bg_entry]) begin
            bg_amount <= mrg_amount;
            bg_state  <= B_MRG_ADD_RD;
          end else bg_entry <= bg_entry + 1'b1;
        end
        B_MRG_ADD_RD:   bg_state <= B_MRG_ADD_WAIT;
        B_MRG_ADD_WAIT: bg_state <= B_MRG_ADD_SUM;
        B_MRG_ADD_SUM:  bg_state <= B_MRG_ADD_WR;
        B_MRG_ADD_WR: begin
          // A count that reaches zero may remove its entry, which the whole-page merge does.
          if (counted_zero && mrg_pend == 13'sd0) mrg_whole <= 1'b1;
          bg_entry <= bg_entry + 1'b1;
          bg_state <= B_MRG_ADD;
        end

        // Lookups may read the page until the merge writes a count word or clears an in-flight part. The page is
        // closed to new ones first, and the merge goes on once none holds it or is about to take it.
        B_MRG_CLOSE: if (share_clear_q) begin
          if (mrg_whole) bg_state <= B_ENT_NEXT;
          else           bg_state <= B_MRG_VERSION;
        end
        B_MRG_VERSION: bg_state <= B_MRG_WRITE;

        // one-word writes of the changed counts and of word 1
        B_MRG_WRITE: begin
          if (bg_issued != 4'd11 && (bg_acc_grant || (bg_issued != 4'd10 && !mrg_need[bg_issued])))
            bg_issued <= bg_issued + 1'b1;
          if (bg_issued == 4'd11 && bg_in_flight == 2'd0 && !bg_acc_finish) begin
            bg_issued <= '0;
            bg_entry  <= '0;
            // The whole-page merge cleared its in-flight parts as it went.
            if (!mrg_whole)      bg_state <= B_MRG_COMMIT;
            else if (bg_removed) bg_state <= B_RM_WRITE;
            // A removal put off for want of a record chains a snapshot too. The merge of that flush reads the
            // whole page again and makes the removal once a record is free.
            else if (bg_put_off) bg_state <= B_RM_WRITE;
            else                 bg_state <= B_EPOCH_UP;
          end
        end

        // tag words of the removed entries, then the chained snapshot
        // Every live word is confirmed before the chain starts, because a lookup may read the page during it.
        B_RM_WRITE: begin
          if (bg_issued != 4'd10 && (bg_acc_grant || !removed_word)) bg_issued <= bg_issued + 1'b1;
          if (bg_issued == 4'd10 && !bg_acc_finish && bg_in_flight == 2'd0) begin
            bg_issued <= '0;
            bg_op        <= OP_CHAIN;
            bg_shareable <= 1'b1;
            bg_version   <= bg_version + 1'b1;
            bg_epoch   <= bg_pend ? infl_pend_epoch_read : open_epoch;
            bg_counted <= bg_pend;
            bg_state   <= B_ENT_NEXT;
          end
        end

        // the in-flight parts are cleared, and an entry with nothing pending is freed
        B_MRG_COMMIT: if (delta_owner == OWN_BG) begin
          if (bg_entry == 4'd10) bg_state <= B_EPOCH_UP;
          else                   bg_entry <= bg_entry + 1'b1;
        end

        // flush sent again from its snapshot slot
        B_RSD_START: begin
          if (!rsd_found_q) begin
            resend_pending <= 1'b0;
            bg_state       <= B_IDLE;
          end else if (image_free_q) begin
            bg_op      <= OP_RESEND;
            bg_infl    <= rsd_index_q;
            bg_slot    <= infl_slot_resend;
            bg_tag     <= infl_tag_resend;
            bg_version <= infl_version_resend;
            bg_image   <= image_pick_q;
            image_busy[image_pick_q] <= 1'b1;
            bg_area    <= {1'b0, image_pick_q};
            resend_pending <= 1'b0;
            bg_state   <= B_PAGE_RD;
          end else begin
            bg_state <= B_IDLE;
          end
        end

        // page read in bursts
        B_PAGE_RD: begin
          if (bg_acc_grant) bg_issued <= bg_issued + 1'b1;
          if (!bg_step_back && bg_acc_finish) begin
            bg_burst <= bg_burst + 1'b1;
            if (bg_finish_bad) bg_read_bad <= 1'b1;
            if (bg_burst == 3'd7) begin
              bg_issued <= '0;
              case (bg_op)
                OP_RESEND: begin
                  if (bg_read_bad || bg_finish_bad) bg_state <= B_RBD_CLAIM;
                  else                               bg_state <= B_IDLE;
                end
                OP_CHECK: begin
                  chk_ok   <= 1'b1;
                  chk_sub  <= 3'd0;
                  bg_entry <= '0;
                  if (bg_read_bad || bg_finish_bad) bg_state <= B_CHK_END_REQ;
                  else                               bg_state <= B_CHK_RD;
                end
                default: begin
                  if (bg_read_bad || bg_finish_bad) bg_state <= B_ABORT_REQ;
                  else                               bg_state <= B_HDR_RD1;
                end
              endcase
            end
          end
        end

        // An unreadable snapshot slot is replaced by a new snapshot of the page with the in-flight and pending parts
        // together, one version up, so an image never carries a last token without its count. A page being
        // refilled, or a flush acknowledged meanwhile, needs none.
        B_RBD_CLAIM: begin
          if (rebuild_skip_q) begin
            if (refill_active && refill_slot == bg_slot && infl_valid[bg_infl] && !infl_acked[bg_infl] &&
                !refill_unsent && (refill_phase == REFILL_SAVE || refill_phase == REFILL_DROP)) begin
              refill_unsent <= 1'b1;
              refill_infl   <= bg_infl;
              if (refill_phase == REFILL_DROP) refill_phase <= REFILL_FILL;
            end
            image_busy[bg_image] <= 1'b0;
            bg_state <= B_IDLE;
          end else if (bg_can_claim) begin
            bg_op          <= OP_REBUILD;
            bg_shareable   <= 1'b0;
            bg_claim_valid <= 1'b1;
            bg_claim_slot  <= bg_slot;
            bg_version     <= bg_version + 1'b1;
            bg_epoch       <= infl_counted[bg_infl] ? {2'b00, infl_epoch_read} : infl_pend_epoch_read;
            bg_read_bad    <= 1'b0;
            bg_burst       <= '0;
            bg_issued      <= '0;
            bg_state       <= B_PAGE_RD;
          end else claim_armed <= 1'b1;
        end
        // A refill that keeps failing: its pending parts were reported lost, the slot empties and the requests
        // waiting for it are answered ERROR(memory).
        B_GIVE_UP: begin
          failed_valid    <= 1'b1;
          failed_bucket   <= chk_bucket;
          refill_lose_all <= 1'b0;
          if (refill_state == WAY_DIRTY || refill_state == WAY_EVICTING) begin
            abandon_valid <= 1'b1;
            abandon_slot  <= refill_slot;
          end
          refill_state <= WAY_INVALID;
          bg_state     <= B_END_DIR_REQ;
        end
        B_ABANDON: if (!bg_shared_busy) bg_state <= B_IDLE;

        B_RBD_END: begin
          infl_pend_valid[bg_infl]   <= 1'b0;
          infl_counted[bg_infl]      <= infl_counted[bg_infl] || infl_pend_counted[bg_infl];
          infl_pend_counted[bg_infl] <= 1'b0;
          bg_claim_valid <= 1'b0;
          bg_state       <= B_EVENT;
        end

        // uncorrectable error in a snapshot or merge read: put the page back and start its refill
        B_ABORT_REQ: if (dir_owner == OWN_BG) bg_state <= B_ABORT_W1;
        B_ABORT_W1:  bg_state <= B_ABORT_MOD;
        B_ABORT_MOD: begin
          if (!refill_active) begin
            refill_active <= 1'b1;
            refill_slot   <= bg_slot;
            refill_tag    <= way_tag[bg_slot[0]];
            refill_state  <= bg_way_state;
            refill_phase  <= REFILL_SAVE;
            refill_attempts <= '0;
            refill_unsent <= bg_op == OP_REBUILD;
            refill_infl   <= bg_infl;
            refill_landed <= 1'b0;
          end
          image_busy[bg_image] <= 1'b0;
          bg_claim_valid <= 1'b0;
          if (bg_op == OP_SNAPSHOT) bg_state <= B_REPUSH;
          else                      bg_state <= B_IDLE;
        end

        B_HDR_RD1: bg_state <= B_HDR_RD2;
        B_HDR_RD2: begin
          if (bg_op == OP_SNAPSHOT) bg_version <= buf_rdata_a;
          bg_state <= B_HDR_CAP;
        end
        B_HDR_CAP: begin
          if (bg_op == OP_SNAPSHOT) bg_version <= bg_version + 1'b1;
          bg_map_word <= buf_rdata_a;
          bg_entry    <= '0;
          if (bg_op == OP_RESTORE) begin
            refill_landed <= restore_landed;
            bg_state      <= B_HDR_LAND;
          end else if (bg_op == OP_MERGE) begin
            bg_shareable <= 1'b0;
            bg_state     <= B_MRG_CLOSE;
          end else begin
            bg_state <= B_ENT_NEXT;
          end
        end
        // A refilled page older than a removal that the lost flush carried may hold the removed entry where a
        // new insert now sits. No change can be matched to its entry, so all are lost, as with unreadable tokens.
        B_HDR_LAND: begin
          if (!refill_landed && infl_removal[bg_infl]) token_bad <= '1;
          if (!refill_landed)
            for (int r = 0; r < RECORDS; r++)
              if (record_state[r] == RECORD_ACK && record_infl[r] == bg_infl) record_state[r] <= RECORD_FREE;
          bg_state <= B_ENT_NEXT;
        end

        // entries of the page
        B_ENT_NEXT: begin
          if (bg_entry == 4'd10) begin
            case (bg_op)
              OP_DROP:    bg_state <= B_EPOCH_UP;
              OP_RESTORE: begin
                if (refill_lose_all && refill_unsent) bg_state <= B_EPOCH_UP;
                else if (refill_lose_all)             bg_state <= B_GIVE_UP;
                else                                  bg_state <= B_PAGE_WR;
              end
              default:    bg_state <= B_HDR_WR1;
            endcase
          end else if ((bg_op == OP_DROP || bg_op == OP_RESTORE || bg_map_word[5'(bg_entry)]) &&
                       !(bg_op == OP_RESTORE && lost_count == 4'(LOSTS)))
            bg_state <= B_ENT_REQ;
          else if (!(bg_op == OP_RESTORE && lost_count == 4'(LOSTS)))
            bg_entry <= bg_entry + 1'b1;
        end
        B_ENT_REQ: if (delta_owner == OWN_BG) bg_state <= B_ENT_W1;
        B_ENT_W1:  bg_state <= B_ENT_W2;
        B_ENT_W2:  bg_state <= B_ENT_MOD;
        B_ENT_MOD: begin
          bg_amount     <= delta_hit ? bg_delta_amount : 13'sd0;
          bg_entry_pend <= delta_hit ? delta_pending : 13'sd0;
          if (bg_op == OP_MERGE) bg_state <= B_CNT_RD;
          // A rebuild whose parts cancel adds 0 to its count, which is harmless and keeps the adder off this test.
          else if ((bg_op == OP_SNAPSHOT || bg_op == OP_CHAIN || bg_op == OP_REBUILD) && delta_hit &&
                   (delta_pending != 13'sd0 || (bg_op == OP_REBUILD && delta_in_flight != 13'sd0)))
            bg_state <= B_CNT_RD;
          else if (bg_op == OP_RESTORE && bg_keep_q)
            bg_state <= B_TOK_RD;
          else begin
            bg_entry <= bg_entry + 1'b1;
            bg_state <= B_ENT_NEXT;
          end
        end
        B_CNT_RD:   bg_state <= B_CNT_WAIT;
        B_CNT_WAIT: bg_state <= B_CNT_ADD;
        B_CNT_ADD:  bg_state <= B_CNT_WR;
        B_CNT_WR: begin
          // zero-count removal: the entry leaves the map and its fingerprint and extent are kept for FREED
          if (bg_op == OP_MERGE && counted_zero && bg_entry_pend == 13'sd0 && record_free_available) begin
            bg_record <= record_free_index;
            bg_state  <= B_RM_TAG_RD;
          end else begin
            if (bg_op == OP_MERGE && counted_zero && bg_entry_pend == 13'sd0) bg_put_off <= 1'b1;
            bg_entry <= bg_entry + 1'b1;
            bg_state <= B_ENT_NEXT;
          end
        end
        B_RM_TAG_RD:   bg_state <= B_RM_TAG_WAIT;
        B_RM_TAG_WAIT: bg_state <= B_RM_TAG_WR;
        B_RM_TAG_WR: begin
          bg_map_word[5'(bg_entry)] <= 1'b0;
          mrg_removed[bg_entry] <= 1'b1;
          bg_removed <= 1'b1;
          bg_copy    <= '0;
          copy_source <= entry_base;
          copy_target <= record_base;
          record_state[bg_record] <= RECORD_SNAP;
          record_slot[bg_record]  <= bg_slot;
          bg_state   <= B_RM_COPY_RD;
        end
        B_RM_COPY_RD:   bg_state <= B_RM_COPY_WAIT;
        B_RM_COPY_WAIT: bg_state <= B_RM_COPY_WR;
        B_RM_COPY_WR: begin
          bg_copy     <= bg_copy + 1'b1;
          copy_source <= copy_source + 1'b1;
          copy_target <= copy_target + 1'b1;
          if (bg_copy == 4'd9) begin
            bg_entry <= bg_entry + 1'b1;
            bg_state <= B_ENT_NEXT;
          end else bg_state <= B_RM_COPY_RD;
        end
        B_TOK_RD:   bg_state <= B_TOK_WAIT;
        B_TOK_WAIT: bg_state <= B_TOK_WR;
        B_TOK_WR: begin
          bg_entry <= bg_entry + 1'b1;
          bg_state <= B_ENT_NEXT;
        end

        // The merge writes only the words it changed to the live page, one by one.
        B_HDR_WR1: begin
          if (bg_op == OP_MERGE && !bg_removed) bg_state <= B_MRG_WRITE;
          else                                  bg_state <= B_HDR_WR2;
        end
        B_HDR_WR2: begin
          if (bg_op == OP_MERGE) bg_state <= B_MRG_WRITE;
          else                   bg_state <= B_PAGE_WR;
        end

        // page write in bursts
        B_PAGE_WR: begin
          if (bg_acc_grant) bg_issued <= bg_issued + 1'b1;
          if (bg_acc_finish) begin
            bg_burst <= bg_burst + 1'b1;
            if (bg_burst == 3'd7) begin
              bg_issued <= '0;
              case (bg_op)
                OP_CHAIN:   bg_state <= B_CHAIN_UP;
                OP_REBUILD: bg_state <= B_RBD_END;
                OP_RESTORE: bg_state <= B_END_DIR_REQ;
                default:    bg_state <= B_END_DIR_REQ;
              endcase
            end
          end
        end

        // The newer epoch is counted before the older one is released, so no epoch is passed too early.
        B_EPOCH_UP:   if (!bg_shared_busy) bg_state <= B_EPOCH_DOWN;
        B_EPOCH_DOWN: if (!bg_shared_busy) begin
          if (bg_op == OP_DROP || bg_op == OP_RESTORE) bg_state <= B_DROP_END;
          else                                         bg_state <= B_END_DIR_REQ;
        end
        B_DROP_END: begin
          infl_valid[bg_infl] <= 1'b0;
          // A given-up page retires its unsent flush. Its pending epoch now waits in the dirty FIFO for the abandon.
          if (bg_op == OP_RESTORE) begin
            refill_state <= bg_pend ? WAY_DIRTY : WAY_CLEAN;
            for (int r = 0; r < RECORDS; r++)
              if (record_state[r] == RECORD_ACK && record_infl[r] == bg_infl) record_state[r] <= RECORD_FREE;
            bg_state     <= B_GIVE_UP;
          end else if (refill_state == WAY_EVICT_FLUSH && !bg_pend) begin
            refill_state <= WAY_INVALID;
            bg_state     <= B_END_DIR_REQ;
          end else begin
            if (refill_state == WAY_EVICT_FLUSH) refill_state <= WAY_EVICTING;
            else                                 refill_state <= bg_pend ? WAY_DIRTY : WAY_CLEAN;
            refill_phase <= REFILL_FILL;
            bg_state     <= B_IDLE;
          end
        end
        B_CHAIN_UP:   if (!bg_shared_busy) bg_state <= B_CHAIN_DOWN;
        B_CHAIN_DOWN: if (!bg_shared_busy) bg_state <= B_CHAIN_END;
        B_CHAIN_END: begin
          infl_acked[bg_infl]      <= 1'b0;
          infl_removal[bg_infl]    <= bg_removed;
          infl_retry[bg_infl]      <= bg_put_off;
          infl_pend_valid[bg_infl] <= 1'b0;
          infl_counted[bg_infl]    <= bg_counted;
          infl_pend_counted[bg_infl] <= 1'b0;
          for (int r = 0; r < RECORDS; r++)
            if (record_state[r] == RECORD_SNAP && record_on_page_q[r]) begin
              record_state[r] <= RECORD_ACK;
              record_infl[r]  <= bg_infl;
            end
          bg_claim_valid <= 1'b0;
          bg_state       <= B_EVENT;
        end

        B_END_DIR_REQ: if (dir_owner == OWN_BG) bg_state <= B_END_DIR_W1;
        B_END_DIR_W1:  bg_state <= B_END_DIR_MOD;
        B_END_DIR_MOD: begin
          case (bg_op)
            OP_SNAPSHOT: begin
              infl_valid[bg_infl]      <= 1'b1;
              infl_acked[bg_infl]      <= 1'b0;
              infl_pend_valid[bg_infl] <= 1'b0;
              infl_counted[bg_infl]    <= 1'b1;
              infl_pend_counted[bg_infl] <= 1'b0;
              infl_removal[bg_infl]    <= 1'b0;
              infl_retry[bg_infl]      <= 1'b0;
              infl_slot[bg_infl]       <= bg_slot;
            end
            OP_MERGE: begin
              infl_valid[bg_infl]  <= 1'b0;
              image_busy[bg_image] <= 1'b0;
            end
            default: begin
              // refill finished, or ended by the eviction it was part of
              refill_active   <= 1'b0;
              bg_delta_events <= 1'b1;
            end
          endcase
          bg_claim_valid <= 1'b0;
          bg_state       <= B_EVENT;
        end

        // refill: save the last-token words, then request the fill
        B_RF_SAVE: if (bg_acc_grant) bg_state <= B_RF_SAVE_WAIT;
        B_RF_SAVE_WAIT: if (bg_acc_finish) begin
          token_bad[bg_entry] <= bg_finish_bad;
          bg_entry <= bg_entry + 1'b1;
          if (bg_entry != 4'd9) bg_state <= B_RF_SAVE;
          else begin
            refill_phase <= (refill_state == WAY_FLUSHING || refill_state == WAY_EVICT_FLUSH) && !refill_unsent ?
                            REFILL_DROP : REFILL_FILL;
            bg_state <= B_IDLE;
          end
        end
        B_RF_FILL: if (!fg_fill_soon && fill_queue_count != 3'd4) begin
          refill_phase <= REFILL_WAIT;
          bg_state     <= B_IDLE;
        end

        // FREED of an acknowledged removal
        B_FREED_RD: begin
          if (record_cancel[bg_record]) freed_cancelled <= 1'b1;
          bg_copy     <= bg_copy + 1'b1;
          copy_target <= copy_target + 1'b1;
          if (bg_copy == 4'd10) begin
            freed_valid_q <= !freed_cancelled && !record_cancel[bg_record];
            freed_left    <= 4'd10;
            record_state[bg_record] <= RECORD_FREE;
            bg_state <= B_IDLE;
          end
        end

        // wake the requests waiting on the page
        B_EVENT: if (!fg_slot_event) bg_state <= B_IDLE;

        default: bg_state <= B_IDLE;
      endcase

      // step back for a found re-send, once no read is in flight
      if (bg_step_back && bg_in_flight == 2'd0 && !bg_acc_finish &&
          (bg_state == B_PAGE_RD || bg_state == B_MRG_HDR || bg_state == B_MRG_ENT || bg_state == B_MRG_CNT ||
           bg_state == B_MRG_ADD)) begin
        image_busy[bg_image] <= 1'b0;
        bg_claim_valid       <= 1'b0;
        if (bg_op == OP_SNAPSHOT) bg_state <= B_REPUSH;
        else begin
          for (int r = 0; r < RECORDS; r++)
            if (record_state[r] == RECORD_SEND && mrg_marked[r]) record_state[r] <= RECORD_ACK;
          bg_state <= B_EVENT;
        end
      end

      for (int r = 0; r < RECORDS; r++) if (record_cancel[r]) record_state[r] <= RECORD_FREE;
    end
  end

`ifndef SYNTHESIS
  // REGISTERED DECISIONS
  logic [INFLIGHT-1:0] fresh_infl_hits;
  always_comb for (int i = 0; i < INFLIGHT; i++) fresh_infl_hits[i] = infl_valid[i] && infl_slot[i] == fg_slot;

  // The re-send search against all entries at once, registered as the search result is. They may differ only on an
  // entry that opened a flush after the search passed it, a new snapshot or a chained or rebuilt one, whose
  // re-send the search leaves to the hub's next time-out.
  logic [INFLIGHT-1:0] rsd_hits, rsd_hits_q, rsd_opened;
  always_comb
    for (int i = 0; i < INFLIGHT; i++) rsd_hits[i] = infl_valid[i] && !infl_acked[i] && infl_slot[i] == resend_slot_q;
  // The acknowledgement search against all entries at once, with the slots from flops. An entry opened after the
  // search passed it may be missed, since its flush was not sent when the acknowledgement came.
  logic [INFLIGHT-1:0] ack_hits_all, ack_opened;
  always_comb
    for (int i = 0; i < INFLIGHT; i++)
      ack_hits_all[i] = infl_valid[i] && {infl_tag_ram[i], infl_slot[i][13:1], SHARD_BITS} == ack_a_bucket;
  always @(posedge clk) begin
    if (ack_valid && ack_ready) ack_opened <= '0;
    else if (infl_write_new) ack_opened[infl_write_index] <= 1'b1;
  end
  logic [15:0] ack_c_session;
  always @(posedge clk) ack_c_session <= ack_b_session;

  // Other background operations started while a found re-send had a free image, counted from the choice's inputs
  logic       resend_waiting_q;
  logic [1:0] resend_passed;
  always @(posedge clk) begin
    resend_waiting_q <= resend_pending && rsd_found_q && image_free_q;
    if (rst !== 1'b0 || !resend_pending) resend_passed <= '0;
    else if (bg_start && bg_choice != C_RESEND && resend_waiting_q) resend_passed <= resend_passed + 1'b1;
  end

  // Cycles a found re-send has spent behind a snapshot or merge waiting to claim its page
  logic [2:0] resend_claim_wait;
  always @(posedge clk) begin
    if (rst !== 1'b0 || !resend_waiting_q || (bg_state != B_SNAP_HEAD && bg_state != B_MRG_CLAIM))
      resend_claim_wait <= '0;
    else if (resend_claim_wait != 3'd7)
      resend_claim_wait <= resend_claim_wait + 1'b1;
  end

  always @(posedge clk) begin
    rsd_hits_q <= rsd_hits;
    if (resend_valid && resend_ready) rsd_opened <= '0;
    else if (infl_write_new || infl_write_chain) rsd_opened[infl_write_index] <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst === 1'b0 && bg_state == B_ENT_MOD && bg_keep_q !== bg_keep)
      $fatal(1, "%m: bg_keep_q differs from the keep decision in B_ENT_MOD");
    if (rst === 1'b0 && bg_state == B_ENT_MOD &&
        bg_token_lost_q !== (restore_changes && (refill_lose_all || (bg_map_word[5'(bg_entry)] && token_bad[bg_entry]))))
      $fatal(1, "%m: registered token loss differs from the page and entry in B_ENT_MOD");
    if (rst === 1'b0 && fg_state == F_DIRTY_MOD && fg_page_state_q !== fg_page_state)
      $fatal(1, "%m: registered way state of the page differs from the directory word in F_DIRTY_MOD");
    if (rst === 1'b0 && dirty_push &&
        dirty_push_data !== (fg_count_page ? {fg_slot, open_epoch} :
                             bg_state == B_EPOCH_UP ? {bg_slot, bg_pend_epoch_q} : {bg_slot, bg_epoch}))
      $fatal(1, "%m: dirty FIFO entry differs from the pushing sequencer's slot and epoch");
    if (rst === 1'b0 && bg_state == B_END_DIR_MOD && bg_op == OP_MERGE && bg_pend_q !== bg_pend)
      $fatal(1, "%m: registered pending flag differs from the in-flight record in B_END_DIR_MOD");
    if (rst === 1'b0 && fg_state == F_DIRTY_MOD && fg_page_state == WAY_FLUSHING &&
        (fg_infl_found !== |fresh_infl_hits ||
         (fg_infl_found && (!fresh_infl_hits[fg_infl_index] || fg_infl_pend !== infl_pend_valid[fg_infl_index] ||
                            fg_infl_counted !== infl_counted[fg_infl_index]))))
      $fatal(1, "%m: registered in-flight entry of the page differs from the table in F_DIRTY_MOD");
    if (rst === 1'b0 && (bg_state == B_CNT_RD || bg_state == B_CNT_WR || bg_state == B_MRG_ADD_RD ||
                         bg_state == B_MRG_ADD_WR || bg_state == B_RM_COPY_RD || bg_state == B_RM_COPY_WAIT ||
                         bg_state == B_TOK_WR) &&
        entry_base !== bg_base + 9'(entry_word(bg_entry, 4'd0)))
      $fatal(1, "%m: registered entry address differs from bg_entry in a count, copy or token state");
    if (rst === 1'b0 && (((bg_state == B_RM_COPY_RD || bg_state == B_RM_COPY_WAIT) &&
                          copy_source !== entry_base + 9'(bg_copy)) ||
                         ((bg_state == B_RM_COPY_WR || bg_state == B_FREED_RD) &&
                          copy_target !== record_base + 9'(bg_copy))))
      $fatal(1, "%m: stepped copy address differs from bg_copy in a copy or FREED state");
    if (rst === 1'b0 && (bg_state == B_CNT_WR || bg_state == B_MRG_ADD_WR) && counted_zero !== (counted_word == 32'd0))
      $fatal(1, "%m: registered zero test differs from the count word");
    if (rst === 1'b0 && (bg_state == B_RM_TAG_WR || bg_state == B_RM_COPY_WR || bg_state == B_TOK_WR) &&
        buffer_word !== buf_rdata_a)
      $fatal(1, "%m: buffer word written back differs from the word read");
    if (rst === 1'b0 && bg_delta_write && bg_delta_valid !== (bg_delta_pend_new != 13'sd0 || bg_delta_infl_new != 13'sd0))
      $fatal(1, "%m: delta valid of the background differs from its new parts");
    if (rst === 1'b0 && bg_acc_finish === 1'b1 && bg_in_flight == 2'd0)
      $fatal(1, "%m: registered background finish differs from the count in flight, which holds no access");
    if (rst === 1'b0 && ack_end &&
        (ack_hit ? ack_hits_all !== {{(INFLIGHT - 1){1'b0}}, 1'b1} << ack_read_index
                 : (ack_hits_all & ~ack_opened) != '0))
      $fatal(1, "%m: acknowledgement search differs from the in-flight table at its end");
    if (rst === 1'b0 && ack_c_valid === 1'b1 && |(ack_c_select & infl_valid) &&
        (ack_c_equal !== (infl_version_ram[ack_c_index] == ack_c_version) ||
         {infl_tag_ram[ack_c_index], infl_slot[ack_c_index][13:1], SHARD_BITS} !== ack_c_bucket))
      $fatal(1, "%m: registered acknowledgement compare differs from the in-flight table in its match cycle");
    if (rst === 1'b0 && ack_c_valid === 1'b1 && |(ack_c_select & infl_valid) &&
        ack_c_session_equal !== (ack_c_session == session))
      $fatal(1, "%m: registered session compare differs from the session in force in the match cycle");
    if (rst === 1'b0 && ack_c_valid === 1'b1 &&
        (ack_match !== |ack_set ||
         ack_set !== (ack_c_select & {INFLIGHT{ack_c_ok && |(ack_c_select & infl_valid & ~infl_acked) &&
                                                !(rebuild_hold && ack_c_select[rebuild_index])}})))
      $fatal(1, "%m: acknowledgement match per entry differs from the match of the selected entry");
    if (rst === 1'b0 && bg_state == B_RSD_START && (rsd_hits_q & ~rsd_opened) != '0 &&
        (!rsd_found_q || rsd_hits_q !== {{(INFLIGHT - 1){1'b0}}, 1'b1} << rsd_index_q))
      $fatal(1, "%m: re-send entry from the search differs from the in-flight table in B_RSD_START");
    if (rst === 1'b0 && resend_passed == 2'd2)
      $fatal(1, "%m: a found re-send waited behind two other background operations");
    if (rst === 1'b0 && resend_claim_wait == 3'd4)
      $fatal(1, "%m: a found re-send waited behind a claim that could not be made");
    if (rst === 1'b0 && bg_state == B_RSD_START && rsd_found_q && !rsd_hits_q[rsd_index_q])
      $fatal(1, "%m: re-send search found an entry that the in-flight table does not hold in B_RSD_START");
    if (rst === 1'b0 && ((acc_read_valid && acc_read_owner && (acc_read_tag & 9'(acc_read_index)) != '0) ||
                         (acc_fetch_valid && acc_fetch_owner && (acc_fetch_tag & 9'(acc_fetch_index)) != '0)))
      $fatal(1, "%m: background buffer address from the OR of tag and index differs from their sum");
    if (rst === 1'b0 && insert_done)
      for (int r = 0; r < RECORDS; r++)
        if (record_state[r] != RECORD_FREE &&
            record_match_q[r] !== (record_slot[r] == fg_slot &&
                                   {record_print_high[r], record_print_low[r]} == op_fp[47:0]))
          $fatal(1, "%m: registered match of record %0d differs from its page and fingerprint at the insert", r);
    if (rst === 1'b0 && bg_state == B_RBD_CLAIM &&
        rebuild_skip_q !== (infl_acked[bg_infl] || !infl_valid[bg_infl] || (refill_active && refill_slot == bg_slot)))
      $fatal(1, "%m: registered rebuild skip differs from the in-flight table and the refill in B_RBD_CLAIM");
    if (rst === 1'b0 && bg_state == B_SNAP_HEAD &&
        (head_abandon_q !== (abandon_valid && head_q[21:8] == abandon_slot) ||
         head_refill_q !== (refill_active && head_q[21:8] == refill_slot)))
      $fatal(1, "%m: registered head compare differs from the page state in B_SNAP_HEAD");
  end

  // LIVE WRITES OF A WHOLE-PAGE MERGE
  // The image area is shadowed from the page read on. When the merge's one-word writes end, every word of the
  // image that differs from the page read must have been written to the live page.
  logic [31:0]  merge_read  [128];
  logic [31:0]  merge_image [128];
  logic [127:0] merge_written;
  bg_state_t    bg_state_last;
  logic [6:0]   merge_read_word;

  assign merge_read_word = acc_read_tag[6:0] + 7'(acc_read_index);

  always @(posedge clk) begin
    bg_state_last <= bg_state;
    if (bg_op == OP_MERGE && buf_we && buf_addr_a[8:7] == bg_area) merge_image[buf_addr_a[6:0]] <= buf_wdata;
    if (bg_op == OP_MERGE && bg_state == B_PAGE_RD && acc_read_valid && acc_read_owner)
      merge_read[merge_read_word] <= acc_read_data;
    if (bg_op == OP_MERGE && bg_state == B_HDR_RD1) merge_written <= '0;
    if (bg_acc_grant && bg_acc_write && !bg_acc_address[21])
      for (int w = 0; w < 32; w++) if (w < int'(bg_acc_length)) merge_written[bg_acc_address[6:0] + 7'(w)] <= 1'b1;
    if (rst === 1'b0 && mrg_whole && bg_state != bg_state_last && bg_state != B_RM_WRITE &&
        (bg_state_last == B_MRG_WRITE || bg_state_last == B_RM_WRITE))
      for (int w = 0; w < 128; w++)
        if (merge_image[w] !== merge_read[w] && !merge_written[w])
          $fatal(1, "%m: live word %0d differs from the merged image after the merge's writes", w);
  end

  // INSERT WRITES
  // Both writes of an insert are confirmed before it moves on, because a channel reset fetches their words again.
  logic [1:0] insert_writes_open;

  always @(posedge clk) begin
    if (rst === 1'b1) insert_writes_open <= '0;
    else insert_writes_open <= insert_writes_open +
                               2'((fg_state == F_INS_ENTRY || fg_state == F_INS_HDR) && fg_acc_grant) -
                               2'((fg_state == F_INS_HDR || fg_state == F_INS_HDR_WAIT) && fg_acc_finish);
    if (rst === 1'b0 && insert_done && insert_writes_open != 2'd1)
      $fatal(1, "%m: insert done with %0d of its writes unconfirmed", insert_writes_open - 2'd1);
    if (rst === 1'b0 && fg_state == F_DIRTY_REQ && insert_writes_open != 2'd0)
      $fatal(1, "%m: insert left its writes with one unconfirmed");
  end

  // HAND-ON
  // The tag of the page the request sequencer claimed, kept from the claim, and the check that a request handed the
  // page compares its tags against the header of its own bucket.
  logic [14:0] claim_tag_shadow;
  logic        share_issue_q;

  always @(posedge clk) begin
    share_issue_q <= share_issue;
    if (fg_state == F_ACT && decision_q == D_CLAIM) claim_tag_shadow <= op_tag;
    if (fg_state == F_IDLE && ahead_swap) claim_tag_shadow <= req_fp[255:241];
    if (rst === 1'b0 && fg_state == F_FOLLOW &&
        (!fg_claim_valid || fg_claim_slot != fg_slot || op_set != fg_slot[13:1] || op_tag != claim_tag_shadow ||
         (op_kind != SREQ_LOOKUP && bg_claim_valid && bg_claim_slot == fg_slot)))
      $fatal(1, "%m: page handed on without its claim, to another bucket, or to a change the background shares");
    if (rst === 1'b0 && fg_state == F_TAGS && (op_tag != claim_tag_shadow || op_set != fg_slot[13:1]))
      $fatal(1, "%m: tag compare against the header of another bucket");
    if (rst === 1'b0 && fg_handed_on && fg_state != F_LOAD && fg_state != F_FOLLOW)
      $fatal(1, "%m: hand-on flag set outside the payload load and tag check");
    if (rst === 1'b0 && share_issue && bg_op != OP_CHAIN)
      $fatal(1, "%m: lookups woken for a page that no chained snapshot holds");
    if (rst === 1'b0 && slot_event_q && slot_event_lookups_q && !share_issue_q)
      $fatal(1, "%m: slot event marked for lookups without a wake-up of a chained snapshot");
    if (rst === 1'b0 && fg_claim_valid && (op_kind == SREQ_LOOKUP || fg_handed_on) && acc_start && acc_write &&
        acc_address[21:7] == 15'(page_address(fg_claim_slot, 1'b0, 7'd0) >> 7))
      $fatal(1, "%m: live page written while a LOOKUP holds it");
  end

  // SHARED PAGE
  // A lookup shares its page only with a snapshot, a chained snapshot or a merge that has not left its reads, and
  // nothing writes the live page or a delta part of its keys other than a snapshot's move then.
  logic        shared_page, merge_reading;
  logic [14:0] shared_page_base;
  bg_op_t      bg_op_last;

  assign shared_page = bg_claim_valid && ((fg_claim_valid && fg_claim_slot == bg_claim_slot) ||
                                          (ahead_claim_valid && ahead_slot == bg_claim_slot));
  assign shared_page_base = 15'(page_address(bg_claim_slot, 1'b0, 7'd0) >> 7);
  assign merge_reading = bg_op == OP_MERGE &&
                         (bg_state == B_MRG_HDR || bg_state == B_MRG_MAP_RD || bg_state == B_MRG_MAP_WAIT ||
                          bg_state == B_MRG_MAP || bg_state == B_MRG_ENT || bg_state == B_MRG_ENT_REQ ||
                          bg_state == B_MRG_ENT_W1 || bg_state == B_MRG_ENT_W2 || bg_state == B_MRG_ENT_MOD ||
                          bg_state == B_MRG_CNT || bg_state == B_MRG_ADD || bg_state == B_MRG_ADD_RD ||
                          bg_state == B_MRG_ADD_WAIT || bg_state == B_MRG_ADD_SUM || bg_state == B_MRG_ADD_WR ||
                          bg_state == B_PAGE_RD || bg_state == B_HDR_RD1 || bg_state == B_HDR_RD2 ||
                          bg_state == B_HDR_CAP || bg_state == B_MRG_CLOSE || bg_state == B_ABORT_REQ ||
                          bg_state == B_ABORT_W1 || bg_state == B_ABORT_MOD);

  always @(posedge clk) begin
    bg_op_last <= bg_op;
    if (rst === 1'b0 && shared_page && acc_start && acc_write && acc_address[21:7] == shared_page_base)
      $fatal(1, "%m: live page written while a lookup shares it with the background");
    if (rst === 1'b0 && shared_page && !(bg_op == OP_SNAPSHOT || bg_op == OP_CHAIN || merge_reading))
      $fatal(1, "%m: page shared with a background operation that is neither a snapshot nor a merge still reading");
    if (rst === 1'b0 && shared_page && bg_op == OP_MERGE && delta_write && delta_write_key[17:4] == bg_claim_slot)
      $fatal(1, "%m: delta part of a page written by its merge while a lookup shares the page");
    if (rst === 1'b0 && bg_claim_valid && bg_op == OP_MERGE && bg_shareable && !merge_reading)
      $fatal(1, "%m: merge left its reads with its page still open to lookups");
    if (rst === 1'b0 && bg_claim_valid && fg_claim_valid && fg_claim_slot == bg_claim_slot && op_kind != SREQ_LOOKUP)
      $fatal(1, "%m: page shared with a request that is not a lookup");
    if (rst === 1'b0 && bg_op == OP_CHAIN && bg_op_last != OP_CHAIN && (bg_in_flight != 2'd0 || bg_acc_finish))
      $fatal(1, "%m: chained snapshot started before the live writes of its merge were confirmed");
  end
`endif

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) event_pulse <= '0;
    else begin
      event_pulse[0] <= (fg_state == F_ACT && decision_q == D_CLAIM) || ahead_take;
      event_pulse[1] <= fill_push && fg_state == F_ACT;
      event_pulse[2] <= insert_done;
      event_pulse[3] <= fg_state == F_ABSENT && op_kind == SREQ_REFERENCE && map_full;
      event_pulse[4] <= stream_push && !stream_push_resend;
      event_pulse[5] <= ack_c_valid && !ack_match;
      event_pulse[6] <= acc_corrected;
      event_pulse[7] <= acc_uncorrectable || giveup_pulse || check_failed;
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */

// Reply queue of one host port: message writer, reserved space and the port output.
module nd_hub_reply
  import nd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          link_up,
  input  logic [15:0]   session,
  input  logic          notice_owed,       // NOTICE(core reset) goes out before anything else
  output logic          notice_sent,
  input  logic [1:0]    port_up_owed,      // NOTICE(port up) for port 0 or 1
  output logic [1:0]    port_up_sent,

  // RESERVATIONS
  output logic          reserve_ok,          // room for the largest request reply
  input  logic          reserve_request,     // 6 words

  // SHARD REPLIES FOR THIS PORT
  input  logic [3:0]    shard_valid,
  input  logic [31:0]   shard_type,
  input  logic [63:0]   shard_tag,
  input  logic [23:0]   shard_len,
  input  logic [255:0]  shard_extent,
  input  logic [127:0]  shard_count,
  input  logic [127:0]  shard_stamp,
  input  logic [31:0]   shard_code,
  input  logic [3:0]    shard_inserted,
  output logic [3:0]    shard_take,

  // ORDERING QUEUE MESSAGES
  input  logic          release_valid,
  output logic          release_ready,
  input  logic [7:0]    release_type,
  input  logic [15:0]   release_tag,
  input  logic [31:0]   release_word,
  input  logic          parked_valid,
  output logic          parked_ready,
  input  logic [7:0]    parked_type,
  input  logic [15:0]   parked_tag,
  input  logic [5:0]    parked_len,
  input  logic [31:0]   parked_word0,
  input  logic [31:0]   parked_word1,
  input  logic          parked_frees,      // DONE or ERROR: the row is freed once the message has left
  input  logic [7:0]    parked_handle,
  output logic          row_release,
  output logic [7:0]    row_release_handle,

  // REGISTER DATA AND FREED EXTENTS
  input  logic          reg_valid,
  output logic          reg_ready,
  input  logic [15:0]   reg_tag,
  input  logic [31:0]   reg_data,
  input  logic          freed_valid,
  output logic          freed_ready,
  input  logic [255:0]  freed_fp,
  input  logic [63:0]   freed_extent,

  // PORT
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [7:0]    rsp_type,
  output logic [1:0]    rsp_sub,
  output logic [15:0]   rsp_tag,
  output logic [5:0]    rsp_len,
  output logic [31:0]   rsp_data,
  output logic          rsp_last
);

  localparam int DEPTH = 512;

  localparam logic [2:0] SOURCE_SHARD   = 3'd0;
  localparam logic [2:0] SOURCE_RELEASE = 3'd1;
  localparam logic [2:0] SOURCE_PARKED  = 3'd2;
  localparam logic [2:0] SOURCE_REG     = 3'd3;
  localparam logic [2:0] SOURCE_FREED   = 3'd4;

  // QUEUE MEMORY
  // A message is a header word {type, sub, len, tag} followed by its payload words. Bits 35:32 are not sent:
  // bit 32 of a header marks a message that frees a parked row, and bits 35:32 of its two payload words hold
  // the row's handle.
  logic        queue_write;
  logic [8:0]  queue_write_addr;
  logic [35:0] queue_write_data;
  logic        queue_read;
  logic [8:0]  queue_read_addr;
  logic [35:0] queue_read_data;

  nd_hub_ram #(.WIDTH(36), .DEPTH(DEPTH)) queue_ram (
    .clk(clk), .wr_en(queue_write), .wr_addr(queue_write_addr), .wr_data(queue_write_data),
    .rd_en(queue_read), .rd_addr(queue_read_addr), .rd_data(queue_read_data));

  logic [9:0] write_pointer;
  logic [9:0] publish_pointer;
  logic [9:0] commit_pointer;
  logic [9:0] reserved;
  logic [9:0] occupied;
  logic [10:0] available;

  assign occupied   = write_pointer - commit_pointer;
  assign available  = 11'(DEPTH) - 11'(occupied) - 11'(reserved);
  // Registered with room for two replies, since a loader may reserve in the cycle the flag is stale.
  always_ff @(posedge clk) reserve_ok <= !rst && available >= 11'd12;

  // WRITER
  logic       writing;
  logic [2:0] source;
  logic [1:0] source_shard;
  logic [5:0] words_left;
  logic [3:0] word_index;
  logic [1:0] rotate;
  logic [1:0] shard_pick;
  logic       shard_any;
  logic       start;
  logic [2:0] start_source;
  logic [7:0] start_type;
  logic [5:0] start_len;
  logic [15:0] start_tag;
  logic [31:0] body_word;

  always @* begin
    shard_any  = |shard_valid;
    shard_pick = rotate;
    for (int k = 3; k >= 0; k--) begin
      if (shard_valid[2'(rotate + 2'(k))]) shard_pick = 2'(rotate + 2'(k));
    end
  end

  // Shard replies have space reserved; everything else waits for room. The room checks are registered, so
  // they keep seven words spare: one reservation and the last word of the message before.
  logic room_2, room_3, room_11;

  always_ff @(posedge clk) begin
    room_2  <= available >= 11'd9;
    room_3  <= available >= 11'd10;
    room_11 <= available >= 11'd18;
  end

  always @* begin
    start        = 1'b0;
    start_source = SOURCE_SHARD;
    start_type   = shard_type[8*shard_pick +: 8];
    start_len    = shard_len[5:0];
    for (int s = 1; s < 4; s++) if (shard_pick == 2'(s)) start_len = shard_len[6*s +: 6];
    start_tag    = shard_tag[16*shard_pick +: 16];
    if (!writing && !rst) begin
      if (shard_any) begin
        start = 1'b1;
      end else if (release_valid && room_2) begin
        start = 1'b1; start_source = SOURCE_RELEASE;
        start_type = release_type; start_len = 6'd1; start_tag = release_tag;
      end else if (parked_valid && room_3) begin
        start = 1'b1; start_source = SOURCE_PARKED;
        start_type = parked_type; start_len = parked_len; start_tag = parked_tag;
      end else if (reg_valid && room_2) begin
        start = 1'b1; start_source = SOURCE_REG;
        start_type = MSG_REG_DATA; start_len = 6'd1; start_tag = reg_tag;
      end else if (freed_valid && room_11) begin
        start = 1'b1; start_source = SOURCE_FREED;
        start_type = MSG_FREED; start_len = 6'd10; start_tag = 16'd0;
      end
    end
  end

  // Payload words of a shard reply: HIT and APPLIED {extent, count, stamp, inserted}, ABSENT and FULL
  // {stamp}, ERROR {code, stamp}.
  logic [7:0]  reply_type;
  logic [63:0] reply_extent;
  logic [31:0] reply_count, reply_stamp;
  logic [7:0]  reply_code;
  logic        reply_inserted;
  logic [31:0] reply_word;

  always @* begin
    reply_type     = shard_type[8*source_shard +: 8];
    reply_extent   = shard_extent[64*source_shard +: 64];
    reply_count    = shard_count[32*source_shard +: 32];
    reply_stamp    = shard_stamp[32*source_shard +: 32];
    reply_code     = shard_code[8*source_shard +: 8];
    reply_inserted = shard_inserted[source_shard];
    case (word_index[2:0])
      3'd0: reply_word = (reply_type == MSG_ERROR) ? {24'd0, reply_code} :
                         (reply_type == MSG_HIT || reply_type == MSG_APPLIED) ? reply_extent[63:32] : reply_stamp;
      // only underflow, absent and lost carry a stamp
      3'd1: reply_word = (reply_type != MSG_ERROR) ? reply_extent[31:0] :
                         (reply_code == ERR_UNDERFLOW || reply_code == ERR_ABSENT || reply_code == ERR_LOST) ?
                         reply_stamp : 32'd0;
      3'd2: reply_word = reply_count;
      3'd3: reply_word = reply_stamp;
      default: reply_word = {31'd0, reply_inserted};
    endcase
  end

  always @* begin
    case (source)
      SOURCE_SHARD:   body_word = reply_word;
      SOURCE_RELEASE: body_word = release_word;
      SOURCE_PARKED:  body_word = (word_index == 4'd0) ? parked_word0 : parked_word1;
      SOURCE_REG:     body_word = reg_data;
      default: begin
        if (word_index < 4'd8) body_word = freed_fp[255 - 32*word_index -: 32];
        else body_word = (word_index == 4'd8) ? freed_extent[63:32] : freed_extent[31:0];
      end
    endcase
  end

  logic finishing;
  assign finishing = writing && words_left == 6'd1;

  assign queue_write      = start || writing;
  assign queue_write_addr = write_pointer[8:0];
  always @* begin
    if (start) queue_write_data = {3'b000, start_source == SOURCE_PARKED && parked_frees,
                                   start_type, 2'b00, start_len, start_tag};
    else if (source == SOURCE_PARKED)
      queue_write_data = {(word_index == 4'd0) ? parked_handle[3:0] : parked_handle[7:4], body_word};
    else queue_write_data = {4'b0000, body_word};
  end

  always @* begin
    shard_take    = '0;
    release_ready = 1'b0;
    parked_ready  = 1'b0;
    reg_ready     = 1'b0;
    freed_ready   = 1'b0;
    if (writing) begin
      if (source == SOURCE_SHARD) shard_take[source_shard] = finishing;
      release_ready = finishing && source == SOURCE_RELEASE;
      parked_ready  = finishing && source == SOURCE_PARKED;
      reg_ready     = finishing && source == SOURCE_REG;
      freed_ready   = finishing && source == SOURCE_FREED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing         <= 1'b0;
      write_pointer   <= '0;
      publish_pointer <= '0;
      rotate          <= '0;
      reserved        <= '0;
    end else begin
      reserved <= reserved + (reserve_request ? 10'd6 : 10'd0)
                  - ((start && start_source == SOURCE_SHARD) ? 10'd6 : 10'd0);
      if (queue_write) write_pointer <= write_pointer + 10'd1;
      if (start) begin
        writing      <= 1'b1;
        source       <= start_source;
        source_shard <= shard_pick;
        words_left   <= start_len;
        word_index   <= '0;
        if (start_source == SOURCE_SHARD) rotate <= shard_pick + 2'd1;
      end else if (writing) begin
        words_left <= words_left - 6'd1;
        word_index <= word_index + 4'd1;
        if (finishing) begin
          writing         <= 1'b0;
          publish_pointer <= write_pointer + 10'd1;
        end
      end
    end
  end

  // OUTPUT
  // A message starts only while the link is up, and once its first word is taken it is sent to its end even
  // if the link goes down, because the link takes a started message whole. A message not yet started when
  // the link goes down is offered again from its header.
  localparam logic [1:0] OUT_IDLE   = 2'd0;
  localparam logic [1:0] OUT_HEADER = 2'd1;
  localparam logic [1:0] OUT_BODY   = 2'd2;
  localparam logic [1:0] OUT_NOTICE = 2'd3;

  logic [1:0]  out_state;
  logic        out_frees;
  logic [7:0]  out_handle;
  logic        notice_up;
  logic        notice_port;
  logic [9:0]  fetch_pointer;
  logic [5:0]  fetch_left;
  logic [5:0]  send_left;
  logic        fetch_pending;
  logic [35:0] skid [2];
  logic        skid_head;
  logic [1:0]  skid_count;
  logic        fetch;
  logic        take;
  logic        notice_word;
  logic        started;
  logic        sending;

  assign notice_sent  = out_state == OUT_NOTICE && take && notice_word && !notice_up;
  assign port_up_sent = {2{out_state == OUT_NOTICE && take && notice_word && notice_up}} &
                        {notice_port, !notice_port};
  assign row_release  = out_state == OUT_BODY && take && rsp_last && out_frees;
  assign row_release_handle = {(send_left == 6'd1) ? skid[skid_head][35:32] : out_handle[7:4], out_handle[3:0]};

  assign sending = started || link_up;
  assign fetch = out_state == OUT_BODY && sending && fetch_left != '0 &&
                 (2'(skid_count) + 2'(fetch_pending)) < 2'd2;
  assign take  = rsp_valid && rsp_ready;

  assign queue_read      = (out_state == OUT_IDLE) || fetch;
  assign queue_read_addr = (out_state == OUT_IDLE) ? commit_pointer[8:0] : fetch_pointer[8:0];

  always @* begin
    rsp_valid = 1'b0;
    rsp_data  = skid[skid_head][31:0];
    rsp_last  = send_left == 6'd1;
    if (out_state == OUT_BODY) begin
      rsp_valid = sending && skid_count != '0;
    end else if (out_state == OUT_NOTICE) begin
      rsp_valid = sending;
      rsp_data  = !notice_word ? {24'd0, notice_up ? NOTICE_PORT_UP : NOTICE_CORE_RESET} :
                  notice_up ? {31'd0, notice_port} : {16'd0, session};
      rsp_last  = notice_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_state      <= OUT_IDLE;
      commit_pointer <= '0;
      fetch_pending  <= 1'b0;
      skid_count     <= '0;
      skid_head      <= 1'b0;
      notice_word    <= 1'b0;
      started        <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      if (take) started <= !rsp_last;
      case (out_state)
        OUT_IDLE: begin
          if (link_up && (notice_owed || port_up_owed != 2'b00)) begin
            out_state   <= OUT_NOTICE;
            rsp_type    <= MSG_NOTICE;
            rsp_sub     <= 2'd0;
            rsp_tag     <= 16'd0;
            rsp_len     <= 6'd2;
            notice_word <= 1'b0;
            notice_up   <= !notice_owed;
            notice_port <= !port_up_owed[0];
          end else if (link_up && publish_pointer != commit_pointer) begin
            out_state <= OUT_HEADER;
          end
        end

        OUT_HEADER: begin
          rsp_type      <= queue_read_data[31:24];
          rsp_sub       <= queue_read_data[23:22];
          rsp_len       <= queue_read_data[21:16];
          rsp_tag       <= queue_read_data[15:0];
          out_frees     <= queue_read_data[32];
          fetch_left    <= queue_read_data[21:16];
          send_left     <= queue_read_data[21:16];
          fetch_pointer <= commit_pointer + 10'd1;
          skid_count    <= '0;
          out_state     <= link_up ? OUT_BODY : OUT_IDLE;
        end

        OUT_BODY: begin
          if (!sending) begin
            out_state     <= OUT_IDLE;
            fetch_pending <= 1'b0;
          end else begin
            if (fetch) begin
              fetch_pointer <= fetch_pointer + 10'd1;
              fetch_left    <= fetch_left - 6'd1;
            end
            if (fetch_pending) skid[skid_head ^ skid_count[0]] <= queue_read_data;
            skid_count <= skid_count + 2'(fetch_pending) - 2'(take);
            if (take) begin
              skid_head <= !skid_head;
              send_left <= send_left - 6'd1;
              if (send_left == rsp_len) out_handle[3:0] <= skid[skid_head][35:32];
              else out_handle[7:4] <= skid[skid_head][35:32];
              if (rsp_last) begin
                commit_pointer <= commit_pointer + 10'd1 + 10'(rsp_len);
                out_state      <= OUT_IDLE;
              end
            end
          end
        end

        default: begin
          if (!sending) out_state <= OUT_IDLE;
          else if (take) begin
            notice_word <= 1'b1;
            if (notice_word) out_state <= OUT_IDLE;
          end
        end
      endcase
    end
  end

endmodule

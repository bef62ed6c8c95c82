// Link layer of a host port in the core clock: sequence, acknowledge, replay, credits and link state.
module nd_link_ctrl
  import nd_pkg::MSG_LOOKUP, nd_pkg::MSG_REFERENCE, nd_pkg::MSG_DEREFERENCE, nd_pkg::FRAME_NULL,
         nd_link_pkg::ENTRY_HEADER0, nd_link_pkg::ENTRY_HEADER1, nd_link_pkg::ENTRY_HEADER2,
         nd_link_pkg::ENTRY_DATA, nd_link_pkg::ENTRY_MARKER, nd_link_pkg::EVENT_CRC_ERROR,
         nd_link_pkg::EVENT_HEADER_ERROR, nd_link_pkg::EVENT_NAK_SENT, nd_link_pkg::EVENT_REPLAY,
         nd_link_pkg::EVENT_RETRAIN, nd_link_pkg::EVENT_DUPLICATE, nd_link_pkg::EVENT_CLOCK_LOSS,
         nd_link_pkg::EVENT_CREDIT_STALL, nd_link_pkg::gray2_next;
#(
  parameter int REQUEST_CREDITS    = 0,     // credits granted at a link layer reset; the core grants the rest
  parameter int DEREF_CREDITS      = 0,
  parameter int COMPLETION_CREDITS = 64,
  parameter int CYCLES_PER_US      = 94,
  parameter int PUSH_THRESHOLD     = 8,     // transmit FIFO entries still queued when the next frame may go in
  parameter int GRANT_THRESHOLD    = 20,    // transmit FIFO entries still queued when the next message may be taken
  parameter int BULK_LEAD          = 12     // bulk words taken before the push of their message may start
) (
  input  logic        clk,
  input  logic        rst,

  // receive frame FIFO
  input  logic        rf_valid,
  input  logic [35:0] rf_data,
  output logic        rf_ready,

  // transmit frame FIFO
  output logic        tf_write,
  output logic [35:0] tf_data,
  input  logic [6:0]  tf_free,

  // line side status, synchronized
  input  logic        rx_up,
  input  logic        rx_fault,
  input  logic        tx_up,
  input  logic        rx_heartbeat,
  input  logic        rx_crc_error,
  input  logic        rx_header_error,
  input  logic        rx_overflow,
  output logic        train_request,
  output logic [1:0]  train_epoch,
  output logic        reset_flag,

  // received messages
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [7:0]  rx_type,
  output logic [1:0]  rx_sub,
  output logic [15:0] rx_tag,
  output logic [5:0]  rx_len,
  output logic [31:0] rx_data,
  output logic        rx_last,
  input  logic [2:0]  rx_credit_return,

  // replies
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [7:0]  rsp_type,
  input  logic [1:0]  rsp_sub,
  input  logic [15:0] rsp_tag,
  input  logic [5:0]  rsp_len,
  input  logic [31:0] rsp_data,
  input  logic        rsp_last,

  // bulk traffic
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [7:0]  blk_type,
  input  logic [1:0]  blk_sub,
  input  logic [15:0] blk_tag,
  input  logic [5:0]  blk_len,
  input  logic [31:0] blk_data,
  input  logic        blk_last,

  output logic        link_up,
  output logic        peer_reset,
  output logic [7:0]  event_pulse,
  input  logic        force_retrain
);

  // TIMES IN CORE CYCLES
  localparam int DOWN_CYCLES      = 2 * CYCLES_PER_US;
  localparam int TRAIN_CYCLES     = 40 * CYCLES_PER_US;
  localparam int HEARTBEAT_CYCLES = CYCLES_PER_US;
  localparam int ACK_CYCLES       = CYCLES_PER_US;
  localparam int KEEPALIVE_CYCLES = 4 * CYCLES_PER_US;
  localparam int REPLAY_CYCLES    = 16 * CYCLES_PER_US;
  localparam int REPLAY_SLOTS     = 32;
  localparam int LINK_TIMER_BITS  = $clog2(TRAIN_CYCLES + 1);
  localparam int SHORT_TIMER_BITS = $clog2(KEEPALIVE_CYCLES + 1);
  localparam int REPLAY_TIMER_BITS = $clog2(REPLAY_CYCLES + 1);

  function automatic logic [1:0] pool_of(input logic [7:0] message_type);
    if (message_type == MSG_LOOKUP || message_type == MSG_REFERENCE) return 2'd0;
    if (message_type == MSG_DEREFERENCE) return 2'd1;
    return 2'd2;
  endfunction

  function automatic logic credit_open(input logic [15:0] limit, input logic [15:0] sent);
    logic [15:0] margin;
    margin = limit - sent;
    return margin != '0 && !margin[15];
  endfunction

  // SEQUENCE AND CREDIT STATE
  logic [7:0]  expected_seq;      // next in-order sequence number from the peer
  logic [7:0]  next_seq;          // sequence number of the next accepted message
  logic [7:0]  send_seq;          // next sequence number to push to the line
  logic [7:0]  acked_seq;         // last sequence number acknowledged by the peer
  logic        nak_sent;
  logic [15:0] advertised [3];    // our receive limits
  logic [15:0] received   [3];    // messages delivered since the last peer reset
  logic [15:0] peer_limit_request, peer_limit_completion;
  logic [15:0] sent_request, sent_completion;

  // LINK STATE
  localparam logic [1:0] LINK_DOWN  = 2'd0;
  localparam logic [1:0] LINK_TRAIN = 2'd1;
  localparam logic [1:0] LINK_UP    = 2'd2;

  logic [1:0]  link_state;
  logic [LINK_TIMER_BITS-1:0] link_timer;
  logic        marker_seen;
  logic        heartbeat_seen;
  logic [SHORT_TIMER_BITS-1:0] heartbeat_timer;
  logic        clock_lost;
  logic        go_down;
  logic        enter_up;
  logic        retrain_request;

  assign go_down = (link_state == LINK_UP &&
                    (rx_fault || !rx_up || !tx_up || clock_lost || retrain_request)) ||
                   (link_state == LINK_TRAIN &&
                    (rx_fault || retrain_request || link_timer == LINK_TIMER_BITS'(TRAIN_CYCLES)));
  assign enter_up = link_state == LINK_TRAIN && !go_down && marker_seen && rx_up && tx_up && !clock_lost;

  // RECEIVE PROCESSING
  localparam logic [1:0] RECV_HEAD0 = 2'd0;
  localparam logic [1:0] RECV_HEAD1 = 2'd1;
  localparam logic [1:0] RECV_HEAD2 = 2'd2;
  localparam logic [1:0] RECV_DATA  = 2'd3;

  logic [1:0]  recv_state;
  logic [31:0] head0;               // {H0, H1}
  logic [15:0] head1_limit;         // H3
  logic        deliver;
  logic        empty_beat;          // in-order frame without payload, handed on as one beat of length 0
  logic [5:0]  recv_left;
  logic        accept_idle;

  logic [7:0]  head_type;
  logic [1:0]  head_sub;
  logic [5:0]  head_len;
  logic [7:0]  head_seq, head_ack, seq_delta;
  logic        head_null, head_in_order, head_behind;
  logic        take_head2, take_marker, marker_current;

  assign head_type     = head0[31:24];
  assign head_sub      = head0[23:22];
  assign head_len      = head0[21:16];
  assign head_seq      = head0[15:8];
  assign head_ack      = head0[7:0];
  assign head_null     = head_type == FRAME_NULL;
  assign seq_delta     = head_seq - expected_seq;
  assign head_in_order = !head_null && seq_delta == '0;
  assign head_behind   = !head_null && seq_delta[7];

  assign take_head2     = recv_state == RECV_HEAD2 && rf_valid;
  assign take_marker    = recv_state == RECV_HEAD0 && rf_valid && rf_data[35:32] == ENTRY_MARKER && accept_idle;
  assign marker_current = rf_data[2:1] == train_epoch && link_state == LINK_TRAIN;

  // RECEIVED MESSAGE OUTPUT
  // Received words leave through a register slice, so rx_* are flops and rx_ready meets only the slice.
  logic        deliver_valid, deliver_ready;
  logic [7:0]  message_type;
  logic [1:0]  message_sub;
  logic [15:0] message_tag;
  logic [5:0]  message_len;

  always_comb begin
    case (recv_state)
      RECV_HEAD0: rf_ready = rf_data[35:32] != ENTRY_MARKER || accept_idle;
      RECV_DATA:  rf_ready = !empty_beat && (!deliver || deliver_ready);
      default:    rf_ready = 1'b1;
    endcase
  end

  // A sequenced frame of length 0 is malformed, and the hub must still see it to count it and return its credit.
  assign deliver_valid = recv_state == RECV_DATA && deliver && (rf_valid || empty_beat);

  nd_link_slice #(.WIDTH(65)) rx_slice (
    .clk(clk), .rst(rst),
    .in_valid(deliver_valid), .in_ready(deliver_ready),
    .in_data({message_type, message_sub, message_tag, message_len, recv_left == 6'd1,
              empty_beat ? 32'd0 : rf_data[31:0]}),
    .out_valid(rx_valid), .out_ready(rx_ready),
    .out_data({rx_type, rx_sub, rx_tag, rx_len, rx_last, rx_data}));

  // ACKNOWLEDGE FROM THE PEER
  logic [7:0] ack_newly, ack_window, ack_sent_span;
  logic       ack_advance, ack_passes_send;
  logic [7:0] ack_applied;

  // Acknowledges and NAKs are taken one cycle after their header, to keep the sequence
  // arithmetic off the receive path. They only ever move forward, so the delay is harmless.
  // The window check and its use are a further cycle apart. Nothing moves acked_seq in
  // between, and send_seq and next_seq only move in ways the checked result still covers.
  logic [7:0] ack_value;
  logic       ack_pending, nak_pending;

  assign ack_newly     = ack_value - acked_seq;
  assign ack_window    = next_seq - acked_seq - 1'b1;
  assign ack_sent_span = send_seq - acked_seq - 1'b1;

  // PEER RESET, REPLAY AND NAK TRIGGERS
  logic apply_peer_reset;
  logic nak_received;
  logic replay_timer_expired;
  logic replay_now;
  logic nak_request;
  logic [REPLAY_TIMER_BITS-1:0] replay_timer;

  assign apply_peer_reset     = take_marker && marker_current && rf_data[0];
  assign nak_received         = nak_pending;
  assign replay_timer_expired = replay_timer == REPLAY_TIMER_BITS'(REPLAY_CYCLES);
  assign replay_now           = link_state == LINK_UP && (nak_received || replay_timer_expired);

  // PUSH STATE
  localparam logic [2:0] PUSH_IDLE  = 3'd0;
  localparam logic [2:0] PUSH_HEAD0 = 3'd1;
  localparam logic [2:0] PUSH_HEAD1 = 3'd2;
  localparam logic [2:0] PUSH_HEAD2 = 3'd3;
  localparam logic [2:0] PUSH_DATA  = 3'd4;

  logic [2:0]  push_state;
  logic        push_space, grant_space;

  assign push_space  = tf_free >= 7'(64 - PUSH_THRESHOLD);
  assign grant_space = tf_free >= 7'(64 - GRANT_THRESHOLD);

  // ACCEPTANCE INTO THE REPLAY BUFFER
  localparam logic [1:0] ACCEPT_IDLE = 2'd0;
  localparam logic [1:0] ACCEPT_RSP  = 2'd1;
  localparam logic [1:0] ACCEPT_BLK  = 2'd2;

  logic [1:0]  accept_state;
  logic [4:0]  accept_beat;
  logic        accept_open, grant_rsp, grant_blk;
  logic        rsp_offered, blk_offered;
  logic        stalled, stalled_before;
  logic [7:0]  outstanding;
  logic        beat_valid, beat_last;
  logic [31:0] beat_data;
  logic [31:0] beat_header;
  logic [2:0]  credit_return;

  assign outstanding = next_seq - acked_seq - 1'b1;
  assign accept_idle = accept_state == ACCEPT_IDLE;
  // No grant in the last up cycle, so the first word of every granted message is taken while
  // link_up is still high. A core that withdraws rsp_valid or blk_valid on link_up low would
  // otherwise leave acceptance waiting, and with it the training marker.
  // A message is granted only when the push is idle and the frame on the line is nearly out, so a bulk
  // frame never waits in the replay buffer while a reply is offered behind it. The 20 entries left at
  // the grant cover the bulk lead below, which keeps the line busy between bulk frames.
  assign accept_open = link_state == LINK_UP && !go_down && accept_idle && send_seq == next_seq &&
                       outstanding < 8'(REPLAY_SLOTS) && !replay_now && push_state == PUSH_IDLE && grant_space;
  assign grant_rsp   = accept_open && rsp_offered && credit_open(peer_limit_completion, sent_completion);
  assign grant_blk   = accept_open && !grant_rsp && blk_offered && credit_open(peer_limit_request, sent_request);
  assign stalled     = link_state == LINK_UP &&
                       ((rsp_offered && !credit_open(peer_limit_completion, sent_completion)) ||
                        (blk_offered && !credit_open(peer_limit_request, sent_request)));

  // PORT REGISTERS
  // The grant looks at the offer of the cycle before, and a taken word is written one cycle later from its
  // register. An offer is not counted again in the cycle after its last word was taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_offered     <= 1'b0;
      blk_offered     <= 1'b0;
      beat_valid      <= 1'b0;
      credit_return   <= '0;
      retrain_request <= 1'b0;
    end else begin
      rsp_offered     <= rsp_valid && !(rsp_ready && rsp_last);
      blk_offered     <= blk_valid && !(blk_ready && blk_last);
      beat_valid      <= (rsp_ready && rsp_valid) || (blk_ready && blk_valid);
      credit_return   <= rx_credit_return;
      retrain_request <= force_retrain;
    end
  end

  always_ff @(posedge clk) begin
    beat_last   <= rsp_ready ? rsp_last : blk_last;
    beat_data   <= rsp_ready ? rsp_data : blk_data;
    beat_header <= rsp_ready ? {rsp_type, rsp_sub, rsp_len, rsp_tag} : {blk_type, blk_sub, blk_len, blk_tag};
  end

  // The ready flops are cleared by the reset itself, so they are low from its first cycle.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rsp_ready <= 1'b0;
      blk_ready <= 1'b0;
    end else begin
      if (grant_rsp)                              rsp_ready <= 1'b1;
      else if (rsp_valid && rsp_ready && rsp_last) rsp_ready <= 1'b0;
      if (grant_blk)                              blk_ready <= 1'b1;
      else if (blk_valid && blk_ready && blk_last) blk_ready <= 1'b0;
    end
  end
  // verilator lint_on SYNCASYNCNET

`ifndef SYNTHESIS
  // PORT ASSERTIONS
  // Nothing is taken or shown at the core ports in a reset cycle, and a message starts only while link_up.
  logic rsp_in_message, blk_in_message;

  always @(posedge clk) begin
    if (rst === 1'b1 && (rsp_valid && rsp_ready || blk_valid && blk_ready || rx_valid) === 1'b1)
      $fatal(1, "%m: transfer at a core port during the core reset");
    if ((rsp_valid && rsp_ready && !rsp_in_message || blk_valid && blk_ready && !blk_in_message) === 1'b1 &&
        link_up !== 1'b1)
      $fatal(1, "%m: first word of a message taken while link_up is low");
    if (rsp_valid && rsp_ready) rsp_in_message <= !rsp_last;
    if (blk_valid && blk_ready) blk_in_message <= !blk_last;
    if (rst) begin
      rsp_in_message <= 1'b0;
      blk_in_message <= 1'b0;
    end
  end
`endif

  // REPLAY BUFFER
  logic [31:0] replay_words   [1024];
  (* ram_style = "block" *) logic [31:0] replay_headers [32];
  logic [31:0] replay_header;
  logic [9:0]  replay_read_address;
  logic        replay_read;
  logic [31:0] replay_word;

  always_ff @(posedge clk) begin
    if (beat_valid) replay_words[{next_seq[4:0], accept_beat}] <= beat_data;
    if (beat_valid && accept_beat == '0) replay_headers[next_seq[4:0]] <= beat_header;
  end

  always_ff @(posedge clk) begin
    if (replay_read) replay_word <= replay_words[replay_read_address];
  end

  // PUSH TO THE LINE
  logic        push_null;
  logic [7:0]  push_seq;
  logic [21:0] push_header;         // {len, tag}
  logic [31:0] null_header;
  logic [31:0] head_word;
  logic [5:0]  push_word;
  logic        chasing;             // the message being pushed is still being taken
  logic        word_ready;          // the word at push_word is in the replay buffer
  logic        word_read;           // replay_word holds the next payload word
  logic [7:0]  queued_messages;
  logic        message_waiting, chase_ready;
  logic        ack_due, credit_due, up_null;
  logic [SHORT_TIMER_BITS-1:0] ack_timer;
  logic [SHORT_TIMER_BITS-1:0] keepalive_timer;
  logic        null_needed, start_null, start_message;

  assign null_needed   = nak_request || up_null || keepalive_timer == SHORT_TIMER_BITS'(KEEPALIVE_CYCLES) ||
                         ((ack_due || credit_due) && ack_timer == SHORT_TIMER_BITS'(ACK_CYCLES));
  assign start_null    = push_state == PUSH_IDLE && link_state == LINK_UP && push_space && null_needed;
  assign start_message = push_state == PUSH_IDLE && link_state == LINK_UP && push_space && !null_needed &&
                         (message_waiting || chase_ready) && !replay_now;

  // CUT-THROUGH
  // A reply may be pushed once its header and first word are in the replay buffer, and the push then
  // waits for each word it reaches. send_seq runs one ahead of next_seq until the message is taken.
  // A bulk message waits for 12 of its words, because the hub's flush sender feeds both ports from one
  // buffer and then gives each a word every other cycle, slower than the line. With that lead the rest
  // still arrives ahead of the line.
  assign queued_messages = next_seq - send_seq;
  assign message_waiting = queued_messages != '0 && !queued_messages[7];
  assign chase_ready     = !accept_idle && send_seq == next_seq &&
                           (accept_state == ACCEPT_RSP ? accept_beat != '0 : accept_beat >= 5'(BULK_LEAD));
  assign chasing         = !accept_idle && !push_null && push_seq == next_seq;
  assign word_ready      = !chasing || push_word < {1'b0, accept_beat};

  assign replay_read         = start_message || push_state == PUSH_HEAD2 || push_state == PUSH_DATA;
  assign replay_read_address = start_message ? {send_seq[4:0], 5'd0} : {push_seq[4:0], push_word[4:0]};

  // A message header arrives from block RAM in the first push cycle and is kept from there.
  always_ff @(posedge clk) begin
    if (start_message) replay_header <= replay_headers[send_seq[4:0]];
  end

  assign head_word = push_null ? null_header : replay_header;

  always_ff @(posedge clk) begin
    tf_write <= 1'b0;
    case (push_state)
      PUSH_HEAD0: begin
        tf_write <= !rst;
        tf_data  <= {ENTRY_HEADER0, head_word[31:16], push_seq, expected_seq - 1'b1};
      end
      PUSH_HEAD1: begin
        tf_write <= !rst;
        tf_data  <= {ENTRY_HEADER1, push_header[15:0], advertised[0]};
      end
      PUSH_HEAD2: begin
        tf_write <= !rst;
        tf_data  <= {ENTRY_HEADER2, advertised[1], advertised[2]};
      end
      PUSH_DATA: begin
        tf_write <= !rst && word_read;
        tf_data  <= {ENTRY_DATA, replay_word};
      end
      default: ;
    endcase
  end

`ifndef SYNTHESIS
  // CUT-THROUGH ASSERTIONS
  // Each replay slot counts the words written since its message was granted, apart from the acceptance
  // counter, and no payload word is read for the line before it is there. Every frame in the transmit FIFO
  // carries exactly its payload length, so a push that waits for a word neither repeats nor drops one.
  logic [5:0] slot_words [32];
  logic [5:0] frame_left;

  always @(posedge clk) begin
    if (grant_rsp || grant_blk) slot_words[next_seq[4:0]] <= '0;
    else if (beat_valid)        slot_words[next_seq[4:0]] <= slot_words[next_seq[4:0]] + 1'b1;

    if (rst === 1'b0 && (push_state == PUSH_HEAD2 || push_state == PUSH_DATA) && !push_null && word_ready &&
        push_word < push_header[21:16] && (push_word >= slot_words[push_seq[4:0]]) === 1'b1)
      $fatal(1, "%m: word %0d of message %0d read for the line before it was taken", push_word, push_seq);

    if (rst === 1'b1) begin
      frame_left <= '0;
    end else if (tf_write === 1'b1 && tf_data[35:32] == ENTRY_HEADER0) begin
      if (frame_left != '0) $fatal(1, "%m: frame pushed with %0d words of the frame before missing", frame_left);
      frame_left <= tf_data[21:16];
    end else if (tf_write === 1'b1 && tf_data[35:32] == ENTRY_DATA) begin
      if (frame_left == '0) $fatal(1, "%m: word pushed beyond the length of its frame");
      frame_left <= frame_left - 1'b1;
    end
  end
`endif

  // MAIN STATE
  always_ff @(posedge clk) begin
    event_pulse <= '0;
    peer_reset  <= 1'b0;

    if (rst) begin
      link_state      <= LINK_DOWN;
      train_request   <= 1'b1;
      link_up         <= 1'b0;
      link_timer      <= '0;
      train_epoch     <= '0;
      reset_flag      <= 1'b1;
      marker_seen     <= 1'b0;
      heartbeat_seen  <= 1'b0;
      heartbeat_timer <= '0;
      clock_lost      <= 1'b0;
      recv_state      <= RECV_HEAD0;
      deliver         <= 1'b0;
      expected_seq    <= '0;
      next_seq        <= '0;
      send_seq        <= '0;
      acked_seq       <= 8'hFF;
      nak_sent        <= 1'b0;
      nak_request     <= 1'b0;
      replay_timer    <= '0;
      ack_pending     <= 1'b0;
      nak_pending     <= 1'b0;
      ack_value       <= '0;
      ack_advance     <= 1'b0;
      ack_passes_send <= 1'b0;
      ack_applied     <= '0;
      for (int p = 0; p < 3; p++) received[p] <= '0;
      advertised[0]   <= 16'(REQUEST_CREDITS);
      advertised[1]   <= 16'(DEREF_CREDITS);
      advertised[2]   <= 16'(COMPLETION_CREDITS);
      peer_limit_request    <= '0;
      peer_limit_completion <= '0;
      sent_request          <= '0;
      sent_completion       <= '0;
      accept_state    <= ACCEPT_IDLE;
      accept_beat     <= '0;
      stalled_before  <= 1'b0;
      push_state      <= PUSH_IDLE;
      ack_due         <= 1'b0;
      credit_due      <= 1'b0;
      up_null         <= 1'b0;
      ack_timer       <= '0;
      keepalive_timer <= '0;
    end else begin

      // RECEIVED CLOCK WATCH
      heartbeat_seen <= rx_heartbeat;
      if (heartbeat_seen != rx_heartbeat) begin
        heartbeat_timer <= '0;
        clock_lost      <= 1'b0;
      end else if (heartbeat_timer != SHORT_TIMER_BITS'(HEARTBEAT_CYCLES)) begin
        heartbeat_timer <= heartbeat_timer + 1'b1;
      end else if (!clock_lost) begin
        clock_lost <= 1'b1;
        event_pulse[EVENT_CLOCK_LOSS] <= 1'b1;
      end

      // LINK STATE
      // train_request is link_state == LINK_DOWN held in a flop of its own. It feeds synchronizers in the line
      // clocks, where a decode of both state bits could pulse while LINK_TRAIN turns into LINK_UP.
      link_timer <= link_timer + 1'b1;
      if (go_down) begin
        link_state    <= LINK_DOWN;
        train_request <= 1'b1;
        link_up       <= 1'b0;
        link_timer  <= '0;
        train_epoch <= gray2_next(train_epoch);
        marker_seen <= 1'b0;
        if (link_state == LINK_UP) event_pulse[EVENT_RETRAIN] <= 1'b1;
      end else if (link_state == LINK_DOWN && link_timer == LINK_TIMER_BITS'(DOWN_CYCLES)) begin
        link_state    <= LINK_TRAIN;
        train_request <= 1'b0;
        link_timer    <= '0;
      end else if (enter_up) begin
        link_state   <= LINK_UP;
        link_up      <= 1'b1;
        up_null      <= 1'b1;
        replay_timer <= '0;
        nak_request  <= 1'b0;
        nak_sent     <= 1'b0;
      end

      // PUSH
      if (link_state == LINK_UP) begin
        if (keepalive_timer != SHORT_TIMER_BITS'(KEEPALIVE_CYCLES)) keepalive_timer <= keepalive_timer + 1'b1;
        if ((ack_due || credit_due) && ack_timer != SHORT_TIMER_BITS'(ACK_CYCLES)) ack_timer <= ack_timer + 1'b1;
      end else begin
        keepalive_timer <= '0;
        ack_timer       <= '0;
      end

      case (push_state)
        PUSH_IDLE: begin
          push_word <= '0;
          if (start_null) begin
            push_state  <= PUSH_HEAD0;
            push_null   <= 1'b1;
            push_seq    <= next_seq;
            null_header <= {FRAME_NULL, nak_request ? 2'd1 : 2'd0, 6'd0, 16'd0};
            if (nak_request) event_pulse[EVENT_NAK_SENT] <= 1'b1;
            nak_request <= 1'b0;
            up_null     <= 1'b0;
          end else if (start_message) begin
            push_state  <= PUSH_HEAD0;
            push_null   <= 1'b0;
            push_seq    <= send_seq;
          end
        end
        PUSH_HEAD0: begin
          push_state      <= PUSH_HEAD1;
          push_header     <= head_word[21:0];
          ack_due         <= 1'b0;
          ack_timer       <= '0;
          keepalive_timer <= '0;
        end
        PUSH_HEAD1: begin
          push_state <= PUSH_HEAD2;
          credit_due <= 1'b0;
        end
        PUSH_HEAD2: begin
          push_state <= (push_null || push_header[21:16] == '0) ? PUSH_IDLE : PUSH_DATA;
          if (word_ready) push_word <= push_word + 1'b1;
          word_read  <= word_ready;
        end
        PUSH_DATA: begin
          if (push_word == push_header[21:16]) push_state <= PUSH_IDLE;
          else if (word_ready) push_word <= push_word + 1'b1;
          word_read <= word_ready;
        end
        default: push_state <= PUSH_IDLE;
      endcase

      // RECEIVE PROCESSING
      case (recv_state)
        RECV_HEAD0: begin
          if (take_marker) begin
            if (marker_current) marker_seen <= 1'b1;
          end else if (rf_valid) begin
            head0      <= rf_data[31:0];
            recv_state <= (rf_data[35:32] == ENTRY_HEADER0) ? RECV_HEAD1 : RECV_HEAD0;
          end
        end
        RECV_HEAD1: if (rf_valid) begin
          head1_limit <= rf_data[15:0];
          recv_state <= RECV_HEAD2;
        end
        RECV_HEAD2: if (rf_valid) begin
          peer_limit_request    <= head1_limit;
          peer_limit_completion <= rf_data[15:0];
          deliver    <= head_in_order;
          empty_beat <= head_len == '0;
          recv_left  <= (head_len == '0) ? 6'd1 : head_len;
          recv_state <= (head_len == '0 && !head_in_order) ? RECV_HEAD0 : RECV_DATA;
          if (link_state == LINK_UP) reset_flag <= 1'b0;
          if (head_in_order) begin
            expected_seq <= expected_seq + 1'b1;
            received[pool_of(head_type)] <= received[pool_of(head_type)] + 1'b1;
            nak_sent     <= 1'b0;
          end
          if (!head_null) ack_due <= 1'b1;
          if (head_behind) event_pulse[EVENT_DUPLICATE] <= 1'b1;
          if (!head_null && !head_in_order && !head_behind && !nak_sent) begin
            nak_request <= 1'b1;
            nak_sent    <= 1'b1;
          end
        end
        RECV_DATA: if ((rf_valid && rf_ready) || (empty_beat && deliver_ready)) begin
          recv_left <= recv_left - 1'b1;
          if (recv_left == 6'd1) recv_state <= RECV_HEAD0;
        end
        default: ;
      endcase

      if (recv_state == RECV_HEAD1 && rf_valid) begin
        message_type <= head_type;
        message_sub  <= head_sub;
        message_tag  <= rf_data[31:16];
        message_len  <= head_len;
      end

      // NAK FOR A BROKEN FRAME
      if ((rx_crc_error || rx_overflow) && !nak_sent) begin
        nak_request <= 1'b1;
        nak_sent    <= 1'b1;
      end
      if (rx_crc_error)    event_pulse[EVENT_CRC_ERROR] <= 1'b1;
      if (rx_header_error) event_pulse[EVENT_HEADER_ERROR] <= 1'b1;

      // CREDITS WE ADVERTISE
      for (int p = 0; p < 3; p++) begin
        if (credit_return[p]) advertised[p] <= advertised[p] + 1'b1;
      end

      // ACKNOWLEDGE AND REPLAY
      ack_pending     <= take_head2 && !apply_peer_reset;
      nak_pending     <= take_head2 && head_null && head_sub == 2'd1;
      if (take_head2) ack_value <= head_ack;
      ack_advance     <= ack_pending && ack_newly != '0 && ack_newly <= ack_window;
      ack_passes_send <= ack_newly > ack_sent_span;
      ack_applied     <= ack_value;
      if (ack_advance) acked_seq <= ack_applied;
      if (ack_advance || ack_sent_span == '0 || link_state != LINK_UP) replay_timer <= '0;
      else if (!replay_timer_expired) replay_timer <= replay_timer + 1'b1;

      if (replay_now || enter_up) begin
        send_seq <= (ack_advance ? ack_applied : acked_seq) + 1'b1;
        event_pulse[EVENT_REPLAY] <= 1'b1;
        replay_timer <= '0;
      end else if (ack_advance && ack_passes_send) begin
        send_seq <= ack_applied + 1'b1;
      end else if (start_message) begin
        send_seq <= send_seq + 1'b1;
      end

      // ACCEPTANCE
      stalled_before <= stalled;
      if (stalled && !stalled_before) event_pulse[EVENT_CREDIT_STALL] <= 1'b1;
      case (accept_state)
        ACCEPT_IDLE: begin
          accept_beat <= '0;
          if (grant_rsp) begin
            accept_state    <= ACCEPT_RSP;
            sent_completion <= sent_completion + 1'b1;
          end else if (grant_blk) begin
            accept_state <= ACCEPT_BLK;
            sent_request <= sent_request + 1'b1;
          end
        end
        default: begin
          if (beat_valid) begin
            accept_beat <= accept_beat + 1'b1;
            if (beat_last) begin
              accept_state <= ACCEPT_IDLE;
              next_seq     <= next_seq + 1'b1;
            end
          end
        end
      endcase

      if (credit_return != '0) credit_due <= 1'b1;

      // PEER RESET
      if (apply_peer_reset) begin
        peer_reset   <= 1'b1;
        expected_seq <= '0;
        next_seq     <= '0;
        send_seq     <= '0;
        acked_seq    <= 8'hFF;
        nak_sent     <= 1'b0;
        nak_request  <= 1'b0;
        ack_pending  <= 1'b0;
        nak_pending  <= 1'b0;
        ack_advance  <= 1'b0;
        for (int p = 0; p < 3; p++) begin
          received[p]   <= '0;
          advertised[p] <= advertised[p] - received[p] + (credit_return[p] ? 16'd1 : 16'd0);
        end
        peer_limit_request    <= '0;
        peer_limit_completion <= '0;
        sent_request          <= '0;
        sent_completion       <= '0;
      end
    end
  end

endmodule

`timescale 1ns / 1ps
// Behavioural SoC end of a host link for testbenches.
module nd_link_peer #(
  parameter real BIT_NS          = 1.0 / 0.6,   // nominal bit time, 600 Mb/s
  parameter real START_PPM       = 0.0,
  parameter int  POOL_REQUEST    = 32,          // our receive pools
  parameter int  POOL_DEREF      = 32,
  parameter int  POOL_COMPLETION = 64,
  parameter int  REPLAY_SLOTS    = 32,          // unacknowledged messages at most, changed by replay_window
  parameter int  VERBOSE         = 0
) (
  output logic [3:0] line_out,     // to the FPGA receive lanes
  output logic       clock_out,    // forwarded clock, centre-aligned
  input  logic [3:0] line_in,      // from the FPGA transmit lanes
  input  logic       clock_in      // forwarded clock from the FPGA
);

  // LINE WORDS AND TIMES
  localparam logic [15:0] IDLE    = 16'h0000;
  localparam logic [15:0] TRAIN1  = 16'h8888;
  localparam logic [15:0] TRAIN2  = 16'hCCCC;
  localparam logic [15:0] TRAIN2R = 16'hEEEE;
  localparam logic [15:0] SOF     = 16'hA55A;

  localparam real ACK_NS       = 1000.0;
  localparam real KEEPALIVE_NS = 4000.0;
  localparam real REPLAY_NS    = 16000.0;
  localparam real CLOCK_NS     = 1000.0;
  localparam real TRAIN_NS     = 40000.0;

  // A message is {type[7:0], sub[1:0], tag[15:0], len[5:0], payload[1023:0]}, payload word i
  // in bits 32i+31:32i.
  localparam int MSG_BITS = 1056;

  function automatic logic [MSG_BITS-1:0] pack(input logic [7:0] mtype, input logic [1:0] sub,
                                              input logic [15:0] tag, input logic [5:0] len,
                                              input logic [1023:0] payload);
    return {mtype, sub, tag, len, payload};
  endfunction

  // Receive pool at the FPGA for our messages, and ours for the FPGA's messages.
  function automatic int fpga_pool(input logic [7:0] mtype);
    if (mtype == 8'h01 || mtype == 8'h02) return 0;
    if (mtype == 8'h03) return 1;
    return 2;
  endfunction

  function automatic int host_pool(input logic [7:0] mtype);
    return (mtype == 8'h51 || mtype == 8'h52) ? 0 : 2;
  endfunction

  // CHECK CODES
  // Written bit-serially over the whole frame so they share nothing with the RTL functions.
  logic [15:0] frame_scratch [0:79];

  function automatic logic [15:0] crc16_over_scratch(input int count);
    logic [16:0] register;
    register = 17'h0FFFF;
    for (int i = 0; i < count; i++)
      for (int b = 15; b >= 0; b--) begin
        register = {register[15:0], 1'b0} ^ ((register[15] ^ frame_scratch[i][b]) ? 17'h11021 : 17'h0);
        register[16] = 1'b0;
      end
    return register[15:0];
  endfunction

  function automatic logic [31:0] crc32_over_scratch(input int first, input int count);
    logic [32:0] register;
    register = 33'h0FFFFFFFF;
    for (int i = first; i < first + count; i++)
      for (int b = 15; b >= 0; b--) begin
        register = {register[31:0], 1'b0} ^ ((register[31] ^ frame_scratch[i][b]) ? 33'h104C11DB7 : 33'h0);
      end
    return ~register[31:0];
  endfunction

  // RUN-TIME CONTROLS AND COUNTERS
  real ppm = START_PPM;
  bit  clock_stopped;
  bit  credits_held;
  bit  reply_credits_held;            // our pool 2 only
  bit  corrupt_crc_pending;
  bit  corrupt_header_pending;
  int  corrupt_header_burst;          // frames of any kind still to send with a bad header

  int  stat_crc_errors, stat_header_errors, stat_naks_sent, stat_naks_received, stat_replays;
  int  stat_retrains, stat_duplicates, stat_fpga_resets, stat_clock_losses, stat_frames;
  int  stat_lost;                     // messages dropped from the replay buffer by a link reset
  int  stat_ups;
  int  stat_credit_waits [3];         // a queued message found its FPGA pool without credit
  bit  credit_waiting [3];

  // SEND QUEUES, ONE PER FPGA POOL
  logic [MSG_BITS-1:0] send_queue0 [$], send_queue1 [$], send_queue2 [$];
  int                  send_order0 [$], send_order1 [$], send_order2 [$];
  logic [MSG_BITS-1:0] send_queue_uncredited [$];   // a host that overruns the FPGA's credits
  int                  submitted;

  // RECEIVED MESSAGES
  logic [MSG_BITS-1:0] received_queue [$];
  longint              received_time [$];      // first bit of the frame at the pins, ps
  int                  received_available;

  // SENT LOG: last bit of the first transmission of each message, ps, and the same for every replay.
  // ACKED LOG: each message once the FPGA has acknowledged it, with the time of its first transmission. A message
  // dropped by a link layer reset of either side never gets there.
  logic [MSG_BITS-1:0] sent_log [$];
  longint              sent_log_time [$];
  logic [MSG_BITS-1:0] replay_log [$];
  longint              replay_log_time [$];
  logic [MSG_BITS-1:0] acked_log [$];
  longint              acked_log_time [$];

  // LINK LAYER STATE
  logic [7:0]  expected_seq, next_seq, send_seq, acked_seq;
  bit          nak_sent, nak_request, ack_due, credit_due, up_null;
  real         due_since, last_frame_time, last_ack_progress, train_start, last_clock_in;
  logic [15:0] fpga_limit [3];
  logic [15:0] sent_count [3];
  logic [15:0] host_received [3];
  logic [15:0] host_freed [3];
  bit          reset_flag;                 // our TRAIN2R

  // The buffer holds every sequence number that 8 bits can leave outstanding, so the window can grow at run time.
  localparam int REPLAY_STORE = 128;
  int                  replay_window = REPLAY_SLOTS;
  logic [MSG_BITS-1:0] replay_message [REPLAY_STORE];
  bit                  replay_logged [REPLAY_STORE];
  longint              replay_first_time [REPLAY_STORE];

  // TRANSMIT TRAINING STATE
  localparam int TX_TRAIN1 = 0, TX_TRAIN2 = 1, TX_TAIL = 2, TX_UP = 3;
  int  tx_phase;
  int  tx_count;
  bit  link_up;
  bit  clock_loss_seen;

  // CURRENT FRAME BEING SENT
  logic [15:0] frame_words [0:79];
  int          frame_length, frame_position;
  int          frame_slot;                  // replay slot of a message frame, -1 for NULL

  // RECEIVE STATE
  bit          lane_locked [4];
  int          lane_offset [4], lane_good [4], lane_settle [4];
  int          train_run, train1_run, header_errors;
  int          skip_words;             // rest of a frame whose header failed
  bit          saw_train2r, rx_up;
  localparam int RX_HUNT = 0, RX_HEADER = 1, RX_PAYLOAD = 2, RX_CRC = 3;
  int          rx_state, rx_index, rx_payload_words;
  logic [15:0] rx_frame [0:79];
  longint      rx_sof_time;

  task automatic note(input string text);
    if (VERBOSE != 0) $display("%0t peer: %s", $time, text);
  endtask

  function automatic logic [15:0] advertised(input int pool);
    int size;
    size = (pool == 0) ? POOL_REQUEST : (pool == 1) ? POOL_DEREF : POOL_COMPLETION;
    return host_freed[pool] + 16'(size);
  endfunction

  function automatic bit credit_open(input int pool);
    logic [15:0] margin;
    margin = fpga_limit[pool] - sent_count[pool];
    return margin != 0 && !margin[15];
  endfunction

  // LINK LAYER RESET (ours or the FPGA's)
  task automatic reset_link_state();
    for (int i = 0; i < REPLAY_STORE; i++) replay_logged[i] = 1'b0;
    stat_lost = stat_lost + 32'(8'(next_seq - acked_seq - 8'd1));
    expected_seq = 0;
    next_seq     = 0;
    send_seq     = 0;
    acked_seq    = 8'hFF;
    nak_sent     = 0;
    nak_request  = 0;
    for (int p = 0; p < 3; p++) begin
      fpga_limit[p]    = 0;
      sent_count[p]    = 0;
      host_freed[p]    = host_freed[p] - host_received[p];
      host_received[p] = 0;
    end
  endtask

  task automatic go_down(input string why);
    note({"down: ", why});
    if (link_up) stat_retrains++;
    link_up        = 0;
    tx_phase       = TX_TRAIN1;
    tx_count       = 0;
    rx_up          = 0;
    train_run      = 0;
    saw_train2r    = 0;
    frame_position = frame_length;
    train_start    = $realtime;
    for (int l = 0; l < 4; l++) begin
      lane_locked[l] = 0;
      lane_good[l]   = 0;
      lane_settle[l] = 2;
    end
  endtask

  // RECEIVED FRAME
  task automatic take_frame();
    logic [7:0]  mtype, seq, ack, newly, window, sent_span, delta;
    logic [1:0]  sub;
    logic [5:0]  len;
    logic [1023:0] payload;
    mtype = rx_frame[0][15:8];
    sub   = rx_frame[0][7:6];
    len   = rx_frame[0][5:0];
    seq   = rx_frame[1][15:8];
    ack   = rx_frame[1][7:0];
    payload = '0;
    for (int i = 0; i < len; i++) payload[32*i +: 32] = {rx_frame[7 + 2*i], rx_frame[8 + 2*i]};
    stat_frames++;
    if (link_up) reset_flag = 0;

    newly     = ack - acked_seq;
    window    = next_seq - acked_seq - 8'd1;
    sent_span = send_seq - acked_seq - 8'd1;
    if (newly != 0 && newly <= window) begin
      for (logic [7:0] seq_acked = acked_seq + 8'd1; seq_acked != ack + 8'd1; seq_acked++) begin
        acked_log.push_back(replay_message[seq_acked % REPLAY_STORE]);
        acked_log_time.push_back(replay_first_time[seq_acked % REPLAY_STORE]);
      end
      if (sent_span < newly) send_seq = ack + 8'd1;
      acked_seq = ack;
      last_ack_progress = $realtime;
    end
    fpga_limit[0] = rx_frame[3];
    fpga_limit[1] = rx_frame[4];
    fpga_limit[2] = rx_frame[5];

    if (mtype == 8'h00) begin
      if (sub == 2'd1) begin
        stat_naks_received++;
        if (link_up) begin
          send_seq = acked_seq + 8'd1;
          last_ack_progress = $realtime;
          stat_replays++;
        end
      end
    end else begin
      delta = seq - expected_seq;
      if (!ack_due) due_since = $realtime;
      ack_due = 1;
      if (delta == 0) begin
        expected_seq = expected_seq + 8'd1;
        nak_sent = 0;
        received_queue.push_back(pack(mtype, sub, rx_frame[2], len, payload));
        received_time.push_back(rx_sof_time);
        received_available++;
        host_received[host_pool(mtype)] = host_received[host_pool(mtype)] + 16'd1;
        if (!credits_held && !(reply_credits_held && host_pool(mtype) == 2))
          host_freed[host_pool(mtype)] = host_received[host_pool(mtype)];
      end else if (delta[7]) begin
        stat_duplicates++;
      end else if (!nak_sent) begin
        nak_request = 1;
        nak_sent = 1;
      end
    end
  endtask

  task automatic header_error();
    stat_header_errors++;
    header_errors++;
    if (header_errors >= 4) go_down("framing lost");
  endtask

  // RECEIVED WORD
  function automatic bit training_nibble(input logic [3:0] nibble);
    return nibble == 4'b1000 || nibble == 4'b1100 || nibble == 4'b1110;
  endfunction

  task automatic receive_word(input logic [15:0] word, input longint first_bit);
    bit all_locked;
    bit skipping;
    all_locked = 1;
    for (int l = 0; l < 4; l++) begin
      if (!lane_locked[l]) begin
        all_locked = 0;
        if (lane_settle[l] > 0) begin
          lane_settle[l]--;
        end else if (training_nibble(word[4*l +: 4])) begin
          lane_good[l]++;
          if (lane_good[l] == 8) lane_locked[l] = 1;
        end else begin
          lane_good[l]   = 0;
          lane_offset[l] = (lane_offset[l] + 1) % 4;
          lane_settle[l] = 2;
        end
      end
    end
    if (!all_locked) return;

    if (!rx_up) begin
      if (word == TRAIN2 || word == TRAIN2R) begin
        train_run++;
        if (word == TRAIN2R) saw_train2r = 1;
        if (train_run == 64) begin
          rx_up         = 1;
          rx_state      = RX_HUNT;
          header_errors = 0;
          skip_words    = 0;
          train1_run    = 0;
          if (saw_train2r) begin
            note("FPGA link layer reset seen");
            stat_fpga_resets++;
            reset_link_state();
          end
        end
      end else begin
        train_run = 0;
      end
      return;
    end

    // The rest of a frame whose header failed is not junk of its own.
    skipping = skip_words > 0;
    if (skipping) skip_words--;

    case (rx_state)
      RX_HUNT: begin
        train1_run = (word == TRAIN1) ? train1_run + 1 : 0;
        if (word == SOF) begin
          rx_state    = RX_HEADER;
          rx_index    = 0;
          rx_sof_time = first_bit;
        end else if (word == TRAIN1) begin
          if (train1_run >= 4) go_down("TRAIN1 from the FPGA");
        end else if (word != IDLE && word != TRAIN2 && word != TRAIN2R && !skipping) begin
          header_error();
        end
      end
      RX_HEADER: begin
        rx_frame[rx_index] = word;
        rx_index++;
        if (rx_index == 7) begin
          for (int i = 0; i < 6; i++) frame_scratch[i] = rx_frame[i];
          if (crc16_over_scratch(6) == word && rx_frame[0][5:0] <= 6'd32) begin
            header_errors    = 0;
            skip_words       = 0;
            rx_payload_words = 2 * rx_frame[0][5:0];
            rx_state         = RX_CRC;
            if (rx_payload_words != 0) rx_state = RX_PAYLOAD;
          end else begin
            header_error();
            skip_words = 66;
            rx_state = RX_HUNT;
          end
        end
      end
      RX_PAYLOAD: begin
        rx_frame[rx_index] = word;
        rx_index++;
        if (rx_index == 7 + rx_payload_words) rx_state = RX_CRC;
      end
      default: begin
        rx_frame[rx_index] = word;
        rx_index++;
        if (rx_index == 9 + rx_payload_words) begin
          rx_state = RX_HUNT;
          for (int i = 0; i < rx_index; i++) frame_scratch[i] = rx_frame[i];
          if (crc32_over_scratch(0, 7 + rx_payload_words) == {rx_frame[7 + rx_payload_words], rx_frame[8 + rx_payload_words]}) begin
            take_frame();
          end else begin
            stat_crc_errors++;
            if (!nak_sent) begin
              nak_request = 1;
              nak_sent    = 1;
            end
          end
        end
      end
    endcase
  endtask

  // FRAME BUILDING
  task automatic build_frame(input logic [MSG_BITS-1:0] message, input logic [7:0] seq, input int slot);
    logic [7:0]  mtype;
    logic [5:0]  len;
    logic [15:0] header [0:6];
    logic [31:0] check;
    int          n;
    mtype = message[1055:1048];
    len   = message[1029:1024];
    header[0] = {mtype, message[1047:1046], len};
    header[1] = {seq, expected_seq - 8'd1};
    header[2] = message[1045:1030];
    header[3] = advertised(0);
    header[4] = advertised(1);
    header[5] = advertised(2);
    for (int i = 0; i < 6; i++) frame_scratch[i] = header[i];
    header[6] = crc16_over_scratch(6);
    frame_words[0] = SOF;
    for (int i = 0; i < 7; i++) frame_words[1 + i] = header[i];
    n = 8;
    for (int i = 0; i < len; i++) begin
      frame_words[n]     = message[32*i + 16 +: 16];
      frame_words[n + 1] = message[32*i +: 16];
      n = n + 2;
    end
    for (int i = 1; i < n; i++) frame_scratch[i - 1] = frame_words[i];
    check = crc32_over_scratch(0, n - 1);
    frame_words[n]     = check[31:16];
    frame_words[n + 1] = check[15:0];
    frame_length   = n + 2;
    frame_position = 0;
    frame_slot     = slot;
    if (corrupt_header_burst > 0) begin
      frame_words[7] = frame_words[7] ^ 16'h0001;
      corrupt_header_burst--;
    end else if (slot >= 0 && corrupt_header_pending) begin
      frame_words[7] = frame_words[7] ^ 16'h0001;
      corrupt_header_pending = 0;
    end else if (slot >= 0 && corrupt_crc_pending) begin
      frame_words[n + 1] = ~frame_words[n + 1];
      corrupt_crc_pending = 0;
    end
    ack_due         = 0;
    credit_due      = 0;
    last_frame_time = $realtime;
  endtask

  function automatic void note_credit_wait(input int pool, input int waiting);
    if (waiting != 0 && !credit_open(pool)) begin
      if (!credit_waiting[pool]) stat_credit_waits[pool]++;
      credit_waiting[pool] = 1;
    end else begin
      credit_waiting[pool] = 0;
    end
  endfunction

  // REFERENCE and LANDED are changes to an entry, and they must cross the link in the order of their tokens, which
  // is the order they were queued. A change therefore never overtakes an older change held in a pool without
  // credit. Any other message passes a held change in its own pool, since fill data and acknowledgements behind
  // a LANDED may be what frees the request credit that the LANDED waits for.
  function automatic bit is_change(input logic [MSG_BITS-1:0] message);
    return message[1055:1048] == 8'h02 || message[1055:1048] == 8'h04;
  endfunction

  function automatic bit older_change_queued(input int order);
    foreach (send_queue0[i]) begin
      if (send_order0[i] >= order) break;
      if (is_change(send_queue0[i])) return 1;
    end
    foreach (send_queue1[i]) begin
      if (send_order1[i] >= order) break;
      if (is_change(send_queue1[i])) return 1;
    end
    foreach (send_queue2[i]) begin
      if (send_order2[i] >= order) break;
      if (is_change(send_queue2[i])) return 1;
    end
    return 0;
  endfunction

  // Oldest queued message whose FPGA pool has credit, in queue position per pool.
  task automatic pick_message(output bit found, output logic [MSG_BITS-1:0] message);
    int best_pool, best_order, best_index;
    int index [3];
    found      = 0;
    best_pool  = -1;
    best_order = 0;
    best_index = 0;
    note_credit_wait(0, send_queue0.size());
    note_credit_wait(1, send_queue1.size());
    note_credit_wait(2, send_queue2.size());
    if (send_queue_uncredited.size() != 0) begin
      message = send_queue_uncredited.pop_front();
      found   = 1;
      return;
    end

    index = '{-1, -1, -1};
    if (credit_open(0))
      foreach (send_queue0[i])
        if (!(is_change(send_queue0[i]) && older_change_queued(send_order0[i]))) begin index[0] = i; break; end
    if (credit_open(1))
      foreach (send_queue1[i])
        if (!(is_change(send_queue1[i]) && older_change_queued(send_order1[i]))) begin index[1] = i; break; end
    if (credit_open(2))
      foreach (send_queue2[i])
        if (!(is_change(send_queue2[i]) && older_change_queued(send_order2[i]))) begin index[2] = i; break; end

    if (index[0] >= 0) begin
      best_pool = 0; best_order = send_order0[index[0]]; best_index = index[0];
    end
    if (index[1] >= 0 && (best_pool < 0 || send_order1[index[1]] < best_order)) begin
      best_pool = 1; best_order = send_order1[index[1]]; best_index = index[1];
    end
    if (index[2] >= 0 && (best_pool < 0 || send_order2[index[2]] < best_order)) begin
      best_pool = 2; best_order = send_order2[index[2]]; best_index = index[2];
    end

    message = '0;
    case (best_pool)
      0: begin message = send_queue0[best_index]; send_queue0.delete(best_index); send_order0.delete(best_index); end
      1: begin message = send_queue1[best_index]; send_queue1.delete(best_index); send_order1.delete(best_index); end
      2: begin message = send_queue2[best_index]; send_queue2.delete(best_index); send_order2.delete(best_index); end
      default: ;
    endcase
    found = best_pool >= 0;
  endtask

  task automatic start_next_frame(output bit started);
    bit                  found;
    logic [MSG_BITS-1:0] message;
    logic [7:0]          outstanding;
    started = 1;
    outstanding = next_seq - acked_seq - 8'd1;
    if (nak_request || up_null || ($realtime - last_frame_time >= KEEPALIVE_NS) ||
        ((ack_due || credit_due) && $realtime - due_since >= ACK_NS)) begin
      if (nak_request) stat_naks_sent++;
      build_frame(pack(8'h00, nak_request ? 2'd1 : 2'd0, 16'd0, 6'd0, '0), next_seq, -1);
      nak_request = 0;
      up_null     = 0;
    end else if (send_seq != next_seq) begin
      build_frame(replay_message[send_seq % REPLAY_STORE], send_seq, send_seq % REPLAY_STORE);
      send_seq = send_seq + 8'd1;
    end else begin
      found = 0;
      if (int'(outstanding) < replay_window) pick_message(found, message);
      if (found) begin
        replay_message[next_seq % REPLAY_STORE] = message;
        replay_logged[next_seq % REPLAY_STORE]  = 0;
        sent_count[fpga_pool(message[1055:1048])] = sent_count[fpga_pool(message[1055:1048])] + 16'd1;
        build_frame(message, next_seq, next_seq % REPLAY_STORE);
        next_seq = next_seq + 8'd1;
        send_seq = next_seq;
      end else begin
        started = 0;
      end
    end
  endtask

  // NEXT LINE WORD
  bit word_ends_message, word_ends_replay;
  int word_slot;

  task automatic next_word(output logic [15:0] word);
    bit started;
    word_ends_message = 0;
    word_ends_replay  = 0;

    if ($realtime - last_clock_in > CLOCK_NS) begin
      if (!clock_loss_seen) begin
        clock_loss_seen = 1;
        stat_clock_losses++;
        go_down("clock lost");
      end
    end else begin
      clock_loss_seen = 0;
    end
    if (tx_phase != TX_UP && $realtime - train_start > TRAIN_NS) go_down("training timed out");

    if (link_up && send_seq != acked_seq + 8'd1) begin
      if ($realtime - last_ack_progress >= REPLAY_NS) begin
        send_seq = acked_seq + 8'd1;
        last_ack_progress = $realtime;
        stat_replays++;
      end
    end else begin
      last_ack_progress = $realtime;
    end

    case (tx_phase)
      TX_TRAIN1: begin
        word = TRAIN1;
        tx_count++;
        if (tx_count >= 256 && lane_locked[0] && lane_locked[1] && lane_locked[2] && lane_locked[3])
          tx_phase = TX_TRAIN2;
      end
      TX_TRAIN2: begin
        word = reset_flag ? TRAIN2R : TRAIN2;
        if (rx_up) begin
          tx_phase = TX_TAIL;
          tx_count = 0;
        end
      end
      TX_TAIL: begin
        word = reset_flag ? TRAIN2R : TRAIN2;
        tx_count++;
        if (tx_count == 128) begin
          tx_phase = TX_UP;
          link_up  = 1;
          up_null  = 1;
          stat_ups++;
          send_seq = acked_seq + 8'd1;
          if (next_seq != send_seq) stat_replays++;
          nak_request = 0;
          nak_sent    = 0;
          last_ack_progress = $realtime;
          note("up");
        end
      end
      default: begin
        if (frame_position >= frame_length) begin
          start_next_frame(started);
          if (!started) frame_position = frame_length;
        end
        if (frame_position < frame_length) begin
          word = frame_words[frame_position];
          frame_position++;
          if (frame_position == frame_length && frame_slot >= 0 && !replay_logged[frame_slot]) begin
            replay_logged[frame_slot] = 1;
            word_ends_message = 1;
            word_slot = frame_slot;
          end else if (frame_position == frame_length && frame_slot >= 0) begin
            word_ends_replay = 1;
            word_slot = frame_slot;
          end
        end else begin
          word = IDLE;
        end
      end
    endcase
  endtask

  // TRANSMIT BITS
  initial begin
    logic [15:0] word;
    logic [3:0]  lanes;
    real         edge_time, bit_ns, now_ns;
    longint      now_ps, data_ps, clock_ps;
    line_out       = 4'd0;
    clock_out      = 1'b0;
    expected_seq   = 0;
    next_seq       = 0;
    send_seq       = 0;
    acked_seq      = 8'hFF;
    for (int p = 0; p < 3; p++) begin
      fpga_limit[p] = 0; sent_count[p] = 0; host_received[p] = 0; host_freed[p] = 0;
    end
    reset_flag     = 1;
    frame_length   = 0;
    frame_position = 0;
    last_clock_in  = 0.0;
    for (int l = 0; l < 4; l++) lane_offset[l] = 0;
    go_down("start");
    edge_time = 5.0;
    forever begin
      next_word(word);
      for (int b = 0; b < 4; b++) begin
        bit_ns = BIT_NS * (1.0 + ppm * 1.0e-6);
        for (int l = 0; l < 4; l++) lanes[l] = word[4*l + 3 - b];

        // A bit that changes no lane and ends no message gets no time step of its own, because the simulator's
        // work per time step costs more than the model. Its clock edge is timed from the picosecond that the
        // data edge would have fallen on, with the rounding of a delay control, so every edge keeps its time.
        if (lanes == line_out && !(b == 3 && (word_ends_message || word_ends_replay))) begin
          now_ns   = $realtime;
          now_ps   = longint'(now_ns * 1000.0);
          data_ps  = (edge_time > now_ns) ? now_ps + longint'(1000.0 * (edge_time - now_ns)) : now_ps;
          clock_ps = data_ps + longint'(1000.0 * (edge_time + bit_ns / 2.0 - real'(data_ps) / 1000.0));
          #(real'(clock_ps - now_ps) / 1000.0);
          clock_out = clock_stopped ? 1'b0 : ~clock_out;
          edge_time = edge_time + bit_ns;
          continue;
        end

        if (edge_time > $realtime) #(edge_time - $realtime);
        line_out = lanes;
        if (b == 3 && word_ends_message) begin
          sent_log.push_back(replay_message[word_slot]);
          sent_log_time.push_back(longint'($realtime * 1000.0));
          replay_first_time[word_slot] = longint'($realtime * 1000.0);
        end
        if (b == 3 && word_ends_replay) begin
          replay_log.push_back(replay_message[word_slot]);
          replay_log_time.push_back(longint'($realtime * 1000.0));
        end
        #(edge_time + bit_ns / 2.0 - $realtime);
        clock_out = clock_stopped ? 1'b0 : ~clock_out;
        edge_time = edge_time + bit_ns;
      end
    end
  end

  // RECEIVE BITS
  logic [7:0] lane_history [4];
  longint     bit_time [0:7];
  int         bit_count;

  always @(posedge clock_in or negedge clock_in) begin
    logic [15:0] word;
    last_clock_in = $realtime;
    for (int l = 0; l < 4; l++) lane_history[l] = {lane_history[l][6:0], line_in[l]};
    for (int i = 7; i > 0; i--) bit_time[i] = bit_time[i - 1];
    bit_time[0] = longint'($realtime * 1000.0);
    bit_count++;
    if (bit_count % 4 == 0) begin
      for (int l = 0; l < 4; l++) word[4*l +: 4] = lane_history[l][lane_offset[l] +: 4];
      receive_word(word, bit_time[lane_offset[0] + 3]);
    end
  end

  // TESTBENCH INTERFACE
  task automatic send(input logic [7:0] mtype, input logic [1:0] sub, input logic [15:0] tag,
                      input logic [5:0] len, input logic [1023:0] payload);
    logic [MSG_BITS-1:0] message;
    message = pack(mtype, sub, tag, len, payload);
    case (fpga_pool(mtype))
      0: begin send_queue0.push_back(message); send_order0.push_back(submitted); end
      1: begin send_queue1.push_back(message); send_order1.push_back(submitted); end
      default: begin send_queue2.push_back(message); send_order2.push_back(submitted); end
    endcase
    submitted++;
  endtask

  // Sent at the next frame whatever the FPGA's credit, and counted against the pool as usual.
  task automatic send_uncredited(input logic [7:0] mtype, input logic [1:0] sub, input logic [15:0] tag,
                                 input logic [5:0] len, input logic [1023:0] payload);
    send_queue_uncredited.push_back(pack(mtype, sub, tag, len, payload));
  endtask

  function automatic int queued();
    return send_queue0.size() + send_queue1.size() + send_queue2.size();
  endfunction

  function automatic int unacknowledged();
    return 32'(8'(next_seq - acked_seq - 8'd1));
  endfunction

  task automatic receive(output logic [7:0] mtype, output logic [1:0] sub, output logic [15:0] tag,
                         output logic [5:0] len, output logic [1023:0] payload, output longint arrival);
    logic [MSG_BITS-1:0] message;
    // An event control, not wait(), so Verilator leaves the caller asleep until a message arrives
    while (received_available <= 0) @(received_available);
    received_available--;
    message = received_queue.pop_front();
    arrival = received_time.pop_front();
    {mtype, sub, tag, len, payload} = message;
  endtask

  task automatic corrupt_next_crc();
    corrupt_crc_pending = 1;
  endtask

  task automatic corrupt_next_header();
    corrupt_header_pending = 1;
  endtask

  task automatic corrupt_headers(input int count);
    corrupt_header_burst = count;
  endtask

  task automatic stop_clock(input real duration_ns);
    clock_stopped = 1;
    #(duration_ns);
    clock_stopped = 0;
  endtask

  task automatic hold_credits(input bit hold);
    credits_held = hold;
    if (!hold) begin
      for (int p = 0; p < 3; p++) host_freed[p] = host_received[p];
      if (!credit_due) due_since = $realtime;
      credit_due = 1;
    end
  endtask

  task automatic hold_reply_credits(input bit hold);
    reply_credits_held = hold;
    if (!hold) begin
      host_freed[2] = host_received[2];
      if (!credit_due) due_since = $realtime;
      credit_due = 1;
    end
  endtask

  task automatic restart();
    note("link layer restart");
    reset_link_state();
    reset_flag = 1;
    go_down("restart");
  endtask

  task automatic set_ppm(input real value);
    ppm = value;
  endtask

endmodule

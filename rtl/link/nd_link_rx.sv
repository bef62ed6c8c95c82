// Receive side of a host link: lane alignment, training and frame checks on the received clock.
module nd_link_rx
  import nd_link_pkg::WORD_IDLE, nd_link_pkg::WORD_SOF, nd_link_pkg::WORD_TRAIN1, nd_link_pkg::WORD_TRAIN2,
         nd_link_pkg::WORD_TRAIN2R, nd_link_pkg::MAX_LEN, nd_link_pkg::ENTRY_HEADER0,
         nd_link_pkg::ENTRY_DATA, nd_link_pkg::ENTRY_MARKER, nd_link_pkg::TRAIN_COUNT,
         nd_link_pkg::HEADER_ERRORS, nd_link_pkg::crc16_step, nd_link_pkg::crc32_step;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] line_word,        // from the input gearboxes, lane l in bits 4l+3:4l
  output logic [3:0]  align_slip,       // one-cycle bit slip request per lane

  input  logic        train_request,    // synchronized, hold alignment and training in reset
  input  logic [1:0]  train_epoch,      // synchronized, stable while training

  output logic        fifo_write,
  output logic [35:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_rewind,
  input  logic [9:0]  fifo_free,

  output logic        aligned,
  output logic        up,
  output logic        fault,            // framing lost or TRAIN1 from the peer while up
  output logic        crc_error,
  output logic        header_error,
  output logic        overflow          // good frame dropped for want of buffer space
);

  // Reset and training requests meet in one register to keep them off the logic paths.
  logic hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hold <= 1'b1;
    else     hold <= train_request;
  end

  // INPUT REGISTER AND WORD CLASSES
  logic [15:0] word;
  logic        is_idle, is_sof, is_train1, is_train2, is_train2r;

  always_ff @(posedge clk) begin
    word       <= line_word;
    is_idle    <= line_word == WORD_IDLE;
    is_sof     <= line_word == WORD_SOF;
    is_train1  <= line_word == WORD_TRAIN1;
    is_train2  <= line_word == WORD_TRAIN2 || line_word == WORD_TRAIN2R;
    is_train2r <= line_word == WORD_TRAIN2R;
  end

  // LANE ALIGNMENT
  logic [3:0] lane_locked;
  logic [2:0] lane_good   [4];
  logic [2:0] lane_settle [4];

  function automatic logic training_nibble(input logic [3:0] nibble);
    return nibble == 4'b1000 || nibble == 4'b1100 || nibble == 4'b1110;
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      align_slip[lane] <= 1'b0;
      if (hold) begin
        lane_locked[lane] <= 1'b0;
        lane_good[lane]   <= '0;
        lane_settle[lane] <= '1;
      end else if (!lane_locked[lane]) begin
        if (lane_settle[lane] != '0) begin
          lane_settle[lane] <= lane_settle[lane] - 1'b1;
        end else if (training_nibble(word[4*lane +: 4])) begin
          lane_good[lane] <= lane_good[lane] + 1'b1;
          if (lane_good[lane] == 3'd7) lane_locked[lane] <= 1'b1;
        end else begin
          lane_good[lane]   <= '0;
          lane_settle[lane] <= '1;
          align_slip[lane]  <= 1'b1;
        end
      end
    end
  end

  // FRAMING STATE
  localparam logic [2:0] RX_TRAIN   = 3'd0;
  localparam logic [2:0] RX_MARKER  = 3'd1;
  localparam logic [2:0] RX_HUNT    = 3'd2;
  localparam logic [2:0] RX_HEADER  = 3'd3;
  localparam logic [2:0] RX_PAYLOAD = 3'd4;
  localparam logic [2:0] RX_CRC_HI  = 3'd5;
  localparam logic [2:0] RX_CRC_LO  = 3'd6;
  localparam logic [2:0] RX_FAULT   = 3'd7;

  logic [2:0]  state;
  logic [6:0]  train_run;
  logic        train_run_last;     // train_run at its final count
  logic        peer_reset_seen;
  logic [2:0]  header_index;
  logic [6:0]  payload_left;
  logic        payload_last;       // payload_left is 1
  logic [5:0]  frame_len;
  logic [15:0] held_half;
  logic        half_odd;
  logic        frame_dropped;
  logic [15:0] crc16;
  logic [31:0] crc32;
  logic        crc_hi_match, crc_lo_match;
  logic [2:0]  header_errors;
  logic [6:0]  skip_left;          // words of a frame whose header failed
  logic        skipping;           // skip_left is not zero
  logic        room;               // receive buffer not full, a cycle old
  logic [2:0]  train1_run;

  logic        header_good, check_pending;
  logic [31:0] crc32_final;

  assign crc32_final = ~crc32;

  // The state logic reads one-bit flags kept beside the counters instead of comparing the counters, which keeps
  // it within the receive clock. The buffer's zero test is a cycle old, which is safe at the marker because this
  // side writes nothing while it trains and only its own writes take space.
  always_ff @(posedge clk) room <= fifo_free != '0;

  // CONTROL
  always_ff @(posedge clk) begin
    fifo_commit  <= 1'b0;
    fifo_rewind  <= 1'b0;
    crc_error    <= 1'b0;
    header_error <= 1'b0;
    overflow     <= 1'b0;

    if (hold) begin
      state           <= RX_TRAIN;
      train_run       <= '0;
      train_run_last  <= 1'b0;
      peer_reset_seen <= 1'b0;
      header_errors   <= '0;
      skip_left       <= '0;
      skipping        <= 1'b0;
      train1_run      <= '0;
      fifo_rewind     <= 1'b1;
      check_pending   <= 1'b0;

    // The H6 comparison is registered and acted on one word later, so the word after a bad
    // header is dropped without being looked at. The rest of that frame, at most 65 words, is
    // not counted as junk, because one broken header would otherwise lose framing.
    end else if (check_pending && !header_good) begin
      check_pending <= 1'b0;
      header_error  <= 1'b1;
      header_errors <= header_errors + 1'b1;
      skip_left     <= 7'(2 * MAX_LEN + 1);
      skipping      <= 1'b1;
      fifo_rewind   <= 1'b1;
      state         <= (header_errors == 3'(HEADER_ERRORS - 1)) ? RX_FAULT : RX_HUNT;
    end else begin
      check_pending <= 1'b0;
      if (check_pending) begin
        header_errors <= '0;
        skip_left     <= '0;
        skipping      <= 1'b0;
      end else if (skipping) begin
        skip_left <= skip_left - 1'b1;
        skipping  <= skip_left != 7'd1;
      end
      case (state)

        // TRAINING
        RX_TRAIN: begin
          if (aligned && is_train2) begin
            train_run      <= train_run + 1'b1;
            train_run_last <= train_run == 7'(TRAIN_COUNT - 2);
            if (is_train2r) peer_reset_seen <= 1'b1;
            if (train_run_last) state <= RX_MARKER;
          end else begin
            train_run      <= '0;
            train_run_last <= 1'b0;
          end
        end

        RX_MARKER: begin
          if (room) begin
            fifo_commit <= 1'b1;
            state       <= RX_HUNT;
          end
        end

        // HUNTING FOR START OF FRAME
        RX_HUNT: begin
          train1_run <= is_train1 ? train1_run + 1'b1 : 3'd0;
          if (is_sof) begin
            state <= RX_HEADER;
          end else if (is_train1) begin
            if (train1_run == 3'(HEADER_ERRORS - 1)) state <= RX_FAULT;
          end else if (!is_idle && !is_train2 && !skipping) begin
            header_error  <= 1'b1;
            header_errors <= header_errors + 1'b1;
            if (header_errors == 3'(HEADER_ERRORS - 1)) state <= RX_FAULT;
          end
        end

        // HEADER, PAYLOAD AND CHECK
        RX_HEADER: begin
          if (header_index == 3'd6) begin
            check_pending <= 1'b1;
            state         <= (frame_len == '0) ? RX_CRC_HI : RX_PAYLOAD;
          end
        end

        RX_PAYLOAD: if (payload_last) state <= RX_CRC_HI;

        RX_CRC_HI: state <= RX_CRC_LO;

        RX_CRC_LO: begin
          state <= RX_HUNT;
          if (crc_hi_match && crc_lo_match) begin
            fifo_commit <= !frame_dropped;
            overflow    <= frame_dropped;
          end else begin
            fifo_rewind <= 1'b1;
            crc_error   <= 1'b1;
          end
        end

        RX_FAULT: ;

        default: state <= RX_FAULT;
      endcase
    end
  end

  // STATUS
  // The gearbox start-up stops the divided clock while it holds this domain in reset, so the status flops are
  // cleared by the reset itself. Left standing, they would tell the transmit side and the core that a receiver
  // in reset is still aligned and up.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      aligned <= 1'b0;
      up      <= 1'b0;
      fault   <= 1'b0;
    end else begin
      aligned <= &lane_locked && !hold;
      up      <= state != RX_TRAIN && state != RX_MARKER && !hold;
      fault   <= state == RX_FAULT && !hold;
    end
  end

  // FRAME DATAPATH
  // Runs on the state alone. After an abort its contents are stale until the next start of
  // frame, and a write in the abort cycle is cancelled by the rewind.
  always_ff @(posedge clk) begin
    fifo_write <= 1'b0;
    case (state)
      RX_MARKER: begin
        fifo_write <= room;
        fifo_data  <= {ENTRY_MARKER, 29'd0, train_epoch, peer_reset_seen};
      end
      RX_HUNT: begin
        header_index  <= '0;
        half_odd      <= 1'b0;
        crc16         <= 16'hFFFF;
        crc32         <= 32'hFFFFFFFF;
        frame_dropped <= fifo_free < 10'(3 + MAX_LEN);
      end
      RX_HEADER: begin
        header_index <= header_index + 1'b1;
        crc32        <= crc32_step(crc32, word);
        if (header_index != 3'd6) begin
          crc16    <= crc16_step(crc16, word);
          half_odd <= ~half_odd;
          if (!half_odd) begin
            held_half <= word;
          end else begin
            fifo_write <= !frame_dropped;
            fifo_data  <= {4'(ENTRY_HEADER0 + 4'(header_index[2:1])), held_half, word};
          end
          if (header_index == 3'd0) frame_len <= word[5:0];
        end else begin
          header_good  <= (word == crc16) && (frame_len <= 6'(MAX_LEN));
          payload_left <= {frame_len, 1'b0};
          payload_last <= 1'b0;
        end
      end
      RX_PAYLOAD: begin
        crc32        <= crc32_step(crc32, word);
        half_odd     <= ~half_odd;
        payload_left <= payload_left - 1'b1;
        payload_last <= payload_left == 7'd2;
        if (!half_odd) begin
          held_half <= word;
        end else begin
          fifo_write <= !frame_dropped;
          fifo_data  <= {ENTRY_DATA, held_half, word};
        end
      end
      // The low check word is still on the input, one word ahead.
      RX_CRC_HI: begin
        crc_hi_match <= word == crc32_final[31:16];
        crc_lo_match <= line_word == crc32_final[15:0];
      end
      default: ;
    endcase
  end

endmodule

// Transmit side of a host link: training words, idle fill and frame serialization on the transmit clock.
module nd_link_tx
  import nd_link_pkg::WORD_IDLE, nd_link_pkg::WORD_SOF, nd_link_pkg::WORD_TRAIN1, nd_link_pkg::WORD_TRAIN2,
         nd_link_pkg::WORD_TRAIN2R, nd_link_pkg::ENTRY_HEADER0, nd_link_pkg::TRAIN1_MINIMUM,
         nd_link_pkg::TRAIN_TAIL, nd_link_pkg::crc16_step, nd_link_pkg::crc32_step;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        train_request,    // synchronized
  input  logic        reset_flag,       // synchronized, send TRAIN2R instead of TRAIN2
  input  logic        rx_aligned,       // synchronized from the receive side
  input  logic        rx_up,            // synchronized from the receive side
  input  logic        quiet,            // send IDLE while the start-up drains the gearboxes

  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,
  input  logic [6:0]  fifo_count,
  output logic        fifo_ready,

  output logic [15:0] line_word,        // to the output gearboxes, lane l in bits 4l+3:4l
  output logic        up
);

  // Reset and training requests meet in one register to keep them off the logic paths.
  logic hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hold <= 1'b1;
    else     hold <= train_request;
  end

  // TRAINING STATE
  localparam logic [1:0] TX_TRAIN1 = 2'd0;
  localparam logic [1:0] TX_TRAIN2 = 2'd1;
  localparam logic [1:0] TX_TAIL   = 2'd2;
  localparam logic [1:0] TX_UP     = 2'd3;

  logic [1:0]  state;
  logic [8:0]  train_count;
  logic [15:0] train2_word;

  // A reset sets the synchronized reset_flag at once, a word before the state is back at TRAIN1, so hold keeps
  // that word from becoming TRAIN2R.
  assign train2_word = reset_flag && !hold ? WORD_TRAIN2R : WORD_TRAIN2;

  // The divided clock is stopped while the gearbox start-up holds this domain in reset, so up is cleared by the
  // reset itself and never reaches the core from a transmitter in reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) up <= 1'b0;
    else     up <= state == TX_UP && !hold;
  end

  // A receiver that is no longer up sends the transmitter from its tail or the up state back to TRAIN1, so the
  // peer retrains with us rather than wait, up, for frames that cannot come.
  always_ff @(posedge clk) begin
    if (hold) begin
      state       <= TX_TRAIN1;
      train_count <= '0;
    end else begin
      case (state)
        TX_TRAIN1: begin
          if (train_count != 9'(TRAIN1_MINIMUM)) train_count <= train_count + 1'b1;
          else if (rx_aligned) state <= TX_TRAIN2;
        end
        TX_TRAIN2: begin
          train_count <= '0;
          if (!rx_aligned)  state <= TX_TRAIN1;
          else if (rx_up)   state <= TX_TAIL;
        end
        TX_TAIL: begin
          train_count <= train_count + 1'b1;
          if (train_count == 9'(TRAIN_TAIL - 1)) state <= TX_UP;
        end
        default: ;
      endcase
      if ((state == TX_TAIL || state == TX_UP) && !rx_up) begin
        state       <= TX_TRAIN1;
        train_count <= '0;
      end
    end
  end

  // FRAME SEQUENCER
  // The sequencer places the words and the header check H6, and marks where the CRC-32 words
  // go. The CRC-32 is filled in one stage later from registered state, which keeps it off the
  // word selection path.
  localparam logic [2:0] KIND_PLAIN   = 3'd0;   // idle, training, start of frame
  localparam logic [2:0] KIND_HEADER  = 3'd1;   // H0..H5
  localparam logic [2:0] KIND_CHECK16 = 3'd2;   // H6 placeholder
  localparam logic [2:0] KIND_PAYLOAD = 3'd3;
  localparam logic [2:0] KIND_CRC_HI  = 3'd4;
  localparam logic [2:0] KIND_CRC_LO  = 3'd5;
  localparam logic [2:0] KIND_CRC_BAD = 3'd6;   // CRC low half of a frame that ran dry

  localparam logic [2:0] FRAME_IDLE    = 3'd0;
  localparam logic [2:0] FRAME_HEADER  = 3'd1;
  localparam logic [2:0] FRAME_CHECK16 = 3'd2;
  localparam logic [2:0] FRAME_PAYLOAD = 3'd3;
  localparam logic [2:0] FRAME_CRC_HI  = 3'd4;
  localparam logic [2:0] FRAME_CRC_LO  = 3'd5;

  logic [2:0]  frame_state;
  logic [2:0]  header_index;
  logic [6:0]  payload_left;
  logic        half_odd;
  logic        frame_ready;
  logic [5:0]  head_len;
  logic [15:0] placed_word;
  logic [2:0]  placed_kind;
  logic [15:0] header_half;
  logic [15:0] crc16;

  assign header_half = half_odd ? fifo_data[15:0] : fifo_data[31:16];

  // A frame starts once its header and up to eight payload entries are in. The core writes an
  // entry every core cycle without a gap, faster than the line takes one (every other line
  // cycle), so the rest always arrives in time while the core clock stays above 75 MHz. Should
  // the FIFO still run dry, the frame goes out with a broken CRC and is replayed.
  // The count is a cycle old and the comparison takes a further register, so readiness is
  // only trusted when nothing was taken in the two cycles before. That only delays a start.
  logic       taken_before, taken_earlier, enough;
  logic [6:0] start_count;
  logic       underrun;

  assign head_len    = fifo_data[21:16];
  assign start_count = (head_len > 6'd8) ? 7'd11 : 7'(3) + 7'(head_len);

  always_ff @(posedge clk) begin
    taken_before  <= fifo_ready;
    taken_earlier <= taken_before;
    enough        <= fifo_count >= start_count;
    frame_ready   <= fifo_valid && fifo_data[35:32] == ENTRY_HEADER0 && enough &&
                     !fifo_ready && !taken_before && !taken_earlier;
  end

  // The FIFO is popped from a register set one cycle ahead: the odd half of every header and
  // payload pair, junk at the head while idle (every other cycle at most), and everything
  // while training.
  always_ff @(posedge clk) begin
    if (state != TX_UP && state != TX_TAIL) begin
      fifo_ready <= 1'b1;
    end else if (state == TX_UP) begin
      case (frame_state)
        FRAME_IDLE:    fifo_ready <= fifo_valid && fifo_data[35:32] != ENTRY_HEADER0 && !fifo_ready;
        FRAME_HEADER:  fifo_ready <= !half_odd;
        FRAME_PAYLOAD: fifo_ready <= !half_odd;
        default:       fifo_ready <= 1'b0;
      endcase
    end else begin
      fifo_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    placed_kind <= KIND_PLAIN;
    if (state != TX_UP) begin
      placed_word <= (state == TX_TRAIN1) ? WORD_TRAIN1 : train2_word;
    end else begin
      placed_word <= WORD_IDLE;
      case (frame_state)
        FRAME_IDLE: if (frame_ready) placed_word <= WORD_SOF;
        FRAME_HEADER: begin
          placed_word <= header_half;
          placed_kind <= KIND_HEADER;
        end
        FRAME_CHECK16: begin
          placed_word <= crc16;
          placed_kind <= KIND_CHECK16;
        end
        FRAME_PAYLOAD: begin
          placed_word <= header_half;
          placed_kind <= KIND_PAYLOAD;
        end
        FRAME_CRC_HI: placed_kind <= KIND_CRC_HI;
        FRAME_CRC_LO: placed_kind <= underrun ? KIND_CRC_BAD : KIND_CRC_LO;
        default: ;
      endcase
    end

    if (rst || state != TX_UP) begin
      frame_state <= FRAME_IDLE;
    end else begin
      case (frame_state)
        FRAME_IDLE:    if (frame_ready) frame_state <= FRAME_HEADER;
        FRAME_HEADER:  if (header_index == 3'd5) frame_state <= FRAME_CHECK16;
        FRAME_CHECK16: frame_state <= (payload_left == '0) ? FRAME_CRC_HI : FRAME_PAYLOAD;
        FRAME_PAYLOAD: if (payload_left == 7'd1) frame_state <= FRAME_CRC_HI;
        FRAME_CRC_HI:  frame_state <= FRAME_CRC_LO;
        FRAME_CRC_LO:  frame_state <= FRAME_IDLE;
        default:       frame_state <= FRAME_IDLE;
      endcase
    end
  end

  // Counters and the header check follow the frame state alone and restart in every idle word.
  always_ff @(posedge clk) begin
    case (frame_state)
      FRAME_IDLE: begin
        header_index <= '0;
        half_odd     <= 1'b0;
        payload_left <= {head_len, 1'b0};
        crc16        <= 16'hFFFF;
      end
      FRAME_HEADER: begin
        half_odd     <= ~half_odd;
        header_index <= header_index + 1'b1;
        crc16        <= crc16_step(crc16, header_half);
      end
      FRAME_PAYLOAD: begin
        half_odd     <= ~half_odd;
        payload_left <= payload_left - 1'b1;
      end
      default: ;
    endcase

    if (frame_state == FRAME_IDLE)
      underrun <= 1'b0;
    else if ((frame_state == FRAME_HEADER || frame_state == FRAME_PAYLOAD) && !fifo_valid)
      underrun <= 1'b1;
  end

  // FRAME CHECK
  logic [31:0] crc32;

  always_ff @(posedge clk) begin
    case (placed_kind)
      KIND_HEADER, KIND_CHECK16, KIND_PAYLOAD: begin
        line_word <= placed_word;
        crc32     <= crc32_step(crc32, placed_word);
      end
      KIND_CRC_HI: line_word <= ~crc32[31:16];
      KIND_CRC_LO:  line_word <= ~crc32[15:0];
      KIND_CRC_BAD: line_word <= crc32[15:0];
      default: begin
        line_word <= placed_word;
        crc32     <= 32'hFFFFFFFF;
      end
    endcase
    if (quiet) line_word <= WORD_IDLE;
  end

endmodule

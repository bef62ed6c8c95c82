// Reply queue of one host port: reserved space, the queue memory and the port output with its notices.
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

  // RESERVATIONS AND ROOM
  output logic          reserve_ok,        // room for the largest request reply
  input  logic          reserve_request,   // a request of this port was taken: 6 words kept for its reply
  input  logic          unreserve,         // its reply is being written
  output logic          room,              // room for a three-word message
  output logic          room_freed,        // room for FREED

  // WRITES
  input  logic          write,
  input  logic [35:0]   write_data,
  input  logic          write_end,
  output logic          row_release,       // a DONE or ERROR has left: its parked row is free
  output logic [7:0]    row_release_handle,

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

  // QUEUE MEMORY
  // A message is a header word {frees, type, sub, len, tag} followed by its payload words. Bits 35:32 of a
  // DONE or ERROR payload word hold half of the handle of the row it frees.
  logic        queue_read;
  logic [8:0]  queue_read_addr;
  logic [35:0] queue_read_data;
  logic [9:0]  write_pointer;
  logic [9:0]  publish_pointer;
  logic [9:0]  commit_pointer;
  logic [9:0]  reserved;
  logic [10:0] available;

  nd_hub_ram #(.WIDTH(36), .DEPTH(DEPTH)) queue_ram (
    .clk(clk), .wr_en(write), .wr_addr(write_pointer[8:0]), .wr_data(write_data),
    .rd_en(queue_read), .rd_addr(queue_read_addr), .rd_data(queue_read_data));

  // The flags are registered, so each keeps seven words spare: one reservation and one word written since.
  always_ff @(posedge clk) begin
    available  <= 11'(DEPTH) - 11'(write_pointer - commit_pointer) - 11'(reserved);
    reserve_ok <= !rst && available >= 11'd13;
    room       <= !rst && available >= 11'd11;
    room_freed <= !rst && available >= 11'd19;
  end

  // The writer's unreserve is registered before it reaches the count, because the writer is placed apart.
  // Space is then kept a cycle longer, which only delays the room flags.
  logic unreserve_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer   <= '0;
      publish_pointer <= '0;
      reserved        <= '0;
      unreserve_q     <= 1'b0;
    end else begin
      unreserve_q <= unreserve;
      reserved    <= reserved + (reserve_request ? 10'd6 : 10'd0) - (unreserve_q ? 10'd6 : 10'd0);
      if (write) write_pointer <= write_pointer + 10'd1;
      if (write && write_end) publish_pointer <= write_pointer + 10'd1;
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
  logic [3:0]  out_handle_low;
  logic        notice_up;
  logic        notice_port;
  logic        notice_word;
  logic [9:0]  fetch_pointer;
  logic [5:0]  fetch_left;
  logic [5:0]  send_left;
  logic        fetch;
  logic        fetch_pending;
  logic        word_valid;
  logic [35:0] word;
  logic        spare_valid;
  logic [35:0] spare;
  logic        take;
  logic        started;
  logic        sending;

  assign notice_sent  = out_state == OUT_NOTICE && take && notice_word && !notice_up;
  assign port_up_sent = {2{out_state == OUT_NOTICE && take && notice_word && notice_up}} &
                        {notice_port, !notice_port};
  assign row_release        = out_state == OUT_BODY && take && rsp_last && out_frees;
  assign row_release_handle = {word[35:32], out_handle_low};

  // The output sees link_up a cycle late, from a register, so that rsp_valid can be a flop. The link grants
  // no message in its last up cycle, so a first word shown in the cycle after link_up falls is never taken.
  logic port_up;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) port_up <= 1'b0;
    else     port_up <= link_up;
  end

  assign sending = started || port_up;
  assign take    = rsp_valid && rsp_ready;
  assign fetch   = out_state == OUT_BODY && sending && fetch_left != '0 &&
                   2'(word_valid && !take) + 2'(spare_valid) + 2'(fetch_pending) < 2'd2;

  assign queue_read      = out_state == OUT_IDLE || fetch;
  assign queue_read_addr = (out_state == OUT_IDLE) ? commit_pointer[8:0] : fetch_pointer[8:0];

  always @* begin
    rsp_data  = word[31:0];
    rsp_last  = send_left == 6'd1;
    if (out_state == OUT_NOTICE) begin
      rsp_data  = !notice_word ? {24'd0, notice_up ? NOTICE_PORT_UP : NOTICE_CORE_RESET} :
                  notice_up ? {31'd0, notice_port} : {16'd0, session};
      rsp_last  = notice_word;
    end
  end

  // NEXT OUTPUT STATE
  // rsp_valid is registered from the state, word and link_up that the next cycle will have.
  logic [1:0] state_next;
  logic       started_next;
  logic       word_valid_next;

  always @* begin
    state_next = out_state;
    case (out_state)
      OUT_IDLE: begin
        if (port_up && (notice_owed || port_up_owed != 2'b00)) state_next = OUT_NOTICE;
        else if (port_up && publish_pointer != commit_pointer) state_next = OUT_HEADER;
      end
      OUT_HEADER: state_next = port_up ? OUT_BODY : OUT_IDLE;
      OUT_BODY:   if (!sending || (take && rsp_last)) state_next = OUT_IDLE;
      default:    if (!sending || (take && notice_word)) state_next = OUT_IDLE;
    endcase
    started_next    = take ? !rsp_last : started;
    word_valid_next = word_valid;
    if (out_state == OUT_IDLE) word_valid_next = 1'b0;
    else if (out_state == OUT_BODY && (take || !word_valid)) word_valid_next = spare_valid || fetch_pending;
  end

  always_ff @(posedge clk) begin
    if (rst) rsp_valid <= 1'b0;
    else     rsp_valid <= (started_next || link_up) &&
                          ((state_next == OUT_BODY && word_valid_next) || state_next == OUT_NOTICE);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_state      <= OUT_IDLE;
      commit_pointer <= '0;
      fetch_pending  <= 1'b0;
      word_valid     <= 1'b0;
      spare_valid    <= 1'b0;
      notice_word    <= 1'b0;
      started        <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      if (take) started <= !rsp_last;

      // output word and one spare behind it
      if (out_state == OUT_BODY) begin
        if (take || !word_valid) begin
          word_valid  <= spare_valid || fetch_pending;
          word        <= spare_valid ? spare : queue_read_data;
          spare_valid <= spare_valid && fetch_pending;
          spare       <= queue_read_data;
        end else if (fetch_pending) begin
          spare_valid <= 1'b1;
          spare       <= queue_read_data;
        end
      end

      case (out_state)
        OUT_IDLE: begin
          word_valid  <= 1'b0;
          spare_valid <= 1'b0;
          if (port_up && (notice_owed || port_up_owed != 2'b00)) begin
            out_state   <= OUT_NOTICE;
            rsp_type    <= MSG_NOTICE;
            rsp_sub     <= 2'd0;
            rsp_tag     <= 16'd0;
            rsp_len     <= 6'd2;
            notice_word <= 1'b0;
            notice_up   <= !notice_owed;
            notice_port <= !port_up_owed[0];
          end else if (port_up && publish_pointer != commit_pointer) begin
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
          out_state     <= port_up ? OUT_BODY : OUT_IDLE;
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
            if (take) begin
              send_left <= send_left - 6'd1;
              if (send_left == rsp_len) out_handle_low <= word[35:32];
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

`ifndef SYNTHESIS
  // REGISTERED VALID AND UNRESERVE
  logic       link_up_before;
  logic [9:0] reserved_now;       // the count with each unreserve applied in its own cycle

  always @(posedge clk) begin
    if (rst === 1'b1) reserved_now <= '0;
    else reserved_now <= reserved_now + (reserve_request ? 10'd6 : 10'd0) - (unreserve ? 10'd6 : 10'd0);
    if (rst === 1'b0 && reserved - (unreserve_q ? 10'd6 : 10'd0) !== reserved_now)
      $fatal(1, "%m: reserved space differs from the count with the registered unreserve applied");
  end

  always @(posedge clk) begin
    if (rst === 1'b0 && port_up !== link_up_before)
      $fatal(1, "%m: registered port view differs from link_up of the cycle before");
    link_up_before <= rst ? 1'b0 : link_up;
    if (rst === 1'b0 &&
        rsp_valid !== ((out_state == OUT_BODY && sending && word_valid) || (out_state == OUT_NOTICE && sending)))
      $fatal(1, "%m: registered rsp_valid differs from the output state");
  end
`endif

endmodule

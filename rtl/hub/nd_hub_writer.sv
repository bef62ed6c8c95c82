// Response merger: one writer for every message to the reply queues, the release marks and decrement results.
module nd_hub_writer
  import nd_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic [1:0]     link_up,

  // SHARD REPLIES, read in place and taken once written
  input  logic [3:0]     rsp_valid,
  output logic [3:0]     rsp_ready,
  input  logic [3:0]     rsp_hold,          // lost changes being handled for this shard
  input  logic [15:0]    rsp_kind,
  input  logic [3:0]     rsp_host,
  input  logic [63:0]    rsp_token,
  input  logic [35:0]    rsp_qidx,
  input  logic [31:0]    rsp_handle,
  input  logic [255:0]   rsp_extent,
  input  logic [127:0]   rsp_count,
  input  logic [127:0]   rsp_stamp,
  input  logic [3:0]     rsp_inserted,
  input  logic [31:0]    rsp_code,
  input  logic [31:0]    rsp_epoch,
  input  logic [55:0]    rsp_slot,
  input  logic [15:0]    rsp_entry,
  output logic [3:0]     rsp_busy,          // a reply of this shard is being written

  // FREED EXTENTS, sent on every port that is up
  input  logic [3:0]     freed_valid,       // first word of a FREED
  output logic [3:0]     freed_ready,
  output logic [1:0]     freed_sent,        // a FREED was written for these ports
  input  logic [127:0]   freed_word,        // fingerprint words from the top, then extent high and low

  // ORDERING QUEUE MESSAGES, per host
  input  logic [1:0]     release_valid,
  output logic [1:0]     release_ready,
  input  logic [1:0]     release_failed,
  input  logic [31:0]    release_token,
  input  logic [1:0]     parked_valid,
  output logic [1:0]     parked_ready,
  input  logic [3:0]     parked_kind,
  input  logic [31:0]    parked_token,
  input  logic [63:0]    parked_word0,
  input  logic [63:0]    parked_word1,
  input  logic [15:0]    parked_handle,

  // REGISTER DATA, per port
  input  logic [1:0]     reg_valid,
  output logic [1:0]     reg_ready,
  input  logic [31:0]    reg_tag,
  input  logic [63:0]    reg_data,

  // REPLY QUEUES
  input  logic [1:0]     queue_room,        // room for a three-word message
  input  logic [1:0]     queue_room_freed,  // room for FREED
  output logic [1:0]     queue_write,
  output logic [35:0]    queue_data,
  output logic [1:0]     queue_end,
  output logic [1:0]     queue_unreserve,   // a shard reply took its reserved space

  // RELEASE MARKS AND DECREMENT RESULTS, per host
  output logic [1:0]     mark_valid,
  output logic [1:0]     mark_shard,
  output logic [8:0]     mark_qidx,
  output logic [43:0]    mark_data,
  output logic [1:0]     result_write,
  input  logic [1:0]     result_ready,
  output logic [10:0]    result_addr,
  output logic [35:0]    result_data,
  output logic [1:0]     result_state,
  input  logic [1:0]     result_state_ready,
  output logic           result_error,
  output logic [7:0]     result_row
);


  // JOBS
  localparam logic [2:0] J_REPLY   = 3'd0;
  localparam logic [2:0] J_FREED   = 3'd1;
  localparam logic [2:0] J_RELEASE = 3'd2;
  localparam logic [2:0] J_PARKED  = 3'd3;
  localparam logic [2:0] J_REG     = 3'd4;

  // RECIPES, chosen once a reply's kind is known
  localparam logic [3:0] Q_REPLY   = 4'd0;   // a shard reply, whose recipe follows from its kind
  localparam logic [3:0] Q_HIT     = 4'd1;
  localparam logic [3:0] Q_APPLIED = 4'd2;
  localparam logic [3:0] Q_STAMP   = 4'd3;   // ABSENT, FULL
  localparam logic [3:0] Q_ERROR   = 4'd4;
  localparam logic [3:0] Q_RESULT  = 4'd5;   // decrement result to the ordering queue
  localparam logic [3:0] Q_FREED   = 4'd6;
  localparam logic [3:0] Q_RELEASE = 4'd7;
  localparam logic [3:0] Q_PARKED  = 4'd8;
  localparam logic [3:0] Q_REG     = 4'd9;

  // FIELDS
  localparam logic [3:0] F_EXT_HI  = 4'd0;
  localparam logic [3:0] F_EXT_LO  = 4'd1;
  localparam logic [3:0] F_COUNT   = 4'd2;
  localparam logic [3:0] F_STAMP   = 4'd3;
  localparam logic [3:0] F_MISC    = 4'd4;
  localparam logic [3:0] F_FREED   = 4'd5;   // the next word of the shard's FREED stream
  localparam logic [3:0] F_WORD0   = 4'd6;
  localparam logic [3:0] F_WORD1   = 4'd7;
  localparam logic [3:0] F_REG     = 4'd8;
  localparam logic [3:0] F_LOCAL   = 4'd9;

  // OPERATIONS AT THE WRITE STAGE
  localparam logic [1:0] O_QUEUE  = 2'd0;
  localparam logic [1:0] O_MARK   = 2'd1;
  localparam logic [1:0] O_RESULT = 2'd2;

  // REPLY CONTROL, latched from the chosen shard once its reply is taken up
  logic [3:0]  ctl_kind;
  logic        ctl_host;
  logic        ctl_inserted;
  logic [8:0]  ctl_qidx;
  logic [7:0]  ctl_handle;
  logic [7:0]  ctl_code;
  logic [15:0] ctl_token;
  logic        ctl_to_order;
  logic        ctl_reference;
  logic        ctl_stamped;
  logic [7:0]  ctl_type;
  logic [5:0]  ctl_len;

  function automatic logic [3:0] reply_recipe(input logic [3:0] kind, input logic [7:0] request_class);
    if (kind == SRSP_DECREMENTED || (kind == SRSP_ERROR && request_class == CLASS_DECREMENT)) return Q_RESULT;
    case (kind)
      SRSP_HIT:     return Q_HIT;
      SRSP_APPLIED: return Q_APPLIED;
      SRSP_ABSENT:  return Q_STAMP;
      SRSP_FULL:    return Q_STAMP;
      default:      return Q_ERROR;
    endcase
  endfunction

  assign ctl_to_order  = ctl_kind == SRSP_DECREMENTED || (ctl_kind == SRSP_ERROR && ctl_handle == CLASS_DECREMENT);
  assign ctl_reference = !ctl_to_order && ctl_handle == CLASS_REFERENCE;
  assign ctl_stamped   = ctl_code == ERR_UNDERFLOW || ctl_code == ERR_ABSENT || ctl_code == ERR_LOST;

  always @* begin
    case (ctl_kind)
      SRSP_HIT:     begin ctl_type = MSG_HIT;     ctl_len = 6'd4; end
      SRSP_APPLIED: begin ctl_type = MSG_APPLIED; ctl_len = 6'd5; end
      SRSP_ABSENT:  begin ctl_type = MSG_ABSENT;  ctl_len = 6'd1; end
      SRSP_FULL:    begin ctl_type = MSG_FULL;    ctl_len = 6'd1; end
      default:      begin ctl_type = MSG_ERROR;   ctl_len = 6'd2; end
    endcase
  end

  // ISSUE STAGE
  // One word per cycle is issued as a field to read and an operation to do with it three cycles later.
  logic [2:0]  issue_phase;
  logic        done_valid;           // the job just finished: its source is taken now
  logic [3:0]  taken_reply;          // sources taken in the last two cycles
  logic [6:0]  taken_other;
  logic        job_done;
  logic [2:0]  job;
  logic [1:0]  job_source;          // shard, host or port
  logic [1:0]  job_ports;           // destination queues
  logic [3:0]  recipe;
  logic [3:0]  step;
  logic        rewind;
  logic [3:0]  rewind_step;
  logic        finished;            // the last step reached the write stage

  logic [3:0]  issue_field;
  logic [1:0]  issue_op;
  logic [35:0] issue_local;
  logic        issue_end;           // last word of a message
  logic        issue_last;          // last step of the job

  // steps of each recipe
  always @* begin
    issue_field = F_LOCAL;
    issue_op    = O_QUEUE;
    issue_local = '0;
    issue_end   = 1'b0;
    issue_last  = 1'b0;
    case (recipe)
      Q_HIT, Q_APPLIED, Q_STAMP, Q_ERROR: begin
        case (step)
          4'd0: issue_local = {4'd0, ctl_type, 2'd0, ctl_len, ctl_token};
          4'd1: issue_field = (recipe == Q_STAMP) ? F_STAMP : (recipe == Q_ERROR) ? F_LOCAL : F_EXT_HI;
          4'd2: issue_field = (recipe == Q_ERROR) ? (ctl_stamped ? F_STAMP : F_LOCAL) : F_EXT_LO;
          4'd3: issue_field = F_COUNT;
          4'd4: issue_field = F_STAMP;
          4'd5: issue_field = F_LOCAL;
          default: begin
            issue_field = F_MISC;
            issue_op    = O_MARK;
          end
        endcase
        if (recipe == Q_ERROR && step == 4'd1) issue_local = {28'd0, ctl_code};
        if (recipe == Q_APPLIED && step == 4'd5) issue_local = {35'd0, ctl_inserted};
        issue_end = (recipe == Q_STAMP   && step == 4'd1) || (recipe == Q_ERROR   && step == 4'd2) ||
                    (recipe == Q_HIT     && step == 4'd4) || (recipe == Q_APPLIED && step == 4'd5);
        issue_last = step == 4'd6 || (issue_end && !ctl_reference);
      end
      Q_RESULT: begin
        issue_op    = O_RESULT;
        issue_field = (step == 4'd0) ? F_COUNT : (step == 4'd1) ? F_STAMP : F_MISC;
        issue_last  = step == 4'd3;
      end
      Q_FREED: begin
        issue_field = (step == 4'd0) ? F_LOCAL : F_FREED;
        issue_local = {4'd0, MSG_FREED, 2'd0, 6'd10, 16'd0};
        issue_end   = step == 4'd10;
        issue_last  = issue_end;
      end
      Q_RELEASE: begin
        issue_local = (step == 4'd0) ?
                      {4'd0, release_failed[job_source[0]] ? MSG_FAILED : MSG_RELEASE, 2'd0, 6'd1,
                       release_token[16*job_source[0] +: 16]} :
                      {28'd0, release_failed[job_source[0]] ? ERR_LOST : 8'd0};
        issue_end   = step == 4'd1;
        issue_last  = issue_end;
      end
      Q_PARKED: begin
        case (parked_kind[2*job_source[0] +: 2])
          2'd0:    issue_local = {4'd0, MSG_PARKED, 2'd0, 6'd1, parked_token[16*job_source[0] +: 16]};
          2'd1:    issue_local = {4'd1, MSG_DONE,   2'd0, 6'd2, parked_token[16*job_source[0] +: 16]};
          default: issue_local = {4'd1, MSG_ERROR,  2'd0, 6'd2, parked_token[16*job_source[0] +: 16]};
        endcase
        if (step != 4'd0) begin
          issue_field = (step == 4'd1) ? F_WORD0 : F_WORD1;
          issue_local = {(step == 4'd1) ? parked_handle[8*job_source[0] +: 4] : parked_handle[8*job_source[0] + 4 +: 4],
                         32'd0};
        end
        issue_end  = (step == 4'd1 && parked_kind[2*job_source[0] +: 2] == 2'd0) || step == 4'd2;
        issue_last = issue_end;
      end
      default: begin
        issue_local = {4'd0, MSG_REG_DATA, 2'd0, 6'd1, reg_tag[16*job_source[0] +: 16]};
        if (step != 4'd0) issue_field = F_REG;
        issue_end  = step == 4'd1;
        issue_last = issue_end;
      end
    endcase
  end

  // job choice: shard replies first, in turn, then the others in turn
  logic [3:0] reply_candidate;
  logic [3:0] reply_mask;
  logic [1:0] reply_pick;
  logic [6:0] other_candidate;
  logic [6:0] other_mask;
  logic [2:0] other_pick;
  logic [1:0] freed_pick;
  logic       freed_room;

  always_ff @(posedge clk) begin
    freed_room      <= link_up != 2'b00 && (queue_room_freed | ~link_up) == 2'b11;
    reply_candidate <= rsp_valid & ~rsp_hold;
    // 0, 1 release of host 0, 1; 2, 3 parked messages; 4, 5 register data; 6 freed
    other_candidate <= {freed_valid != '0 && freed_room,
                        reg_valid & queue_room, parked_valid & queue_room, release_valid & queue_room};
    freed_pick <= '0;
    for (int s = 3; s >= 0; s--) if (freed_valid[s]) freed_pick <= 2'(s);
  end

  // The first candidate at or above the turn is taken, else the first one. A shard whose lost changes are
  // being handled is left alone from the cycle its notice is raised.
  logic [3:0] reply_open;
  logic [6:0] other_open;

  always @* begin
    reply_open = reply_candidate & ~rsp_hold & ~taken_reply;
    other_open = other_candidate & ~taken_other;
    reply_pick = '0;
    for (int s = 3; s >= 0; s--) if (reply_open[s]) reply_pick = 2'(s);
    for (int s = 3; s >= 0; s--) if (reply_open[s] && reply_mask[s]) reply_pick = 2'(s);
    other_pick = '0;
    for (int k = 6; k >= 0; k--) if (other_open[k]) other_pick = 3'(k);
    for (int k = 6; k >= 0; k--) if (other_open[k] && other_mask[k]) other_pick = 3'(k);
  end

  // PIPELINE REGISTERS
  logic        i_valid;
  logic [3:0]  i_field;
  logic [9:0]  i_field_select;      // one bit per field, decoded from the registered field
  logic [1:0]  i_op;
  logic [35:0] i_local;
  logic        i_end;
  logic        i_last;
  logic [3:0]  i_step;
  logic        b_valid;
  logic [3:0]  b_field;
  logic [1:0]  b_op;
  logic [35:0] b_local;
  logic        b_end;
  logic        b_last;
  logic [3:0]  b_step;
  logic [23:0] b_reply_select;      // shard s, field f at 6s + f
  logic [5:0]  b_other_select;      // word 0, word 1 of host 0, 1, then register data of port 0, 1

  logic        w_valid;
  logic [1:0]  w_op;
  logic [35:0] w_local;
  logic        w_use_local;
  logic        w_end;
  logic        w_last;
  logic [3:0]  w_step;
  logic [31:0] w_bus;

  // WORD BUS
  // Every source word is gated by its own select bit and the results are ORed, so the wide shard ports feed
  // one 32-bit path. A FREED comes as a stream of words, each taken as it passes the bus.
  logic [31:0] source_word [24];
  logic [31:0] reply_bus;
  logic [31:0] other_bus;

  always @* begin
    for (int s = 0; s < 4; s++) begin
      source_word[6*s + 0] = rsp_extent[64*s + 32 +: 32];
      source_word[6*s + 1] = rsp_extent[64*s +: 32];
      source_word[6*s + 2] = rsp_count[32*s +: 32];
      source_word[6*s + 3] = rsp_stamp[32*s +: 32];
      source_word[6*s + 4] = {6'd0, rsp_epoch[8*s +: 8], rsp_slot[14*s +: 14], rsp_entry[4*s +: 4]};
      source_word[6*s + 5] = freed_word[32*s +: 32];
    end
    reply_bus = '0;
    for (int i = 0; i < 24; i++) reply_bus = reply_bus | (source_word[i] & {32{b_reply_select[i]}});
    other_bus = (parked_word0[31:0]  & {32{b_other_select[0]}}) | (parked_word1[31:0]  & {32{b_other_select[1]}}) |
                (parked_word0[63:32] & {32{b_other_select[2]}}) | (parked_word1[63:32] & {32{b_other_select[3]}}) |
                (reg_data[31:0]      & {32{b_other_select[4]}}) | (reg_data[63:32]     & {32{b_other_select[5]}});
  end

  // ISSUE CONTROL
  // A shard reply's control fields are taken from the chosen shard in the cycle after it is chosen. A source
  // just taken is kept out of the next choice, since the candidates are registered.
  localparam logic [2:0] I_IDLE    = 3'd0;
  localparam logic [2:0] I_CONTROL = 3'd1;
  localparam logic [2:0] I_ISSUE   = 3'd2;
  localparam logic [2:0] I_DRAIN   = 3'd3;
  localparam logic [2:0] I_STATE   = 3'd4;
  localparam logic [2:0] I_RECIPE  = 3'd5;

  logic        issuing;
  logic        state_host;

  assign issuing    = issue_phase == I_ISSUE && !rewind;
  assign state_host = ctl_host;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_phase <= I_IDLE;
      reply_mask  <= '1;
      other_mask  <= '1;
      taken_reply <= '0;
      taken_other <= '0;
      i_valid     <= 1'b0;
    end else begin
      i_valid     <= issuing;
      // a source stays out of the choice until its valid has dropped and been registered
      if (!done_valid) begin
        taken_reply <= '0;
        taken_other <= '0;
      end
      if (job_done) begin
        if (job == J_REPLY) taken_reply[job_source] <= 1'b1;
        else if (job == J_FREED) taken_other[6] <= 1'b1;
        else taken_other[{job == J_REG, job == J_PARKED, job_source[0]}] <= 1'b1;
      end
      case (issue_phase)
        I_IDLE: begin
          step <= '0;
          if (reply_open != '0) begin
            issue_phase <= I_CONTROL;
            job         <= J_REPLY;
            job_source  <= reply_pick;
            recipe      <= Q_REPLY;
            reply_mask  <= 4'b1110 << reply_pick;
          end else if (other_open != '0) begin
            issue_phase <= I_ISSUE;
            other_mask  <= 7'b1111110 << other_pick;
            job_source  <= {1'b0, other_pick[0]};
            job_ports   <= 2'b01 << other_pick[0];
            case (other_pick)
              3'd0, 3'd1: begin job <= J_RELEASE; recipe <= Q_RELEASE; end
              3'd2, 3'd3: begin job <= J_PARKED;  recipe <= Q_PARKED;  end
              3'd4, 3'd5: begin job <= J_REG;     recipe <= Q_REG;     end
              default: begin
                job        <= J_FREED;
                recipe     <= Q_FREED;
                job_source <= freed_pick;
                job_ports  <= link_up;
              end
            endcase
          end
        end

        // the recipe is chosen from the registered control fields, a cycle after they were taken
        I_CONTROL: issue_phase <= I_RECIPE;

        I_RECIPE: begin
          issue_phase <= I_ISSUE;
          job_ports   <= 2'b01 << ctl_host;
          recipe      <= reply_recipe(ctl_kind, ctl_handle);
        end

        I_ISSUE: begin
          if (rewind) begin
            step <= rewind_step;
          end else begin
            // a reference's mark follows the end of its reply
            step <= (issue_end && !issue_last) ? 4'd6 : step + 4'd1;
            if (issue_last) issue_phase <= I_DRAIN;
          end
        end

        I_DRAIN: begin
          if (rewind) begin
            step        <= rewind_step;
            issue_phase <= I_ISSUE;
          end else if (finished) begin
            issue_phase <= (recipe == Q_RESULT) ? I_STATE : I_IDLE;
          end
        end

        default: begin
          if (result_state_ready[state_host]) issue_phase <= I_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_phase == I_CONTROL) begin
      ctl_kind     <= rsp_kind[4*job_source +: 4];
      ctl_host     <= rsp_host[job_source];
      ctl_inserted <= rsp_inserted[job_source];
      ctl_qidx     <= rsp_qidx[9*job_source +: 9];
      ctl_handle   <= rsp_handle[8*job_source +: 8];
      ctl_code     <= rsp_code[8*job_source +: 8];
      ctl_token    <= rsp_token[16*job_source +: 16];
    end
  end

  // ISSUE REGISTERS, then the select stage
  always_ff @(posedge clk) begin
    i_field        <= issue_field;
    i_op           <= issue_op;
    i_local        <= issue_local;
    i_end          <= issue_end;
    i_last         <= issue_last;
    i_step         <= step;
  end

  // The field is decoded after its register, because the recipe and control fields already take most of
  // the issue cycle.
  assign i_field_select = 10'd1 << i_field;

  always_ff @(posedge clk) begin
    if (rst) b_valid <= 1'b0;
    else     b_valid <= i_valid && !rewind;
    b_field <= i_field;
    b_op    <= i_op;
    b_local <= i_local;
    b_end   <= i_end;
    b_last  <= i_last;
    b_step  <= i_step;
    for (int s = 0; s < 4; s++)
      for (int f = 0; f < 6; f++)
        b_reply_select[6*s + f] <= i_valid && !rewind && i_field_select[f] && job_source == 2'(s);
    b_other_select <= {i_field_select[F_REG] && job_source[0], i_field_select[F_REG] && !job_source[0],
                       i_field_select[F_WORD1] && job_source[0], i_field_select[F_WORD0] && job_source[0],
                       i_field_select[F_WORD1] && !job_source[0], i_field_select[F_WORD0] && !job_source[0]} &
                      {6{i_valid && !rewind}};
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (rst) w_valid <= 1'b0;
    else     w_valid <= b_valid && !rewind;
    w_op        <= b_op;
    w_local     <= b_local;
    w_use_local <= b_field == F_LOCAL;
    w_end       <= b_end;
    w_last      <= b_last;
    w_step      <= b_step;
    w_bus       <= reply_bus | other_bus;
  end

  logic [31:0] w_word;
  assign w_word = w_use_local ? w_local[31:0] : w_bus;

  // A decrement result the ordering queue cannot take now is issued again from that word.
  assign rewind      = w_valid && w_op == O_RESULT && !result_ready[ctl_host];
  assign rewind_step = w_step;
  assign finished    = w_valid && w_last && !rewind;

  always @* begin
    queue_write     = '0;
    queue_end       = '0;
    queue_unreserve = '0;
    queue_data      = {w_local[35:32], w_word};
    mark_valid      = '0;
    mark_shard      = job_source;
    mark_qidx       = ctl_qidx;
    mark_data       = {(ctl_kind == SRSP_APPLIED) ? 2'd1 : 2'd2, w_bus[25:18], ctl_token, w_bus[17:0]};
    result_write    = '0;
    result_addr     = {ctl_qidx[7:0], w_step[2:0]};
    result_data     = {4'd0, w_bus};
    if (w_step == 4'd2) result_data = {2'd0, job_source, w_bus[25:18], ctl_token, ctl_code};
    if (w_step == 4'd3) result_data = {18'd0, w_bus[17:0]};
    if (w_valid) begin
      case (w_op)
        O_QUEUE: begin
          queue_write = job_ports;
          queue_end   = job_ports & {2{w_end}};
          if (job == J_REPLY && w_step == 4'd0) queue_unreserve = job_ports;
        end
        O_MARK:   mark_valid[ctl_host] = 1'b1;
        O_RESULT: result_write[ctl_host] = 1'b1;
        default: ;
      endcase
    end
    result_state = '0;
    result_state[ctl_host] = issue_phase == I_STATE;
    result_error = ctl_kind == SRSP_ERROR;
    result_row   = ctl_qidx[7:0];
  end

  // SOURCE HANDSHAKES
  // A source is taken once its last word passed the bus, a decrement result only once its state is written.
  // The ready pulses leave from a register. A FREED word is taken as it passes the bus, where no rewind can
  // meet it, since a job issues only after the one before has finished.
  always @* for (int s = 0; s < 4; s++) freed_ready[s] = b_reply_select[6*s + 5];

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && rewind === 1'b1 && freed_ready != '0)
      $fatal(1, "%m: a FREED word was taken in a cycle that rewinds");
`endif
  assign job_done = (issue_phase == I_DRAIN && finished && recipe != Q_RESULT) ||
                    (issue_phase == I_STATE && result_state_ready[state_host]);

  logic [2:0] done_job;
  logic [1:0] done_source;
  logic [1:0] done_ports;

  always_ff @(posedge clk) begin
    if (rst) done_valid <= 1'b0;
    else     done_valid <= job_done;
    done_job    <= job;
    done_source <= job_source;
    done_ports  <= job_ports;
  end

  always @* begin
    rsp_ready     = '0;
    release_ready = '0;
    parked_ready  = '0;
    reg_ready     = '0;
    rsp_busy      = '0;
    freed_sent    = '0;
    if (issue_phase != I_IDLE && job == J_REPLY) rsp_busy[job_source] = 1'b1;
    if (done_valid) begin
      case (done_job)
        J_REPLY: begin
          rsp_ready[done_source] = 1'b1;
          rsp_busy[done_source]  = 1'b1;
        end
        J_FREED:   freed_sent = done_ports;
        J_RELEASE: release_ready[done_source[0]] = 1'b1;
        J_PARKED:  parked_ready[done_source[0]]  = 1'b1;
        default:   reg_ready[done_source[0]]     = 1'b1;
      endcase
    end
  end

endmodule

  // ---------------------------------------------------------------------------------------------------------------
  // STEPS OF EACH FLUSH COPY AFTER A PORT LOSS
  // A re-send asked within COPY_WINDOW_PS of a port's fall counts as a copy only if its image had started on the
  // lost port before the fall, which leaves out deferred images and time-outs. Times are printed from the fall.
  localparam longint COPY_WINDOW_PS = 300_000_000;
  localparam longint COPY_HOST_WAIT_PS = 50_000_000;    // last frame to the image whole at the host

  typedef struct {
    int        shard;
    int        lost;
    int        port;
    bit [13:0] slot;
    bit [29:0] bucket;
    bit [31:0] version;
    bit        streamed;        // first beat taken from the shard's port
    string     op;              // background operation running at the request
    string     state;
    int        ops_between;     // other operations started between that one's end and the slot read
    int        host_from;       // images whole at the host when the hub took the copy
    longint    down;
    longint    request;
    longint    op_end;
    longint    read_start;
    longint    read_end;
    longint    offer;
    longint    take;
    longint    first_frame;
    longint    last_frame;
  } copy_step_t;

  copy_step_t copy_steps [int];
  int         copy_ids;
  int         copy_at_shard [4][$];     // asked for, first beat not yet taken by the hub
  int         copy_in_hub [$];          // taken by the hub, last frame not yet taken by a port
  int         copy_sent [$];            // last frame taken, not yet whole at the host
  int         copy_on_port [2] = '{-1, -1};
  int         copy_port_beat [2];
  bit         copy_port_mid [2];        // the port is inside a message

  function automatic real copy_us(input longint at_ps, input longint down_ps);
    return at_ps < 0 ? -1.0 : real'(at_ps - down_ps) / 1.0e6;
  endfunction

  // Latest fall of either port within the window, or -1.
  function automatic int copy_loss_port();
    int     port;
    longint latest;
    port   = -1;
    latest = -1;
    for (int p = 0; p < 2; p++)
      if (port_down_ps[p].size() != 0 && port_down_ps[p][$] > latest &&
          now_ps() - port_down_ps[p][$] < COPY_WINDOW_PS) begin
        port   = p;
        latest = port_down_ps[p][$];
      end
    return port;
  endfunction

  function automatic bit copy_started_on(input int port, input bit [61:0] key, input longint before_ps);
    for (int i = port_flush_key[port].size() - 1; i >= 0; i--)
      if (port_flush_key[port][i] == key && port_flush_time[port][i] <= before_ps) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint copy_host_time(input int id);
    bit [61:0] key;
    key = {copy_steps[id].bucket, copy_steps[id].version};
    if (copy_steps[id].port == 0) begin
      for (int j = copy_steps[id].host_from; j < soc0.flush_key.size(); j++)
        if (soc0.flush_key[j] == key) return soc0.flush_time[j];
    end else begin
      for (int j = copy_steps[id].host_from; j < soc1.flush_key.size(); j++)
        if (soc1.flush_key[j] == key) return soc1.flush_time[j];
    end
    return -1;
  endfunction

  function automatic void copy_print(input int id, input longint host_ps);
    copy_step_t c;
    string      line;
    c = copy_steps[id];
    line = $sformatf("RESULT copy_steps loss_port %0d shard %0d slot %0d bucket %08x version %0d", c.lost, c.shard,
                     c.slot, c.bucket, c.version);
    line = {line, $sformatf(" request_us %0.3f op %s state %s op_end_us %0.3f ops_between %0d",
                            copy_us(c.request, c.down), c.op, c.state, copy_us(c.op_end, c.down), c.ops_between)};
    line = {line, $sformatf(" read_start_us %0.3f read_end_us %0.3f offer_us %0.3f take_us %0.3f",
                            copy_us(c.read_start, c.down), copy_us(c.read_end, c.down), copy_us(c.offer, c.down),
                            copy_us(c.take, c.down))};
    line = {line, $sformatf(" port %0d first_frame_us %0.3f last_frame_us %0.3f host_us %0.3f", c.port,
                            copy_us(c.first_frame, c.down), copy_us(c.last_frame, c.down), copy_us(host_ps, c.down))};
    $display("%s", line);
    copy_steps.delete(id);
  endfunction

  // AT EACH SHARD
  for (genvar s = 0; s < 4; s++) begin : g_copy_steps
    bit idle_was;
    bit read_busy, port_claim, hub_claim;    // an event of this cycle already given to a copy
    int kept [$];

    always @(posedge dut.clk_core) begin
      if (dut.rst_core) copy_at_shard[s].delete();
      else begin
        // re-send asked
        if (dut.shard_resend_valid[s] && dut.shard_resend_ready[s] && copy_loss_port() >= 0) begin
          copy_step_t c;
          c.shard       = s;
          c.lost        = copy_loss_port();
          c.port        = -1;
          c.slot        = dut.shard_resend_slot[s*14 +: 14];
          // bg_op is set only once an operation has its page, so fill chunks and a snapshot's search for its
          // head are named from the state.
          c.state       = dut.g_shard[s].shard.core.bg_state.name();
          c.op          = dut.g_shard[s].shard.core.bg_op.name();
          if (c.state == "B_IDLE") c.op = "none";
          else if (c.state.substr(0, 5) == "B_FILL") c.op = "FILL";
          else if (c.state.substr(0, 10) == "B_SNAP_HEAD") c.op = "OP_SNAPSHOT";
          c.ops_between = 0;
          c.streamed    = 1'b0;
          c.down        = port_down_ps[c.lost][$];
          c.request     = now_ps();
          c.op_end      = dut.g_shard[s].shard.core.bg_state == dut.g_shard[s].shard.core.B_IDLE ? now_ps() : -1;
          c.read_start  = -1;
          c.read_end    = -1;
          c.offer       = -1;
          c.take        = -1;
          c.first_frame = -1;
          c.last_frame  = -1;
          copy_steps[copy_ids] = c;
          copy_at_shard[s].push_back(copy_ids);
          copy_ids++;
        end

        // Copies of one slot are read and streamed in the order they were asked for, so each event goes to the
        // oldest copy still waiting for it.
        read_busy   = 1'b0;
        port_claim  = 1'b0;
        hub_claim   = 1'b0;
        kept.delete();
        foreach (copy_at_shard[s][i]) begin
          int id;
          bit done;
          id   = copy_at_shard[s][i];
          done = 1'b0;

          // operation running at the request, and any started before the slot read
          if (copy_steps[id].op_end < 0 && dut.g_shard[s].shard.core.bg_state == dut.g_shard[s].shard.core.B_IDLE)
            copy_steps[id].op_end = now_ps();
          else if (copy_steps[id].op_end >= 0 && copy_steps[id].read_start < 0 && idle_was &&
                   dut.g_shard[s].shard.core.bg_state != dut.g_shard[s].shard.core.B_IDLE &&
                   dut.g_shard[s].shard.core.bg_state != dut.g_shard[s].shard.core.B_RSD_START)
            copy_steps[id].ops_between++;

          // snapshot slot read
          if (copy_steps[id].read_start >= 0 && copy_steps[id].read_end < 0) begin
            read_busy = 1'b1;
            if (dut.g_shard[s].shard.core.bg_state != dut.g_shard[s].shard.core.B_PAGE_RD)
              copy_steps[id].read_end = now_ps();
          end else if (!read_busy && copy_steps[id].read_start < 0 &&
                       dut.g_shard[s].shard.core.bg_state == dut.g_shard[s].shard.core.B_PAGE_RD &&
                       dut.g_shard[s].shard.core.bg_op == dut.g_shard[s].shard.core.OP_RESEND &&
                       dut.g_shard[s].shard.core.bg_slot == copy_steps[id].slot) begin
            read_busy = 1'b1;
            copy_steps[id].read_start = now_ps();
          end

          // first beat taken from the shard's port, which names the image
          if (!port_claim && copy_steps[id].read_end >= 0 && !copy_steps[id].streamed && dut.shard_flush_valid[s] &&
              dut.shard_flush_ready[s] && dut.shard_flush_first[s] && dut.shard_flush_resend[s] &&
              dut.shard_flush_slot[s*14 +: 14] == copy_steps[id].slot) begin
            port_claim = 1'b1;
            copy_steps[id].streamed = 1'b1;
            copy_steps[id].bucket   = dut.shard_flush_bucket[s*30 +: 30];
            copy_steps[id].version  = dut.shard_flush_version[s*32 +: 32];
            if (!copy_started_on(copy_steps[id].lost, {copy_steps[id].bucket, copy_steps[id].version},
                                 copy_steps[id].down)) begin
              copy_steps.delete(id);
              done = 1'b1;
            end
          end

          // first beat offered to the hub's stream and taken, past the hub's input slice
          if (!done && !hub_claim && copy_steps[id].streamed && dut.hub.flush_valid[s] && dut.hub.flush_first[s] &&
              dut.hub.flush_resend[s] && dut.hub.flush_slot[s*14 +: 14] == copy_steps[id].slot) begin
            hub_claim = 1'b1;
            if (copy_steps[id].offer < 0) copy_steps[id].offer = now_ps();
            if (dut.hub.flush_ready[s]) begin
              copy_steps[id].take      = now_ps();
              copy_steps[id].host_from = copy_steps[id].lost == 0 ? soc1.flush_key.size() : soc0.flush_key.size();
              copy_in_hub.push_back(id);
              done = 1'b1;
            end
          end

          // A re-send that never streamed was given up, so it is dropped unprinted.
          if (!done && now_ps() - copy_steps[id].request > COPY_WINDOW_PS) begin
            if (copy_steps[id].streamed) copy_print(id, -1);
            else                         copy_steps.delete(id);
            done = 1'b1;
          end
          if (!done) kept.push_back(id);
        end
        copy_at_shard[s] = kept;
      end
      idle_was = dut.g_shard[s].shard.core.bg_state == dut.g_shard[s].shard.core.B_IDLE;
    end
  end

  // AT THE BLOCK PORTS AND THE HOSTS
  always @(posedge dut.clk_core) begin
    if (dut.rst_core) begin
      copy_in_hub.delete();
      copy_sent.delete();
      copy_on_port  = '{-1, -1};
      copy_port_mid = '{2{1'b0}};
    end else begin
      if (copy_in_hub.size() != 0)
        for (int p = 0; p < 2; p++)
          if (dut.port_blk_valid[p] && dut.port_blk_ready[p]) begin
            // first word of a first chunk names the bucket, the second the version
            if (!copy_port_mid[p] && dut.port_blk_type[p*8 +: 8] == FLUSH &&
                dut.port_blk_sub[p*2 +: 2] == 2'd0) begin
              copy_on_port[p]   = -1;
              copy_port_beat[p] = 0;
              foreach (copy_in_hub[i])
                if (copy_on_port[p] < 0 && copy_steps[copy_in_hub[i]].first_frame < 0 &&
                    copy_steps[copy_in_hub[i]].bucket == dut.port_blk_data[p*32 +: 30]) begin
                  copy_on_port[p] = copy_in_hub[i];
                  copy_steps[copy_in_hub[i]].first_frame = now_ps();
                  copy_steps[copy_in_hub[i]].port        = p;
                end
            end else if (copy_on_port[p] >= 0 && copy_port_beat[p] == 1 && dut.port_blk_sub[p*2 +: 2] == 2'd0 &&
                         dut.port_blk_data[p*32 +: 32] != copy_steps[copy_on_port[p]].version) begin
              copy_steps[copy_on_port[p]].first_frame = -1;
              copy_steps[copy_on_port[p]].port        = -1;
              copy_on_port[p] = -1;
            end
            if (copy_on_port[p] >= 0 && dut.port_blk_last[p] && dut.port_blk_type[p*8 +: 8] == FLUSH &&
                dut.port_blk_sub[p*2 +: 2] == 2'd3) begin
              copy_steps[copy_on_port[p]].last_frame = now_ps();
              for (int i = copy_in_hub.size() - 1; i >= 0; i--)
                if (copy_in_hub[i] == copy_on_port[p]) copy_in_hub.delete(i);
              copy_sent.push_back(copy_on_port[p]);
              copy_on_port[p] = -1;
            end
            copy_port_beat[p]++;
            copy_port_mid[p] = !dut.port_blk_last[p];
          end

      // A copy the hub took and dropped never reaches a port.
      for (int i = copy_in_hub.size() - 1; i >= 0; i--)
        if (now_ps() - copy_steps[copy_in_hub[i]].take > COPY_WINDOW_PS && copy_in_hub[i] != copy_on_port[0] &&
            copy_in_hub[i] != copy_on_port[1]) begin
          copy_print(copy_in_hub[i], -1);
          copy_in_hub.delete(i);
        end

      for (int i = copy_sent.size() - 1; i >= 0; i--) begin
        longint host_ps;
        host_ps = copy_host_time(copy_sent[i]);
        if (host_ps >= 0 || now_ps() - copy_steps[copy_sent[i]].last_frame > COPY_HOST_WAIT_PS) begin
          copy_print(copy_sent[i], host_ps);
          copy_sent.delete(i);
        end
      end
    end

    // Message boundaries are followed while no copy is in the hub too, so the first word is known when one is.
    if (copy_in_hub.size() == 0)
      for (int p = 0; p < 2; p++)
        if (dut.port_blk_valid[p] && dut.port_blk_ready[p]) copy_port_mid[p] = !dut.port_blk_last[p];
  end

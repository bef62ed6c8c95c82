// Register file, event counters and error log in the management clock, with their crossings to the core.
module nd_regs #(
  parameter logic [7:0]  PORT_LOG_MASK  = 8'h00,    // port events that also enter the error log
  parameter logic [7:0]  SHARD_LOG_MASK = 8'h80,
  parameter logic [15:0] HUB_LOG_MASK   = 16'h0000
) (
  // MANAGEMENT DOMAIN
  input  logic        clk_mgmt,
  input  logic        rst_mgmt,
  input  logic [2:0]  pll_lock,           // core, tx left, tx right (asynchronous)
  output logic        control_core_reset, // reset requests held in CONTROL
  output logic [3:0]  control_sdram_reset,
  output logic [1:0]  control_rx_reset,
  output logic [1:0]  control_tx_reset,
  output logic [1:0]  alert,              // port p owes its host attention
  output logic [1:0]  status,             // core running with its session, both links up

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic        reg_req_port,
  input  logic [15:0] reg_req_tag,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_data,
  output logic        reg_rsp_valid,
  input  logic        reg_rsp_ready,
  output logic        reg_rsp_port,
  output logic [15:0] reg_rsp_tag,
  output logic [31:0] reg_rsp_data,

  input  logic [1:0]  link_up,
  input  logic [3:0]  channel_up,
  input  logic [15:0] port_event,         // port p at [8*p +: 8]
  input  logic [31:0] shard_event,        // shard s at [8*s +: 8]
  input  logic [15:0] hub_event,
  input  logic [1:0]  notice_sent,
  output logic [1:0]  notice_core_reset,

  output logic [15:0] session,
  output logic        shard_enable,
  output logic [15:0] epoch_period_us,
  output logic [15:0] dirty_threshold,
  output logic [15:0] flush_timeout_us,
  output logic [15:0] fill_timeout_us,
  output logic [1:0]  force_retrain       // one-cycle pulses
);

  localparam int COUNTERS      = 64;
  localparam int PENDING_BITS  = 10;
  localparam int LOG_DEPTH     = 16;

  // ADDRESS MAP
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_REVISION        = 16'h0004;
  localparam logic [15:0] ADDR_SESSION         = 16'h0008;
  localparam logic [15:0] ADDR_CONTROL         = 16'h000C;
  localparam logic [15:0] ADDR_EPOCH_PERIOD    = 16'h0010;
  localparam logic [15:0] ADDR_DIRTY_THRESHOLD = 16'h0014;
  localparam logic [15:0] ADDR_FLUSH_TIMEOUT   = 16'h0018;
  localparam logic [15:0] ADDR_FILL_TIMEOUT    = 16'h001C;
  localparam logic [15:0] ADDR_STATUS          = 16'h0020;
  localparam logic [15:0] ADDR_LOG_COUNT       = 16'h0400;
  localparam logic [15:0] ADDR_LOG_POP         = 16'h0404;

  localparam logic [31:0] ID_VALUE       = 32'h4E44_3031;
  localparam logic [31:0] REVISION_VALUE = 32'h0001_0000;

  localparam logic [15:0] EPOCH_PERIOD_RESET    = 16'd100;
  localparam logic [15:0] DIRTY_THRESHOLD_RESET = 16'd64;
  localparam logic [15:0] FLUSH_TIMEOUT_RESET   = 16'd200;
  localparam logic [15:0] FILL_TIMEOUT_RESET    = 16'd200;

  // Held bits: core reset, SDRAM channel resets, link rx and tx resets
  localparam logic [15:0] CONTROL_HELD = 16'hFF10;
  localparam int          CONTROL_CORE_RESET = 4;

  localparam logic [COUNTERS-1:0] LOG_MASK = {HUB_LOG_MASK, {4{SHARD_LOG_MASK}}, {2{PORT_LOG_MASK}}};

  // CROSSING RESETS
  // The counter FIFO and the retrain pulses reset on both sides whenever either domain resets, so their pointers
  // and toggles never disagree. Both synchronizers assert asynchronously, so the two sides enter reset together.
  logic core_reset_mgmt;                  // core in reset, seen by management
  logic mgmt_reset_core;                  // management in reset, seen by the core
  logic rst_cross_mgmt, rst_cross_core;

  nd_reset_sync core_reset_at_mgmt (.clk(clk_mgmt), .rst_in(rst_core), .rst_out(core_reset_mgmt));
  nd_reset_sync mgmt_reset_at_core (.clk(clk_core), .rst_in(rst_mgmt), .rst_out(mgmt_reset_core));

  assign rst_cross_mgmt = rst_mgmt | core_reset_mgmt;
  assign rst_cross_core = rst_core | mgmt_reset_core;

  // ---------------------------------------------------------------------------------------------------------------
  // REGISTER ACCESS, CORE SIDE
  // A four-phase request/acknowledge pair rather than a bare toggle, so that either side can reset alone without
  // creating or losing a request. The request fields carry no reset and hold from acceptance to acknowledge.
  logic        core_request;
  logic        core_request_write;
  logic        core_request_port;
  logic [15:0] core_request_tag;
  logic [15:0] core_request_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] core_request_data;         // registers are 16 bits wide
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ack_at_core;
  logic [31:0] mgmt_response_data;
  logic        mgmt_ack;

  nd_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_ack_to_core (
    .clk(clk_core), .rst(rst_core), .d(mgmt_ack), .q(ack_at_core));

  assign reg_req_ready = !core_request && !ack_at_core && !mgmt_reset_core && !reg_rsp_valid;

  always_ff @(posedge clk_core) begin
    if (reg_req_valid && reg_req_ready) begin
      core_request_write <= reg_req_write;
      core_request_port  <= reg_req_port;
      core_request_tag   <= reg_req_tag;
      core_request_addr  <= reg_req_addr;
      core_request_data  <= reg_req_data;
    end
    if (core_request && ack_at_core) reg_rsp_data <= mgmt_response_data;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      core_request  <= 1'b0;
      reg_rsp_valid <= 1'b0;
    end else begin
      if (reg_req_valid && reg_req_ready) core_request <= 1'b1;
      else if (core_request && ack_at_core) core_request <= 1'b0;

      if (core_request && ack_at_core)         reg_rsp_valid <= 1'b1;
      else if (reg_rsp_valid && reg_rsp_ready) reg_rsp_valid <= 1'b0;
    end
  end

  assign reg_rsp_port = core_request_port;
  assign reg_rsp_tag  = core_request_tag;

  // SESSION AND SHARD ENABLE
  // Only the first SESSION write after a core reset takes effect. Both hosts may write it, and the session in
  // force must not change under pages that are already cached.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      session      <= '0;
      shard_enable <= 1'b0;
    end else if (reg_req_valid && reg_req_ready && reg_req_write && reg_req_addr == ADDR_SESSION && !shard_enable) begin
      session      <= reg_req_data[15:0];
      shard_enable <= 1'b1;
    end
  end

  // CORE RESET NOTICES
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) notice_core_reset <= 2'b11;
    else          notice_core_reset <= notice_core_reset & ~notice_sent;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // CONFIGURATION INTO THE CORE
  // The core copies the configuration bus two cycles after the update toggle moves, when the bus has settled.
  // After either reset it copies once without a toggle, and a write racing that copy moves the toggle again.
  logic [15:0] epoch_period_reg, dirty_threshold_reg, flush_timeout_reg, fill_timeout_reg;
  logic        config_toggle;
  logic        toggle_at_core, toggle_seen, config_loaded;

  nd_sync #(.WIDTH(1)) sync_config_toggle (
    .clk(clk_core), .rst(rst_core), .d(config_toggle), .q(toggle_at_core));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      epoch_period_us  <= EPOCH_PERIOD_RESET;
      dirty_threshold  <= DIRTY_THRESHOLD_RESET;
      flush_timeout_us <= FLUSH_TIMEOUT_RESET;
      fill_timeout_us  <= FILL_TIMEOUT_RESET;
      config_loaded    <= 1'b0;
      toggle_seen      <= 1'b0;
    end else if (mgmt_reset_core) begin
      config_loaded <= 1'b0;
    end else if (!config_loaded || toggle_at_core != toggle_seen) begin
      epoch_period_us  <= epoch_period_reg;
      dirty_threshold  <= dirty_threshold_reg;
      flush_timeout_us <= flush_timeout_reg;
      fill_timeout_us  <= fill_timeout_reg;
      config_loaded    <= 1'b1;
      toggle_seen      <= toggle_at_core;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // EVENT COUNTING, CORE SIDE
  // Each event drives a free-running 10-bit core counter. A scan visits one counter per cycle and sends the value of
  // any counter that moved through the FIFO, and management adds the difference from the value it last saw to the
  // 32-bit counter. Management retires an update every two cycles (80 ns, 7.5 core cycles), and the scan takes
  // whichever moved counter it stands at when the FIFO has room. With all 64 events firing every cycle a counter
  // can therefore wait 15 passes of the scan (960 cycles) between sends, close to the 1,024 of its wrap.
  logic [COUNTERS-1:0]                   core_events;
  logic [COUNTERS-1:0][PENDING_BITS-1:0] event_count;
  logic [COUNTERS-1:0]                   event_moved;
  logic [COUNTERS-1:0]                   event_fired;     // the event of the cycle before
  logic [5:0]                            scan;
  logic [5:0]                            picked_index;
  logic [PENDING_BITS-1:0]               picked_value;
  logic                                  picked_moved;
  logic                                  take;
  logic                                  count_fifo_wr_ready;

  assign core_events = {hub_event, shard_event, port_event};
  assign take = picked_moved && count_fifo_wr_ready;

  // The counter scanned is registered and written to the FIFO a cycle later. Its moved flag is cleared only when
  // the FIFO takes the value and its event did not fire in the cycle of the scan, because the registered value
  // leaves out that increment.
  always_ff @(posedge clk_core or posedge rst_cross_core) begin
    if (rst_cross_core) begin
      event_count  <= '0;
      event_moved  <= '0;
      event_fired  <= '0;
      scan         <= '0;
      picked_moved <= 1'b0;
    end else begin
      scan         <= scan + 6'd1;
      picked_moved <= event_moved[scan];
      event_fired  <= core_events;
      for (int i = 0; i < COUNTERS; i++) begin
        if (core_events[i]) event_count[i] <= event_count[i] + 1'b1;
        event_moved[i] <= core_events[i] || (event_moved[i] && !(take && picked_index == 6'(i) && !event_fired[i]));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    picked_index <= scan;
    picked_value <= event_count[scan];
  end

  logic        count_fifo_rd_valid, count_fifo_rd_ready;
  logic [15:0] count_fifo_rd_data;

  nd_async_fifo #(.WIDTH(6 + PENDING_BITS), .ADDR_BITS(4)) count_fifo (
    .wr_clk(clk_core), .wr_rst(rst_cross_core),
    .wr_valid(take), .wr_ready(count_fifo_wr_ready), .wr_data({picked_index, picked_value}),
    .rd_clk(clk_mgmt), .rd_rst(rst_cross_mgmt),
    .rd_valid(count_fifo_rd_valid), .rd_ready(count_fifo_rd_ready), .rd_data(count_fifo_rd_data));

  // FORCED RETRAIN PULSES
  logic [1:0] retrain_request;

  for (genvar p = 0; p < 2; p++) begin : g_retrain
    nd_pulse_sync retrain_sync (
      .src_clk(clk_mgmt), .src_rst(rst_cross_mgmt), .src_pulse(retrain_request[p]),
      .dst_clk(clk_core), .dst_rst(rst_cross_core), .dst_pulse(force_retrain[p]));
  end

  // ---------------------------------------------------------------------------------------------------------------
  // STATUS INTO MANAGEMENT
  logic        request_at_mgmt;
  logic [1:0]  link_up_mgmt;
  logic [1:0]  notice_at_mgmt;
  logic [3:0]  channel_up_mgmt;
  logic [2:0]  pll_lock_mgmt;
  logic        enable_at_mgmt;
  logic [15:0] session_at_mgmt;

  nd_sync #(.WIDTH(1)) sync_request_to_mgmt (
    .clk(clk_mgmt), .rst(rst_mgmt), .d(core_request), .q(request_at_mgmt));

  // The session is written once per core reset and read long after, so its bits never change while sampled.
  nd_sync #(.WIDTH(2 + 4 + 3 + 2 + 1 + 16)) sync_status (
    .clk(clk_mgmt), .rst(rst_mgmt),
    .d({link_up, channel_up, pll_lock, notice_core_reset, shard_enable, session}),
    .q({link_up_mgmt, channel_up_mgmt, pll_lock_mgmt, notice_at_mgmt, enable_at_mgmt, session_at_mgmt}));

  logic [15:0] control;

  assign control_core_reset  = control[CONTROL_CORE_RESET];
  assign control_sdram_reset = control[11:8];
  assign control_rx_reset    = control[13:12];
  assign control_tx_reset    = control[15:14];

  // ---------------------------------------------------------------------------------------------------------------
  // MANAGEMENT SEQUENCER
  // Each register access or counter update takes two cycles: the first addresses the counter RAMs, the second
  // uses their registered outputs and writes back. Host accesses go first, counter updates fill the rest. After a
  // management reset the sweep clears the counters and the last values seen. After a core reset it clears only the
  // last values, because the core counters restart from zero.
  localparam logic [1:0] SEQ_SWEEP = 2'd0;
  localparam logic [1:0] SEQ_IDLE  = 2'd1;
  localparam logic [1:0] SEQ_HOST  = 2'd2;
  localparam logic [1:0] SEQ_COUNT = 2'd3;

  logic [1:0]  sequencer;
  logic [5:0]  sweep_index;
  logic        sweep_counters;
  logic [5:0]  core_reset_hold;

  // COUNTER RAMS
  (* ram_style = "block" *) logic [31:0]             counter_ram [COUNTERS];
  (* ram_style = "block" *) logic [PENDING_BITS-1:0] seen_ram [COUNTERS];
  logic [5:0]              ram_read_index, ram_write_index;
  logic [31:0]             ram_read_data, ram_write_data;
  logic                    ram_write, seen_write;
  logic [PENDING_BITS-1:0] seen_read_data, seen_write_data;

  always_ff @(posedge clk_mgmt) begin
    if (ram_write) counter_ram[ram_write_index] <= ram_write_data;
    ram_read_data <= counter_ram[ram_read_index];
  end

  always_ff @(posedge clk_mgmt) begin
    if (seen_write) seen_ram[ram_write_index] <= seen_write_data;
    seen_read_data <= seen_ram[ram_read_index];
  end

  // HOST ADDRESS DECODE
  logic        host_counter_hit;
  logic [5:0]  host_counter_index;
  logic [15:0] host_addr;

  assign host_addr = core_request_addr;

  // Slices are taken outside the decode so that every simulator sees a plain sensitivity list.
  logic [1:0]  host_byte;
  logic [9:0]  host_block64;
  logic [8:0]  host_block128;
  logic [4:0]  host_word_index;
  logic [3:0]  host_word_low;

  assign host_byte       = host_addr[1:0];
  assign host_block64    = host_addr[15:6];
  assign host_block128   = host_addr[15:7];
  assign host_word_index = host_addr[6:2];
  assign host_word_low   = host_addr[5:2];

  always_comb begin
    host_counter_hit   = 1'b0;
    host_counter_index = '0;
    if (host_byte == 2'b00) begin
      if (host_block64 == 10'h004) begin                          // 0x0100..0x013F ports
        host_counter_hit   = 1'b1;
        host_counter_index = {2'b00, host_word_low};
      end else if (host_block128 == 9'h004) begin                 // 0x0200..0x027F shards
        host_counter_hit   = 1'b1;
        host_counter_index = 6'd16 + {1'b0, host_word_index};
      end else if (host_block64 == 10'h00C) begin                 // 0x0300..0x033F hub
        host_counter_hit   = 1'b1;
        host_counter_index = 6'd48 + {2'b00, host_word_low};
      end
    end
  end

  // ERROR LOG
  logic [31:0] log_entry [LOG_DEPTH];
  logic [3:0]  log_head, log_tail;
  logic [4:0]  log_count;
  logic        log_push, log_pop;
  logic [31:0] log_push_entry;

  always_ff @(posedge clk_mgmt) begin
    if (log_push) log_entry[log_tail] <= log_push_entry;
  end

  always_ff @(posedge clk_mgmt or posedge rst_mgmt) begin
    if (rst_mgmt) begin
      log_head  <= '0;
      log_tail  <= '0;
      log_count <= '0;
    end else begin
      if (log_push) log_tail <= log_tail + 4'd1;
      if (log_pop)  log_head <= log_head + 4'd1;
      log_count <= log_count + {4'd0, log_push} - {4'd0, log_pop};
    end
  end

  // COUNTER UPDATE
  logic [5:0]              update_index;
  logic [PENDING_BITS-1:0] update_value;
  logic [PENDING_BITS-1:0] update_amount;
  logic [32:0]             update_sum;
  logic [31:0]             update_saturated;
  logic [7:0]              update_source, update_code;

  logic [15:0]             update_low;

  assign update_amount    = update_value - seen_read_data;
  assign update_sum       = {1'b0, ram_read_data} + 33'(update_amount);
  assign update_saturated = update_sum[32] ? 32'hFFFF_FFFF : update_sum[31:0];
  assign update_low       = update_saturated[15:0];

  logic [2:0] update_group;
  logic [3:0] update_bit;
  logic [2:0] update_bit_in_group;

  assign update_group        = update_index[5:3];
  assign update_bit          = update_index[3:0];
  assign update_bit_in_group = update_index[2:0];

  always_comb begin
    if (update_group < 3'd2) begin
      update_source = 8'h10 + 8'(update_group);
      update_code   = 8'(update_bit_in_group);
    end else if (update_group < 3'd6) begin
      update_source = 8'h20 + 8'(update_group - 3'd2);
      update_code   = 8'(update_bit_in_group);
    end else begin
      update_source = 8'h30;
      update_code   = 8'(update_bit);
    end
  end

  // HOST READ DATA
  logic [31:0] host_read_data;
  logic [31:0] status_word;

  assign status_word = {18'd0, enable_at_mgmt, core_reset_mgmt, channel_up_mgmt, 3'd0, pll_lock_mgmt,
                        link_up_mgmt};

  always_comb begin
    host_read_data = '0;
    if (host_counter_hit) host_read_data = ram_read_data;
    else case (host_addr)
      ADDR_ID:              host_read_data = ID_VALUE;
      ADDR_REVISION:        host_read_data = REVISION_VALUE;
      ADDR_SESSION:         host_read_data = {16'd0, session_at_mgmt};
      ADDR_CONTROL:         host_read_data = {16'd0, control};
      ADDR_EPOCH_PERIOD:    host_read_data = {16'd0, epoch_period_reg};
      ADDR_DIRTY_THRESHOLD: host_read_data = {16'd0, dirty_threshold_reg};
      ADDR_FLUSH_TIMEOUT:   host_read_data = {16'd0, flush_timeout_reg};
      ADDR_FILL_TIMEOUT:    host_read_data = {16'd0, fill_timeout_reg};
      ADDR_STATUS:          host_read_data = status_word;
      ADDR_LOG_COUNT:       host_read_data = {27'd0, log_count};
      ADDR_LOG_POP:         host_read_data = log_count != 0 ? log_entry[log_head] : 32'd0;
      default:              host_read_data = '0;
    endcase
  end

  // SEQUENCER STEPS
  logic host_start, count_start;

  assign host_start  = sequencer == SEQ_IDLE && !core_reset_mgmt && request_at_mgmt && !mgmt_ack;
  assign count_start = sequencer == SEQ_IDLE && !core_reset_mgmt && !host_start && count_fifo_rd_valid;

  assign count_fifo_rd_ready = count_start;
  assign ram_read_index      = host_start ? host_counter_index : count_fifo_rd_data[15:10];

  always_comb begin
    ram_write       = 1'b0;
    ram_write_index = update_index;
    ram_write_data  = update_saturated;
    seen_write      = 1'b0;
    seen_write_data = update_value;
    log_push        = 1'b0;
    log_pop         = 1'b0;
    log_push_entry  = {update_source, update_code, update_low};
    case (sequencer)
      SEQ_SWEEP: begin
        ram_write       = sweep_counters;
        ram_write_index = sweep_index;
        ram_write_data  = '0;
        seen_write      = 1'b1;
        seen_write_data = '0;
      end
      SEQ_HOST: begin
        ram_write       = core_request_write && host_counter_hit;
        ram_write_index = host_counter_index;
        ram_write_data  = '0;
        log_pop         = !core_request_write && host_addr == ADDR_LOG_POP && log_count != 0;
      end
      SEQ_COUNT: begin
        ram_write  = update_amount != '0;
        seen_write = 1'b1;
        log_push   = update_amount != '0 && LOG_MASK[update_index] && log_count != 5'(LOG_DEPTH);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_mgmt or posedge rst_mgmt) begin
    if (rst_mgmt) begin
      sequencer           <= SEQ_SWEEP;
      sweep_index         <= '0;
      sweep_counters      <= 1'b1;
      mgmt_ack            <= 1'b0;
      mgmt_response_data  <= '0;
      update_index        <= '0;
      update_value        <= '0;
      control             <= '0;
      core_reset_hold     <= '0;
      retrain_request     <= '0;
      config_toggle       <= 1'b0;
      epoch_period_reg    <= EPOCH_PERIOD_RESET;
      dirty_threshold_reg <= DIRTY_THRESHOLD_RESET;
      flush_timeout_reg   <= FLUSH_TIMEOUT_RESET;
      fill_timeout_reg    <= FILL_TIMEOUT_RESET;
    end else begin
      retrain_request <= '0;
      if (!request_at_mgmt) mgmt_ack <= 1'b0;

      // Register packets reach this block through the core, so a core reset held by its bit could never be
      // written away. The bit clears itself after 64 cycles (2.56 us) instead.
      if (control[CONTROL_CORE_RESET]) begin
        core_reset_hold <= core_reset_hold + 6'd1;
        if (core_reset_hold == '1) control[CONTROL_CORE_RESET] <= 1'b0;
      end else begin
        core_reset_hold <= '0;
      end

      case (sequencer)
        SEQ_SWEEP: begin
          sweep_index <= sweep_index + 6'd1;
          if (core_reset_mgmt) sweep_index <= '0;
          else if (sweep_index == 6'(COUNTERS - 1)) begin
            sweep_counters <= 1'b0;
            sequencer      <= SEQ_IDLE;
          end
        end

        SEQ_IDLE: begin
          if (core_reset_mgmt) begin
            sweep_index <= '0;
            sequencer   <= SEQ_SWEEP;
          end else if (host_start) sequencer <= SEQ_HOST;
          else if (count_start) begin
            update_index <= count_fifo_rd_data[15:10];
            update_value <= count_fifo_rd_data[PENDING_BITS-1:0];
            sequencer    <= SEQ_COUNT;
          end
        end

        SEQ_HOST: begin
          mgmt_response_data <= core_request_write ? 32'd0 : host_read_data;
          mgmt_ack           <= 1'b1;
          sequencer          <= SEQ_IDLE;
          if (core_request_write) begin
            case (host_addr)
              ADDR_CONTROL: begin
                control         <= core_request_data[15:0] & CONTROL_HELD;
                retrain_request <= core_request_data[1:0];
              end
              ADDR_EPOCH_PERIOD: begin
                epoch_period_reg <= core_request_data[15:0];
                config_toggle    <= ~config_toggle;
              end
              ADDR_DIRTY_THRESHOLD: begin
                dirty_threshold_reg <= core_request_data[15:0];
                config_toggle       <= ~config_toggle;
              end
              ADDR_FLUSH_TIMEOUT: begin
                flush_timeout_reg <= core_request_data[15:0];
                config_toggle     <= ~config_toggle;
              end
              ADDR_FILL_TIMEOUT: begin
                fill_timeout_reg <= core_request_data[15:0];
                config_toggle    <= ~config_toggle;
              end
              default: ;
            endcase
          end
        end

        SEQ_COUNT: sequencer <= SEQ_IDLE;

        default: sequencer <= SEQ_IDLE;
      endcase
    end
  end

  // STATUS AND ALERT PINS
  always_ff @(posedge clk_mgmt or posedge rst_mgmt) begin
    if (rst_mgmt) begin
      alert  <= '0;
      status <= '0;
    end else begin
      alert  <= notice_at_mgmt | {2{log_count != 0}};
      status <= {&link_up_mgmt, pll_lock_mgmt[0] && !core_reset_mgmt && enable_at_mgmt};
    end
  end

endmodule

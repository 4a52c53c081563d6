module jeddah_eq_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL            = 8'h00;
  localparam logic [7:0] ADDR_COMMAND         = 8'h04;
  localparam logic [7:0] ADDR_STATUS          = 8'h08;
  localparam logic [7:0] ADDR_BIT_COUNT       = 8'h0C;
  localparam logic [7:0] ADDR_TAP_INDEX       = 8'h10;
  localparam logic [7:0] ADDR_TAP_DATA        = 8'h14;
  localparam logic [7:0] ADDR_CENTER_INDEX    = 8'h18;
  localparam logic [7:0] ADDR_CENTER_VALUE    = 8'h1C;
  localparam logic [7:0] ADDR_CMA_MODULUS     = 8'h20;
  localparam logic [7:0] ADDR_DD_THRESHOLD    = 8'h24;
  localparam logic [7:0] ADDR_LOSS_THRESHOLD  = 8'h28;
  localparam logic [7:0] ADDR_STEP_LIMITS     = 8'h2C;
  localparam logic [7:0] ADDR_STEP_RULE       = 8'h30;
  localparam logic [7:0] ADDR_POWER_RULE      = 8'h34;
  localparam logic [7:0] ADDR_ERROR_POWER     = 8'h40;
  localparam logic [7:0] ADDR_POWER_ESTIMATE  = 8'h44;
  localparam logic [7:0] ADDR_STEP_VALUE      = 8'h48;
  localparam logic [7:0] ADDR_LOCK_LOSS_COUNT = 8'h4C;
  localparam logic [7:0] ADDR_ID              = 8'h50;

  localparam logic [1:0] OP_NOP   = 2'b00;
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam logic [31:0] CTRL_RUN       = 32'h1;
  localparam logic [31:0] CTRL_FREEZE    = 32'h2;
  localparam logic [31:0] CTRL_DD_ENABLE = 32'h4;
  localparam logic [31:0] COMMAND_RESTART        = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR_COUNTERS = 32'h2;
  localparam logic [31:0] STATUS_READY       = 32'h001;
  localparam logic [31:0] STATUS_ACTIVE      = 32'h002;
  localparam logic [31:0] STATUS_DD          = 32'h004;
  localparam logic [31:0] STATUS_LOCK        = 32'h008;
  localparam logic [31:0] STATUS_TAP_REFUSED = 32'h100;
  localparam logic [31:0] ID_MARK            = 32'h4A45_0000;

  // SCENARIO LIMITS
  localparam int BEAT_MAX     = 1 << 17;
  localparam int EVENT_MAX    = 1 << 12;
  localparam int DECISION_MAX = 1 << 16;

  // RING EXPECTATIONS
  localparam logic [3:0] KIND_EXECUTED    = 4'd1;
  localparam logic [3:0] KIND_NOP         = 4'd2;
  localparam logic [3:0] KIND_NO_RESPONSE = 4'd3;
  localparam logic [3:0] KIND_BUSY        = 4'd4;
  localparam logic [3:0] KIND_ZERO        = 4'd5;
  localparam logic [3:0] KIND_POLL        = 4'd6;
  localparam logic [3:0] KIND_ANY         = 4'd7;
  localparam logic [1:0] MODE_FRAME  = 2'd0;
  localparam logic [1:0] MODE_DOUBLE = 2'd1;
  localparam logic [1:0] MODE_RAW    = 2'd2;
  localparam logic [1:0] MODE_QUICK  = 2'd3;

  // The interface's shortest spacing between loads. Every command completes within 12 ring periods,
  // so a tap read loaded this far ahead of the next load must be answered by then.
  localparam int QUICK_GAP = 16;

  localparam int PACE_FULL   = 0;
  localparam int PACE_SLOW   = 1;
  localparam int PACE_RANDOM = 2;

  typedef struct packed {
    logic [3:0]  kind;
    logic [47:0] frame;    // command as loaded, for the echo
    logic [31:0] data;     // expected read data
    logic [31:0] mask;     // read data bits compared
    logic        error;    // expected error flag
    logic [31:0] tag;
    logic [31:0] epoch;
  } ring_outcome_t;

  typedef struct packed {
    logic [1:0]   mode;
    logic [127:0] raw_bits;
    logic [7:0]   raw_length;
    logic         sets_run;
    ring_outcome_t outcome;
  } ring_request_t;

  // CLOCKS, RESETS AND PORTS
  real         period_ns;
  real         ring_period_ns;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [47:0] s_axis_tdata;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  wire  [7:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  logic        ring_din;
  logic        ring_load;
  wire         ring_dout;
  wire  [8:0]  scan_out;

  jeddah_eq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_din),
    .ring_load     (ring_load),
    .ring_dout     (ring_dout),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string scenario;
  int    seed;
  int    pace;
  bit    backpressure;
  int    halt_count;
  int    refused_count;
  int    slot_write_count;
  bit    measure;
  bit    sweep;
  int    bit_limit;            // plays only the first bits of the scenario when positive
  bit    quick_reads;          // scenario tap reads are loaded with the shortest spacing
  bit    free_running;         // the stimulus repeats and decisions are counted, not compared
  bit    decisions_held;       // m_axis_tready held low
  int unsigned random_state;

  // SCENARIO
  logic [31:0] scenario_counts [0:2];
  logic [47:0] stim [0:BEAT_MAX-1];
  logic [79:0] events [0:EVENT_MAX-1];
  logic [7:0]  expected_beats [0:DECISION_MAX-1];
  int          beat_count;
  int          event_count;
  int          decision_count;
  int          bit_count;
  int          event_index;

  // CHECK STATE
  int      errors;
  int      cycle;
  realtime last_progress;
  int      protocol_violations [0:1];
  int      tx_count;              // beats accepted since the last core reset
  int      rx_count;              // decision beats received since the last core reset
  int      stream_limit;          // beats the player lets the source offer
  int      pace_wait;
  int      release_edges;
  logic    core_in_reset;
  bit      run_loaded;            // a RUN write has been loaded since the last core reset
  int      ring_ticks;            // falling ring clock edges since the start
  int      run_load_tick;         // ring_ticks at the last load of a write that sets RUN
  int      beat_cycle [0:DECISION_MAX-1];
  realtime beat_time [0:DECISION_MAX-1];
  int      stall_cycles;

  // RUN COVERAGE
  // Counts that show the run exercised what it was chosen for.
  int      halts_done;
  int      refusals_done;
  int      frozen_writes_done;
  int      frozen_write_count;
  int      slot_writes_done;
  int      slot_writes_locked;
  int      sink_full_cycles;
  int      source_stall_cycles;
  int      idle_slots;
  int      last_bit_cycle;

  // REGISTER SHADOWS
  logic [31:0] register_shadow [0:15];   // read-write registers, by word address
  logic [31:0] ctrl_shadow;
  logic [31:0] tap_index_shadow;
  logic        tap_refused_shadow;
  int          clear_slot;            // slots completed when the counters were last cleared
  bit          bench_cleared;
  int          lock_loss_before_clear;
  logic [7:0]  lane_count;
  logic [7:0]  slot_length;
  logic [31:0] id_value;
  bit          id_known;

  // RING HOST STATE
  ring_request_t ring_queue [$];
  ring_request_t ring_current;
  bit            ring_current_valid;
  int            ring_position;
  int            ring_double_pending;
  int            ring_quick_count;       // ring periods to the early load of a quick frame
  ring_outcome_t  ring_in_core;          // command whose response the next load captures
  ring_outcome_t  ring_collecting;       // response being shifted out
  int            ring_collect_count;
  logic [47:0]   ring_collect_bits;
  bit            ring_first_load;
  int            ring_next_tag;
  int            ring_loaded_tag;
  logic [47:0]   ring_response [int];
  bit            ring_response_done [int];
  logic          raw_samples [0:127];
  bit            core_ready_known;
  int            handshake_epoch;
  int            handshake_count;        // commands executed since both handshake ends were last reset
  bit            handshake_count_known;

  // UTILITY FUNCTIONS
  // Decision mismatches and other mismatches are printed up to their own limits, so that a
  // broken stream does not hide a ring or register fault.
  int decision_errors;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors - decision_errors <= 40)
      $display("MISMATCH run=%s cycle=%0d time=%0t ps: %s", test_name, cycle, $time, message);
  endfunction

  function automatic void fail_decision(string message);
    decision_errors = decision_errors + 1;
    errors = errors + 1;
    if (decision_errors <= 12)
      $display("MISMATCH run=%s cycle=%0d time=%0t ps: %s", test_name, cycle, $time, message);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic logic [47:0] command_frame(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    return {op, 6'b0, address, data};
  endfunction

  // SCENARIO FILES
  function automatic int count_lines(string path);
    int    fd;
    int    lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 1)
        lines = lines + 1;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_scenario(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (count_lines({folder, "counts.hex"}) != 3) begin
      fail({"bad or missing ", folder, "counts.hex"});
      finish_run();
    end
    $readmemh({folder, "counts.hex"}, scenario_counts);
    beat_count = int'(scenario_counts[0]);
    event_count = int'(scenario_counts[1]);
    decision_count = int'(scenario_counts[2]);
    bit_count = beat_count / 2;
    if (beat_count > BEAT_MAX || event_count > EVENT_MAX || decision_count > DECISION_MAX
        || beat_count % 2 != 0 || decision_count != bit_count) begin
      fail($sformatf("scenario %s: counts %0d beats, %0d events, %0d decisions do not fit the bench",
                     name, beat_count, event_count, decision_count));
      finish_run();
    end
    if (count_lines({folder, "stim.hex"}) != beat_count
        || count_lines({folder, "expect.hex"}) != decision_count
        || (event_count > 0 && count_lines({folder, "events.hex"}) != event_count)) begin
      fail($sformatf("scenario %s: file lengths differ from counts.hex", name));
      finish_run();
    end
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "expect.hex"}, expected_beats);
    if (event_count > 0)
      $readmemh({folder, "events.hex"}, events);
    for (int index = 1; index < event_count; index++) begin
      if (events[index][79:48] < events[index-1][79:48])
        fail($sformatf("scenario %s: event %0d is out of bit order", name, index));
    end
    if (event_count > 0 && events[event_count-1][79:48] > bit_count)
      fail($sformatf("scenario %s: last event lies beyond the stream", name));

    // the events at or beyond a shortened end are dropped with the rest of the stream
    if (bit_limit > 0 && bit_limit < bit_count) begin
      bit_count = bit_limit;
      beat_count = 2 * bit_limit;
      decision_count = bit_limit;
      while (event_count > 0 && int'(events[event_count-1][79:48]) >= bit_limit)
        event_count = event_count - 1;
    end
    $display("scenario %s: %0d bits, %0d events", name, bit_count, event_count);
  endtask

  // CLOCKS
  task automatic start_clocks();
    fork
      begin
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
      end
      begin
        ring_clk = 1'b0;
        #(7.31);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // CYCLE COUNT AND RESET VIEW
  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_edges <= 0;
    else if (release_edges < 2)
      release_edges <= release_edges + 1;
  end

  // The core leaves reset at the second rising edge after rst_n rises, so outputs sampled
  // at the first two edges still belong to the reset state.
  assign core_in_reset = !rst_n || release_edges < 2;

  // SAMPLE SOURCE
  // The slow pace waits up to two slots and a half after each bit (about 2.6 Mb/s on average),
  // so that many slots are followed by at least one idle slot.
  function automatic int next_gap();
    case (pace)
      PACE_SLOW:   return (tx_count % 2 == 0) ? random_range(0, 2 * int'(slot_length) + 10) : random_range(0, 6);
      PACE_RANDOM: return (random_next() % 4 == 0) ? random_range(1, 6) : 0;
      default:     return 0;
    endcase
  endfunction

  // The source offers the next beat in the first cycle after rst_n rises. The block must not
  // accept it before RUN has been written, and the source holds it until it is taken.
  always @(posedge clk or negedge rst_n or posedge rst_n) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      tx_count = 0;
      pace_wait = 0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        tx_count = tx_count + 1;
        pace_wait = next_gap();
        last_progress = $realtime;

        // at most 8 decisions owed and 4 beats buffered, with one beat of slack for the
        // order in which this edge is seen
        if (tx_count > 2 * (rx_count + 8) + 4 + 1)
          fail($sformatf("beat %0d accepted with only %0d decisions out", tx_count - 1, rx_count));
        if (tx_count % 2 == 0) begin
          if (cycle - last_bit_cycle >= 2 * int'(slot_length))
            idle_slots = idle_slots + 1;
          last_bit_cycle = cycle;
        end
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (pace_wait > 0) begin
          pace_wait = pace_wait - 1;
          s_axis_tvalid <= 1'b0;
        end else if (tx_count < stream_limit && (tx_count < beat_count || free_running)) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= stim[tx_count % beat_count];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // SINK ACCEPTANCE RULES
  always @(posedge clk) begin
    if (!core_in_reset && s_axis_tready === 1'b1 && !run_loaded)
      fail("s_axis_tready high before RUN was written after the core reset");
    if (!core_in_reset && run_loaded && s_axis_tvalid && s_axis_tready === 1'b0)
      sink_full_cycles = sink_full_cycles + 1;
    if (!core_in_reset && m_axis_tvalid === 1'b1 && !m_axis_tready)
      source_stall_cycles = source_stall_cycles + 1;
  end

  // DECISION SINK
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_count = 0;
    end else if (!core_in_reset && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (rx_count >= tx_count / 2)
        fail($sformatf("decision beat %0d (%02h) with only %0d bits accepted since the core reset",
                       rx_count, m_axis_tdata, tx_count / 2));
      else if (!free_running && rx_count >= decision_count)
        fail($sformatf("extra decision beat %0d (%02h)", rx_count, m_axis_tdata));
      else if (!free_running && m_axis_tdata !== expected_beats[rx_count])
        fail_decision($sformatf("decision beat %0d: got %02h, expected %02h", rx_count, m_axis_tdata,
                       expected_beats[rx_count]));
      if (rx_count < DECISION_MAX) begin
        beat_cycle[rx_count] = cycle;
        beat_time[rx_count] = $realtime;
      end
      rx_count = rx_count + 1;
      last_progress = $realtime;
    end

    // back-pressure in bursts, with long stalls that fill the sink
    if (decisions_held) begin
      m_axis_tready <= 1'b0;
    end else if (!backpressure) begin
      m_axis_tready <= 1'b1;
    end else if (stall_cycles > 0) begin
      stall_cycles = stall_cycles - 1;
      m_axis_tready <= 1'b0;
    end else if (random_next() % 300 == 0) begin
      stall_cycles = random_range(40, 300);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= (random_next() % 4 != 0);
    end
  end

  // PROTOCOL MONITORS
  axis_stream_monitor sample_monitor (
    .clk           (clk),
    .in_reset      (core_in_reset),
    .dut_is_source (1'b0),
    .tdata         (s_axis_tdata),
    .tvalid        (s_axis_tvalid),
    .tready        (s_axis_tready),
    .stream_id     (0),
    .violations    (protocol_violations[0])
  );

  axis_stream_monitor decision_monitor (
    .clk           (clk),
    .in_reset      (core_in_reset),
    .dut_is_source (1'b1),
    .tdata         ({40'd0, m_axis_tdata}),
    .tvalid        (m_axis_tvalid),
    .tready        (m_axis_tready),
    .stream_id     (1),
    .violations    (protocol_violations[1])
  );

  // RING RESPONSE CHECK
  function automatic void check_response(ring_outcome_t outcome, logic [47:0] response);
    bit          executed_ok;
    bit          no_response_ok;
    bit          ok;
    logic [1:0]  op;
    op = outcome.frame[47:46];
    executed_ok = response[47] === 1'b1 && response[46] === 1'b0 && response[45] === outcome.error
                  && response[44] === 1'b0 && response[43:42] === op && response[41:40] === 2'b00
                  && response[39:32] === outcome.frame[39:32];
    if (op == OP_READ)
      executed_ok = executed_ok && (((response[31:0] ^ outcome.data) & outcome.mask) === 32'd0);
    else
      executed_ok = executed_ok && response[31:0] === 32'd0;
    no_response_ok = response[47:44] === 4'b0100;
    case (outcome.kind)
      KIND_EXECUTED:    ok = executed_ok;
      KIND_NOP:         ok = response === {1'b1, 47'd0};
      KIND_NO_RESPONSE: ok = no_response_ok;
      KIND_BUSY:        ok = response[47] === 1'b0 && response[44] === 1'b1;
      KIND_ZERO:        ok = response === 48'd0;
      KIND_POLL:        ok = no_response_ok || executed_ok;
      default:          ok = 1'b1;
    endcase
    if (!ok) begin
      if (op == OP_READ && outcome.kind != KIND_ZERO && outcome.kind != KIND_BUSY)
        fail($sformatf("ring response %h to %h (kind %0d, tag %0d): expected data %h mask %h error %0d",
                       response, outcome.frame, outcome.kind, outcome.tag, outcome.data, outcome.mask, outcome.error));
      else
        fail($sformatf("ring response %h to %h (kind %0d, tag %0d), expected error %0d",
                       response, outcome.frame, outcome.kind, outcome.tag, outcome.error));
    end
    if (outcome.kind == KIND_POLL && response[47] === 1'b1 && outcome.epoch == handshake_epoch)
      handshake_count = handshake_count + 1;
    if (outcome.tag != 0) begin
      ring_response[outcome.tag] = response;
      ring_response_done[outcome.tag] = 1'b1;
    end
    last_progress = $realtime;
  endfunction

  function automatic void lose_collection();
    if (ring_collecting.tag != 0) begin
      ring_response[ring_collecting.tag] = 48'hxxxx_xxxx_xxxx;
      ring_response_done[ring_collecting.tag] = 1'b1;
    end
  endfunction

  // RING HOST
  // Inputs change and ring_dout is sampled at the falling edge of ring_clk, half a period
  // away from the block's sampling edge. The host ticks every period, because the ring shifts
  // at every rising edge without a load, whether a frame is being sent or not.
  function automatic void ring_tick();
    logic         dout;
    ring_outcome_t captured;
    dout = ring_dout;

    if (!ring_rst_n) begin
      if (dout !== 1'b0)
        fail("ring_dout not low during the ring reset");
      if (ring_current_valid && ring_current.outcome.tag != 0) begin
        ring_response[ring_current.outcome.tag] = 48'hxxxx_xxxx_xxxx;
        ring_response_done[ring_current.outcome.tag] = 1'b1;
        ring_loaded_tag = ring_current.outcome.tag;
      end
      if (ring_collect_count < 48)
        lose_collection();
      if (ring_in_core.tag != 0 && !ring_response_done.exists(ring_in_core.tag)) begin
        ring_response[ring_in_core.tag] = 48'hxxxx_xxxx_xxxx;
        ring_response_done[ring_in_core.tag] = 1'b1;
      end
      ring_current_valid = 1'b0;
      ring_double_pending = 0;
      ring_quick_count = 0;
      ring_in_core = '0;
      ring_collecting = '0;
      ring_collecting.kind = KIND_ZERO;
      ring_collect_count = 0;
      ring_first_load = 1'b1;
      ring_din = 1'b0;
      ring_load = 1'b0;
      return;
    end

    // collect the response shifted out since the last load
    if (ring_collect_count < 48) begin
      ring_collect_bits[47 - ring_collect_count] = dout;
      ring_collect_count = ring_collect_count + 1;
      if (ring_collect_count == 48)
        check_response(ring_collecting, ring_collect_bits);
    end

    // Early load of a quick frame. The register then holds the low 33 bits of the response captured
    // at the quick frame's own load, which are zero after a write, so the early frame is a no-operation.
    if (ring_quick_count > 0) begin
      ring_quick_count = ring_quick_count - 1;
      ring_din = 1'b0;
      ring_load = 1'b0;
      if (ring_quick_count > 0)
        return;
      if (ring_collect_count < 48)
        lose_collection();
      ring_collecting = ring_in_core;
      ring_collect_count = 0;
      ring_in_core = '0;
      ring_in_core.kind = KIND_NOP;
      ring_in_core.epoch = handshake_epoch;
      handshake_count_known = 1'b0;
      ring_load = 1'b1;
      return;
    end

    // the second load of a double load finds the first command still in the core
    if (ring_double_pending > 0) begin
      ring_double_pending = 0;
      if (ring_collect_count < 48)
        lose_collection();
      ring_collecting = '0;
      ring_collecting.kind = KIND_BUSY;
      ring_collecting.epoch = handshake_epoch;
      ring_collect_count = 0;
      ring_din = 1'b0;
      ring_load = 1'b1;
      return;
    end

    if (!ring_current_valid && ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
      ring_current_valid = 1'b1;
      ring_position = 0;
    end

    if (!ring_current_valid) begin
      ring_din = 1'b0;
      ring_load = 1'b0;
      return;
    end

    if (ring_current.mode == MODE_RAW) begin
      if (ring_position > 0)
        raw_samples[ring_position - 1] = dout;
      if (ring_position < int'(ring_current.raw_length)) begin
        ring_din = ring_current.raw_bits[127 - ring_position];
        ring_load = 1'b0;
        ring_position = ring_position + 1;
      end else begin
        ring_din = 1'b0;
        ring_load = 1'b0;
        ring_current_valid = 1'b0;
        ring_loaded_tag = ring_current.outcome.tag;
        ring_response_done[ring_current.outcome.tag] = 1'b1;
      end
      return;
    end

    if (ring_position < 48) begin
      ring_din = ring_current.outcome.frame[47 - ring_position];
      ring_load = 1'b0;
      ring_position = ring_position + 1;
      return;
    end

    // load: capture the response of the command in the core, hand over the new one
    if (ring_collect_count < 48)
      lose_collection();
    if (ring_first_load) begin
      captured = '0;
      captured.kind = KIND_ZERO;
    end else begin
      captured = ring_in_core;
    end
    ring_first_load = 1'b0;
    ring_collecting = captured;
    ring_collect_count = 0;
    ring_in_core = ring_current.outcome;
    ring_in_core.epoch = handshake_epoch;
    if (ring_current.outcome.kind == KIND_EXECUTED)
      handshake_count = handshake_count + 1;
    if (ring_current.outcome.kind == KIND_NOP)
      handshake_count_known = 1'b0;
    if (ring_current.sets_run) begin
      run_loaded = 1'b1;
      run_load_tick = ring_ticks;
    end
    ring_din = 1'b0;
    ring_load = 1'b1;
    ring_current_valid = 1'b0;
    ring_loaded_tag = ring_current.outcome.tag;
    if (ring_current.mode == MODE_DOUBLE)
      ring_double_pending = 1;
    if (ring_current.mode == MODE_QUICK)
      ring_quick_count = QUICK_GAP;
  endfunction

  initial begin
    ring_din = 1'b0;
    ring_load = 1'b0;
    ring_ticks = 0;
    run_load_tick = 0;
    forever begin
      @(negedge ring_clk);
      ring_ticks = ring_ticks + 1;
      ring_tick();
    end
  end

  // RING COMMANDS
  task automatic ring_submit_request(ring_request_t request, output int tag);
    tag = ring_next_tag;
    ring_next_tag = ring_next_tag + 1;
    request.outcome.tag = tag;
    ring_queue.push_back(request);
  endtask

  task automatic ring_command(logic [1:0] op, logic [7:0] address, logic [31:0] data, logic [3:0] kind,
                              logic [31:0] mask, logic error, output int tag);
    ring_request_t request;
    request = '0;
    request.mode = MODE_FRAME;
    request.outcome.kind = kind;
    request.outcome.frame = command_frame(op, address, (op == OP_READ) ? 32'd0 : data);
    request.outcome.data = (op == OP_READ) ? data : 32'd0;
    request.outcome.mask = mask;
    request.outcome.error = error;
    request.sets_run = (op == OP_WRITE) && (address[7:2] == ADDR_CTRL[7:2]) && data[0]
                       && (kind == KIND_EXECUTED || kind == KIND_POLL);
    ring_submit_request(request, tag);
  endtask

  function automatic bit ring_idle();
    return ring_queue.size() == 0 && !ring_current_valid && ring_double_pending == 0 && ring_quick_count == 0;
  endfunction

  task automatic ring_wait_loaded(int tag);
    while (ring_loaded_tag < tag)
      @(posedge ring_clk);
  endtask

  // A response is captured at the load after its own and shifted out over the 48 periods that
  // follow. When nothing else is queued an ID read is sent to push it out.
  task automatic ring_wait_response(int tag);
    int flush_tag;
    while (!ring_response_done.exists(tag)) begin
      if (ring_idle() && ring_loaded_tag == tag && ring_in_core.tag == tag) begin
        if (core_ready_known)
          ring_command(OP_READ, ADDR_ID, id_known ? id_value : ID_MARK, KIND_EXECUTED,
                       id_known ? 32'hFFFF_FFFF : 32'hFFFF_0000, 1'b0, flush_tag);
        else
          ring_command(OP_READ, ADDR_ID, ID_MARK, KIND_POLL, 32'hFFFF_0000, 1'b0, flush_tag);
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_drain();
    int last;
    last = ring_next_tag - 1;
    if (last > 0)
      ring_wait_response(last);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic error = 1'b0);
    int tag;
    ring_command(OP_WRITE, address, data, KIND_EXECUTED, 32'd0, error, tag);
    note_write(address, data, error);
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] data, logic [31:0] mask = 32'hFFFF_FFFF,
                           logic error = 1'b0);
    int tag;
    ring_command(OP_READ, address, data, KIND_EXECUTED, mask, error, tag);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    int tag;
    ring_command(OP_READ, address, 32'd0, KIND_EXECUTED, 32'd0, 1'b0, tag);
    ring_wait_response(tag);
    data = ring_response[tag][31:0];
  endtask

  // REGISTER FIELDS
  // Bits kept by the read-write registers and their reset values. A register outside this list
  // is not read-write.
  function automatic logic [31:0] register_mask(logic [7:0] address);
    case ({address[7:2], 2'b00})
      ADDR_CTRL:           return 32'h0000_0007;
      ADDR_TAP_INDEX:      return 32'h0000_003F;
      ADDR_CENTER_INDEX:   return 32'h0000_003F;
      ADDR_CENTER_VALUE:   return 32'hFFFF_FFFF;
      ADDR_CMA_MODULUS:    return 32'h000F_FFFF;
      ADDR_DD_THRESHOLD:   return 32'h0FFF_FFFF;
      ADDR_LOSS_THRESHOLD: return 32'h0FFF_FFFF;
      ADDR_STEP_LIMITS:    return 32'h3FFF_FFFF;
      ADDR_STEP_RULE:      return 32'h0000_0F0F;
      ADDR_POWER_RULE:     return 32'h0FFF_FFFF;
      default:             return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] address);
    case ({address[7:2], 2'b00})
      ADDR_CENTER_INDEX:   return 32'd5;
      ADDR_CENTER_VALUE:   return 32'h0000_4000;
      ADDR_CMA_MODULUS:    return 32'd1000;
      ADDR_DD_THRESHOLD:   return 32'h0500_8000;
      ADDR_LOSS_THRESHOLD: return 32'h0818_0000;
      ADDR_STEP_LIMITS:    return 32'h1F4F_A040;
      ADDR_STEP_RULE:      return 32'h0000_0B06;
      ADDR_POWER_RULE:     return 32'h0410_0000;
      default:             return 32'd0;
    endcase
  endfunction

  // SHADOW REGISTERS
  function automatic void shadow_reset();
    for (int index = 0; index < 16; index++)
      register_shadow[index] = register_reset(8'(index * 4));
    ctrl_shadow = 32'd0;
    tap_index_shadow = 32'd0;
    tap_refused_shadow = 1'b0;
    clear_slot = 0;
    bench_cleared = 1'b0;
    lock_loss_before_clear = 0;
  endfunction

  function automatic void note_write(logic [7:0] address, logic [31:0] data, logic error);
    if (address < 8'h40 && register_mask(address) != 32'd0)
      register_shadow[address[5:2]] = data & register_mask(address);
    case ({address[7:2], 2'b00})
      ADDR_CTRL:      ctrl_shadow = data & 32'h7;
      ADDR_TAP_INDEX: tap_index_shadow = data & 32'h3F;
      ADDR_STATUS:    if (data[8]) tap_refused_shadow = 1'b0;
      ADDR_TAP_DATA:  if (error) tap_refused_shadow = 1'b1;
      default: ;
    endcase
  endfunction

  // CORE READY
  task automatic wait_core_ready();
    int   tag;
    int   polls;
    bit   ready;
    ready = 1'b0;
    polls = 0;
    while (!ready) begin
      ring_command(OP_READ, ADDR_STATUS, STATUS_READY, KIND_POLL, STATUS_READY, 1'b0, tag);
      ring_wait_response(tag);
      if (ring_response[tag][47] === 1'b1)
        ready = 1'b1;
      polls = polls + 1;
      if (polls > 40) begin
        fail("STATUS.READY never rose after the core reset");
        finish_run();
      end
    end
    core_ready_known = 1'b1;
  endtask

  task automatic read_id();
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    id_value = value;
    lane_count = value[7:0];
    slot_length = value[15:8];
    if (value[31:16] !== 16'h4A45)
      fail($sformatf("ID reads %h, expected 4A45 in [31:16]", value));
    if (lane_count < 3 || lane_count > 5 || slot_length != (64 + lane_count - 1) / lane_count + 4)
      fail($sformatf("ID reads %h: lane count %0d and slot length %0d do not agree", value,
                     lane_count, slot_length));
    id_known = 1'b1;
  endtask

  // RESETS
  task automatic power_on();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    stream_limit = 1;
    #(3.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_ready_known = 1'b0;
    run_loaded = 1'b0;
    handshake_epoch = handshake_epoch + 1;
    handshake_count = 0;
    handshake_count_known = 1'b1;
    shadow_reset();
    repeat (4) @(posedge ring_clk);
    release_ring_reset();
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    wait_core_ready();
    read_id();
  endtask

  // Released half a period minus 1 ns after a rising edge, so that the host's next tick
  // already sees the ring out of reset and can start a frame in the first cycle.
  task automatic release_ring_reset();
    @(posedge ring_clk);
    #(ring_period_ns / 2.0 - 1.0);
    ring_rst_n = 1'b1;
  endtask

  function automatic void core_reset_assert();
    rst_n = 1'b0;
    core_ready_known = 1'b0;
    run_loaded = 1'b0;
    handshake_epoch = handshake_epoch + 1;
    handshake_count = 0;
    handshake_count_known = 1'b1;
    shadow_reset();
  endfunction

  // BIT COUNT
  // The bench clears the counters only while the stream is paused and every slot is done, so
  // the slot count at the clear is exact.
  task automatic bench_clear_counters(int parity);
    int tag;
    ring_command(OP_READ, ADDR_LOCK_LOSS_COUNT, 32'd0, KIND_EXECUTED, 32'd0, 1'b0, tag);
    ring_drain();
    lock_loss_before_clear = int'(ring_response[tag][31:0]);
    if (parity >= 0)
      pad_parity(parity);
    ring_command(OP_WRITE, ADDR_COMMAND, COMMAND_CLEAR_COUNTERS, KIND_EXECUTED, 32'd0, 1'b0, tag);
    ring_wait_loaded(tag);
    repeat (13) @(posedge ring_clk);
    clear_slot = rx_count;
    bench_cleared = 1'b1;
  endtask

  // Stops the source at the next bit boundary and waits until every slot has sent its decision.
  int paused_limit;

  task automatic pause_stream();
    int target;
    @(negedge clk);
    paused_limit = stream_limit;
    target = tx_count + (s_axis_tvalid ? 1 : 0);
    target = target + (target % 2);
    if (target < stream_limit)
      stream_limit = target;
    while (tx_count < stream_limit || rx_count < stream_limit / 2)
      @(posedge clk);
    repeat (4 * 26) @(posedge clk);
  endtask

  task automatic resume_stream();
    stream_limit = paused_limit;
  endtask

  task automatic check_bit_count_paused();
    logic [31:0] value;
    pause_stream();
    reg_read(ADDR_BIT_COUNT, value);
    check_bit_count(value);
    resume_stream();
  endtask

  // Read only while idle, when the slots completed equal the decisions received.
  function automatic void check_bit_count(logic [31:0] value);
    if (int'(value) != rx_count - clear_slot)
      fail($sformatf("BIT_COUNT reads %0d, expected %0d slots since the clear", value,
                     rx_count - clear_slot));
  endfunction

  // EVENT HOOKS
  // Checks that the player runs between scenario events. They run in a process of their own,
  // because the simulator copies a task's body into every caller and the player has many callers.
  localparam int HOOK_HALTED         = 1;
  localparam int HOOK_FROZEN_RECORD  = 2;
  localparam int HOOK_FROZEN_COMPARE = 3;

  int hook_kind;

  task automatic run_hook(int kind);
    hook_kind = kind;
    wait (hook_kind == 0);
  endtask

  initial begin
    hook_kind = 0;
    forever begin
      wait (hook_kind != 0);
      case (hook_kind)
        HOOK_HALTED:         halted_tap_checks();
        HOOK_FROZEN_RECORD:  frozen_tap_record();
        HOOK_FROZEN_COMPARE: frozen_tap_compare();
        default:             fail($sformatf("unknown hook %0d", hook_kind));
      endcase
      hook_kind = 0;
    end
  end

  // EVENTS
  bit previous_event_write;

  task automatic run_event(logic [79:0] word);
    logic [1:0]  op;
    logic [7:0]  address;
    logic [31:0] data;
    logic        error;
    int          tag;
    op = word[47:46];
    address = word[39:32];
    data = word[31:0];
    error = word[40];
    if (op == OP_WRITE) begin
      ring_command(OP_WRITE, address, data, KIND_EXECUTED, 32'd0, error, tag);
      note_write(address, data, error);
      if ({address[7:2], 2'b00} == ADDR_COMMAND && data[1]) begin
        clear_slot = int'(word[79:48]);
        bench_cleared = 1'b0;
      end
      if (quick_reads && {address[7:2], 2'b00} == ADDR_CTRL && !data[0])
        run_hook(HOOK_HALTED);
    end else if (op == OP_READ) begin
      if ({address[7:2], 2'b00} == ADDR_BIT_COUNT && bench_cleared) begin
        ring_command(OP_READ, address, data, KIND_EXECUTED, 32'd0, error, tag);
        ring_wait_response(tag);
        check_bit_count(ring_response[tag][31:0]);
      end else if ({address[7:2], 2'b00} == ADDR_LOCK_LOSS_COUNT && bench_cleared) begin
        ring_command(OP_READ, address, data - lock_loss_before_clear, KIND_EXECUTED, 32'hFFFF_FFFF,
                     error, tag);
      end else if (quick_reads && {address[7:2], 2'b00} == ADDR_TAP_DATA && !error && previous_event_write) begin
        quick_command(address, data, 32'hFFFF_FFFF, tag);
      end else begin
        ring_command(OP_READ, address, data, KIND_EXECUTED, 32'hFFFF_FFFF, error, tag);
      end
    end else begin
      fail($sformatf("event %h has no operation", word));
    end
    previous_event_write = (op == OP_WRITE);
  endtask

  // PLAYER
  // The player offers the stream up to the next bit that carries events, waits until every
  // slot of the earlier bits has sent its decision, performs the events through the ring and
  // goes on. Injections are run on the way while the stream flows.
  int injection_rx [$];
  int injection_kind [$];
  int tag_unused;

  localparam int INJECT_HALT         = 1;
  localparam int INJECT_REFUSED      = 2;
  localparam int INJECT_FROZEN_WRITE = 3;
  localparam int INJECT_SLOT_START   = 4;

  function automatic bit bits_done(int bit_index);
    if (ctrl_shadow[0])
      return rx_count >= bit_index && tx_count >= 2 * bit_index;
    else
      return tx_count >= 2 * bit_index;
  endfunction

  task automatic player_restart();
    event_index = 0;
  endtask

  // Returns when rx_count reaches stop_rx, or at the end of the scenario when stop_rx is negative.
  // The player runs in a process of its own, like the event hooks above.
  int play_stop;
  bit play_busy;

  task automatic play(int stop_rx);
    play_stop = stop_rx;
    play_busy = 1'b1;
    wait (!play_busy);
  endtask

  initial begin
    play_busy = 1'b0;
    forever begin
      wait (play_busy);
      play_scenario(play_stop);
      play_busy = 1'b0;
    end
  end

  task automatic play_scenario(int stop_rx);
    int next_bit;
    forever begin
      next_bit = (event_index < event_count) ? int'(events[event_index][79:48]) : bit_count;
      stream_limit = 2 * next_bit;
      while (!bits_done(next_bit)) begin
        if (stop_rx >= 0 && rx_count >= stop_rx)
          return;
        if (injection_rx.size() > 0 && rx_count >= injection_rx[0])
          run_injection();
        else
          @(posedge clk);
      end
      if (event_index >= event_count)
        break;
      if (test_name == "freeze" && frozen_taps_read && ctrl_shadow[1])
        run_hook(HOOK_FROZEN_COMPARE);
      while (event_index < event_count && int'(events[event_index][79:48]) == next_bit) begin
        run_event(events[event_index]);
        event_index = event_index + 1;
      end
      ring_drain();
      if (test_name == "freeze" && !frozen_taps_read && ctrl_shadow[0] && ctrl_shadow[1])
        run_hook(HOOK_FROZEN_RECORD);
    end
    if (stop_rx >= 0 && rx_count >= stop_rx)
      return;
    // a stray beat after this wait is still caught by the sink during the final checks
    repeat (4 * 26) @(posedge clk);
    if (rx_count != decision_count)
      fail($sformatf("%0d decision beats received, expected %0d", rx_count, decision_count));
  endtask

  task automatic run_injection();
    int kind;
    kind = injection_kind.pop_front();
    void'(injection_rx.pop_front());
    case (kind)
      INJECT_HALT:    inject_halt();
      INJECT_REFUSED: inject_refused();
      INJECT_FROZEN_WRITE: inject_frozen_write();
      INJECT_SLOT_START: inject_slot_start();
      default: ;
    endcase
  endtask

  function automatic void plan_injections(int count, int kind);
    int position;
    int slot;
    for (int index = 0; index < count; index++) begin
      position = (index + 1) * bit_count / (count + 1) + random_range(-5, 5);
      slot = 0;
      while (slot < injection_rx.size() && injection_rx[slot] <= position)
        slot = slot + 1;
      injection_rx.insert(slot, position);
      injection_kind.insert(slot, kind);
    end
  endfunction

  // Halts mid-stream, while slots and errors are in flight, and resumes. The vectors know no
  // timing, so the decisions must not change.
  task automatic inject_halt();
    if (!ctrl_shadow[0])
      return;
    halts_done = halts_done + 1;
    ring_command(OP_WRITE, ADDR_CTRL, ctrl_shadow & ~CTRL_RUN, KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    ring_wait_loaded(tag_unused);
    repeat (random_range(20, 800)) @(posedge clk);
    ring_command(OP_WRITE, ADDR_CTRL, ctrl_shadow, KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    ring_wait_loaded(tag_unused);
  endtask

  // Queues the writes one after another from 16 bits after the model's first locked beat. Each takes
  // about 27 bits and at most 36, because the stream runs on while the launch waits and the frame shifts in.
  function automatic void plan_slot_start_writes(int count);
    int first;
    int slot;
    first = 0;
    while (first < decision_count && !expected_beats[first][1])
      first = first + 1;
    if (bit_count - first < 16 + 30 * count) begin
      fail($sformatf("only %0d locked bits for %0d slot-start writes", bit_count - first, count));
      return;
    end
    for (int write = 0; write < count; write++) begin
      slot = 0;
      while (slot < injection_rx.size() && injection_rx[slot] <= first + 16)
        slot = slot + 1;
      injection_rx.insert(slot, first + 16);
      injection_kind.insert(slot, INJECT_SLOT_START);
    end
  endfunction

  // Clears RUN and DD_ENABLE in one write while locked at the full rate. CTRL acts only from the next
  // slot start, so the slot in progress still tracks, the lock holds and the decisions must not change.
  // With the sink full the slots keep step with the ring load that last set RUN, and 57 ring periods
  // are 18 slots and 2.4 ns. The frame is therefore started at a count of ring periods since that load
  // that steps through all 57 residues, which puts the register change in every cycle of a slot.
  task automatic inject_slot_start();
    int          received;
    logic [31:0] lock_status;
    if (ctrl_shadow != (CTRL_RUN | CTRL_DD_ENABLE))
      return;

    // launch at the next ring phase of the sweep
    received = rx_count;
    while (rx_count == received)
      @(posedge clk);
    @(posedge ring_clk);
    while ((ring_ticks - run_load_tick) % 57 != slot_writes_done % 57)
      @(posedge ring_clk);
    slot_writes_done = slot_writes_done + 1;

    // halt and leave tracking in one write
    ring_command(OP_WRITE, ADDR_CTRL, ctrl_shadow & ~(CTRL_RUN | CTRL_DD_ENABLE), KIND_EXECUTED, 32'd0,
                 1'b0, tag_unused);
    ring_wait_loaded(tag_unused);

    // halted state against the model
    repeat (4 * int'(slot_length)) @(posedge clk);
    received = rx_count;
    lock_status = expected_beats[received][1] ? (STATUS_DD | STATUS_LOCK) : 32'd0;
    if (lock_status != 32'd0)
      slot_writes_locked = slot_writes_locked + 1;
    ring_command(OP_READ, ADDR_STATUS, STATUS_READY | lock_status, KIND_EXECUTED,
                 STATUS_READY | STATUS_ACTIVE | STATUS_DD | STATUS_LOCK, 1'b0, tag_unused);
    ring_wait_loaded(tag_unused);
    if (rx_count != received)
      fail($sformatf("decision beat %0d sent after the halt settled at %0d", rx_count - 1, received));

    // resume
    ring_command(OP_WRITE, ADDR_CTRL, ctrl_shadow, KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    ring_wait_loaded(tag_unused);
  endtask

  // Places writes inside the first stretch where the events leave the block running and frozen,
  // one for every 60 bits of it, up to the count asked for.
  function automatic void plan_frozen_writes(int count);
    logic [31:0] control;
    int          start;
    int          stop;
    int          position;
    int          slot;
    control = 32'd0;
    start = -1;
    frozen_write_count = 0;
    for (int index = 0; index <= event_count && count > 0; index++) begin
      position = (index < event_count) ? int'(events[index][79:48]) : bit_count;
      if (start >= 0 && (index == event_count || position > start) && position - start >= 60) begin
        stop = position;
        if (count > (stop - start) / 60)
          count = (stop - start) / 60;
        frozen_write_count = count;
        for (int write = 0; write < count; write++) begin
          position = start + 10 + write * (stop - start - 20) / count;
          slot = 0;
          while (slot < injection_rx.size() && injection_rx[slot] <= position)
            slot = slot + 1;
          injection_rx.insert(slot, position);
          injection_kind.insert(slot, INJECT_FROZEN_WRITE);
        end
        count = 0;
      end
      if (index < event_count && events[index][47:46] == OP_WRITE && events[index][39:32] == ADDR_CTRL) begin
        control = events[index][31:0];
        start = (control[0] && control[1]) ? int'(events[index][79:48]) : -1;
      end
    end
  endfunction

  // While frozen and running, a tap is read and written back with its own value. The write must
  // find a cycle in which the filter does not read that word, and the stream must not change.
  task automatic inject_frozen_write();
    int          tap;
    logic [31:0] value;
    if (!ctrl_shadow[0] || !ctrl_shadow[1])
      return;
    frozen_writes_done = frozen_writes_done + 1;
    tap = random_range(0, 63);
    ring_command(OP_WRITE, ADDR_TAP_INDEX, 32'(tap), KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    reg_read(ADDR_TAP_DATA, value);
    ring_command(OP_WRITE, ADDR_TAP_DATA, value, KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    ring_command(OP_READ, ADDR_TAP_DATA, value, KIND_EXECUTED, 32'hFFFF_FFFF, 1'b0, tag_unused);
    ring_command(OP_WRITE, ADDR_TAP_INDEX, tap_index_shadow, KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    ring_wait_loaded(tag_unused);
  endtask

  // A tap write while the taps adapt is refused and must leave the adaptation untouched.
  task automatic inject_refused();
    logic [31:0] tap;
    bit          refused_before;
    if (!ctrl_shadow[0] || ctrl_shadow[1])
      return;
    refusals_done = refusals_done + 1;
    tap = random_range(0, 63);
    refused_before = tap_refused_shadow;
    ring_command(OP_WRITE, ADDR_TAP_INDEX, tap, KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    ring_command(OP_WRITE, ADDR_TAP_DATA, random_next(), KIND_EXECUTED, 32'd0, 1'b1, tag_unused);
    ring_command(OP_READ, ADDR_STATUS, STATUS_TAP_REFUSED, KIND_EXECUTED, STATUS_TAP_REFUSED, 1'b0, tag_unused);
    if (!refused_before) begin
      ring_command(OP_WRITE, ADDR_STATUS, STATUS_TAP_REFUSED, KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    end
    ring_command(OP_WRITE, ADDR_TAP_INDEX, tap_index_shadow, KIND_EXECUTED, 32'd0, 1'b0, tag_unused);
    ring_wait_loaded(tag_unused);
  endtask

  // END OF RUN
  task automatic check_coverage();
    $display("run %s: %0d halts, %0d refused tap writes, %0d frozen tap writes, %0d slot-start writes (%0d locked), %0d idle slots, sink full %0d cycles, decisions stalled %0d cycles",
             test_name, halts_done, refusals_done, frozen_writes_done, slot_writes_done,
             slot_writes_locked, idle_slots, sink_full_cycles, source_stall_cycles);
    if (injection_rx.size() != 0 || halts_done != halt_count || refusals_done != refused_count
        || frozen_writes_done != frozen_write_count || slot_writes_locked != slot_write_count)
      fail($sformatf("%0d of %0d halts, %0d of %0d refused, %0d of %0d frozen tap writes and %0d of %0d locked slot-start writes done",
                     halts_done, halt_count, refusals_done, refused_count, frozen_writes_done,
                     frozen_write_count, slot_writes_locked, slot_write_count));
    if (pace == PACE_SLOW)
      check_idle_slots(bit_count);
    if (backpressure && (sink_full_cycles < 100 || source_stall_cycles < 100))
      fail("back-pressure never filled the sink");
  endtask

  function automatic void check_idle_slots(int bits);
    if (idle_slots < bits / 10)
      fail($sformatf("only %0d idle slots in %0d bits at the slow pace", idle_slots, bits));
  endfunction

  task automatic final_checks();
    int tag;
    ring_drain();
    ring_command(OP_READ, ADDR_BIT_COUNT, 32'd0, KIND_EXECUTED, 32'd0, 1'b0, tag);
    for (int index = 0; index < 16; index++) begin
      if (register_mask(8'(index * 4)) != 32'd0)
        reg_check(8'(index * 4), register_shadow[index]);
    end
    reg_check(ADDR_STATUS, (tap_refused_shadow ? STATUS_TAP_REFUSED : 32'd0) | STATUS_READY,
              STATUS_TAP_REFUSED | STATUS_ACTIVE | STATUS_READY);
    ring_drain();
    check_bit_count(ring_response[tag][31:0]);
  endtask

  task automatic finish_run();
    int total;
    total = errors + protocol_violations[0] + protocol_violations[1];
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches (%0d of them decisions), %0d protocol violations", errors,
               decision_errors, protocol_violations[0] + protocol_violations[1]);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(1.0);
    forever begin
      #(10000.0);
      if ($realtime - last_progress > 300000.0) begin
        fail("watchdog: no beat and no ring response for 300 us");
        finish_run();
      end
    end
  end

  // THROUGHPUT
  // Measured over the longest stretch without events, from its 32nd decision on, so that the
  // pipeline has filled after the wait for idle.
  task automatic report_throughput();
    int first;
    int last;
    int best_first;
    int best_last;
    int start;
    real cycles_per_bit;
    best_first = 0;
    best_last = -1;
    start = 0;
    for (int index = 0; index <= event_count; index++) begin
      last = (index < event_count) ? int'(events[index][79:48]) : bit_count;
      if (last - start > best_last - best_first) begin
        best_first = start;
        best_last = last;
      end
      start = last;
    end
    first = best_first + 32;
    last = best_last - 1;
    if (last - first < 100) begin
      fail($sformatf("no stretch of 132 bits without events to measure throughput (%0d to %0d)",
                     best_first, best_last));
      return;
    end
    cycles_per_bit = real'(beat_cycle[last] - beat_cycle[first]) / real'(last - first);
    $display("FIGURE cycles_per_bit %0.3f", cycles_per_bit);
    $display("FIGURE steady_start_ns %0.1f", beat_time[first]);
    $display("FIGURE steady_end_ns %0.1f", beat_time[last]);
    if (cycles_per_bit > real'(slot_length) + 0.001)
      fail($sformatf("%0.3f cycles per bit at full rate, the slot is %0d cycles", cycles_per_bit,
                     slot_length));
  endtask

  // HANDSHAKE PARITY
  // Counts the commands executed since both handshake ends were last reset, including the one
  // about to be sent, and pads with an ID read to reach the wanted parity.
  task automatic pad_parity(int parity);
    if (!handshake_count_known)
      fail("handshake parity unknown after a no-operation command");
    if ((handshake_count + 1) % 2 != parity)
      reg_check(ADDR_ID, id_value);
  endtask

  // RING SPECIALS
  task automatic ring_double_load(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    ring_request_t request;
    int            tag;
    request = '0;
    request.mode = MODE_DOUBLE;
    request.outcome.kind = KIND_EXECUTED;
    request.outcome.frame = command_frame(op, address, (op == OP_READ) ? 32'd0 : data);
    request.outcome.data = (op == OP_READ) ? data : 32'd0;
    request.outcome.mask = 32'hFFFF_FFFF;
    ring_submit_request(request, tag);
    if (op == OP_WRITE)
      note_write(address, data, 1'b0);
  endtask

  task automatic ring_raw(logic [127:0] bits, int length, output int tag);
    ring_request_t request;
    request = '0;
    request.mode = MODE_RAW;
    request.raw_bits = bits;
    request.raw_length = 8'(length);
    request.outcome.kind = KIND_ANY;
    ring_submit_request(request, tag);
  endtask

  // A frame shifted in without a load leaves the block 48 edges later.
  task automatic ring_passthrough_check(logic [47:0] pattern);
    int tag;
    ring_raw({pattern, 80'd0}, 96, tag);
    ring_wait_loaded(tag);
    for (int index = 0; index < 48; index++) begin
      if (raw_samples[index + 47] !== pattern[47 - index]) begin
        fail($sformatf("ring pass-through: bit %0d of %h came out as %b", 47 - index, pattern,
                       raw_samples[index + 47]));
        break;
      end
    end
  endtask

  // REGISTER SWEEP
  logic [7:0]  rw_addresses [0:8];
  logic [31:0] reset_values [0:8];

  task automatic register_sweep();
    logic [31:0] mask;
    logic [7:0]  unknown [0:8];
    int          tag;

    rw_addresses = '{ADDR_TAP_INDEX, ADDR_CENTER_INDEX, ADDR_CENTER_VALUE, ADDR_CMA_MODULUS,
                     ADDR_DD_THRESHOLD, ADDR_LOSS_THRESHOLD, ADDR_STEP_LIMITS, ADDR_STEP_RULE,
                     ADDR_POWER_RULE};
    unknown = '{8'h38, 8'h3C, 8'h54, 8'h58, 8'h7C, 8'h80, 8'h90, 8'hC0, 8'hFC};

    // reset values
    reg_check(ADDR_CTRL, 32'd0);
    reg_check(ADDR_COMMAND, 32'd0);
    reg_check(ADDR_STATUS, STATUS_READY);
    reg_check(ADDR_BIT_COUNT, 32'd0);
    reg_check(ADDR_ERROR_POWER, 32'd0);
    reg_check(ADDR_POWER_ESTIMATE, 32'd0);
    reg_check(ADDR_LOCK_LOSS_COUNT, 32'd0);
    reg_check(ADDR_STEP_VALUE, 32'd0);
    for (int index = 0; index < 9; index++) begin
      reset_values[index] = register_reset(rw_addresses[index]);
      reg_check(rw_addresses[index], reset_values[index]);
    end

    // address bits [1:0] are ignored
    reg_check(ADDR_ID | 8'h3, id_value);
    reg_write(ADDR_TAP_INDEX | 8'h2, 32'h17);
    reg_check(ADDR_TAP_INDEX | 8'h1, 32'h17);

    // read-write registers
    for (int index = 0; index < 9; index++) begin
      mask = register_mask(rw_addresses[index]);
      reg_write(rw_addresses[index], 32'hFFFF_FFFF);
      reg_check(rw_addresses[index], mask);
      reg_write(rw_addresses[index], 32'h5A3C_96E1);
      reg_check(rw_addresses[index], 32'h5A3C_96E1 & mask);
      reg_write(rw_addresses[index], 32'hA5C3_691E);
      reg_check(rw_addresses[index], 32'hA5C3_691E & mask);
      reg_write(rw_addresses[index], 32'd0);
      reg_check(rw_addresses[index], 32'd0);
      reg_write(rw_addresses[index], reset_values[index]);
    end

    // read-only registers refuse writes
    reg_write(ADDR_BIT_COUNT, 32'hFFFF_FFFF, 1'b1);
    reg_write(ADDR_ERROR_POWER, 32'hFFFF_FFFF, 1'b1);
    reg_write(ADDR_POWER_ESTIMATE, 32'hFFFF_FFFF, 1'b1);
    reg_write(ADDR_STEP_VALUE, 32'hFFFF_FFFF, 1'b1);
    reg_write(ADDR_LOCK_LOSS_COUNT, 32'hFFFF_FFFF, 1'b1);
    reg_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
    reg_check(ADDR_BIT_COUNT, 32'd0);
    reg_check(ADDR_ERROR_POWER, 32'd0);
    reg_check(ADDR_POWER_ESTIMATE, 32'd0);
    reg_check(ADDR_STEP_VALUE, 32'd0);
    reg_check(ADDR_LOCK_LOSS_COUNT, 32'd0);
    reg_check(ADDR_ID, id_value);

    // unknown addresses
    for (int index = 0; index < 9; index++) begin
      reg_check(unknown[index], 32'd0, 32'd0, 1'b1);
      reg_write(unknown[index], 32'hFFFF_FFFF, 1'b1);
    end
    reg_check(ADDR_CTRL, 32'd0);
    reg_check(ADDR_COMMAND, 32'd0);
    reg_check(ADDR_STATUS, STATUS_READY);
    for (int index = 0; index < 9; index++)
      reg_check(rw_addresses[index], reset_values[index]);

    // no-operation frames, with address and data that must be ignored
    ring_command(OP_NOP, ADDR_CTRL, 32'hFFFF_FFFF, KIND_NOP, 32'd0, 1'b0, tag);
    ring_command(2'b11, ADDR_CTRL, 32'h0000_0007, KIND_NOP, 32'd0, 1'b0, tag);
    reg_check(ADDR_CTRL, 32'd0);

    // A load right after a load finds the first command still in the core. The dropped frame is
    // the response to the write before it, which reads as a write of zero to CENTER_VALUE.
    ring_drain();
    reg_write(ADDR_CENTER_VALUE, 32'h1357_9BDF);
    ring_double_load(OP_WRITE, ADDR_TAP_INDEX, 32'h21);
    reg_check(ADDR_CENTER_VALUE, 32'h1357_9BDF);
    reg_check(ADDR_TAP_INDEX, 32'h21);

    ring_passthrough_check(48'hC5A3_96E1_0F4B);

    // start values programmed before RUN is first set
    reg_write(ADDR_CENTER_INDEX, 32'd37);
    reg_write(ADDR_CENTER_VALUE, 32'h0123_F456);
    reg_write(ADDR_CTRL, CTRL_RUN);
    reg_write(ADDR_CTRL, 32'd0);
    for (int tap = 0; tap < 64; tap++)
      check_tap(tap, (tap == 37) ? 32'h0123_F456 : 32'd0);

    // tap writes land while halted
    write_tap(63, 32'h7FFF_8001);
    write_tap(0, 32'h0001_0002);
    check_tap(63, 32'h7FFF_8001);
    check_tap(0, 32'h0001_0002);

    // refused while the taps adapt
    reg_write(ADDR_CTRL, CTRL_RUN);
    reg_write(ADDR_TAP_INDEX, 32'd5);
    reg_write(ADDR_TAP_DATA, 32'h4444_4444, 1'b1);
    reg_check(ADDR_STATUS, STATUS_READY | STATUS_TAP_REFUSED);
    check_tap(5, 32'd0);

    // STATUS: writes of zero clear nothing, TAP_REFUSED clears on a one
    reg_write(ADDR_STATUS, 32'hFFFF_FCFC);
    reg_check(ADDR_STATUS, STATUS_READY | STATUS_TAP_REFUSED);
    reg_write(ADDR_STATUS, STATUS_TAP_REFUSED);
    reg_check(ADDR_STATUS, STATUS_READY);

    // tap writes land while frozen
    reg_write(ADDR_CTRL, CTRL_RUN | CTRL_FREEZE);
    write_tap(5, 32'h5555_AAAA);
    check_tap(5, 32'h5555_AAAA);
    reg_check(ADDR_STATUS, STATUS_READY);

    // RESTART while halted writes the start values and the block stays halted
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_COMMAND, COMMAND_RESTART);
    reg_check(ADDR_CTRL, 32'd0);
    check_taps(32'd37, 32'h0123_F456, 5, 32'd0);
    check_tap(63, 32'd0);

    // CTRL keeps only its three bits
    reg_write(ADDR_CTRL, 32'hFFFF_FFF8);
    reg_check(ADDR_CTRL, 32'd0);
    reg_write(ADDR_CTRL, 32'h4);
    reg_check(ADDR_CTRL, 32'h4);
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_TAP_INDEX, 32'd0);
    reg_write(ADDR_CENTER_INDEX, reset_values[1]);
    reg_write(ADDR_CENTER_VALUE, reset_values[2]);
    ring_drain();
  endtask

  task automatic write_tap(int tap, logic [31:0] value);
    reg_write(ADDR_TAP_INDEX, 32'(tap));
    reg_write(ADDR_TAP_DATA, value);
  endtask

  task automatic check_tap(int tap, logic [31:0] value);
    reg_write(ADDR_TAP_INDEX, 32'(tap));
    reg_check(ADDR_TAP_DATA, value);
  endtask

  // The center tap holds its start value. Its neighbors, the first and last tap and the taps at
  // the same place in every other lane are zero.
  task automatic check_taps(logic [31:0] center, logic [31:0] value, int extra, logic [31:0] extra_value);
    int per_lane;
    int tap;
    per_lane = (64 + int'(lane_count) - 1) / int'(lane_count);
    for (int lane = 0; lane < int'(lane_count); lane++) begin
      tap = int'(center) % per_lane + lane * per_lane;
      if (tap < 64)
        check_tap(tap, (tap == int'(center)) ? value : 32'd0);
    end
    check_tap(0, 32'd0);
    check_tap(int'(center) - 1, 32'd0);
    check_tap(int'(center) + 1, 32'd0);
    check_tap(63, 32'd0);
    if (extra >= 0)
      check_tap(extra, extra_value);
  endtask

  // CORE RESET BETWEEN SWEEP AND SCENARIO
  task automatic core_reset_between();
    ring_drain();
    @(posedge clk);
    #(period_ns * 0.61);
    core_reset_assert();
    repeat (5) @(posedge clk);
    stream_limit = 1;
    #(period_ns * 0.29);
    rst_n = 1'b1;
    wait_core_ready();
    reg_check(ADDR_CTRL, 32'd0);
    reg_check(ADDR_STATUS, STATUS_READY);
    for (int index = 0; index < 9; index++)
      reg_check(rw_addresses[index], reset_values[index]);
    ring_drain();
  endtask

  // CORE RESET IN MID-TRAFFIC
  // The write before the reset must not be replayed after it, the write in flight and the loads
  // while rst_n is held and in the first ring cycle after it rises must never run.
  task automatic core_reset_mid_transfer(int parity);
    int tag_flight;
    int tag_held;
    int tag_first;

    ring_drain();
    pad_parity(parity);
    reg_write(ADDR_TAP_INDEX, 32'h15);
    ring_command(OP_WRITE, ADDR_TAP_INDEX, 32'h2A, KIND_NO_RESPONSE, 32'd0, 1'b0, tag_flight);
    ring_wait_loaded(tag_flight);
    #(3.0);
    if (tx_count >= beat_count || rx_count == 0 || rx_count >= tx_count / 2)
      fail($sformatf("core reset not in mid-traffic: %0d beats in, %0d decisions out", tx_count, rx_count));
    $display("core reset at cycle %0d: %0d commands executed since the handshake reset, %0d beats in, %0d decisions out",
             cycle, handshake_count, tx_count, rx_count);
    core_reset_assert();

    // the ring keeps shifting and refuses commands while the core is held
    ring_passthrough_check(48'h3C69_A5F0_0F96);
    ring_command(OP_WRITE, ADDR_CTRL, CTRL_RUN, KIND_NO_RESPONSE, 32'd0, 1'b0, tag_held);
    ring_wait_loaded(tag_held);

    // release just after the last shift of a frame, so that its load is the first ring edge
    ring_command(OP_WRITE, ADDR_CTRL, CTRL_RUN, KIND_NO_RESPONSE, 32'd0, 1'b0, tag_first);
    while (!(ring_current_valid && ring_current.outcome.tag == tag_first && ring_position == 48))
      @(posedge ring_clk);
    #(5.0);
    stream_limit = 1;
    rst_n = 1'b1;
    wait_core_ready();
    reg_check(ADDR_TAP_INDEX, 32'd0);
    reg_check(ADDR_CTRL, 32'd0);
    reg_check(ADDR_BIT_COUNT, 32'd0);
    reg_check(ADDR_STATUS, STATUS_READY);
    ring_drain();
  endtask

  task automatic run_core_reset_test();
    play(bit_count / 5);
    core_reset_mid_transfer(1);
    player_restart();
    backpressure = 1'b1;
    play(bit_count / 3);
    core_reset_mid_transfer(0);
    backpressure = 1'b0;
    player_restart();
    play(bit_count / 4);
    core_reset_after_even_beat();
    player_restart();
    play(-1);
    final_checks();
    ready_window_sweep();
    final_checks();
    check_coverage();
    if (split_resets_done != 1)
      fail("no core reset between the halves of a bit");
  endtask

  // RING RESET IN MID-TRAFFIC
  // The last command before the reset clears the counters, so a replay after the reset would
  // show in BIT_COUNT. The reset lands in the middle of the next frame's shift.
  task automatic ring_reset_mid_shift(int parity, bit first_cycle_frame);
    int tag_cut;
    int tag_first;
    int tag_raw;
    logic [31:0] index_before;

    pause_stream();
    bench_clear_counters(parity);
    resume_stream();
    repeat (30) @(posedge ring_clk);
    ring_command(OP_WRITE, ADDR_TAP_INDEX, 32'h3C, KIND_ANY, 32'd0, 1'b0, tag_cut);
    while (!(ring_current_valid && ring_current.outcome.tag == tag_cut && ring_position >= 20))
      @(posedge ring_clk);
    #(17.3);
    if (tx_count >= beat_count || tx_count >= stream_limit || rx_count == 0)
      fail($sformatf("ring reset not in mid-traffic: %0d beats in, %0d decisions out", tx_count, rx_count));
    $display("ring reset at cycle %0d: %0d commands executed since the handshake reset", cycle,
             handshake_count);
    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    index_before = tap_index_shadow;
    if (first_cycle_frame) begin
      // The first two edges after release shift nothing, so the op bits are lost and the
      // frame arrives as a no-operation.
      ring_command(OP_WRITE, ADDR_TAP_INDEX, 32'h2B, KIND_NOP, 32'd0, 1'b0, tag_first);
      release_ring_reset();
      ring_wait_response(tag_first);
      reg_check(ADDR_TAP_INDEX, index_before);
    end else begin
      // ones from the release on reach ring_dout after exactly two idle edges and 48 shifts
      ring_raw({128{1'b1}}, 60, tag_raw);
      release_ring_reset();
      ring_wait_loaded(tag_raw);
      for (int index = 0; index < 59; index++) begin
        if (raw_samples[index] !== (index >= 49)) begin
          fail($sformatf("after the ring reset the first one came out at edge %0d, expected 50",
                         index + 1));
          break;
        end
      end
      reg_check(ADDR_TAP_INDEX, index_before);
    end
    ring_drain();
    check_bit_count_paused();
  endtask

  // A write loaded within 12 ring periods before the reset runs at most once.
  task automatic ring_reset_in_flight();
    int          tag;
    logic [31:0] index_before;
    logic [31:0] value;
    logic [31:0] again;
    ring_drain();
    index_before = tap_index_shadow;
    ring_command(OP_WRITE, ADDR_TAP_INDEX, (index_before + 32'd17) & 32'h3F, KIND_ANY, 32'd0, 1'b0, tag);
    ring_wait_loaded(tag);
    repeat (random_range(0, 10)) @(posedge ring_clk);
    #(23.7);
    ring_reset_assert();
    repeat (2) @(posedge ring_clk);
    release_ring_reset();
    repeat (4) @(posedge ring_clk);
    reg_read(ADDR_TAP_INDEX, value);
    if (value !== index_before && value !== ((index_before + 32'd17) & 32'h3F))
      fail($sformatf("TAP_INDEX reads %h after a ring reset, expected %h or %h", value, index_before,
                     (index_before + 32'd17) & 32'h3F));
    repeat (30) @(posedge ring_clk);
    reg_read(ADDR_TAP_INDEX, again);
    if (again !== value)
      fail($sformatf("TAP_INDEX changed from %h to %h after the ring reset", value, again));
    reg_write(ADDR_TAP_INDEX, index_before);
    ring_drain();
  endtask

  function automatic void ring_reset_assert();
    ring_rst_n = 1'b0;
    handshake_epoch = handshake_epoch + 1;
    handshake_count = 0;
    handshake_count_known = 1'b1;
  endfunction

  task automatic run_ring_reset_test();
    play(bit_count / 10);
    ring_reset_mid_shift(1, 1'b0);
    play(bit_count * 2 / 10);
    ring_reset_mid_shift(0, 1'b1);
    play(bit_count / 4);
    ring_reset_in_flight();
    play(bit_count * 28 / 100);
    ring_reset_sweep();

    // no reset falls in the rest of the stream, so it runs at the full rate
    check_idle_slots(rx_count);
    pace = PACE_FULL;
    play(-1);
    final_checks();
    check_coverage();
    if (ring_resets_done != 15)
      fail($sformatf("%0d of 15 ring resets in the sweep done", ring_resets_done));
  endtask

  // QUICK TAP READS
  int quick_reads_done;
  int halted_checks_done;
  int starved_checks_done;

  task automatic quick_command(logic [7:0] address, logic [31:0] value, logic [31:0] mask, output int tag);
    ring_request_t request;
    request = '0;
    request.mode = MODE_QUICK;
    request.outcome.kind = KIND_EXECUTED;
    request.outcome.frame = command_frame(OP_READ, address, 32'd0);
    request.outcome.data = value;
    request.outcome.mask = mask;
    ring_submit_request(request, tag);
    quick_reads_done = quick_reads_done + 1;
  endtask

  // The index write ahead of each read leaves zeros in the low bits of the captured response.
  task automatic quick_tap_check(int tap, logic [31:0] value);
    int tag;
    reg_write(ADDR_TAP_INDEX, 32'(tap));
    quick_command(ADDR_TAP_DATA, value, 32'hFFFF_FFFF, tag);
  endtask

  task automatic quick_tap_read(int tap, output logic [31:0] value);
    int tag;
    reg_write(ADDR_TAP_INDEX, 32'(tap));
    quick_command(ADDR_TAP_DATA, 32'd0, 32'd0, tag);
    ring_wait_response(tag);
    value = ring_response[tag][31:0];
  endtask

  // TAP READS WHILE NO SLOT RUNS
  // First, middle and last taps, the last tap of lane 0 and the default center tap. Each is read
  // quick, then at the full frame spacing and quick again, and all three must agree.
  int idle_taps [6] = '{0, 5, 15, 31, 32, 63};

  task automatic idle_tap_reads();
    logic [31:0] value;
    foreach (idle_taps[index]) begin
      quick_tap_read(idle_taps[index], value);
      check_tap(idle_taps[index], value);
      quick_tap_check(idle_taps[index], value);
    end
    ring_drain();
  endtask

  // Called right after the scenario clears RUN, with every slot done. The written values are
  // put back, so that the stream still matches the model after the resume.
  task automatic halted_tap_checks();
    logic [31:0] value;
    logic [31:0] written;
    ring_drain();
    idle_tap_reads();
    foreach (idle_taps[index]) begin
      if (idle_taps[index] != 5 && idle_taps[index] != 63)
        continue;
      quick_tap_read(idle_taps[index], value);
      written = value ^ 32'h5A5A_A5A5;
      write_tap(idle_taps[index], written);
      quick_tap_check(idle_taps[index], written);
      write_tap(idle_taps[index], value);
      quick_tap_check(idle_taps[index], value);
    end
    ring_drain();
    halted_checks_done = halted_checks_done + 1;
  endtask

  // RUN stays set while the source is stopped at a bit boundary.
  task automatic starved_tap_checks();
    pause_stream();
    if (!ctrl_shadow[0])
      fail("the starved tap reads found RUN clear");
    idle_tap_reads();
    resume_stream();
    starved_checks_done = starved_checks_done + 1;
  endtask

  // RUN stays set while the decision stream is held until the FIFO is full and the sink too.
  int stalled_checks_done;

  task automatic stalled_tap_checks();
    int last_rx;
    int full_before;
    decisions_held = 1'b1;
    last_rx = rx_count;
    full_before = sink_full_cycles;
    repeat (40 * int'(slot_length)) @(posedge clk);
    if (rx_count - last_rx > 1 || sink_full_cycles - full_before < 100 || s_axis_tready !== 1'b0)
      fail("holding m_axis_tready low did not stop the slots");
    idle_tap_reads();
    decisions_held = 1'b0;
    stalled_checks_done = stalled_checks_done + 1;
  endtask

  task automatic run_idle_tap_read_test();
    play(bit_count / 4);
    starved_tap_checks();
    play(bit_count / 2);
    stalled_tap_checks();
    play(-1);
    final_checks();
    check_coverage();
    if (quick_reads_done < 64 + 3 + 2 + 3 * 2 * 6 + 2 * 3 || halted_checks_done != 1 || starved_checks_done != 1
        || stalled_checks_done != 1)
      fail($sformatf("%0d quick tap reads, %0d halted, %0d starved and %0d stalled checks done", quick_reads_done,
                     halted_checks_done, starved_checks_done, stalled_checks_done));
  endtask

  // FROZEN TAPS
  // The last tap of lanes 0 and 2 is not touched by the scenario. Both are read once FREEZE is set,
  // written and put back, and read again before FREEZE clears.
  int          lane_end_taps [2] = '{15, 47};
  logic [31:0] lane_end_values [2];
  bit          frozen_taps_read;
  int          frozen_checks_done;

  task automatic frozen_tap_record();
    logic [31:0] written;
    int          read_tags [2];
    ring_drain();
    foreach (lane_end_taps[index]) begin
      reg_write(ADDR_TAP_INDEX, 32'(lane_end_taps[index]));
      ring_command(OP_READ, ADDR_TAP_DATA, 32'd0, KIND_EXECUTED, 32'd0, 1'b0, read_tags[index]);
    end
    ring_drain();
    foreach (lane_end_taps[index]) begin
      lane_end_values[index] = ring_response[read_tags[index]][31:0];
      written = {lane_end_values[index][31:16] + 16'h1000, lane_end_values[index][15:0] - 16'h1000};
      write_tap(lane_end_taps[index], written);
      check_tap(lane_end_taps[index], written);
      write_tap(lane_end_taps[index], lane_end_values[index]);
      check_tap(lane_end_taps[index], lane_end_values[index]);
    end
    frozen_taps_read = 1'b1;
    ring_drain();
  endtask

  task automatic frozen_tap_compare();
    foreach (lane_end_taps[index])
      check_tap(lane_end_taps[index], lane_end_values[index]);
    frozen_checks_done = frozen_checks_done + 1;
    ring_drain();
  endtask

  // FREEZE AT A SLOT BOUNDARY
  // After the scenario the stimulus is repeated at full rate without decision checks. Slots then run
  // back to back, so FREEZE takes effect in the slot that starts while the previous slot's update of
  // the last tap of each lane is still being written.
  task automatic freeze_back_to_back();
    int          taps [7] = '{0, 5, 15, 31, 32, 47, 63};
    int          read_tags [7];
    logic [31:0] frozen [7];
    logic [31:0] value;
    logic [31:0] host [2];
    int          first_rx;
    int          full_before;
    int          tag;
    int          step;

    free_running = 1'b1;
    pace = PACE_FULL;
    stream_limit = tx_count + 2 * DECISION_MAX;
    repeat (12 * int'(slot_length)) @(posedge clk);

    // freeze while slots run back to back
    first_rx = rx_count;
    full_before = sink_full_cycles;
    ring_command(OP_WRITE, ADDR_CTRL, ctrl_shadow | CTRL_FREEZE, KIND_EXECUTED, 32'd0, 1'b0, tag);
    note_write(ADDR_CTRL, ctrl_shadow | CTRL_FREEZE, 1'b0);
    ring_wait_loaded(tag);
    repeat (10) @(posedge clk);
    if (rx_count - first_rx < 12 || sink_full_cycles - full_before < 100)
      fail($sformatf("FREEZE not set during a full-rate stream: %0d decisions and %0d cycles with the sink full",
                     rx_count - first_rx, sink_full_cycles - full_before));

    // taps hold over many frozen slots
    foreach (taps[index]) begin
      reg_write(ADDR_TAP_INDEX, 32'(taps[index]));
      ring_command(OP_READ, ADDR_TAP_DATA, 32'd0, KIND_EXECUTED, 32'd0, 1'b0, read_tags[index]);
    end
    ring_drain();
    foreach (taps[index])
      frozen[index] = ring_response[read_tags[index]][31:0];
    first_rx = rx_count;
    while (rx_count < first_rx + 150)
      @(posedge clk);
    foreach (taps[index])
      check_tap(taps[index], frozen[index]);

    // host writes while frozen and running land exactly
    host[0] = {frozen[2][31:16] + 16'h2000, frozen[2][15:0] + 16'h2000};
    host[1] = {frozen[5][31:16] - 16'h2000, frozen[5][15:0] - 16'h2000};
    write_tap(15, host[0]);
    write_tap(47, host[1]);
    check_tap(15, host[0]);
    check_tap(47, host[1]);
    first_rx = rx_count;
    while (rx_count < first_rx + 50)
      @(posedge clk);
    check_tap(15, host[0]);
    check_tap(47, host[1]);
    ring_drain();

    // FREEZE clears with the source stopped, and no write from before the freeze lands
    pause_stream();
    reg_write(ADDR_CTRL, ctrl_shadow & ~CTRL_FREEZE);
    check_tap(15, host[0]);
    check_tap(47, host[1]);
    ring_drain();

    // One slot with updates moves each component by at most 2^19 >> 10 = 512 LSB.
    stream_limit = tx_count + 2;
    first_rx = rx_count;
    while (rx_count < first_rx + 1)
      @(posedge clk);
    repeat (4 * int'(slot_length)) @(posedge clk);
    for (int index = 0; index < 2; index++) begin
      reg_write(ADDR_TAP_INDEX, 32'(lane_end_taps[index]));
      reg_read(ADDR_TAP_DATA, value);
      $display("tap %0d went from %h to %h in the first slot after FREEZE cleared", lane_end_taps[index],
               host[index], value);
      for (int part = 0; part < 2; part++) begin
        step = int'(signed'(value[16 * part +: 16])) - int'(signed'(host[index][16 * part +: 16]));
        if (step < -513 || step > 513)
          fail($sformatf("tap %0d moved from %h to %h in one slot after FREEZE cleared",
                         lane_end_taps[index], host[index], value));
      end
    end
    ring_drain();
    frozen_checks_done = frozen_checks_done + 1;
  endtask

  // RING RESET AGAINST A COMMAND
  // The ring reset falls at a set time from the load edge of a write, so that it meets the write
  // before, during and after the core accepts it. The write may run once or not at all, no other
  // register may change, and a write sent after the release must stay the last word. Zero-delay
  // simulation clears every flop of one reset in the same instant, so a glitch from the skew
  // between them cannot show here.
  localparam int TARGET_REGISTER = 0;
  localparam int TARGET_TAP      = 1;
  localparam int TARGET_REFUSED  = 2;

  int ring_resets_done;

  task automatic ring_reset_near_command(int target, int parity, real offset_ns);
    int          tag;
    int          tap;
    logic [7:0]  address;
    logic [31:0] previous;
    logic [31:0] sent;
    logic [31:0] observed;
    logic [31:0] index_before;
    string       name;

    ring_drain();
    tap = 15 + 16 * (ring_resets_done % 4);
    name = (target == TARGET_TAP) ? "tap" : "CENTER_VALUE";
    address = ADDR_CENTER_VALUE;
    previous = register_shadow[ADDR_CENTER_VALUE[5:2]];
    sent = 32'hC0DE_0000 | 32'(ring_resets_done);
    if (target == TARGET_TAP) begin
      // tap writes land only while halted or frozen, and a halt keeps the stream on the model
      reg_write(ADDR_CTRL, ctrl_shadow & ~CTRL_RUN);
      reg_write(ADDR_TAP_INDEX, 32'(tap));
      reg_read(ADDR_TAP_DATA, previous);
      sent = {~previous[31:16], previous[15:0] ^ 16'h00FF};
      address = ADDR_TAP_DATA;
    end else if (target == TARGET_REFUSED) begin
      reg_write(ADDR_TAP_INDEX, 32'(tap));
      address = ADDR_TAP_DATA;
    end
    index_before = tap_index_shadow;
    pad_parity(parity);
    ring_command(OP_WRITE, address, sent, KIND_ANY, 32'd0, 1'b0, tag);

    // the load edge is half a period after the tick that drives ring_load
    wait (ring_loaded_tag >= tag);
    #(ring_period_ns / 2.0 + offset_ns);
    if (target != TARGET_TAP && (tx_count >= beat_count || tx_count >= stream_limit || rx_count == 0))
      fail($sformatf("ring reset not in mid-traffic: %0d beats in, %0d decisions out", tx_count, rx_count));
    ring_reset_assert();
    repeat (2) @(posedge ring_clk);
    release_ring_reset();
    repeat (3) @(posedge ring_clk);

    // only the write in flight may have acted, and at most once
    reg_check(ADDR_CTRL, ctrl_shadow);
    reg_check(ADDR_TAP_INDEX, index_before);
    if (target == TARGET_REFUSED) begin
      ring_command(OP_READ, ADDR_STATUS, 32'd0, KIND_EXECUTED, 32'd0, 1'b0, tag);
      reg_write(ADDR_STATUS, STATUS_TAP_REFUSED);
      reg_check(ADDR_STATUS, STATUS_READY, STATUS_TAP_REFUSED | STATUS_READY);
    end else begin
      ring_command(OP_READ, address, 32'd0, KIND_EXECUTED, 32'd0, 1'b0, tag);
      reg_write(address, previous);
      reg_check(address, previous);
    end
    if (target == TARGET_TAP)
      reg_write(ADDR_CTRL, ctrl_shadow | CTRL_RUN);
    ring_drain();

    observed = ring_response[tag][31:0];
    if (target == TARGET_REFUSED) begin
      $display("ring reset %0.1f ns after the load of a refused tap write, %0d decisions out: TAP_REFUSED %0d",
               offset_ns, rx_count, observed[8]);
    end else begin
      $display("ring reset %0.1f ns after the load of a %s write, %0d decisions out: %s", offset_ns, name,
               rx_count, (observed === sent) ? "executed" : "not executed");
      if (observed !== previous && observed !== sent)
        fail($sformatf("%s reads %h after a ring reset %0.1f ns from the load of %h, expected %h or %h", name,
                       observed, offset_ns, sent, previous, sent));
    end
    ring_resets_done = ring_resets_done + 1;
  endtask

  // Toggles at 1 with nothing in flight, where a ring reset alone could show the core a toggle
  // edge. CLEAR_COUNTERS is the last command, so a second run of it would show in BIT_COUNT.
  task automatic ring_reset_toggles_high(real offset_ns);
    pause_stream();
    bench_clear_counters(1);
    resume_stream();
    repeat (20 * int'(slot_length)) @(posedge clk);
    @(posedge ring_clk);
    #(offset_ns);
    if (tx_count >= beat_count || tx_count >= stream_limit || rx_count == 0)
      fail($sformatf("ring reset not in mid-traffic: %0d beats in, %0d decisions out", tx_count, rx_count));
    ring_reset_assert();
    repeat (2) @(posedge ring_clk);
    release_ring_reset();
    repeat (3) @(posedge ring_clk);
    reg_check(ADDR_CTRL, ctrl_shadow);
    check_bit_count_paused();
    ring_resets_done = ring_resets_done + 1;
  endtask

  // Offsets in ns from the load edge. The core takes the command two or three clk edges after it,
  // so the steps of half a clk period up to 29 ns meet every phase of the acceptance.
  task automatic ring_reset_sweep();
    real register_offsets [9] = '{-6.0, 3.1, 9.7, 16.2, 22.8, 29.3, 48.5, 150.0, 420.0};
    real tap_offsets [3] = '{9.7, 29.3, 300.0};
    ring_reset_toggles_high(5.0);
    ring_reset_toggles_high(47.0);
    foreach (register_offsets[index])
      ring_reset_near_command(TARGET_REGISTER, index % 2, register_offsets[index]);
    ring_reset_near_command(TARGET_REFUSED, 0, 29.3);

    // the halts for the tap writes stop the stream, so these come last
    foreach (tap_offsets[index])
      ring_reset_near_command(TARGET_TAP, index % 2, tap_offsets[index]);
  endtask

  // CORE RESET BETWEEN THE HALVES OF A BIT
  // rst_n falls in the cycle after the block took the even beat of a bit, while the source offers
  // the odd one. The source sees rst_n, drops that beat and starts again at the even beat of bit 0,
  // as the interface asks of the front end, and the replay must match the model beat by beat.
  int split_resets_done;

  task automatic core_reset_after_even_beat();
    int taken;
    taken = tx_count;
    forever begin
      @(posedge clk);
      #(period_ns * 0.3);
      if (taken % 2 == 0 && tx_count == taken + 1 && s_axis_tvalid && rx_count > 0 && tx_count < beat_count)
        break;
      taken = tx_count;
    end
    if (rx_count >= tx_count / 2)
      fail($sformatf("core reset between halves not in mid-traffic: %0d beats in, %0d decisions out",
                     tx_count, rx_count));
    $display("core reset after the even beat of bit %0d at cycle %0d, %0d decisions out", taken / 2, cycle,
             rx_count);
    core_reset_assert();
    repeat (3) @(posedge clk);
    stream_limit = 1;
    #(period_ns * 0.41);
    rst_n = 1'b1;
    wait_core_ready();
    split_resets_done = split_resets_done + 1;
  endtask

  // COMMANDS AGAINST THE END OF THE INIT PASS
  // The core leaves reset at the second clk edge after rst_n rises and STATUS.READY rises 256
  // cycles later, so the release is placed to put the load of a CENTER_VALUE write at a set number
  // of ring periods from that rise. A write answered with no_response must never run.
  localparam real READY_CYCLES = 258.0;

  int ready_no_response;
  int ready_done;

  task automatic ready_window_load(real offset_periods, logic [31:0] value);
    int          tag;
    int          wait_periods;
    real         lead;
    real         queue_time;
    real         release_time;
    logic [47:0] response;

    ring_drain();
    stream_limit = 0;
    core_reset_assert();

    // A frame queued just after a falling edge of ring_clk starts at the next one and is loaded
    // 48.5 periods after that. The release comes lead ns ahead of the load and at least five clk
    // periods after rst_n fell.
    lead = READY_CYCLES * period_ns + offset_periods * ring_period_ns;
    @(negedge ring_clk);
    wait_periods = 1;
    while ((wait_periods + 48.5) * ring_period_ns - lead < 5.0 * period_ns)
      wait_periods = wait_periods + 1;
    queue_time = $realtime + (wait_periods - 1) * ring_period_ns + 1.0;
    release_time = $realtime + (wait_periods + 48.5) * ring_period_ns - lead;
    if (release_time < queue_time) begin
      #(release_time - $realtime);
      stream_limit = 1;
      rst_n = 1'b1;
    end
    #(queue_time - $realtime);
    ring_command(OP_WRITE, ADDR_CENTER_VALUE, value, KIND_POLL, 32'd0, 1'b0, tag);
    if (release_time >= queue_time) begin
      #(release_time - $realtime);
      stream_limit = 1;
      rst_n = 1'b1;
    end

    // the load of the first STATUS poll captures the write's response
    wait_core_ready();
    ring_wait_response(tag);
    response = ring_response[tag];

    $display("load %0.2f ring periods from the rise of STATUS.READY: %s", offset_periods,
             (response[46] === 1'b1) ? "no_response" : "executed");

    // the answer decides what CENTER_VALUE must hold, now and later
    if (response[46] === 1'b1) begin
      ready_no_response = ready_no_response + 1;
      reg_check(ADDR_CENTER_VALUE, register_reset(ADDR_CENTER_VALUE));
      repeat (20) @(posedge ring_clk);
      reg_check(ADDR_CENTER_VALUE, register_reset(ADDR_CENTER_VALUE));
    end else begin
      ready_done = ready_done + 1;
      reg_check(ADDR_CENTER_VALUE, value);
      note_write(ADDR_CENTER_VALUE, value, 1'b0);
    end
    if (offset_periods <= -1.0 && response[46] !== 1'b1)
      fail($sformatf("a load %0.2f ring periods before STATUS.READY rose was executed", -offset_periods));
    ring_drain();
  endtask

  // rst_n falls a set number of ring periods before the load of a CENTER_VALUE write, while the
  // ring's copy of READY can still be high. A negative lead puts the fall after the load, where
  // the write may also end as done. The reset undoes the write either way, so CENTER_VALUE must
  // hold its reset value once the core is ready again.
  task automatic reset_fall_load(real lead_periods, logic [31:0] value);
    int tag;

    ring_drain();
    ring_command(OP_WRITE, ADDR_CENTER_VALUE, value, (lead_periods > 0.0) ? KIND_NO_RESPONSE : KIND_POLL,
                 32'd0, 1'b0, tag);

    // eight shifts and one and a half periods from the tick that drives bit 40 to the load edge
    wait (ring_current_valid && ring_current.outcome.tag == tag && ring_position == 40);
    #((9.5 - lead_periods) * ring_period_ns);
    core_reset_assert();
    repeat (6) @(posedge clk);
    stream_limit = 1;
    #(period_ns * 0.37);
    rst_n = 1'b1;
    wait_core_ready();
    ring_wait_response(tag);
    reg_check(ADDR_CENTER_VALUE, register_reset(ADDR_CENTER_VALUE));
    repeat (20) @(posedge ring_clk);
    reg_check(ADDR_CENTER_VALUE, register_reset(ADDR_CENTER_VALUE));
    ring_drain();
  endtask

  // From inside the init pass to well after READY, with the finest steps where the ring side's
  // copy of READY is still low.
  task automatic ready_window_sweep();
    real offsets [17] = '{-40.0, -24.0, -3.0, -1.0, -0.5, -0.2, 0.0, 0.25, 0.5, 0.75, 1.0, 1.3, 1.6, 2.0, 2.5, 3.5, 12.0};
    real leads [7] = '{-0.5, 0.1, 0.5, 1.0, 1.5, 2.0, 3.0};
    ready_no_response = 0;
    ready_done = 0;
    foreach (offsets[index])
      ready_window_load(offsets[index], 32'h3C00_0000 | 32'(index));
    $display("loads against the end of the init pass: %0d no_response, %0d executed", ready_no_response, ready_done);
    if (ready_no_response < 3 || ready_done < 1)
      fail("the loads did not straddle the rise of STATUS.READY");
    foreach (leads[index])
      reset_fall_load(leads[index], 32'h5E00_0000 | 32'(index));
    reg_write(ADDR_CENTER_VALUE, register_reset(ADDR_CENTER_VALUE));
    ring_drain();
  endtask

  // MAIN
  initial begin
    errors = 0;
    decision_errors = 0;
    halts_done = 0;
    refusals_done = 0;
    frozen_writes_done = 0;
    frozen_write_count = 0;
    slot_writes_done = 0;
    slot_writes_locked = 0;
    sink_full_cycles = 0;
    source_stall_cycles = 0;
    idle_slots = 0;
    last_bit_cycle = 0;
    cycle = 0;
    last_progress = 0.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b1;
    stream_limit = 0;
    tx_count = 0;
    rx_count = 0;
    pace_wait = 0;
    stall_cycles = 0;
    ring_queue.delete();
    ring_current_valid = 1'b0;
    ring_double_pending = 0;
    ring_quick_count = 0;
    ring_in_core = '0;
    ring_collecting = '0;
    ring_collect_count = 48;
    ring_first_load = 1'b1;
    ring_next_tag = 1;
    ring_loaded_tag = 0;
    core_ready_known = 1'b0;
    handshake_epoch = 0;
    handshake_count = 0;
    handshake_count_known = 1'b1;
    id_known = 1'b0;
    id_value = 32'd0;
    lane_count = 8'd0;
    slot_length = 8'd0;
    event_index = 0;
    shadow_reset();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.66;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 80.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);

    pace = PACE_FULL;
    backpressure = 1'b0;
    halt_count = 0;
    refused_count = 0;
    slot_write_count = 0;
    measure = 1'b0;
    sweep = 1'b0;
    bit_limit = 0;
    quick_reads = 1'b0;
    free_running = 1'b0;
    decisions_held = 1'b0;
    previous_event_write = 1'b0;
    quick_reads_done = 0;
    halted_checks_done = 0;
    starved_checks_done = 0;
    stalled_checks_done = 0;
    frozen_taps_read = 1'b0;
    frozen_checks_done = 0;
    ring_resets_done = 0;
    split_resets_done = 0;
    scenario = test_name;
    case (test_name)
      "workload":     measure = 1'b1;
      "acquisition":  ;
      "backpressure": begin scenario = "acquisition"; pace = PACE_RANDOM; backpressure = 1'b1; end
      "freeze":       begin pace = PACE_SLOW; halt_count = 6; frozen_write_count = 2; end
      "restart":      begin pace = PACE_RANDOM; backpressure = 1'b1; halt_count = 6; end
      "slow":         begin scenario = "acquisition"; bit_limit = 1500; pace = PACE_SLOW; halt_count = 6; refused_count = 4; end
      "refused":      begin sweep = 1'b1; refused_count = 6; halt_count = 2; end
      "core_reset":   scenario = "short";
      "ring_reset":   begin scenario = "workload"; pace = PACE_SLOW; end
      "idle_tap_read": begin scenario = "restart"; quick_reads = 1'b1; end
      "ctrl_slot_start": begin scenario = "workload"; bit_limit = 2100; slot_write_count = 57; end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    $display("run %s: scenario %s, period %0.3f ns, ring period %0.1f ns, seed %0d", test_name,
             scenario, period_ns, ring_period_ns, seed);

    load_scenario(scenario);
    start_clocks();
    power_on();

    if (test_name == "core_reset")
      run_core_reset_test();
    else if (test_name == "ring_reset")
      run_ring_reset_test();
    else if (test_name == "idle_tap_read")
      run_idle_tap_read_test();
    else begin
      if (sweep) begin
        register_sweep();
        core_reset_between();
      end
      plan_injections(halt_count, INJECT_HALT);
      plan_injections(refused_count, INJECT_REFUSED);
      if (slot_write_count > 0)
        plan_slot_start_writes(slot_write_count);
      if (frozen_write_count > 0) begin
        plan_frozen_writes(frozen_write_count);
        if (frozen_write_count == 0)
          fail("the scenario has no frozen stretch of 60 bits for the tap writes");
      end
      play(-1);
      if (measure)
        report_throughput();
      final_checks();
      check_coverage();
      if (test_name == "freeze") begin
        freeze_back_to_back();
        final_checks();
        if (frozen_checks_done != 2)
          fail("the frozen taps were not compared before FREEZE cleared");
      end
    end
    finish_run();
  end

endmodule

// Ring command handshake of eq_ring under resets of either domain.
`timescale 1ns/1ps
module handshake_probe_tb;

  localparam real CLK_PERIOD = 12.66;
  localparam real RING_PERIOD = 80.0;
  localparam logic [7:0] TAP_ADDRESS = 8'h14;   // TAP_DATA, answered after 3 to 43 cycles
  localparam int SHOWN_ERRORS = 20;

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_din = 1'b0;
  logic        ring_load = 1'b0;
  logic        ring_dout;
  logic        core_rst_n;

  logic        core_ready;
  logic        command_valid;
  logic        command_write;
  logic [7:2]  command_address;
  logic [31:0] command_data;
  logic        command_ready;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  // The clk phase is drawn per seed, so the two clocks meet at different offsets in every run.
  initial begin
    #(($urandom % 1266) / 100.0);
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial forever #(RING_PERIOD / 2) ring_clk = !ring_clk;

  eq_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  eq_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_load       (ring_load),
    .ring_dout       (ring_dout),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (1'b0),
    .core_ready      (core_ready),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_ready   (command_ready),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // ERRORS AND COUNTS
  int errors = 0;
  int executed_count = 0;
  int done_count = 0;
  int no_response_count = 0;
  int busy_count = 0;
  int ring_resets = 0;
  int core_resets = 0;
  int directed_resets = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("HANDSHAKE PROBE: error at %0d ns: %s", longint'($realtime), message);
  endtask

  // COMMAND LOG
  // Every loaded frame carries a unique tag in its data field, so an executed command can be traced to its load.
  typedef struct {
    logic [47:0] frame;
    realtime     loaded_at;
    int          executions;
    realtime     executed_at;
    bit          no_response;
    realtime     no_response_at;
  } command_record_t;

  command_record_t commands [int];
  realtime last_core_reset = -1.0;
  realtime core_ready_since = 1.0e12;

  always @(negedge core_rst_n)
    last_core_reset = $realtime;

  always @(core_ready)
    core_ready_since = core_ready ? $realtime : 1.0e12;

  function automatic logic [31:0] read_answer(logic [31:0] tag, bit tap);
    return tap ? ~tag : tag ^ 32'h5A5A_5A5A;
  endfunction

  // CORE MODEL
  // Register accesses are answered in the cycle of command_valid and tap accesses some cycles
  // later, with command_ready low in between. READY rises 256 cycles after the core reset.
  int          ready_count;
  logic        tap_busy;
  int          tap_countdown;
  logic        tap_answer;
  logic        tap_read;
  logic [31:0] tap_tag;
  logic        copy_check;
  logic        copy_write;
  logic [7:2]  copy_address;
  logic [31:0] copy_data;

  assign command_ready = !tap_busy;
  assign response_valid = (command_valid && command_address != TAP_ADDRESS[7:2]) || tap_answer;
  assign response_error = tap_answer ? tap_tag[0] : command_data[1];
  assign response_data = tap_answer ? (tap_read ? read_answer(tap_tag, 1'b1) : 32'd0)
                                    : (command_write ? 32'd0 : read_answer(command_data, 1'b0));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_count <= 0;
      core_ready <= 1'b0;
      tap_busy <= 1'b0;
      tap_countdown <= 0;
      tap_answer <= 1'b0;
      copy_check <= 1'b0;
    end else begin
      if (ready_count < 256)
        ready_count <= ready_count + 1;
      core_ready <= ready_count == 256;
      tap_answer <= 1'b0;
      copy_check <= 1'b0;

      if (command_valid && command_address == TAP_ADDRESS[7:2]) begin
        tap_busy <= 1'b1;
        tap_countdown <= 3 + $urandom % 40;
        tap_tag <= command_data;
        tap_read <= !command_write;
        copy_check <= 1'b1;
        copy_write <= command_write;
        copy_address <= command_address;
        copy_data <= command_data;
      end else if (tap_busy) begin
        if (tap_countdown == 0) begin
          tap_answer <= 1'b1;
          tap_busy <= 1'b0;
        end else begin
          tap_countdown <= tap_countdown - 1;
        end
      end

      // The sequencer takes the write flag and the data of a tap access one cycle after command_valid.
      if (copy_check && (command_write !== copy_write || command_address !== copy_address
                         || command_data !== copy_data))
        fail($sformatf("frame copy changed under a tap access: %h %h -> %h %h", copy_address, copy_data,
                       command_address, command_data));
    end
  end

  // EXECUTION CHECK
  always @(posedge clk) begin
    if (core_rst_n && command_valid) begin
      int tag;
      tag = int'(command_data);
      executed_count++;
      if (!commands.exists(tag)) begin
        fail($sformatf("executed a frame that was never loaded: %h %h", command_address, command_data));
      end else begin
        logic [47:0] frame;
        frame = commands[tag].frame;
        if (command_write !== frame[47] || command_address !== frame[39:34])
          fail($sformatf("tag %0d executed as %b %h, loaded as %h", tag, command_write, command_address, frame));
        if (frame[47:46] != 2'b01 && frame[47:46] != 2'b10)
          fail($sformatf("tag %0d executed but loaded as a no-operation", tag));
        commands[tag].executions++;
        commands[tag].executed_at = $realtime;
        if (commands[tag].executions > 1)
          fail($sformatf("tag %0d executed %0d times", tag, commands[tag].executions));
        if (commands[tag].no_response)
          fail($sformatf("tag %0d executed after its no_response at %0d ns", tag,
                         longint'(commands[tag].no_response_at)));
      end
    end
  end

  // HOST
  // The host shifts a frame in on the falling ring_clk edge, waits a random idle time and loads it.
  // The response to the frame held before comes out while the next frame goes in.
  int          next_tag = 1;
  logic [47:0] next_frame;
  int          position;
  int          idle;
  logic [47:0] held;                   // frame in the ring, answered at the next load
  bit          held_valid;
  bit          zero_expected;          // first load after a ring reset
  logic [47:0] loaded;
  logic [47:0] answered;
  bit          answered_valid;
  bit          answer_zero;
  logic [47:0] response;
  int          response_count;
  bit          collecting;
  bit          ring_reset_seen = 1'b0;

  function automatic logic [47:0] new_frame();
    logic [1:0] op;
    logic [7:0] address;
    int         pick;
    pick = $urandom % 10;
    op = pick < 4 ? 2'b01 : pick < 8 ? 2'b10 : pick < 9 ? 2'b00 : 2'b11;
    if ($urandom % 3 == 0)
      address = TAP_ADDRESS;
    else
      address = 8'($urandom % 64) << 2;
    return {op, 6'd0, address, 32'(next_tag)};
  endfunction

  task automatic host_reset();
    held_valid = 1'b0;
    collecting = 1'b0;
    position = 0;
    idle = 3;
    zero_expected = 1'b1;
    ring_din = 1'b0;
    ring_load = 1'b0;
    next_frame = new_frame();
  endtask

  task automatic load_frame();
    ring_load = 1'b1;
    commands[int'(next_frame[31:0])] = '{frame: next_frame, loaded_at: $realtime, executions: 0,
                                         executed_at: 0.0, no_response: 1'b0, no_response_at: 0.0};
    loaded = next_frame;
    answered = held;
    answered_valid = held_valid;
    answer_zero = zero_expected;
    zero_expected = 1'b0;
    collecting = 1'b1;
    response_count = 0;
    held = next_frame;
    held_valid = 1'b1;
    next_tag++;
    next_frame = new_frame();
    position = 0;
    idle = $urandom % 24;
  endtask

  initial host_reset();

  always @(negedge ring_rst_n)
    ring_reset_seen = 1'b1;

  always @(negedge ring_clk) begin
    if (!ring_rst_n || ring_reset_seen) begin
      ring_reset_seen = !ring_rst_n;
      host_reset();
    end else begin
      if (collecting) begin
        response[47 - response_count] = ring_dout;
        response_count++;
        if (response_count == 48) begin
          collecting = 1'b0;
          check_response(response);
        end
      end

      ring_load = 1'b0;
      ring_din = 1'b0;
      if (idle == 0 && position == 48 && !collecting) begin
        load_frame();
      end else if (idle > 0) begin
        idle--;
      end else if (position < 48) begin
        ring_din = next_frame[47 - position];
        position++;
      end
    end
  end

  // RESPONSE CHECK
  task automatic check_response(logic [47:0] frame);
    logic [31:0] tag;
    if (answer_zero) begin
      if (frame !== 48'd0)
        fail($sformatf("first load after a ring reset returned %h", frame));
      return;
    end

    // A busy load leaves the earlier frame in the ring, to be answered at the next load.
    if (frame[44]) begin
      busy_count++;
      held = answered;
      held_valid = answered_valid;
      if (frame[47:45] !== 3'b000 || frame[43:42] !== loaded[47:46] || frame[39:32] !== loaded[39:32])
        fail($sformatf("busy response %h to %h", frame, loaded));
      return;
    end

    if (!answered_valid) begin
      if (frame !== 48'd0)
        fail($sformatf("response %h with nothing held", frame));
      return;
    end

    tag = answered[31:0];
    if (answered[47:46] == 2'b00 || answered[47:46] == 2'b11) begin
      if (frame !== {1'b1, 47'd0})
        fail($sformatf("no-operation answered %h", frame));
      return;
    end

    if (frame[43:42] !== answered[47:46] || frame[41:40] !== 2'b00 || frame[39:32] !== answered[39:32])
      fail($sformatf("response %h does not echo %h", frame, answered));

    if (frame[47] && !frame[46]) begin
      done_count++;
      if (commands[tag].executions != 1)
        fail($sformatf("tag %0d done but executed %0d times", tag, commands[tag].executions));
      if (answered[47:46] == 2'b01) begin
        if (frame[31:0] !== read_answer(tag, answered[39:32] == TAP_ADDRESS))
          fail($sformatf("tag %0d read data %h", tag, frame[31:0]));
      end else if (frame[31:0] !== 32'd0) begin
        fail($sformatf("tag %0d write data %h", tag, frame[31:0]));
      end
      if (frame[45] !== (answered[39:32] == TAP_ADDRESS ? tag[0] : tag[1]))
        fail($sformatf("tag %0d error bit %b", tag, frame[45]));
    end else if (!frame[47] && frame[46]) begin
      // Allowed only for a command that met a core reset, or that was loaded while the core was not ready.
      no_response_count++;
      if (frame[45] !== 1'b0 || frame[31:0] !== 32'd0)
        fail($sformatf("no_response frame %h", frame));
      commands[tag].no_response = 1'b1;
      commands[tag].no_response_at = $realtime;
      if (commands[tag].executions > 0 && commands[tag].executed_at > last_core_reset)
        fail($sformatf("tag %0d executed at %0d ns without a later core reset but reported no_response", tag,
                       longint'(commands[tag].executed_at)));
      if (core_ready_since < commands[tag].loaded_at - 2000.0 && last_core_reset < commands[tag].loaded_at - 2000.0)
        fail($sformatf("tag %0d no_response with the core ready since %0d ns", tag, longint'(core_ready_since)));
    end else begin
      fail($sformatf("response %h to %h has neither done nor no_response", frame, answered));
    end
  endtask

  // RESET PULSES
  task automatic pulse_ring_reset(real width);
    ring_rst_n = 1'b0;
    ring_resets++;
    #(width);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real width);
    rst_n = 1'b0;
    core_resets++;
    #(width);
    rst_n = 1'b1;
  endtask

  // Directed resets land 0.2 to 0.8 ns before a clk edge, after a tap command starts or is answered.
  task automatic directed_reset(int kind, real width);
    fork : wait_for_tap
      begin
        if (kind == 5)
          @(posedge tap_answer);
        else
          @(posedge command_valid iff (command_address == TAP_ADDRESS[7:2]));
        directed_resets++;
        if (kind == 3)
          repeat (1 + $urandom % 2) @(posedge clk);
        #(CLK_PERIOD - 0.2 - ($urandom % 60) / 100.0);
        if (kind < 4)
          pulse_ring_reset(width);
        else
          pulse_core_reset(width);
      end
      begin
        #(60_000);
      end
    join_any
    disable wait_for_tap;
  endtask

  // SEQUENCE
  longint stop_ns = 20_000_000;
  real    width;
  int     kind;

  initial begin
    void'($value$plusargs("stop_ns=%d", stop_ns));
    #(3 * RING_PERIOD + 1.3);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;

    while ($realtime < stop_ns) begin
      #(8000 + $urandom % 40000);
      case ($urandom % 4)
        0: width = 0.3 + ($urandom % 100) / 100.0;
        1: width = 5 + $urandom % 60;
        default: width = 100 + $urandom % 600;
      endcase

      kind = $urandom % 8;
      case (kind)
        0: begin
          #(($urandom % 10000) / 1000.0);
          pulse_ring_reset(width);
        end
        1: begin
          #(($urandom % 10000) / 1000.0);
          pulse_core_reset(width);
        end
        6: begin
          @(posedge clk);
          #(CLK_PERIOD - 0.2 - ($urandom % 60) / 100.0);
          pulse_ring_reset(width);
        end
        7: begin
          @(posedge ring_clk);
          #(RING_PERIOD - 0.2 - ($urandom % 60) / 100.0);
          pulse_core_reset(width);
        end
        default: directed_reset(kind, width);
      endcase
    end

    // VERDICT
    $display("HANDSHAKE PROBE: %0d errors, %0d executed, %0d done, %0d no_response, %0d busy", errors,
             executed_count, done_count, no_response_count, busy_count);
    $display("HANDSHAKE PROBE: %0d ring resets, %0d core resets, %0d directed, stopped at %0d ns", ring_resets,
             core_resets, directed_resets, longint'($realtime));
    $display("HANDSHAKE PROBE %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

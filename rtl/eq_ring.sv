// Register ring shift register and the command handshake between ring_clk and clk.
module eq_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,        // port reset, not synchronized
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,

  input  logic        clk,
  input  logic        rst_n,             // core reset, synchronized to clk
  input  logic        test_mode,

  input  logic        core_ready,        // STATUS.READY, straight from a flop
  output logic        command_valid,
  output logic        command_write,
  output logic [7:2]  command_address,
  output logic [31:0] command_data,
  input  logic        command_ready,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // RING RESET
  // Neither reset reaches a flop of the other domain. Each side sees the other's reset as a
  // synchronized level and clears its own end of the handshake on its own clock.
  logic ring_reset_n;

  eq_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // RING SIDE
  logic [47:0] shift_register;
  logic [1:0]  frame_op;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;             // command data on the way in, read data on the way back
  logic        frame_done;
  logic        frame_no_response;
  logic        frame_error;
  logic        request_toggle;
  logic        response_seen;
  logic        response_synced;
  logic        response_arrived_q;
  logic        ready_synced;
  logic        ring_running;

  logic [1:0]  load_op;
  logic [7:0]  load_address;
  logic        load_access;
  logic        frame_load;
  logic        frame_loaded;
  logic        pending;
  logic        response_arrived;
  logic        response_take;
  logic        dispatch;
  logic [31:0] response_data_field;
  logic [47:0] response_frame;
  logic [47:0] busy_frame;

  logic        response_toggle;
  logic        response_error_hold;
  logic [31:0] response_data_hold;

  eq_sync u_response_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (response_toggle),
    .sync_out (response_synced)
  );

  eq_sync u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (core_ready),
    .sync_out (ready_synced)
  );

  assign load_op = shift_register[47:46];
  assign load_address = shift_register[39:32];
  assign load_access = load_op[1] ^ load_op[0];
  assign pending = request_toggle != response_seen;
  assign frame_load = ring_load && !pending;
  assign response_arrived = response_synced != response_seen;
  assign response_take = response_arrived_q && ready_synced;
  assign dispatch = frame_load && load_access && ready_synced;

  // Only a completed read shows data. Otherwise frame_data may still hold the command data. Before the
  // first load after a ring reset the whole response is zero, because the frame itself has no reset.
  assign frame_loaded = frame_done || frame_no_response;
  assign response_data_field = (frame_done && frame_op == 2'b01) ? frame_data : 32'd0;
  assign response_frame = frame_loaded ? {frame_done, frame_no_response, frame_error, 1'b0, frame_op, 2'b00,
                                          frame_address, response_data_field} : 48'd0;
  assign busy_frame = {4'b0001, load_op, 2'b00, load_address, 32'd0};

  // Shift register
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)
      shift_register <= 48'd0;
    else if (ring_load && pending)
      shift_register <= busy_frame;
    else if (ring_load)
      shift_register <= response_frame;
    else
      shift_register <= {shift_register[46:0], ring_din};
  end

  assign ring_dout = shift_register[47];

  // Ring out of reset, for the core side
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n)
      ring_running <= 1'b0;
    else
      ring_running <= 1'b1;
  end

  // Held frame
  // The frame has no reset, so a ring reset cannot change it while the core copies it. The copy
  // is taken within five clk periods of the toggle, before the next ring edge can reload it.
  always_ff @(posedge ring_clk) begin
    if (frame_load) begin
      frame_op <= load_access ? load_op : 2'b00;
      frame_address <= load_access ? load_address : 8'd0;
      frame_data <= shift_register[31:0];
    end else if (response_take) begin
      frame_data <= response_data_hold;
    end
  end

  // Response flags
  // A command sent to the core is marked no_response until its answer is taken.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frame_done <= 1'b0;
      frame_no_response <= 1'b0;
      frame_error <= 1'b0;
    end else if (frame_load) begin
      frame_done <= !load_access;
      frame_no_response <= load_access;
      frame_error <= 1'b0;
    end else if (response_take) begin
      frame_done <= 1'b1;
      frame_no_response <= 1'b0;
      frame_error <= response_error_hold;
    end
  end

  // Request toggle and response edge
  // A core reset clears the response toggle and READY together, so ready_synced falls at most one
  // edge after a false response edge shows. The edge is therefore taken one edge late, with READY high.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
      response_arrived_q <= 1'b0;
    end else if (!ready_synced) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
      response_arrived_q <= 1'b0;
    end else begin
      if (dispatch)
        request_toggle <= !request_toggle;
      response_arrived_q <= response_arrived && !response_arrived_q;
      if (response_take)
        response_seen <= response_synced;
    end
  end

  // CORE SIDE
  logic request_synced;
  logic request_seen;
  logic ring_running_synced;
  logic handshake_open;
  logic accept;
  logic accept_q;
  logic command_take;
  logic response_owed;
  logic response_send;

  eq_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  eq_sync u_ring_running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_running),
    .sync_out (ring_running_synced)
  );

  assign handshake_open = ring_running_synced && core_ready;
  assign accept = (request_synced != request_seen) && command_ready && handshake_open;
  assign command_take = accept_q && handshake_open;
  assign response_send = response_valid && response_owed && handshake_open;

  // Accept and answer
  // A ring reset clears the request toggle and ring_running together, so ring_running_synced falls at
  // most one cycle after a false request edge shows. The command is therefore taken one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      accept_q <= 1'b0;
      command_valid <= 1'b0;
      response_owed <= 1'b0;
      response_toggle <= 1'b0;
    end else if (!handshake_open) begin
      request_seen <= request_synced;
      accept_q <= 1'b0;
      command_valid <= 1'b0;
      response_owed <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      if (accept)
        request_seen <= request_synced;
      accept_q <= accept;
      command_valid <= command_take;
      if (command_take)
        response_owed <= 1'b1;
      else if (response_valid)
        response_owed <= 1'b0;
      if (response_send)
        response_toggle <= !response_toggle;
    end
  end

  // Response hold
  // No reset, so a core reset cannot change an answer while the ring copies it.
  always_ff @(posedge clk) begin
    if (response_send) begin
      response_error_hold <= response_error;
      response_data_hold <= response_data;
    end
  end

  // Core copy of the frame
  // The copy has no reset, so a ring reset during a tap access leaves the data that the sequencer is using.
  always_ff @(posedge clk) begin
    if (command_take) begin
      command_write <= frame_op[1];
      command_address <= frame_address[7:2];
      command_data <= frame_data;
    end
  end

endmodule

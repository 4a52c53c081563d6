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

  // RESETS
  // The handshake flops at both ends are reset by either reset, so neither end sees a toggle edge
  // that the other did not make. Each domain releases them through its own synchronizers.
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic ring_handshake_reset_n;
  logic ring_reset_core_n;
  logic core_handshake_reset_n;

  eq_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  eq_reset_sync u_core_reset_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_ring_n)
  );

  eq_reset_sync u_ring_reset_core_sync (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_core_n)
  );

  assign ring_handshake_reset_n = ring_reset_n && core_reset_ring_n;
  assign core_handshake_reset_n = rst_n && ring_reset_core_n;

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
  logic        ready_synced;

  logic [1:0]  load_op;
  logic [7:0]  load_address;
  logic        load_access;
  logic        pending;
  logic        response_arrived;
  logic        dispatch;
  logic [31:0] response_data_field;
  logic [47:0] response_frame;
  logic [47:0] busy_frame;

  logic        response_toggle;
  logic        response_error_hold;
  logic [31:0] response_data_hold;

  eq_sync u_response_sync (
    .clk      (ring_clk),
    .rst_n    (ring_handshake_reset_n),
    .async_in (response_toggle),
    .sync_out (response_synced)
  );

  eq_sync u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_handshake_reset_n),
    .async_in (core_ready),
    .sync_out (ready_synced)
  );

  assign load_op = shift_register[47:46];
  assign load_address = shift_register[39:32];
  assign load_access = load_op[1] ^ load_op[0];
  assign pending = request_toggle != response_seen;
  assign response_arrived = response_synced != response_seen;
  assign dispatch = ring_load && !pending && load_access && ready_synced;

  // Only a completed read shows data. Otherwise frame_data may still hold the command data.
  assign response_data_field = (frame_done && frame_op == 2'b01) ? frame_data : 32'd0;
  assign response_frame = {frame_done, frame_no_response, frame_error, 1'b0, frame_op, 2'b00, frame_address, response_data_field};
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

  // Held frame
  // A command sent to the core is marked no_response until its answer arrives. A reset of either
  // domain kills the answer, so the mark then stands.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frame_op <= 2'b00;
      frame_address <= 8'd0;
      frame_data <= 32'd0;
      frame_done <= 1'b0;
      frame_no_response <= 1'b0;
      frame_error <= 1'b0;
    end else if (ring_load && !pending) begin
      frame_op <= load_access ? load_op : 2'b00;
      frame_address <= load_access ? load_address : 8'd0;
      frame_data <= shift_register[31:0];
      frame_done <= !load_access;
      frame_no_response <= load_access;
      frame_error <= 1'b0;
    end else if (response_arrived) begin
      frame_data <= response_data_hold;
      frame_done <= 1'b1;
      frame_no_response <= 1'b0;
      frame_error <= response_error_hold;
    end
  end

  // Request toggle
  always_ff @(posedge ring_clk or negedge ring_handshake_reset_n) begin
    if (!ring_handshake_reset_n) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      if (dispatch)
        request_toggle <= !request_toggle;
      if (response_arrived)
        response_seen <= response_synced;
    end
  end

  // CORE SIDE
  logic request_synced;
  logic request_seen;
  logic response_owed;
  logic accept;

  eq_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_handshake_reset_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  assign accept = (request_synced != request_seen) && command_ready;

  // Accept and answer
  // A response owed to a command from before a handshake reset is dropped, so the ring sees no toggle for it.
  always_ff @(posedge clk or negedge core_handshake_reset_n) begin
    if (!core_handshake_reset_n) begin
      request_seen <= 1'b0;
      command_valid <= 1'b0;
      response_owed <= 1'b0;
      response_toggle <= 1'b0;
      response_error_hold <= 1'b0;
      response_data_hold <= 32'd0;
    end else begin
      command_valid <= accept;
      if (accept)
        request_seen <= request_synced;
      if (accept)
        response_owed <= 1'b1;
      else if (response_valid)
        response_owed <= 1'b0;
      if (response_valid && response_owed) begin
        response_toggle <= !response_toggle;
        response_error_hold <= response_error;
        response_data_hold <= response_data;
      end
    end
  end

  // Core copy of the frame
  // The copy has no reset, so a ring reset during a tap access leaves the data that the sequencer is using.
  always_ff @(posedge clk) begin
    if (accept) begin
      command_write <= frame_op[1];
      command_address <= frame_address[7:2];
      command_data <= frame_data;
    end
  end

endmodule

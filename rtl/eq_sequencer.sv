// Slot sequencer that drives the lanes in lockstep and serves ring tap access.
module eq_sequencer #(
  parameter int NUM_LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // control
  input  logic                      ctrl_run,
  input  logic                      ctrl_freeze,
  input  logic                      ctrl_dd_enable,
  input  logic                      restart_request,
  input  logic [5:0]                center_index,
  input  logic [31:0]               center_value,

  // input and output streams
  output logic                      accept_enable,
  input  logic                      bit_available,
  input  logic [95:0]               bit_samples,
  output logic                      bit_take,
  output logic                      samples_valid,
  output logic                      slot_dd_enable,
  input  logic [3:0]                free_count,

  // detector and error unit
  input  logic                      decision_valid,
  input  logic                      error_valid,
  output logic                      error_restart,

  // tap access
  input  logic                      tap_req,
  input  logic                      tap_write,
  input  logic [5:0]                tap_index,
  input  logic [31:0]               tap_wdata,
  output logic                      tap_ack,
  output logic [31:0]               tap_rdata,
  output logic                      tap_refused,

  // status
  output logic                      ready,
  output logic                      active,

  // lane issue stage
  output logic                      lane_sample_write,
  output logic [1:0]                lane_sample_stream,
  output logic [5:0]                lane_bit_pointer,
  output logic [23:0]               lane_sample_data,
  output logic                      lane_tap_fetch,
  output logic                      lane_tap_update,
  output logic                      lane_tap_read,
  output logic [4:0]                lane_tap_index,
  output logic [NUM_LANES-1:0]      lane_store_enable,
  output logic [NUM_LANES-1:0]      lane_store_data_enable,
  output logic [4:0]                lane_store_index,
  output logic [31:0]               lane_store_data,
  output logic                      lane_error_pop,
  output logic                      lane_error_clear,
  input  logic [NUM_LANES*32-1:0]   lane_tap_word
);

  localparam int TAPS = (64 + NUM_LANES - 1) / NUM_LANES;
  localparam int SLOT_CYCLES = TAPS + 4;
  localparam int LANE_BITS = $clog2(NUM_LANES);

  // global tap index to lane and local index
  function automatic logic [LANE_BITS-1:0] lane_of(input logic [5:0] index);
    logic [LANE_BITS-1:0] lane;
    lane = '0;
    for (int l = 1; l < NUM_LANES; l++) begin
      if ({1'b0, index} >= 7'(l * TAPS)) begin
        lane = LANE_BITS'(l);
      end
    end
    return lane;
  endfunction

  function automatic logic [4:0] local_of(input logic [5:0] index);
    logic [4:0] local_index;
    local_index = index[4:0];
    for (int l = 1; l < NUM_LANES; l++) begin
      if ({1'b0, index} >= 7'(l * TAPS)) begin
        local_index = 5'(7'(index) - 7'(l * TAPS));
      end
    end
    return local_index;
  endfunction

  // DELAY BANK INIT PASS
  logic       init_active;
  logic [7:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
      ready <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // SLOT ENGINE
  logic                 slot_active;
  logic [4:0]           phase;            // access cycle that the issue stage sets up
  logic [5:0]           bit_pointer;      // bit n of the current slot, mod 64
  logic                 slot_updates;
  logic                 slot_pops;
  logic [1:0]           slots_since_clear;
  logic [2:0]           decisions_in_flight;
  logic [2:0]           errors_in_flight;
  logic [2:0]           update_tail;
  logic                 run_started;
  logic                 restart_pending;
  logic                 tap_init_active;
  logic [4:0]           tap_init_index;

  logic slot_ending;
  logic slot_start;
  logic slot_next_active;
  logic sample_next;
  logic restart_drained;
  logic tap_init_start;
  logic update_busy;
  logic [4:0] phase_next;
  logic fetch_next;
  logic [4:0] fetch_index_next;

  assign slot_ending = slot_active && (phase == 5'(SLOT_CYCLES - 1));
  assign slot_start = (!slot_active || slot_ending)
                   && ready && run_started && ctrl_run
                   && !restart_pending && !tap_init_active
                   && bit_available
                   && ({1'b0, free_count} > {2'b00, decisions_in_flight});
  assign update_busy = (slot_active && slot_updates) || (update_tail != 3'd0);

  assign slot_next_active = slot_start || (slot_active && !slot_ending);
  assign phase_next = slot_start ? 5'd0 : phase + 5'd1;
  assign sample_next = slot_next_active && (phase_next < 5'd4);
  assign fetch_next = slot_next_active && (phase_next >= 5'd4);
  assign fetch_index_next = phase_next - 5'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      phase <= 5'd0;
      bit_pointer <= 6'd0;
      slot_updates <= 1'b0;
      slot_pops <= 1'b0;
      slot_dd_enable <= 1'b0;
      slots_since_clear <= 2'd0;
    end else begin
      if (slot_start) begin
        slot_active <= 1'b1;
        phase <= 5'd0;
        slot_updates <= !ctrl_freeze && (slots_since_clear == 2'd2);
        slot_pops <= (slots_since_clear == 2'd2);
        slot_dd_enable <= ctrl_dd_enable;
      end else if (slot_ending) begin
        slot_active <= 1'b0;
      end else if (slot_active) begin
        phase <= phase + 5'd1;
      end
      if (slot_ending) begin
        bit_pointer <= bit_pointer + 6'd1;
      end
      if (tap_init_start) begin
        slots_since_clear <= 2'd0;
      end else if (slot_start && slots_since_clear != 2'd2) begin
        slots_since_clear <= slots_since_clear + 2'd1;
      end
    end
  end

  // Update writes of a slot reach the tap bank's port registers up to six
  // cycles after its last issue cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_tail <= 3'd0;
    end else if (slot_ending && slot_updates) begin
      update_tail <= 3'd6;
    end else if (update_tail != 3'd0) begin
      update_tail <= update_tail - 3'd1;
    end
  end

  // beats and errors still to come from started slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions_in_flight <= 3'd0;
      errors_in_flight <= 3'd0;
    end else begin
      decisions_in_flight <= decisions_in_flight + {2'b00, slot_start} - {2'b00, decision_valid};
      errors_in_flight <= errors_in_flight + {2'b00, slot_start} - {2'b00, error_valid};
    end
  end

  assign bit_take = slot_active && (phase == 5'd2);
  assign samples_valid = bit_take;

  // RESTART AND TAP INIT
  logic tap_init_last;
  logic [LANE_BITS-1:0] center_lane;
  logic [4:0] center_local;

  assign restart_drained = restart_pending && !slot_active
                        && (decisions_in_flight == 3'd0)
                        && (errors_in_flight == 3'd0)
                        && (update_tail == 3'd0);
  assign tap_init_start = !tap_init_active && ready
                       && (restart_drained || (ctrl_run && !run_started && !restart_pending));
  assign tap_init_last = tap_init_active && (tap_init_index == 5'(TAPS - 1));
  assign center_lane = lane_of(center_index);
  assign center_local = local_of(center_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      tap_init_active <= 1'b0;
      tap_init_index <= 5'd0;
      run_started <= 1'b0;
    end else begin
      if (restart_request) begin
        restart_pending <= 1'b1;
      end else if (restart_drained) begin
        restart_pending <= 1'b0;
      end
      if (tap_init_start) begin
        tap_init_active <= 1'b1;
        tap_init_index <= 5'd0;
      end else if (tap_init_last) begin
        tap_init_active <= 1'b0;
      end else if (tap_init_active) begin
        tap_init_index <= tap_init_index + 5'd1;
      end
      if (tap_init_last && ctrl_run) begin
        run_started <= 1'b1;
      end
    end
  end

  assign accept_enable = ready && run_started;

  // TAP ACCESS
  logic                 tap_busy;
  logic                 tap_release;     // wait for the request to drop after an ack
  logic                 tap_is_write;
  logic [LANE_BITS-1:0] tap_lane;
  logic [4:0]           tap_local;
  logic [31:0]          tap_data;
  logic                 tap_issued;
  logic [3:0]           capture_delay;
  logic                 tap_accept;
  logic                 tap_refuse;
  logic                 tap_free;
  logic                 tap_conflict;
  logic                 store_issue;
  logic                 read_issue;
  logic                 direct_read;

  assign tap_accept = tap_req && !tap_busy && !tap_release && !tap_ack;
  assign tap_refuse = tap_accept && tap_write && ctrl_run && !ctrl_freeze;
  assign tap_free = tap_busy && !tap_issued && !restart_pending && !tap_init_active && !tap_init_start;
  assign tap_conflict = fetch_next && (fetch_index_next == tap_local);
  assign store_issue = tap_free && tap_is_write && !update_busy && !tap_conflict;
  assign read_issue = tap_free && !tap_is_write && (tap_conflict || (!fetch_next && !update_busy));
  assign direct_read = read_issue && !fetch_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_busy <= 1'b0;
      tap_release <= 1'b0;
      tap_issued <= 1'b0;
      capture_delay <= 4'd0;
      tap_ack <= 1'b0;
      tap_refused <= 1'b0;
    end else begin
      tap_ack <= tap_refuse || store_issue || capture_delay[3];
      tap_refused <= tap_refuse;
      capture_delay <= {capture_delay[2:0], read_issue};
      if (tap_accept && !tap_refuse) begin
        tap_busy <= 1'b1;
        tap_issued <= 1'b0;
      end else if (store_issue || capture_delay[3]) begin
        tap_busy <= 1'b0;
      end else if (read_issue) begin
        tap_issued <= 1'b1;
      end
      tap_release <= (tap_ack || tap_release) && tap_req;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_accept) begin
      tap_is_write <= tap_write;
      tap_lane <= lane_of(tap_index);
      tap_local <= local_of(tap_index);
      tap_data <= tap_wdata;
    end
    if (capture_delay[3]) begin
      tap_rdata <= lane_tap_word[32 * tap_lane +: 32];
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample_write <= 1'b0;
      lane_tap_fetch <= 1'b0;
      lane_tap_update <= 1'b0;
      lane_tap_read <= 1'b0;
      lane_store_enable <= '0;
      lane_error_pop <= 1'b0;
      lane_error_clear <= 1'b0;
      error_restart <= 1'b0;
    end else begin
      lane_sample_write <= init_active || sample_next;
      lane_tap_fetch <= fetch_next;
      lane_tap_update <= fetch_next && slot_updates;
      lane_tap_read <= direct_read;
      lane_error_pop <= fetch_next && (fetch_index_next == 5'd0) && slot_pops;
      lane_error_clear <= tap_init_start;
      error_restart <= tap_init_start;
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_store_enable[l] <= tap_init_active || (store_issue && tap_lane == LANE_BITS'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      lane_sample_stream <= init_address[7:6];
      lane_bit_pointer <= init_address[5:0];
      lane_sample_data <= 24'd0;
    end else if (sample_next) begin
      lane_sample_stream <= phase_next[1:0];
      lane_bit_pointer <= slot_ending ? bit_pointer + 6'd1 : bit_pointer;
      lane_sample_data <= bit_samples[24 * phase_next[1:0] +: 24];
    end
    if (fetch_next) begin
      lane_tap_index <= fetch_index_next;
    end else if (direct_read) begin
      lane_tap_index <= tap_local;
    end
    if (tap_init_active) begin
      lane_store_index <= tap_init_index;
      lane_store_data <= center_value;
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_store_data_enable[l] <= (center_lane == LANE_BITS'(l)) && (center_local == tap_init_index);
      end
    end else begin
      lane_store_index <= tap_local;
      lane_store_data <= tap_data;
      lane_store_data_enable <= '1;
    end
  end

  // STATUS
  assign active = slot_active || restart_pending || tap_init_active
               || (decisions_in_flight != 3'd0) || (errors_in_flight != 3'd0)
               || (update_tail != 3'd0);

endmodule

// Jeddah-EQ adaptive equalizer and trellis detector for two SOQPSK-TG diversity branches.
module jeddah_eq #(
  parameter int NUM_LANES = 4
) (
  // west
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // east
  output logic [7:0]  m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // north
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 9'd0;

  // CORE RESET
  logic core_rst_n;

  eq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // REGISTER RING AND REGISTERS
  logic        command_valid;
  logic        command_write;
  logic [7:2]  command_address;
  logic [31:0] command_data;
  logic        command_ready;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  logic        ctrl_run;
  logic        ctrl_freeze;
  logic        ctrl_dd_enable;
  logic        restart_pulse;
  logic [5:0]  center_index;
  logic [31:0] center_value;
  logic [31:0] cma_modulus;
  logic [31:0] dd_threshold;
  logic [31:0] loss_threshold;
  logic [31:0] step_limits;
  logic [31:0] step_rule;
  logic [31:0] power_rule;

  logic        tap_req;
  logic        tap_write;
  logic [5:0]  tap_index;
  logic [31:0] tap_wdata;
  logic        tap_ack;
  logic [31:0] tap_rdata;
  logic        tap_refused;

  logic        ready;
  logic        active;
  logic        dd_mode;
  logic        lock;
  logic        lock_lost_pulse;
  logic [23:0] error_power;
  logic [25:0] power_estimate;
  logic [15:0] step_value;

  eq_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_load       (ring_load),
    .ring_dout       (ring_dout),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .core_ready      (ready),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_ready   (command_ready),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  logic decision_valid;
  logic [7:0] decision_data;

  eq_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_address      (command_address),
    .command_data         (command_data),
    .command_ready        (command_ready),
    .response_valid       (response_valid),
    .response_error       (response_error),
    .response_data        (response_data),
    .ctrl_run             (ctrl_run),
    .ctrl_freeze          (ctrl_freeze),
    .ctrl_dd_enable       (ctrl_dd_enable),
    .restart_pulse        (restart_pulse),
    .clear_counters_pulse (),
    .center_index         (center_index),
    .center_value         (center_value),
    .cma_modulus          (cma_modulus),
    .dd_threshold         (dd_threshold),
    .loss_threshold       (loss_threshold),
    .step_limits          (step_limits),
    .step_rule            (step_rule),
    .power_rule           (power_rule),
    .tap_req              (tap_req),
    .tap_write            (tap_write),
    .tap_index            (tap_index),
    .tap_wdata            (tap_wdata),
    .tap_ack              (tap_ack),
    .tap_rdata            (tap_rdata),
    .tap_refused          (tap_refused),
    .ready                (ready),
    .active               (active),
    .dd_mode              (dd_mode),
    .lock                 (lock),
    .lock_lost_pulse      (lock_lost_pulse),
    .slot_done_pulse      (decision_valid),
    .error_power          ({8'd0, error_power}),
    .power_estimate       ({6'd0, power_estimate}),
    .step_value           ({16'd0, step_value})
  );

  // SAMPLE INPUT
  logic        accept_enable;
  logic        bit_available;
  logic [95:0] bit_samples;
  logic        bit_take;

  eq_input u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accept_enable (accept_enable),
    .bit_available (bit_available),
    .bit_samples   (bit_samples),
    .bit_take      (bit_take)
  );

  // SEQUENCER
  logic [3:0]  free_count;
  logic        samples_valid;
  logic        slot_dd_enable;
  logic        error_valid;
  logic [7:0]  error_i;
  logic [7:0]  error_q;
  logic        error_restart;

  logic                 lane_sample_write;
  logic [1:0]           lane_sample_stream;
  logic [5:0]           lane_bit_pointer;
  logic [23:0]          lane_sample_data;
  logic                 lane_tap_fetch;
  logic                 lane_tap_update;
  logic                 lane_tap_read;
  logic [4:0]           lane_tap_index;
  logic [NUM_LANES-1:0] lane_store_enable;
  logic [NUM_LANES-1:0] lane_store_data_enable;
  logic [4:0]           lane_store_index;
  logic [31:0]          lane_store_data;
  logic                 lane_error_pop;
  logic                 lane_error_clear;
  logic [NUM_LANES*32-1:0] lane_tap_word;

  eq_sequencer #(
    .NUM_LANES (NUM_LANES)
  ) u_sequencer (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .ctrl_run               (ctrl_run),
    .ctrl_freeze            (ctrl_freeze),
    .ctrl_dd_enable         (ctrl_dd_enable),
    .restart_request        (restart_pulse),
    .center_index           (center_index),
    .center_value           (center_value),
    .accept_enable          (accept_enable),
    .bit_available          (bit_available),
    .bit_samples            (bit_samples),
    .bit_take               (bit_take),
    .samples_valid          (samples_valid),
    .slot_dd_enable         (slot_dd_enable),
    .free_count             (free_count),
    .decision_valid         (decision_valid),
    .error_valid            (error_valid),
    .error_restart          (error_restart),
    .tap_req                (tap_req),
    .tap_write              (tap_write),
    .tap_index              (tap_index),
    .tap_wdata              (tap_wdata),
    .tap_ack                (tap_ack),
    .tap_rdata              (tap_rdata),
    .tap_refused            (tap_refused),
    .ready                  (ready),
    .active                 (active),
    .lane_sample_write      (lane_sample_write),
    .lane_sample_stream     (lane_sample_stream),
    .lane_bit_pointer       (lane_bit_pointer),
    .lane_sample_data       (lane_sample_data),
    .lane_tap_fetch         (lane_tap_fetch),
    .lane_tap_update        (lane_tap_update),
    .lane_tap_read          (lane_tap_read),
    .lane_tap_index         (lane_tap_index),
    .lane_store_enable      (lane_store_enable),
    .lane_store_data_enable (lane_store_data_enable),
    .lane_store_index       (lane_store_index),
    .lane_store_data        (lane_store_data),
    .lane_error_pop         (lane_error_pop),
    .lane_error_clear       (lane_error_clear),
    .lane_tap_word          (lane_tap_word)
  );

  // MAC LANES
  logic [NUM_LANES-1:0]    lane_sum_valid;
  logic [NUM_LANES*34-1:0] lane_sum_i;
  logic [NUM_LANES*34-1:0] lane_sum_q;

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane
    eq_lane #(
      .NUM_LANES (NUM_LANES),
      .LANE      (l)
    ) u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .sample_write      (lane_sample_write),
      .sample_stream     (lane_sample_stream),
      .bit_pointer       (lane_bit_pointer),
      .sample_data       (lane_sample_data),
      .tap_fetch         (lane_tap_fetch),
      .tap_update        (lane_tap_update),
      .tap_read          (lane_tap_read),
      .tap_index         (lane_tap_index),
      .store_enable      (lane_store_enable[l]),
      .store_data_enable (lane_store_data_enable[l]),
      .store_index       (lane_store_index),
      .store_data        (lane_store_data),
      .error_pop         (lane_error_pop),
      .error_clear       (lane_error_clear),
      .error_valid       (error_valid),
      .error_i           (error_i),
      .error_q           (error_q),
      .sum_valid         (lane_sum_valid[l]),
      .sum_i             (lane_sum_i[34 * l +: 34]),
      .sum_q             (lane_sum_q[34 * l +: 34]),
      .tap_word          (lane_tap_word[32 * l +: 32])
    );
  end

  // COMBINER, DETECTOR AND ERROR
  logic        y_valid;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic        tentative_valid;
  logic [2:0]  tentative_bits;
  logic        tentative_even;
  logic        parity_flip;

  // The lanes run in lockstep, so lane 0 times the sums of all of them.
  eq_combiner #(
    .NUM_LANES (NUM_LANES)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_sum_valid (lane_sum_valid[0]),
    .lane_sum_i     (lane_sum_i),
    .lane_sum_q     (lane_sum_q),
    .y_valid        (y_valid),
    .y_i            (y_i),
    .y_q            (y_q)
  );

  eq_detector u_detector (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .y_valid         (y_valid),
    .y_i             (y_i),
    .y_q             (y_q),
    .lock            (lock),
    .parity_flip     (parity_flip),
    .tentative_valid (tentative_valid),
    .tentative_bits  (tentative_bits),
    .tentative_even  (tentative_even),
    .decision_valid  (decision_valid),
    .decision_data   (decision_data)
  );

  eq_error u_error (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .y_valid         (y_valid),
    .y_i             (y_i),
    .y_q             (y_q),
    .tentative_valid (tentative_valid),
    .tentative_bits  (tentative_bits),
    .tentative_even  (tentative_even),
    .samples_valid   (samples_valid),
    .bit_samples     (bit_samples),
    .slot_dd_enable  (slot_dd_enable),
    .restart         (error_restart),
    .cma_modulus     (cma_modulus),
    .dd_threshold    (dd_threshold),
    .loss_threshold  (loss_threshold),
    .step_limits     (step_limits),
    .step_rule       (step_rule),
    .power_rule      (power_rule),
    .error_valid     (error_valid),
    .error_i         (error_i),
    .error_q         (error_q),
    .dd_mode         (dd_mode),
    .lock            (lock),
    .lock_lost_pulse (lock_lost_pulse),
    .parity_flip     (parity_flip),
    .error_power     (error_power),
    .power_estimate  (power_estimate),
    .step_value      (step_value)
  );

  // DECISION OUTPUT
  eq_output u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .decision_valid (decision_valid),
    .decision_data  (decision_data),
    .free_count     (free_count),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

endmodule

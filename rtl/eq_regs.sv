// Register map, status, counters and tap access on behalf of the register ring.
module eq_regs #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring commands
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [7:2]  command_address,
  input  logic [31:0] command_data,
  output logic        command_ready,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  // Control and parameters
  output logic        ctrl_run,
  output logic        ctrl_freeze,
  output logic        ctrl_dd_enable,
  output logic        restart_pulse,
  output logic        clear_counters_pulse,
  output logic [5:0]  center_index,
  output logic [31:0] center_value,
  output logic [31:0] cma_modulus,
  output logic [31:0] dd_threshold,
  output logic [31:0] loss_threshold,
  output logic [31:0] step_limits,
  output logic [31:0] step_rule,
  output logic [31:0] power_rule,

  // Tap access
  output logic        tap_req,
  output logic        tap_write,
  output logic [5:0]  tap_index,
  output logic [31:0] tap_wdata,
  input  logic        tap_ack,
  input  logic [31:0] tap_rdata,
  input  logic        tap_refused,

  // Status
  input  logic        ready,
  input  logic        active,
  input  logic        dd_mode,
  input  logic        lock,
  input  logic        lock_lost_pulse,
  input  logic        slot_done_pulse,
  input  logic [31:0] error_power,
  input  logic [31:0] power_estimate,
  input  logic [31:0] step_value
);

  localparam int TAPS_PER_LANE = (64 + NUM_LANES - 1) / NUM_LANES;
  localparam int SLOT_CYCLES = TAPS_PER_LANE + 4;

  // Word addresses
  localparam logic [7:2] ADDRESS_CTRL           = 6'h00;
  localparam logic [7:2] ADDRESS_COMMAND        = 6'h01;
  localparam logic [7:2] ADDRESS_STATUS         = 6'h02;
  localparam logic [7:2] ADDRESS_BIT_COUNT      = 6'h03;
  localparam logic [7:2] ADDRESS_TAP_INDEX      = 6'h04;
  localparam logic [7:2] ADDRESS_TAP_DATA       = 6'h05;
  localparam logic [7:2] ADDRESS_CENTER_INDEX   = 6'h06;
  localparam logic [7:2] ADDRESS_CENTER_VALUE   = 6'h07;
  localparam logic [7:2] ADDRESS_CMA_MODULUS    = 6'h08;
  localparam logic [7:2] ADDRESS_DD_THRESHOLD   = 6'h09;
  localparam logic [7:2] ADDRESS_LOSS_THRESHOLD = 6'h0A;
  localparam logic [7:2] ADDRESS_STEP_LIMITS    = 6'h0B;
  localparam logic [7:2] ADDRESS_STEP_RULE      = 6'h0C;
  localparam logic [7:2] ADDRESS_POWER_RULE     = 6'h0D;
  localparam logic [7:2] ADDRESS_ERROR_POWER    = 6'h10;
  localparam logic [7:2] ADDRESS_POWER_ESTIMATE = 6'h11;
  localparam logic [7:2] ADDRESS_STEP_VALUE     = 6'h12;
  localparam logic [7:2] ADDRESS_LOCK_LOSS      = 6'h13;
  localparam logic [7:2] ADDRESS_ID             = 6'h14;

  // Parameter fields and reset values, in the number formats of the specification
  localparam logic [5:0]  CENTER_INDEX_RESET   = 6'd5;
  localparam logic [31:0] CENTER_VALUE_RESET   = 32'h0000_4000;
  localparam logic [31:0] CMA_MODULUS_MASK     = 32'h000F_FFFF;
  localparam logic [31:0] CMA_MODULUS_RESET    = 32'h0000_03E8;
  localparam logic [31:0] DD_THRESHOLD_MASK    = 32'h0FFF_FFFF;
  localparam logic [31:0] DD_THRESHOLD_RESET   = 32'h0500_8000;
  localparam logic [31:0] LOSS_THRESHOLD_MASK  = 32'h0FFF_FFFF;
  localparam logic [31:0] LOSS_THRESHOLD_RESET = 32'h0818_0000;
  localparam logic [31:0] STEP_LIMITS_MASK     = 32'h3FFF_FFFF;
  localparam logic [31:0] STEP_LIMITS_RESET    = 32'h1F4F_A040;
  localparam logic [31:0] STEP_RULE_MASK       = 32'h0000_0F0F;
  localparam logic [31:0] STEP_RULE_RESET      = 32'h0000_0B06;
  localparam logic [31:0] POWER_RULE_MASK      = 32'h0FFF_FFFF;
  localparam logic [31:0] POWER_RULE_RESET     = 32'h0410_0000;
  localparam logic [31:0] ERROR_POWER_MASK     = 32'h00FF_FFFF;
  localparam logic [31:0] POWER_ESTIMATE_MASK  = 32'h03FF_FFFF;
  localparam logic [31:0] STEP_VALUE_MASK      = 32'h0000_FFFF;

  localparam logic [31:0] ID_VALUE = {16'h4A45, 8'(SLOT_CYCLES), 8'(NUM_LANES)};

  // DECODE
  logic known_address;
  logic read_only;
  logic tap_access;
  logic access_error;
  logic register_write;
  logic [31:0] read_data;

  logic [2:0]  ctrl;
  logic        tap_refused_flag;
  logic        lock_lost_flag;
  logic [31:0] bit_count;
  logic [31:0] lock_loss_count;

  always_comb begin
    known_address = 1'b1;
    read_only = 1'b0;
    read_data = 32'd0;
    case (command_address)
      ADDRESS_CTRL:           read_data = {29'd0, ctrl};
      ADDRESS_COMMAND:        read_data = 32'd0;
      ADDRESS_STATUS:         read_data = {22'd0, lock_lost_flag, tap_refused_flag, 4'd0, lock, dd_mode, active, ready};
      ADDRESS_BIT_COUNT: begin
        read_data = bit_count;
        read_only = 1'b1;
      end
      ADDRESS_TAP_INDEX:      read_data = {26'd0, tap_index};
      ADDRESS_TAP_DATA:       read_data = 32'd0;
      ADDRESS_CENTER_INDEX:   read_data = {26'd0, center_index};
      ADDRESS_CENTER_VALUE:   read_data = center_value;
      ADDRESS_CMA_MODULUS:    read_data = cma_modulus;
      ADDRESS_DD_THRESHOLD:   read_data = dd_threshold;
      ADDRESS_LOSS_THRESHOLD: read_data = loss_threshold;
      ADDRESS_STEP_LIMITS:    read_data = step_limits;
      ADDRESS_STEP_RULE:      read_data = step_rule;
      ADDRESS_POWER_RULE:     read_data = power_rule;
      ADDRESS_ERROR_POWER: begin
        read_data = error_power & ERROR_POWER_MASK;
        read_only = 1'b1;
      end
      ADDRESS_POWER_ESTIMATE: begin
        read_data = power_estimate & POWER_ESTIMATE_MASK;
        read_only = 1'b1;
      end
      ADDRESS_STEP_VALUE: begin
        read_data = step_value & STEP_VALUE_MASK;
        read_only = 1'b1;
      end
      ADDRESS_LOCK_LOSS: begin
        read_data = lock_loss_count;
        read_only = 1'b1;
      end
      ADDRESS_ID: begin
        read_data = ID_VALUE;
        read_only = 1'b1;
      end
      default:                known_address = 1'b0;
    endcase
  end

  assign tap_access = command_address == ADDRESS_TAP_DATA;
  assign access_error = !known_address || (command_write && read_only);
  assign register_write = command_valid && command_write && !access_error;

  // RESPONSE
  // Register commands answer in their own cycle. A tap command answers when the sequencer acknowledges it.
  assign command_ready = !tap_req;
  assign response_valid = (command_valid && !tap_access) || tap_ack;
  assign response_error = tap_ack ? tap_refused : access_error;

  always_comb begin
    if (tap_ack)
      response_data = tap_write ? 32'd0 : tap_rdata;
    else if (command_write || access_error)
      response_data = 32'd0;
    else
      response_data = read_data;
  end

  // CONTROL AND PARAMETERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 3'd0;
      tap_index <= 6'd0;
      center_index <= CENTER_INDEX_RESET;
      center_value <= CENTER_VALUE_RESET;
      cma_modulus <= CMA_MODULUS_RESET;
      dd_threshold <= DD_THRESHOLD_RESET;
      loss_threshold <= LOSS_THRESHOLD_RESET;
      step_limits <= STEP_LIMITS_RESET;
      step_rule <= STEP_RULE_RESET;
      power_rule <= POWER_RULE_RESET;
    end else if (register_write) begin
      case (command_address)
        ADDRESS_CTRL:           ctrl <= command_data[2:0];
        ADDRESS_TAP_INDEX:      tap_index <= command_data[5:0];
        ADDRESS_CENTER_INDEX:   center_index <= command_data[5:0];
        ADDRESS_CENTER_VALUE:   center_value <= command_data;
        ADDRESS_CMA_MODULUS:    cma_modulus <= command_data & CMA_MODULUS_MASK;
        ADDRESS_DD_THRESHOLD:   dd_threshold <= command_data & DD_THRESHOLD_MASK;
        ADDRESS_LOSS_THRESHOLD: loss_threshold <= command_data & LOSS_THRESHOLD_MASK;
        ADDRESS_STEP_LIMITS:    step_limits <= command_data & STEP_LIMITS_MASK;
        ADDRESS_STEP_RULE:      step_rule <= command_data & STEP_RULE_MASK;
        ADDRESS_POWER_RULE:     power_rule <= command_data & POWER_RULE_MASK;
        default:                ;
      endcase
    end
  end

  assign ctrl_run = ctrl[0];
  assign ctrl_freeze = ctrl[1];
  assign ctrl_dd_enable = ctrl[2];

  // COMMAND PULSES
  logic command_register_write;
  logic clear_counters;

  assign command_register_write = register_write && command_address == ADDRESS_COMMAND;
  assign clear_counters = command_register_write && command_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pulse <= 1'b0;
      clear_counters_pulse <= 1'b0;
    end else begin
      restart_pulse <= command_register_write && command_data[0];
      clear_counters_pulse <= clear_counters;
    end
  end

  // STATUS FLAGS
  // A flag set by hardware in the cycle in which the ring clears it stays set.
  logic status_clear;

  assign status_clear = register_write && command_address == ADDRESS_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_refused_flag <= 1'b0;
      lock_lost_flag <= 1'b0;
    end else begin
      tap_refused_flag <= (tap_refused_flag && !(status_clear && command_data[8])) || (tap_ack && tap_refused);
      lock_lost_flag <= (lock_lost_flag && !(status_clear && command_data[9])) || lock_lost_pulse;
    end
  end

  // COUNTERS
  // An event in the clearing cycle is counted after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 32'd0;
      lock_loss_count <= 32'd0;
    end else begin
      if (clear_counters)
        bit_count <= {31'd0, slot_done_pulse};
      else if (slot_done_pulse)
        bit_count <= bit_count + 32'd1;
      if (clear_counters)
        lock_loss_count <= {31'd0, lock_lost_pulse};
      else if (lock_lost_pulse && lock_loss_count != 32'hFFFF_FFFF)
        lock_loss_count <= lock_loss_count + 32'd1;
    end
  end

  // TAP ACCESS
  // Write flag and data come from the ring's copy of the frame, which holds until the next command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_req <= 1'b0;
    else begin
      if (tap_ack)
        tap_req <= 1'b0;
      else if (command_valid && tap_access)
        tap_req <= 1'b1;
      assert (!tap_ack || tap_req);
      assert (!command_valid || !tap_req);
    end
  end

  assign tap_write = command_write;
  assign tap_wdata = command_data;

endmodule

// Constant-modulus and decision-directed error, power estimate, variable step and the scaled 8-bit error.
module eq_error (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        y_valid,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  input  logic        tentative_valid,
  input  logic [2:0]  tentative_bits,
  input  logic        tentative_even,
  input  logic        samples_valid,
  input  logic [95:0] bit_samples,
  input  logic        slot_dd_enable,     // DD_ENABLE as the sequencer took it at the slot start
  input  logic        restart,

  input  logic [31:0] cma_modulus,
  input  logic [31:0] dd_threshold,
  input  logic [31:0] loss_threshold,
  input  logic [31:0] step_limits,
  input  logic [31:0] step_rule,
  input  logic [31:0] power_rule,

  output logic        error_valid,
  output logic [7:0]  error_i,
  output logic [7:0]  error_q,
  output logic        dd_mode,
  output logic        lock,
  output logic        lock_lost_pulse,
  output logic        parity_flip,
  output logic [23:0] error_power,
  output logic [25:0] power_estimate,
  output logic [15:0] step_value
);

  localparam int HISTORY = 6;            // y of bits n down to n - 4 - J
  localparam int REF_NOW = 778;
  localparam int REF_PREVIOUS = 655;
  localparam int REF_PULSE1 = 606;
  localparam logic [23:0] ERROR_POWER_MAX = 24'hFF_FFFF;

  function automatic logic signed [11:0] saturate12(input logic signed [31:0] value);
    if (value > 2047) begin
      return 12'sd2047;
    end
    if (value < -2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Y HISTORY
  logic signed [15:0] history_i [HISTORY];
  logic signed [15:0] history_q [HISTORY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < HISTORY; index++) begin
        history_i[index] <= '0;
        history_q[index] <= '0;
      end
    end else if (y_valid) begin
      history_i[0] <= y_i;
      history_q[0] <= y_q;
      for (int index = 1; index < HISTORY; index++) begin
        history_i[index] <= history_i[index - 1];
        history_q[index] <= history_q[index - 1];
      end
    end
  end

  logic signed [15:0] oldest_i;
  logic signed [15:0] oldest_q;

  assign oldest_i = history_i[HISTORY-1];
  assign oldest_q = history_q[HISTORY-1];

  // CONSTANT-MODULUS ERROR
  // One multiplier forms the error of the y that the next slot's error refers to, after this slot's error has
  // taken the present value. Operands and product are registered, and the steps are |y|^2 in two products,
  // the modulus difference, then y times it.
  logic [3:0]         cma_step;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic signed [15:0] factor_a;
  logic signed [20:0] factor_b;
  logic signed [36:0] product;
  logic [31:0]        modulus_sum;
  logic signed [20:0] modulus_error;
  logic signed [36:0] cma_product_i;
  logic signed [11:0] cma_i;
  logic signed [11:0] cma_q;

  assign next_i = history_i[HISTORY-2];
  assign next_q = history_q[HISTORY-2];

  function automatic logic signed [11:0] round_cma(input logic signed [36:0] value);
    return saturate12(32'(25'((value + 37'sd2048) >>> 12)));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cma_step <= '0;
      cma_i <= '0;
      cma_q <= '0;
    end else begin
      if (y_valid) begin
        cma_step <= 4'd1;
      end else if (cma_step != 4'd0) begin
        cma_step <= (cma_step == 4'd9) ? 4'd0 : cma_step + 4'd1;
      end
      if (cma_step == 4'd9) begin
        cma_i <= round_cma(cma_product_i);
        cma_q <= round_cma(product);
      end
    end
  end

  always_ff @(posedge clk) begin
    case (cma_step)
      4'd1: begin
        factor_a <= next_i;
        factor_b <= 21'(next_i);
      end
      4'd2: begin
        factor_a <= next_q;
        factor_b <= 21'(next_q);
      end
      4'd6: begin
        factor_a <= next_i;
        factor_b <= modulus_error;
      end
      4'd7: begin
        factor_a <= next_q;
        factor_b <= modulus_error;
      end
      default: ;
    endcase
    product <= 37'(factor_a * factor_b);
    case (cma_step)
      4'd3: modulus_sum <= 32'(product);
      4'd4: modulus_sum <= modulus_sum + 32'(product);
      4'd5: modulus_error <= 21'(signed'({1'b0, modulus_sum[31:12]})) - 21'(signed'({1'b0, cma_modulus[19:0]}));
      4'd8: cma_product_i <= product;
      default: ;
    endcase
  end

  // REFERENCE AND DD ERROR
  function automatic logic signed [12:0] reference_term(input logic signed [1:0] sign, input int weight);
    if (sign > 0) begin
      return 13'(weight);
    end
    if (sign < 0) begin
      return -13'(weight);
    end
    return '0;
  endfunction

  logic signed [1:0]  now_sign;
  logic signed [1:0]  previous_sign;
  logic signed [1:0]  older_sign;
  logic signed [1:0]  ref_now_i;
  logic signed [1:0]  ref_now_q;
  logic signed [1:0]  ref_previous_i;
  logic signed [1:0]  ref_previous_q;
  logic signed [1:0]  ref_pulse1_i;
  logic signed [1:0]  ref_pulse1_q;
  logic signed [12:0] reference_i;
  logic signed [12:0] reference_q;
  logic signed [11:0] dd_i;
  logic signed [11:0] dd_q;

  always_comb begin
    now_sign = tentative_bits[0] ? 2'sd1 : -2'sd1;
    previous_sign = tentative_bits[1] ? 2'sd1 : -2'sd1;
    older_sign = tentative_bits[2] ? 2'sd1 : -2'sd1;
    if (tentative_even) begin
      ref_now_i = now_sign;
      ref_now_q = previous_sign;
      ref_previous_i = older_sign;
      ref_previous_q = previous_sign;
      ref_pulse1_i = 2'sd0;
      ref_pulse1_q = (tentative_bits[0] != tentative_bits[2]) ? previous_sign : 2'sd0;
    end else begin
      ref_now_i = previous_sign;
      ref_now_q = now_sign;
      ref_previous_i = previous_sign;
      ref_previous_q = older_sign;
      ref_pulse1_i = (tentative_bits[0] != tentative_bits[2]) ? previous_sign : 2'sd0;
      ref_pulse1_q = 2'sd0;
    end
    reference_i = reference_term(ref_now_i, REF_NOW) + reference_term(ref_previous_i, REF_PREVIOUS)
                + reference_term(ref_pulse1_i, REF_PULSE1);
    reference_q = reference_term(ref_now_q, REF_NOW) + reference_term(ref_previous_q, REF_PREVIOUS)
                + reference_term(ref_pulse1_q, REF_PULSE1);
    dd_i = saturate12(32'(oldest_i) - 32'(reference_i));
    dd_q = saturate12(32'(oldest_q) - 32'(reference_q));
  end

  logic               raw_valid;
  logic signed [11:0] raw_i;
  logic signed [11:0] raw_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= tentative_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tentative_valid) begin
      raw_i <= dd_mode ? dd_i : cma_i;
      raw_q <= dd_mode ? dd_q : cma_q;
    end
  end

  // POWER OF THE NEW SAMPLES
  // One squarer walks the eight sample components of the bit, so the sum is ready ten cycles after the slot start.
  logic [95:0] sample_hold;
  logic [3:0]  sample_count;
  logic        sample_busy;
  logic [25:0] sample_power;
  logic [22:0] sample_square;
  logic        sample_dd_enable;
  logic [11:0] component;

  assign component = sample_hold[12*sample_count[2:0] +: 12];

  logic       fifo_push;
  logic       fifo_pop;
  logic [26:0] fifo_data [2];
  logic [1:0] fifo_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_busy <= 1'b0;
      sample_count <= '0;
      sample_power <= '0;
      sample_square <= '0;
      sample_dd_enable <= 1'b0;
      sample_hold <= '0;
    end else if (samples_valid) begin
      sample_busy <= 1'b1;
      sample_count <= '0;
      sample_power <= '0;
      sample_square <= '0;
      sample_dd_enable <= slot_dd_enable;
      sample_hold <= bit_samples;
    end else if (sample_busy) begin
      sample_square <= 23'(signed'(component) * signed'(component));
      sample_power <= sample_power + 26'(sample_square);
      sample_count <= sample_count + 4'd1;
      if (sample_count == 4'd8) begin
        sample_busy <= 1'b0;
      end
    end
  end

  assign fifo_push = sample_busy && (sample_count == 4'd8);

  // Bit n's power and DD_ENABLE wait here for the error of slot n, which can come after slot n + 1 has started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_data[0] <= '0;
      fifo_data[1] <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_data[0] <= fifo_data[1];
      end
      if (fifo_push) begin
        if (fifo_count == 2'd0 || (fifo_count == 2'd1 && fifo_pop)) begin
          fifo_data[0] <= {sample_dd_enable, sample_power + 26'(sample_square)};
        end else begin
          fifo_data[1] <= {sample_dd_enable, sample_power + 26'(sample_square)};
        end
      end
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  // SCALE BY THE STEP
  logic               scale_valid;
  logic signed [28:0] scaled_i;
  logic signed [28:0] scaled_q;
  logic [23:0]        raw_square;
  logic [25:0]        bit_power;
  logic               bit_dd_enable;
  logic [15:0]        gain;

  assign fifo_pop = raw_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      scaled_i <= 29'(signed'({1'b0, gain}) * raw_i);
      scaled_q <= 29'(signed'({1'b0, gain}) * raw_q);
      raw_square <= 24'(raw_i * raw_i) + 24'(raw_q * raw_q);
      bit_power <= fifo_data[0][25:0];
      bit_dd_enable <= fifo_data[0][26];
    end
  end

  // ROUND AND SATURATE
  function automatic logic [7:0] round_error(input logic signed [28:0] scaled);
    logic signed [29:0] negated;
    logic signed [10:0] shifted;
    negated = 30'sd262144 - 30'(scaled);
    shifted = 11'(negated >>> 19);
    if (shifted > 127) begin
      return 8'h7F;
    end
    if (shifted < -128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  logic               update_valid;
  logic signed [24:0] power_step;
  logic signed [26:0] estimate_step;
  logic [23:0]        step_growth;
  logic [15:0]        step_decay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      error_valid <= scale_valid;
      update_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      error_i <= round_error(scaled_i);
      error_q <= round_error(scaled_q);
      power_step <= 25'({1'b0, raw_square}) - 25'({1'b0, error_power});
      estimate_step <= 27'({1'b0, bit_power}) - 27'({1'b0, power_estimate});
      step_growth <= raw_square >> step_rule[11:8];
      step_decay <= step_value - (step_value >> step_rule[3:0]);
    end
  end

  // ERROR POWER, POWER ESTIMATE AND STEP SUM
  logic        mode_valid;
  logic [24:0] step_sum;
  logic [3:0]  power_shift;
  logic [23:0] averaged_power;

  assign power_shift = dd_mode ? loss_threshold[27:24] : dd_threshold[27:24];
  assign averaged_power = 24'(signed'({1'b0, error_power}) + (power_step >>> power_shift));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_valid <= 1'b0;
    end else begin
      mode_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      step_sum <= 25'(step_decay) + 25'(step_growth);
    end
  end

  // MODE, LOCK AND STEP
  logic        divide_request;
  logic        restart_pending;
  logic        restart_apply;
  logic [13:0] step_min;
  logic [13:0] step_max;
  logic [13:0] step_start;
  logic [24:0] step_clamped;

  assign step_min = {step_limits[9:0], 4'd0};
  assign step_max = {step_limits[19:10], 4'd0};
  assign step_start = {step_limits[29:20], 4'd0};
  assign step_clamped = (step_sum < 25'(step_min)) ? 25'(step_min)
                      : (step_sum > 25'(step_max)) ? 25'(step_max) : step_sum;
  assign restart_apply = restart_pending && !raw_valid && !scale_valid && !update_valid && !mode_valid
                       && !divide_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_power <= '0;
      power_estimate <= '0;
      step_value <= '0;
      dd_mode <= 1'b0;
      lock <= 1'b0;
      lock_lost_pulse <= 1'b0;
      parity_flip <= 1'b0;
      divide_request <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      lock_lost_pulse <= 1'b0;
      parity_flip <= 1'b0;
      divide_request <= mode_valid || restart_apply;
      if (restart) begin
        restart_pending <= 1'b1;
      end else if (restart_apply) begin
        restart_pending <= 1'b0;
      end

      if (update_valid) begin
        error_power <= averaged_power;
        power_estimate <= 26'(signed'({1'b0, power_estimate}) + (estimate_step >>> power_rule[27:24]));
      end

      if (mode_valid) begin
        step_value <= 16'(step_clamped);
        if (!dd_mode) begin
          if (bit_dd_enable && error_power < dd_threshold[23:0]) begin
            dd_mode <= 1'b1;
            lock <= 1'b1;
            error_power <= '0;
          end
        end else if (!bit_dd_enable) begin
          dd_mode <= 1'b0;
          lock <= 1'b0;
          error_power <= ERROR_POWER_MAX;
        end else if (error_power > loss_threshold[23:0]) begin
          dd_mode <= 1'b0;
          lock <= 1'b0;
          error_power <= ERROR_POWER_MAX;
          lock_lost_pulse <= 1'b1;
          parity_flip <= 1'b1;
        end
      end

      if (restart_apply) begin
        dd_mode <= 1'b0;
        lock <= 1'b0;
        error_power <= ERROR_POWER_MAX;
        step_value <= 16'(step_start);
      end
    end
  end

  // STEP NORMALIZATION
  // g = floor(mu * 2^22 / (sigma + P)), saturated to 16 bits, two quotient bits per cycle.
  logic [26:0] divisor;
  logic [27:0] remainder;
  logic [15:0] quotient;
  logic [3:0]  divide_count;
  logic        divide_check;
  logic        divide_busy;
  logic [27:0] remainder_first;
  logic [27:0] remainder_second;
  logic        bit_first;
  logic        bit_second;

  always_comb begin
    remainder_first = {remainder[26:0], 1'b0};
    bit_first = remainder_first >= 28'(divisor);
    if (bit_first) begin
      remainder_first = remainder_first - 28'(divisor);
    end
    remainder_second = {remainder_first[26:0], 1'b0};
    bit_second = remainder_second >= 28'(divisor);
    if (bit_second) begin
      remainder_second = remainder_second - 28'(divisor);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      divide_check <= 1'b0;
      divide_busy <= 1'b0;
      divide_count <= '0;
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
    end else if (divide_request) begin
      divisor <= 27'(power_rule[23:0]) + 27'(power_estimate);
      remainder <= {6'd0, step_value, 6'd0};
      quotient <= '0;
      divide_count <= '0;
      divide_check <= 1'b1;
      divide_busy <= 1'b0;
    end else if (divide_check) begin
      divide_check <= 1'b0;
      if (remainder >= 28'(divisor)) begin
        gain <= 16'hFFFF;
      end else begin
        divide_busy <= 1'b1;
      end
    end else if (divide_busy) begin
      remainder <= remainder_second;
      quotient <= {quotient[13:0], bit_first, bit_second};
      divide_count <= divide_count + 4'd1;
      if (divide_count == 4'd7) begin
        divide_busy <= 1'b0;
        gain <= {quotient[13:0], bit_first, bit_second};
      end
    end
  end

endmodule

// MAC lane with the filter and tap update for its share of the taps and its two memory banks.
module eq_lane #(
  parameter int NUM_LANES = 4,
  parameter int LANE      = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // issue stage from the sequencer
  input  logic        sample_write,
  input  logic [1:0]  sample_stream,
  input  logic [5:0]  bit_pointer,
  input  logic [23:0] sample_data,
  input  logic        tap_fetch,
  input  logic        tap_update,
  input  logic        tap_read,
  input  logic [4:0]  tap_index,
  input  logic        store_enable,
  input  logic        store_data_enable,
  input  logic [4:0]  store_index,
  input  logic [31:0] store_data,
  input  logic        error_pop,
  input  logic        error_clear,

  // error broadcast
  input  logic        error_valid,
  input  logic [7:0]  error_i,
  input  logic [7:0]  error_q,

  output logic        sum_valid,
  output logic [33:0] sum_i,
  output logic [33:0] sum_q,
  output logic [31:0] tap_word
);

  localparam int TAPS = (64 + NUM_LANES - 1) / NUM_LANES;
  localparam int FIRST_TAP = LANE * TAPS;
  localparam int UPDATE_LAG = 7;             // update window is bit n-6-J, J = 1
  localparam int PRODUCT_ROWS = 25;

  typedef logic [PRODUCT_ROWS-1:0][28:0] product_rows_t;

  // ISSUE STAGE
  logic [6:0] tap_global;
  logic [1:0] tap_stream;
  logic [3:0] tap_lag;
  logic       tap_used;
  logic [5:0] filter_bit;
  logic [5:0] update_bit;
  logic       update_read;

  assign tap_global = 7'(FIRST_TAP) + {2'b00, tap_index};
  assign tap_stream = tap_global[5:4];
  assign tap_lag = tap_global[3:0];
  assign tap_used = (tap_global < 7'd64);
  assign filter_bit = bit_pointer - {2'b00, tap_lag};
  assign update_bit = bit_pointer - 6'(UPDATE_LAG) - {2'b00, tap_lag};
  assign update_read = tap_fetch && tap_update && tap_used;

  // CONTROL PIPELINE
  // Stage names follow the access cycle c of a tap. Port registers hold in
  // c-1, the macro is accessed in c, and read data is captured for c+1.
  logic       read_port;
  logic       read_access;
  logic       fetch_port;
  logic       fetch_access;
  logic       fetch_1;
  logic       fetch_2;
  logic       fetch_3;
  logic       first_port;
  logic       first_access;
  logic       first_1;
  logic       first_2;
  logic       first_3;
  logic       last_port;
  logic       last_access;
  logic       last_1;
  logic       last_2;
  logic       last_3;
  logic       update_port;
  logic       update_access;
  logic       update_1;
  logic       update_2;
  logic       update_3;
  logic [4:0] update_index;                  // tap written from stage c+3

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_port <= 1'b0;
      read_access <= 1'b0;
      fetch_port <= 1'b0;
      fetch_access <= 1'b0;
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      fetch_3 <= 1'b0;
      update_port <= 1'b0;
      update_access <= 1'b0;
      update_1 <= 1'b0;
      update_2 <= 1'b0;
      update_3 <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_port <= tap_fetch || tap_read;
      read_access <= read_port;
      fetch_port <= tap_fetch;
      fetch_access <= fetch_port;
      fetch_1 <= fetch_access;
      fetch_2 <= fetch_1;
      fetch_3 <= fetch_2;
      update_port <= update_read;
      update_access <= update_port;
      update_1 <= update_access;
      update_2 <= update_1;
      update_3 <= update_2;
      sum_valid <= fetch_3 && last_3;
    end
  end

  always_ff @(posedge clk) begin
    first_port <= (tap_index == 5'd0);
    first_access <= first_port;
    first_1 <= first_access;
    first_2 <= first_1;
    first_3 <= first_2;
    last_port <= (tap_index == 5'(TAPS - 1));
    last_access <= last_port;
    last_1 <= last_access;
    last_2 <= last_1;
    last_3 <= last_2;
  end

  always_ff @(posedge clk) begin
    if (fetch_2) begin
      update_index <= first_2 ? 5'd0 : update_index + 5'd1;
    end
  end

  // TAP BANK PORT REGISTERS
  // Every register that drives a macro pin runs on the lane clock, as the
  // macro does, so that it can sit beside its port's clock pin.
  logic        tap_read_select_n;
  logic [7:0]  tap_read_address;
  logic        tap_write_select_n;
  logic [7:0]  tap_write_address;
  logic [31:0] tap_write_data;
  logic [31:0] tap_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_select_n <= 1'b1;
      tap_write_select_n <= 1'b1;
    end else begin
      tap_read_select_n <= !(tap_fetch || tap_read);
      tap_write_select_n <= !(update_3 || store_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (tap_fetch || tap_read) begin
      tap_read_address <= {3'b000, tap_index};
    end
  end

  always_ff @(posedge clk) begin
    if (update_3) begin
      tap_write_address <= {3'b000, update_index};
      tap_write_data <= tap_new;
    end else if (store_enable) begin
      tap_write_address <= {3'b000, store_index};
      tap_write_data <= store_data_enable ? store_data : 32'd0;
    end
  end

  // DELAY BANK PORT REGISTERS
  logic        delay_read_select_n;
  logic [7:0]  delay_read_address;
  logic        delay_port_select_n;
  logic        delay_port_write_n;
  logic [7:0]  delay_port_address;
  logic [31:0] delay_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_read_select_n <= 1'b1;
      delay_port_select_n <= 1'b1;
      delay_port_write_n <= 1'b1;
    end else begin
      delay_read_select_n <= !tap_fetch;
      delay_port_select_n <= !(sample_write || update_read);
      delay_port_write_n <= !sample_write;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_fetch) begin
      delay_read_address <= {tap_stream, filter_bit};
    end
  end

  always_ff @(posedge clk) begin
    if (sample_write) begin
      delay_port_address <= {sample_stream, bit_pointer};
      delay_write_data <= {8'd0, sample_data};
    end else if (update_read) begin
      delay_port_address <= {tap_stream, update_bit};
    end
  end

  // MEMORIES
  logic [31:0] tap_dout1;
  logic [31:0] delay_dout0;
  logic [31:0] delay_dout1;

  eq_sram u_tap_bank (
    .clk    (clk),
    .rst_n  (rst_n),
    .csb0   (tap_write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (tap_write_address),
    .din0   (tap_write_data),
    .dout0  (),
    .csb1   (tap_read_select_n),
    .addr1  (tap_read_address),
    .dout1  (tap_dout1)
  );

  eq_sram u_delay_bank (
    .clk    (clk),
    .rst_n  (rst_n),
    .csb0   (delay_port_select_n),
    .web0   (delay_port_write_n),
    .wmask0 (4'hf),
    .addr0  (delay_port_address),
    .din0   (delay_write_data),
    .dout0  (delay_dout0),
    .csb1   (delay_read_select_n),
    .addr1  (delay_read_address),
    .dout1  (delay_dout1)
  );

  // CLOCK GATES
  logic mac_clock;
  logic update_clock;

  eq_clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (read_access || fetch_1 || fetch_2 || fetch_3),
    .test_mode (test_mode),
    .gated_clk (mac_clock)
  );

  eq_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_access || update_1 || update_2),
    .test_mode (test_mode),
    .gated_clk (update_clock)
  );

  // MAC GROUP
  logic [31:0] tap_capture;
  logic [23:0] sample_capture;

  always_ff @(posedge mac_clock) begin
    tap_capture <= tap_dout1;
    sample_capture <= delay_dout1[23:0];
  end

  assign tap_word = tap_capture;

  // complex product in carry-save form
  // Each component is 25 rows (two 12-bit by 16-bit products and one row of
  // sign corrections) reduced to two by seven levels of full adders, so the
  // carry chain is left to the next stage.
  logic [28:0] real_sum;
  logic [28:0] real_carry;
  logic [28:0] imag_sum;
  logic [28:0] imag_carry;

  always_ff @(posedge mac_clock) begin
    {real_carry, real_sum} <= carry_save(product_rows(sample_capture[11:0], tap_capture[15:0],
                                                      sample_capture[23:12], tap_capture[31:16], 1'b1));
    {imag_carry, imag_sum} <= carry_save(product_rows(sample_capture[11:0], tap_capture[31:16],
                                                      sample_capture[23:12], tap_capture[15:0], 1'b0));
  end

  logic signed [28:0] product_i;
  logic signed [28:0] product_q;

  always_ff @(posedge mac_clock) begin
    product_i <= real_sum + real_carry;
    product_q <= imag_sum + imag_carry;
  end

  // accumulator
  // Split at bit 17 to halve the carry chain. The carry of the low half is
  // added into the high half with the next tap, and the carry of the last tap
  // on the way out to the combiner.
  logic [16:0] accumulator_i_low;
  logic [16:0] accumulator_q_low;
  logic [16:0] accumulator_i_high;
  logic [16:0] accumulator_q_high;
  logic        carry_i;
  logic        carry_q;
  logic [33:0] product_i_wide;
  logic [33:0] product_q_wide;

  assign product_i_wide = 34'(product_i);
  assign product_q_wide = 34'(product_q);

  always_ff @(posedge mac_clock) begin
    if (fetch_3) begin
      {carry_i, accumulator_i_low} <= first_3 ? {1'b0, product_i_wide[16:0]}
                                              : accumulator_i_low + product_i_wide[16:0];
      {carry_q, accumulator_q_low} <= first_3 ? {1'b0, product_q_wide[16:0]}
                                              : accumulator_q_low + product_q_wide[16:0];
      accumulator_i_high <= first_3 ? product_i_wide[33:17]
                                    : accumulator_i_high + product_i_wide[33:17] + 17'(carry_i);
      accumulator_q_high <= first_3 ? product_q_wide[33:17]
                                    : accumulator_q_high + product_q_wide[33:17] + 17'(carry_q);
    end
  end

  assign sum_i = {accumulator_i_high + 17'(carry_i), accumulator_i_low};
  assign sum_q = {accumulator_q_high + 17'(carry_q), accumulator_q_low};

  // ERROR PATH
  // Repeater, landing register and queue stay on the lane clock, so that an
  // error arriving in an idle slot, a halt or a freeze is never lost.
  logic        repeater_valid;
  logic [15:0] repeater_error;
  logic        landing_valid;
  logic [15:0] landing_error;
  logic [1:0]  queue_count;
  logic [15:0] queue_head;
  logic [15:0] queue_tail;
  logic [15:0] update_error;                 // error of the slot's update

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeater_valid <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      repeater_valid <= error_valid && !error_clear;
      landing_valid <= repeater_valid && !error_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      repeater_error <= {error_q, error_i};
    end
    if (repeater_valid) begin
      landing_error <= repeater_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (error_clear) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, landing_valid} - {1'b0, error_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (error_pop) begin
      queue_head <= (queue_count == 2'd2) ? queue_tail : landing_error;
    end else if (landing_valid && queue_count == 2'd0) begin
      queue_head <= landing_error;
    end
    if (landing_valid && queue_count == (error_pop ? 2'd2 : 2'd1)) begin
      queue_tail <= landing_error;
    end
    if (error_pop) begin
      update_error <= queue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !error_clear) begin
      queue_pop_check: assert (!error_pop || queue_count != 2'd0);
      queue_push_check: assert (!landing_valid || error_pop || queue_count != 2'd2);
    end
  end

  // UPDATE GROUP
  logic [23:0] update_sample;
  logic [31:0] tap_delayed_1;
  logic [31:0] tap_delayed_2;

  always_ff @(posedge update_clock) begin
    update_sample <= delay_dout0[23:0];
    tap_delayed_1 <= tap_capture;
    tap_delayed_2 <= tap_delayed_1;
  end

  // e8 * conj(x)
  logic signed [7:0]  error_part_i;
  logic signed [7:0]  error_part_q;
  logic signed [11:0] window_i;
  logic signed [11:0] window_q;
  logic signed [19:0] cross_ii;
  logic signed [19:0] cross_qq;
  logic signed [19:0] cross_qi;
  logic signed [19:0] cross_iq;

  assign error_part_i = update_error[7:0];
  assign error_part_q = update_error[15:8];
  assign window_i = update_sample[11:0];
  assign window_q = update_sample[23:12];

  always_ff @(posedge update_clock) begin
    cross_ii <= error_part_i * window_i;
    cross_qq <= error_part_q * window_q;
    cross_qi <= error_part_q * window_i;
    cross_iq <= error_part_i * window_q;
  end

  logic signed [20:0] delta_i;
  logic signed [20:0] delta_q;

  always_ff @(posedge update_clock) begin
    delta_i <= 21'(cross_ii) + 21'(cross_qq);
    delta_q <= 21'(cross_qi) - 21'(cross_iq);
  end

  // round, add, saturate
  logic signed [10:0] step_i;
  logic signed [10:0] step_q;
  logic signed [16:0] sum_tap_i;
  logic signed [16:0] sum_tap_q;
  logic signed [15:0] old_tap_i;
  logic signed [15:0] old_tap_q;

  assign old_tap_i = tap_delayed_2[15:0];
  assign old_tap_q = tap_delayed_2[31:16];
  assign step_i = 11'((delta_i + 21'sd512) >>> 10);
  assign step_q = 11'((delta_q + 21'sd512) >>> 10);
  assign sum_tap_i = 17'(old_tap_i) + 17'(step_i);
  assign sum_tap_q = 17'(old_tap_q) + 17'(step_q);
  assign tap_new[15:0] = saturate(sum_tap_i);
  assign tap_new[31:16] = saturate(sum_tap_q);

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Rows of a * b +/- c * d with the 12-bit samples as multipliers. Rows of
  // negative weight are inverted, and the ones that complete their two's
  // complement are gathered in the last row.
  function automatic product_rows_t product_rows(input logic [11:0] sample_a, input logic [15:0] tap_a,
                                                 input logic [11:0] sample_b, input logic [15:0] tap_b,
                                                 input logic subtract);
    product_rows_t rows;
    logic [28:0] tap_a_wide;
    logic [28:0] tap_b_wide;
    tap_a_wide = 29'(signed'(tap_a));
    tap_b_wide = 29'(signed'(tap_b));
    for (int k = 0; k < 12; k++) begin
      rows[k] = sample_a[k] ? ((k == 11) ? (~tap_a_wide << k) : (tap_a_wide << k)) : 29'd0;
      rows[12 + k] = sample_b[k] ? (((k == 11) != subtract) ? (~tap_b_wide << k) : (tap_b_wide << k)) : 29'd0;
    end
    if (subtract) begin
      rows[24] = 29'({sample_a[11], sample_b[10:0]});
    end else begin
      rows[24] = 29'({sample_a[11] & sample_b[11], sample_a[11] ^ sample_b[11]}) << 11;
    end
    return rows;
  endfunction

  // one full adder per bit, {carry, sum}
  function automatic logic [57:0] full_adders(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] half;
    logic [28:0] sum;
    logic [28:0] carry;
    half = a ^ b;
    sum = half ^ c;
    carry = ((a & b) | (half & c)) << 1;
    return {carry, sum};
  endfunction

  // Wallace reduction of the 25 rows to a sum and a carry row, {carry, sum}
  // The rows per level are 25, 17, 12, 8, 6, 4, 3 and 2.
  function automatic logic [57:0] carry_save(input product_rows_t rows);
    logic [16:0][28:0] level_1;
    logic [11:0][28:0] level_2;
    logic [7:0][28:0]  level_3;
    logic [5:0][28:0]  level_4;
    logic [3:0][28:0]  level_5;
    logic [2:0][28:0]  level_6;
    logic [1:0][28:0]  level_7;
    for (int group = 0; group < 8; group++) begin
      {level_1[2 * group + 1], level_1[2 * group]} = full_adders(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level_1[16] = rows[24];
    for (int group = 0; group < 5; group++) begin
      {level_2[2 * group + 1], level_2[2 * group]} = full_adders(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
    end
    level_2[10] = level_1[15];
    level_2[11] = level_1[16];
    for (int group = 0; group < 4; group++) begin
      {level_3[2 * group + 1], level_3[2 * group]} = full_adders(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_4[2 * group + 1], level_4[2 * group]} = full_adders(level_3[3 * group], level_3[3 * group + 1], level_3[3 * group + 2]);
    end
    level_4[4] = level_3[6];
    level_4[5] = level_3[7];
    for (int group = 0; group < 2; group++) begin
      {level_5[2 * group + 1], level_5[2 * group]} = full_adders(level_4[3 * group], level_4[3 * group + 1], level_4[3 * group + 2]);
    end
    {level_6[1], level_6[0]} = full_adders(level_5[0], level_5[1], level_5[2]);
    level_6[2] = level_5[3];
    {level_7[1], level_7[0]} = full_adders(level_6[0], level_6[1], level_6[2]);
    return {level_7[1], level_7[0]};
  endfunction

endmodule

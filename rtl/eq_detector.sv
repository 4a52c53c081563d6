// Matched filters, 4-state trellis and register-exchange survivors on the equalized SOQPSK-TG bits.
module eq_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        y_valid,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  input  logic        lock,
  input  logic        parity_flip,
  output logic        tentative_valid,
  output logic [2:0]  tentative_bits,    // best path at depths 4, 5 and 6
  output logic        tentative_even,
  output logic        decision_valid,
  output logic [7:0]  decision_data      // {reliability, lock, bit}
);

  localparam int DEPTH = 12;             // survivor depth D
  localparam int METRIC_BITS = 24;
  localparam int MOVE_PENALTY = 1104;
  localparam int RELIABILITY_SHIFT = 11;

  // matched filter taps on y(m-1), y(m), y(m+1)
  localparam int PULSE0_PREVIOUS = 0;
  localparam int PULSE0_NOW = 9;
  localparam int PULSE0_NEXT = 7;
  localparam int PULSE1_PREVIOUS = 0;
  localparam int PULSE1_NOW = 7;
  localparam int PULSE1_NEXT = 0;

  typedef logic [METRIC_BITS-1:0] metric_t;
  typedef logic [DEPTH:0] path_t;

  // STAGE VALIDS
  logic mf1_valid;
  logic mf2_valid;
  logic bm_valid;
  logic acs_valid;
  logic survivor_valid;
  logic even_next;                       // parity of the next trellis step

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf1_valid <= 1'b0;
      mf2_valid <= 1'b0;
      bm_valid <= 1'b0;
      acs_valid <= 1'b0;
      survivor_valid <= 1'b0;
      decision_valid <= 1'b0;
      even_next <= 1'b0;
    end else begin
      mf1_valid <= y_valid;
      mf2_valid <= mf1_valid;
      bm_valid <= mf2_valid;
      acs_valid <= bm_valid;
      survivor_valid <= acs_valid;
      decision_valid <= survivor_valid;
      even_next <= even_next ^ mf2_valid ^ parity_flip;
    end
  end

  assign tentative_valid = survivor_valid;

  // CLOCK GATES
  logic clk_mf1;
  logic clk_mf2;
  logic clk_bm;
  logic clk_acs;
  logic clk_survivor;
  logic clk_decision;

  eq_clock_gate u_gate_mf1 (.clk(clk), .enable(y_valid), .test_mode(test_mode), .gated_clk(clk_mf1));
  eq_clock_gate u_gate_mf2 (.clk(clk), .enable(mf1_valid), .test_mode(test_mode), .gated_clk(clk_mf2));
  eq_clock_gate u_gate_bm (.clk(clk), .enable(mf2_valid), .test_mode(test_mode), .gated_clk(clk_bm));
  eq_clock_gate u_gate_acs (.clk(clk), .enable(bm_valid), .test_mode(test_mode), .gated_clk(clk_acs));
  eq_clock_gate u_gate_survivor (.clk(clk), .enable(acs_valid), .test_mode(test_mode), .gated_clk(clk_survivor));
  eq_clock_gate u_gate_decision (.clk(clk), .enable(survivor_valid), .test_mode(test_mode), .gated_clk(clk_decision));

  // MATCHED FILTER WINDOW
  logic signed [15:0] y_previous_i;
  logic signed [15:0] y_previous_q;
  logic signed [15:0] y_now_i;
  logic signed [15:0] y_now_q;
  logic signed [15:0] y_next_i;
  logic signed [15:0] y_next_q;

  always_ff @(posedge clk_mf1 or negedge rst_n) begin
    if (!rst_n) begin
      y_previous_i <= '0;
      y_previous_q <= '0;
      y_now_i <= '0;
      y_now_q <= '0;
      y_next_i <= '0;
      y_next_q <= '0;
    end else begin
      y_previous_i <= y_now_i;
      y_previous_q <= y_now_q;
      y_now_i <= y_next_i;
      y_now_q <= y_next_q;
      y_next_i <= y_i;
      y_next_q <= y_q;
    end
  end

  // MATCHED FILTER SUMS
  // The products are constant shifts and adds, so both filters fit in the second cycle.
  logic signed [20:0] match0_i;
  logic signed [20:0] match0_q;
  logic signed [20:0] match1_i;
  logic signed [20:0] match1_q;

  always_ff @(posedge clk_mf2) begin
    match0_i <= 21'(PULSE0_PREVIOUS * y_previous_i) + 21'(PULSE0_NOW * y_now_i) + 21'(PULSE0_NEXT * y_next_i);
    match0_q <= 21'(PULSE0_PREVIOUS * y_previous_q) + 21'(PULSE0_NOW * y_now_q) + 21'(PULSE0_NEXT * y_next_q);
    match1_i <= 21'(PULSE1_PREVIOUS * y_previous_i) + 21'(PULSE1_NOW * y_now_i) + 21'(PULSE1_NEXT * y_next_i);
    match1_q <= 21'(PULSE1_PREVIOUS * y_previous_q) + 21'(PULSE1_NOW * y_now_q) + 21'(PULSE1_NEXT * y_next_q);
  end

  // BRANCH METRICS
  metric_t            metric [4];
  logic               moved [4];
  logic               acs_even;
  // State bit 1 is set for a negative I and bit 0 for a negative Q of the phase after the bit.
  logic signed [21:0] common [4];
  logic signed [21:0] extra [4];         // added to the moving branch into each state
  metric_t            mover_metric [4];  // metric of the predecessor with alpha != 0
  logic               bm_even;
  logic signed [20:0] match1_held;
  logic signed [21:0] extra_plus;
  logic signed [21:0] extra_minus;

  assign match1_held = even_next ? match1_q : match1_i;
  assign extra_plus = 22'(match1_held) - 22'(MOVE_PENALTY);
  assign extra_minus = -22'(match1_held) - 22'(MOVE_PENALTY);

  always_ff @(posedge clk_bm) begin
    common[0] <= 22'(match0_i) + 22'(match0_q);
    common[1] <= 22'(match0_i) - 22'(match0_q);
    common[2] <= 22'(match0_q) - 22'(match0_i);
    common[3] <= -22'(match0_i) - 22'(match0_q);
    for (int state = 0; state < 4; state++) begin
      extra[state] <= (even_next ? state[0] : state[1]) ? extra_minus : extra_plus;
      mover_metric[state] <= even_next ? metric[state ^ 2] : metric[state ^ 1];
    end
    bm_even <= even_next;
  end

  // ADD COMPARE SELECT
  // The select is written as an AND-OR so that synthesis keeps both sums ahead
  // of it. As a mux, the two sums were shared into one adder behind the compare,
  // which put two carry chains in series.
  metric_t metric_next [4];
  logic    moved_next [4];

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      metric_t stay_total;
      metric_t move_total;
      metric_t margin;
      stay_total = metric[state] + METRIC_BITS'(common[state]);
      move_total = mover_metric[state] + METRIC_BITS'(extra[state]) + METRIC_BITS'(common[state]);
      margin = mover_metric[state] + METRIC_BITS'(extra[state]) - metric[state];
      moved_next[state] = !margin[METRIC_BITS-1] && (margin != '0);
      metric_next[state] = (move_total & {METRIC_BITS{moved_next[state]}}) | (stay_total & {METRIC_BITS{!moved_next[state]}});
    end
  end

  always_ff @(posedge clk_acs or negedge rst_n) begin
    if (!rst_n) begin
      for (int state = 0; state < 4; state++) begin
        metric[state] <= '0;
        moved[state] <= 1'b0;
      end
      acs_even <= 1'b0;
    end else begin
      for (int state = 0; state < 4; state++) begin
        metric[state] <= metric_next[state];
        moved[state] <= moved_next[state];
      end
      acs_even <= bm_even;
    end
  end

  // SURVIVORS AND TENTATIVE DECISION
  // All six pairwise differences are formed at once, so the best state takes one subtractor delay and a
  // few gates instead of two compares in series.
  path_t      path [4];
  path_t      path_next [4];
  metric_t    difference [4][4];         // metric[b] - metric[a] at [a][b], a < b
  logic       above [4][4];              // metric[b] > metric[a]
  logic [1:0] pair_low;
  logic [1:0] pair_high;
  logic       high_wins;
  logic [1:0] best;
  logic [1:0] group_one;
  logic [1:0] group_zero;
  metric_t    group_difference;

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      logic [1:0] mover;
      logic [1:0] predecessor;
      logic       newest;
      mover = acs_even ? 2'(state ^ 2) : 2'(state ^ 1);
      predecessor = moved[state] ? mover : 2'(state);
      newest = acs_even ? !state[1] : !state[0];
      path_next[state] = {path[predecessor][DEPTH-1:0], newest};
    end
    for (int low = 0; low < 4; low++) begin
      for (int high = 0; high < 4; high++) begin
        difference[low][high] = metric[high] - metric[low];
        above[low][high] = !difference[low][high][METRIC_BITS-1] && (difference[low][high] != '0);
      end
    end
  end

  assign pair_low = above[0][1] ? 2'd1 : 2'd0;
  assign pair_high = above[2][3] ? 2'd3 : 2'd2;
  assign high_wins = above[pair_low][pair_high];
  assign best = high_wins ? pair_high : pair_low;
  assign group_one = acs_even ? pair_low : (above[0][2] ? 2'd2 : 2'd0);
  assign group_zero = acs_even ? pair_high : (above[1][3] ? 2'd3 : 2'd1);
  assign group_difference = (group_one < group_zero) ? difference[group_one][group_zero]
                                                     : difference[group_zero][group_one];

  logic    final_bit;
  metric_t group_gap;

  always_ff @(posedge clk_survivor or negedge rst_n) begin
    if (!rst_n) begin
      for (int state = 0; state < 4; state++) begin
        path[state] <= '0;
      end
    end else begin
      for (int state = 0; state < 4; state++) begin
        path[state] <= path_next[state];
      end
    end
  end

  always_ff @(posedge clk_survivor) begin
    tentative_bits <= path_next[best][6:4];
    tentative_even <= acs_even;
    final_bit <= path_next[best][DEPTH];
    group_gap <= group_difference;
  end

  // DECISION AND RELIABILITY
  logic [5:0] margin_line [DEPTH];
  logic [METRIC_BITS-1:0] gap_magnitude;
  logic [5:0] gap_level;

  assign gap_magnitude = group_gap[METRIC_BITS-1] ? -group_gap : group_gap;
  assign gap_level = (gap_magnitude >> RELIABILITY_SHIFT) > 63 ? 6'd63 : 6'(gap_magnitude >> RELIABILITY_SHIFT);

  always_ff @(posedge clk_decision or negedge rst_n) begin
    if (!rst_n) begin
      for (int depth = 0; depth < DEPTH; depth++) begin
        margin_line[depth] <= '0;
      end
    end else begin
      for (int depth = 0; depth < DEPTH - 1; depth++) begin
        margin_line[depth] <= margin_line[depth + 1];
      end
      margin_line[DEPTH-1] <= gap_level;
    end
  end

  always_ff @(posedge clk_decision) begin
    decision_data <= {margin_line[0], lock, final_bit};
  end

endmodule

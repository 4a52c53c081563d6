// Sum of the lane partial sums, rounded and saturated to the detector width.
module eq_combiner #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lane_sum_valid,
  input  logic [NUM_LANES*34-1:0] lane_sum_i,
  input  logic [NUM_LANES*34-1:0] lane_sum_q,
  output logic                    y_valid,
  output logic [15:0]             y_i,
  output logic [15:0]             y_q
);

  localparam int SUM_BITS = 37;

  // TRANSPORT
  logic                    held_valid;
  logic [NUM_LANES*34-1:0] held_i;
  logic [NUM_LANES*34-1:0] held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= lane_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_sum_valid) begin
      held_i <= lane_sum_i;
      held_q <= lane_sum_q;
    end
  end

  // SUM AND ROUND
  logic signed [SUM_BITS-1:0] total_i;
  logic signed [SUM_BITS-1:0] total_q;

  always_comb begin
    total_i = SUM_BITS'(4096);
    total_q = SUM_BITS'(4096);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      total_i = total_i + SUM_BITS'(signed'(held_i[34*lane +: 34]));
      total_q = total_q + SUM_BITS'(signed'(held_q[34*lane +: 34]));
    end
  end

  function automatic logic [15:0] round_saturate(input logic signed [SUM_BITS-1:0] value);
    logic signed [SUM_BITS-14:0] shifted;
    shifted = (SUM_BITS - 13)'(value >>> 13);
    if (shifted > 32767) begin
      return 16'h7FFF;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      y_i <= round_saturate(total_i);
      y_q <= round_saturate(total_q);
    end
  end

endmodule

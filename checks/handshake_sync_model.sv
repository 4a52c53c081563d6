// Model of eq_sync whose first stage can resolve either way and whose reset can arrive late.
module eq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  localparam realtime WINDOW = 1.0;    // ns before the edge in which stage 1 may keep its old value

  logic [WIDTH-1:0] sync_stage_1;
  logic [WIDTH-1:0] sync_stage_2;
  logic [WIDTH-1:0] previous_in = '0;
  logic [WIDTH-1:0] current_in = '0;
  realtime          last_change = -100.0;
  realtime          skew = 0.0;
  logic             late_rst_n;

  // RESET SKEW
  // With +skew every instance gets its own delay of 0.5 to 3 ns, so the two stages here
  // leave reset after the other flops of the same reset tree.
  initial begin
    if ($test$plusargs("skew"))
      skew = 0.5 + ($urandom % 2500) / 1000.0;
  end

  always @(rst_n)
    late_rst_n <= #(skew) rst_n;

  // INPUT HISTORY
  always @(async_in) begin
    previous_in = current_in;
    current_in = async_in;
    last_change = $realtime;
  end

  // STAGES
  always_ff @(posedge clk or negedge late_rst_n) begin
    if (!late_rst_n) begin
      sync_stage_1 <= '0;
      sync_stage_2 <= '0;
    end else begin
      if ($realtime - last_change < WINDOW && $urandom % 2 == 1)
        sync_stage_1 <= previous_in;
      else
        sync_stage_1 <= async_in;
      sync_stage_2 <= sync_stage_1;
    end
  end

  assign sync_out = sync_stage_2;

endmodule

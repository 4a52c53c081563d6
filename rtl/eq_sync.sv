// Two-flop synchronizer for level signals entering the clk domain.
module eq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Plain flops, one pair per bit. The scan flow recognizes them by name and leaves them out of the chains.
  logic [WIDTH-1:0] sync_stage_1;
  logic [WIDTH-1:0] sync_stage_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage_1 <= '0;
      sync_stage_2 <= '0;
    end else begin
      sync_stage_1 <= async_in;
      sync_stage_2 <= sync_stage_1;
    end
  end

  assign sync_out = sync_stage_2;

endmodule

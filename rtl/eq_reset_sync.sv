// Reset synchronizer with asynchronous assertion and release at the second clk edge.
module eq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,   // asynchronous, active low
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage_1;
  logic sync_stage_2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage_1 <= 1'b0;
      sync_stage_2 <= 1'b0;
    end else begin
      sync_stage_1 <= 1'b1;
      sync_stage_2 <= sync_stage_1;
    end
  end

  // Scan test drives every reset straight from the port, so the synchronizer flops stay out of the reset path.
  assign rst_n_out = test_mode ? rst_n_in : sync_stage_2;

endmodule

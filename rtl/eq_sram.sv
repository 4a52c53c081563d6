// One 256x32 dual-port SRAM macro, both ports on the same clock.
module eq_sram (
  input  logic        clk,
  input  logic        rst_n,          // qualifies the same-address check only
  input  logic        csb0,           // port 0 select, active low
  input  logic        web0,           // port 0 write, active low
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,           // port 1 select, active low
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // SAME-ADDRESS CHECK
  // A port-1 read of the word that port 0 writes in the same cycle returns
  // undefined data, so the schedule must never produce one.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      same_address: assert (csb0 || web0 || csb1 || addr0 != addr1);
    end
  end

endmodule

`timescale 1ns/1ps
module scan_flush_tb;

  // CHAINS, CYCLES, DELAYS (16 bits a chain) and INVERTS
  `include "scan_chains.svh"

  localparam int MAX_CYCLES = 4096;

  // SHIFT MODE
  // Both clocks run at 50 ns in phase, with test_mode and scan_en high and the
  // resets released. scan_in changes 10 ns after a rising edge and scan_out is
  // sampled 5 ns before the next one.
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire         s_axis_tready;
  wire  [7:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  wire         ring_dout;

  always #25 clk = !clk;
  always #25 ring_clk = !ring_clk;

  jeddah_eq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (48'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_din      (1'b0),
    .ring_load     (1'b0),
    .ring_dout     (ring_dout),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN AND RESPONSE
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];

  initial begin
    if (CYCLES > MAX_CYCLES) begin
      $display("SCAN CHECK: %0d cycles needed, the bench holds %0d", CYCLES, MAX_CYCLES);
      $display("SCAN CHECK FAIL");
      $finish;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'({$urandom, $urandom});
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #10;
      scan_in = 9'(pattern[cycle]);
      #35;
      response[cycle] = scan_out[CHAINS-1:0];
    end
    compare();
    $finish;
  end

  // COMPARE
  // Bit j of a chain must come out exactly DELAY cycles after it went in,
  // inverted once for each member that drives the chain from Q_N.
  function automatic int delay_of(int chain);
    return int'(DELAYS[16 * chain +: 16]);
  endfunction

  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int cycle = 0; cycle + delay < CYCLES; cycle++) begin
      if (response[cycle + delay][chain] !== (pattern[cycle][chain] ^ INVERTS[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic compare();
    int failed;
    int errors;
    int found;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, delay_of(chain));
      if (errors == 0) begin
        $display("SCAN CHECK: chain %0d passes after %0d clocks", chain, delay_of(chain));
      end else begin
        failed++;
        found = -1;
        for (int delay = 0; delay < CYCLES - 64 && found < 0; delay++) begin
          if (mismatches(chain, delay) == 0) begin
            found = delay;
          end
        end
        if (found >= 0) begin
          $display("SCAN CHECK: chain %0d has %0d wrong bits after %0d clocks, the pattern comes out after %0d",
                   chain, errors, delay_of(chain), found);
        end else begin
          $display("SCAN CHECK: chain %0d has %0d wrong bits after %0d clocks, the pattern never comes out",
                   chain, errors, delay_of(chain));
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN CHECK PASS");
    end else begin
      $display("SCAN CHECK FAIL");
    end
  endtask

endmodule

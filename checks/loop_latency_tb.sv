`timescale 1ns/1ps
module loop_latency_tb;

  localparam int LANES = 4;
  localparam int BURST_BITS = 16;
  localparam int PACED_BITS = 8;
  localparam int QUEUE_DEPTH = 64;

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [47:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [7:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  logic        ring_din = 1'b0;
  logic        ring_load = 1'b0;
  wire         ring_dout;
  wire  [8:0]  scan_out;

  always #6.33 clk = !clk;
  always #40 ring_clk = !ring_clk;

  jeddah_eq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_din),
    .ring_load     (ring_load),
    .ring_dout     (ring_dout),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // LOOP EVENTS
  // Start: the lane's sum_valid is high in the cycle after the accumulators
  // take the last product of a bit, so they hold its complete sum.
  // End: the lane's landing_valid is high in the cycle after the landing
  // register of the update group has taken the error.
  // The k-th sum of a lane is paired with the k-th error that lands there,
  // since every slot forms exactly one error and errors keep their order.
  int cycle = 0;
  int worst = 0;
  int best = 1 << 30;
  int pairs = 0;
  int faults = 0;
  int over = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar l = 0; l < LANES; l++) begin : watch
    int sum_cycle [QUEUE_DEPTH];
    int sums = 0;
    int landings = 0;

    always @(negedge clk) begin
      if (dut.lane[l].u_lane.sum_valid === 1'b1) begin
        sum_cycle[sums % QUEUE_DEPTH] = cycle;
        sums++;
      end
      if (dut.lane[l].u_lane.landing_valid === 1'b1) begin
        if (landings >= sums) begin
          $display("LOOP CHECK: lane %0d took an error in cycle %0d with no sum before it", l, cycle);
          faults++;
        end else begin
          latency(l, cycle - sum_cycle[landings % QUEUE_DEPTH]);
        end
        landings++;
      end
    end
  end

  task automatic latency(int lane, int cycles);
    pairs++;
    if (cycles > worst) begin
      worst = cycles;
    end
    if (cycles < best) begin
      best = cycles;
    end
    if (cycles > 12) begin
      over++;
    end
    if (cycles > 12 && over <= 4) begin
      $display("LOOP CHECK: lane %0d, error landed %0d cycles after its sum (cycle %0d)", lane, cycles, cycle);
    end
  endtask

  // RING ACCESS
  // Frames go in most significant bit first, one load after each.
  task automatic ring_frame(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    logic [47:0] frame;
    frame = {op, 6'd0, address, data};
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      ring_din = frame[bit_index];
      @(negedge ring_clk);
    end
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  task automatic offer_bit(int gap);
    for (int half = 0; half < 2; half++) begin
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) @(posedge clk);
      #1 s_axis_tvalid = 1'b0;
    end
    repeat (gap) @(posedge clk);
  endtask

  // SEQUENCE
  // Back-to-back slots first, then slots with idle cycles between them.
  initial begin
    if (dut.NUM_LANES != LANES) begin
      $display("LOOP CHECK: the bench watches %0d lanes, the design has %0d", LANES, dut.NUM_LANES);
      $display("LOOP CHECK FAIL");
      $finish;
    end
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("LOOP CHECK: resets asserted at %0d ps", $rtoi($realtime * 1000.0));
    repeat (4) @(posedge clk);
    #3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (300) @(posedge clk);

    @(negedge ring_clk);
    ring_frame(2'b10, 8'h00, 32'h5);        // RUN, DD_ENABLE
    ring_frame(2'b00, 8'h00, 32'h0);

    for (int n = 0; n < BURST_BITS; n++) begin
      offer_bit(0);
    end
    for (int n = 0; n < PACED_BITS; n++) begin
      offer_bit(7 * n + 3);
    end
    repeat (200) @(posedge clk);

    // VERDICT
    for (int l = 0; l < LANES; l++) begin
      if (watch_sums(l) != BURST_BITS + PACED_BITS || watch_landings(l) != watch_sums(l)) begin
        $display("LOOP CHECK: lane %0d saw %0d sums and %0d errors for %0d bits", l, watch_sums(l),
                 watch_landings(l), BURST_BITS + PACED_BITS);
        faults++;
      end
    end
    $display("LOOP CHECK: %0d pairs, %0d to %0d cycles, %0d above 12", pairs, best, worst, over);
    if (faults == 0 && pairs > 0 && worst <= 12) begin
      $display("LOOP CHECK PASS");
    end else begin
      $display("LOOP CHECK FAIL");
    end
    $finish;
  end

  function automatic int watch_sums(int lane);
    case (lane)
      0: return watch[0].sums;
      1: return watch[1].sums;
      2: return watch[2].sums;
      default: return watch[3].sums;
    endcase
  endfunction

  function automatic int watch_landings(int lane);
    case (lane)
      0: return watch[0].landings;
      1: return watch[1].landings;
      2: return watch[2].landings;
      default: return watch[3].landings;
    endcase
  endfunction

  initial begin
    #100_000;
    $display("LOOP CHECK: watchdog expired");
    $display("LOOP CHECK FAIL");
    $finish;
  end

endmodule

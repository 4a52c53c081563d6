`timescale 1ns/1ps
module reset_check_tb;

  localparam real CLK_HALF_NS = 6.33;
  localparam real RING_HALF_NS = 40.0;
  localparam int INIT_CYCLES = 258;          // release at the second edge, then 256 words
  localparam int AFTER_CYCLES = 200;
  localparam int STREAM_BITS = 12;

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
  logic        m_axis_tready = 1'b1;
  logic        ring_din = 1'b0;
  logic        ring_load = 1'b0;
  wire         ring_dout;
  wire  [8:0]  scan_out;

  always #(CLK_HALF_NS) clk = !clk;
  always #(RING_HALF_NS) ring_clk = !ring_clk;

  jeddah_eq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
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

  // UNKNOWN CONTROL OUTPUTS
  // Every change of a control output and every edge of either clock is looked at
  // from the moment both resets are asserted.
  logic  watching = 1'b0;
  string phase = "power-up";
  int    phase_number = 0;
  bit    reported [4][8];               // first report of each output in each phase
  int    unknown_count = 0;
  int    tready_cycles = 0;
  int    tvalid_beats = 0;
  int    ring_ones = 0;

  task automatic look(int output_number, string name, logic [8:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported[output_number][phase_number]) begin
        reported[output_number][phase_number] = 1'b1;
        $display("RESET CHECK: %s is %b at %t (%s)", name, value, $realtime, phase);
      end
    end
  endtask

  task automatic enter(string name);
    phase = name;
    phase_number++;
  endtask

  always @(s_axis_tready or m_axis_tvalid or ring_dout or scan_out or clk or ring_clk) begin
    if (watching) begin
      #0.1;
      look(0, "s_axis_tready", {8'd0, s_axis_tready});
      look(1, "m_axis_tvalid", {8'd0, m_axis_tvalid});
      look(2, "ring_dout", {8'd0, ring_dout});
      look(3, "scan_out", scan_out);
    end
  end

  always @(posedge clk) begin
    if (watching && s_axis_tready === 1'b1) begin
      tready_cycles++;
    end
    if (watching && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      tvalid_beats++;
    end
  end

  // RING ACCESS
  // A frame goes in most significant bit first, and the response to the
  // previous command comes out of ring_dout meanwhile.
  logic [47:0] response;

  task automatic ring_frame(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    logic [47:0] frame;
    frame = {op, 6'd0, address, data};
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      response[bit_index] = ring_dout;
      if (ring_dout === 1'b1) begin
        ring_ones++;
      end
      ring_din = frame[bit_index];
      @(negedge ring_clk);
    end
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  // SEQUENCE
  int failures = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (3) @(posedge clk);
    #3.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("RESET CHECK: resets asserted at %0d ps", $rtoi($realtime * 1000.0));
    #1.0;
    watching = 1'b1;
    enter("reset held");
    repeat (4) @(posedge ring_clk);

    #7.7;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    enter("init pass");
    repeat (INIT_CYCLES) @(posedge clk);
    enter("after init");
    repeat (AFTER_CYCLES) @(posedge clk);

    // start and a few slots
    enter("start");
    @(negedge ring_clk);

    // Each response leaves while the next frame goes in, so the answers
    // to the write and the read come out with the two frames after them.
    ring_frame(2'b10, 8'h00, 32'h1);
    ring_frame(2'b01, 8'h08, 32'h0);
    ring_frame(2'b00, 8'h00, 32'h0);
    if (response[47:42] !== 6'b1000_10 || response[39:32] !== 8'h00) begin
      $display("RESET CHECK: write of CTRL answered %h", response);
      failures++;
    end
    ring_frame(2'b00, 8'h00, 32'h0);
    if (response[47:42] !== 6'b1000_01 || response[39:32] !== 8'h08 || response[0] !== 1'b1) begin
      $display("RESET CHECK: read of STATUS answered %h", response);
      failures++;
    end

    enter("first slots");
    s_axis_tvalid = 1'b1;
    for (int beat = 0; beat < 2 * STREAM_BITS; beat++) begin
      s_axis_tdata = {$urandom, $urandom};
      @(posedge clk);
      while (s_axis_tready !== 1'b1) @(posedge clk);
    end
    s_axis_tvalid = 1'b0;
    repeat (40 * STREAM_BITS) @(posedge clk);

    // VERDICT
    if (tready_cycles == 0) begin
      $display("RESET CHECK: s_axis_tready never rose");
      failures++;
    end
    if (tvalid_beats < STREAM_BITS) begin
      $display("RESET CHECK: %0d decision beats for %0d bits", tvalid_beats, STREAM_BITS);
      failures++;
    end
    if (ring_ones == 0) begin
      $display("RESET CHECK: ring_dout never rose");
      failures++;
    end
    if (unknown_count > 0) begin
      failures++;
    end
    $display("RESET CHECK: %0d unknown control outputs seen", unknown_count);
    $display("RESET CHECK: %0d decision beats, %0d ring ones", tvalid_beats, ring_ones);
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

  initial begin
    #200_000;
    $display("RESET CHECK: watchdog expired in phase %s", phase);
    $display("RESET CHECK FAIL");
    $finish;
  end

endmodule

module axis_stream_monitor (
  input  logic        clk,
  input  logic        in_reset,           // logic behind the port is in reset
  input  logic        dut_is_source,      // 1: the block drives tvalid, 0: the block drives tready
  input  logic [47:0] tdata,
  input  logic        tvalid,
  input  logic        tready,
  input  int          stream_id,
  output int          violations
);

  logic        held;
  logic [47:0] held_data;
  string       name;

  initial begin
    violations = 0;
    held = 1'b0;
    held_data = '0;
  end

  always_comb name = (stream_id == 0) ? "s_axis" : "m_axis";

  function automatic void report(string message);
    violations = violations + 1;
    if (violations <= 20)
      $display("MISMATCH %0t ps %s protocol: %s", $time, name, message);
  endfunction

  always @(posedge clk) begin

    // RESET
    if (in_reset) begin
      if (dut_is_source && tvalid !== 1'b0)
        report("tvalid not low while the block is in reset");
      if (!dut_is_source && tready !== 1'b0)
        report("tready not low while the block is in reset");
      held <= 1'b0;
    end else begin

      // KNOWN LEVELS
      if (dut_is_source && $isunknown(tvalid))
        report("tvalid unknown");
      if (!dut_is_source && $isunknown(tready))
        report("tready unknown");
      if (dut_is_source && tvalid === 1'b1 && $isunknown(tdata))
        report($sformatf("tdata unknown while valid (%h)", tdata));

      // HOLD WHILE STALLED
      if (held) begin
        if (tvalid !== 1'b1)
          report("tvalid withdrawn before the beat was taken");
        else if (tdata !== held_data)
          report($sformatf("tdata changed while stalled: %h, was %h", tdata, held_data));
      end
      held <= (tvalid === 1'b1) && (tready !== 1'b1);
      held_data <= tdata;
    end
  end

endmodule

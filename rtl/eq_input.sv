// Sample stream sink that buffers four beats and hands whole bits to the sequencer.
module eq_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        accept_enable,
  output logic        bit_available,
  output logic [95:0] bit_samples,   // stream s at [24s+23:24s] as {Q, I}
  input  logic        bit_take
);

  logic [47:0] even_beat [2];
  logic [47:0] odd_beat [2];
  logic        write_slot;
  logic        write_half;          // 0 even, 1 odd
  logic        read_slot;
  logic [2:0]  beat_count;
  logic [2:0]  beat_count_next;
  logic        push;

  // BEAT ACCEPT
  assign push = s_axis_tvalid && s_axis_tready;

  always_comb begin
    beat_count_next = beat_count;
    if (push)
      beat_count_next = beat_count_next + 3'd1;
    if (bit_take)
      beat_count_next = beat_count_next - 3'd2;
  end

  // Ready is a flop so the port has the whole cycle, and it therefore follows accept_enable one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      beat_count <= 3'd0;
      write_slot <= 1'b0;
      write_half <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      s_axis_tready <= accept_enable && !beat_count_next[2];
      beat_count <= beat_count_next;
      if (push) begin
        write_half <= !write_half;
        if (write_half)
          write_slot <= !write_slot;
      end
      if (bit_take)
        read_slot <= !read_slot;
      assert (!bit_take || bit_available);
    end
  end

  // BEAT STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      if (write_half)
        odd_beat[write_slot] <= s_axis_tdata;
      else
        even_beat[write_slot] <= s_axis_tdata;
    end
  end

  // HEAD BIT
  // Bits leave whole, so the head always starts on an even beat and two buffered beats are one complete bit.
  assign bit_available = beat_count[2] || beat_count[1];

  assign bit_samples = {odd_beat[read_slot][47:24],
                        even_beat[read_slot][47:24],
                        odd_beat[read_slot][23:0],
                        even_beat[read_slot][23:0]};

endmodule

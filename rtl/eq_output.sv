// Decision FIFO and AXI4-Stream source with a registered output beat.
module eq_output (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       decision_valid,
  input  logic [7:0] decision_data,   // {reliability[5:0], lock, bit}
  output logic [3:0] free_count,

  output logic [7:0] m_axis_tdata,
  output logic       m_axis_tvalid,
  input  logic       m_axis_tready
);

  // Eight beats in all: the output register and seven stored behind it.
  localparam int unsigned STORE_DEPTH = 7;

  logic [7:0] store [STORE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       store_empty;
  logic       pop;
  logic       head_open;
  logic       head_from_store;
  logic       head_from_input;
  logic       store_write;

  // FLOW
  assign pop = m_axis_tvalid && m_axis_tready;
  assign head_open = !m_axis_tvalid || pop;

  // Equal pointers mean empty or seven stored, and seven stored only happens when all eight places are taken.
  assign store_empty = (read_pointer == write_pointer) && (free_count != 4'd0);

  assign head_from_store = head_open && !store_empty;
  assign head_from_input = head_open && store_empty && decision_valid;
  assign store_write = decision_valid && !head_from_input;

  // OUTPUT BEAT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 8'd0;
    end else if (head_from_store) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= store[read_pointer];
    end else if (head_from_input) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= decision_data;
    end else if (pop) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // STORE POINTERS AND FREE PLACES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      free_count <= 4'd8;
    end else begin
      if (store_write)
        write_pointer <= (write_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (head_from_store)
        read_pointer <= (read_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      if (decision_valid && !pop)
        free_count <= free_count - 4'd1;
      else if (pop && !decision_valid)
        free_count <= free_count + 4'd1;
      assert (!decision_valid || free_count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (store_write)
      store[write_pointer] <= decision_data;
  end

endmodule

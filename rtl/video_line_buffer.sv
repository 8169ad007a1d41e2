// Line buffer of one controller, written in port words and read in pixel pairs
module video_line_buffer (
  input  logic        clk_mem,
  input  logic [2:0]  write_lane,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        clk_pixel,
  input  logic [8:0]  read_address,
  output logic [95:0] read_data
);
  // The fetch logic sits beside its controller, which can be at the far
  // edge of the die, so the write port is registered again beside the RAM.
  logic [2:0]  lane_written;
  logic [8:0]  address_written;
  logic [31:0] data_written;

  always_ff @(posedge clk_mem) begin
    lane_written    <= write_lane;
    address_written <= write_address;
    data_written    <= write_data;
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [31:0] storage [512];

    always_ff @(posedge clk_mem)
      if (lane_written[lane]) storage[address_written] <= data_written;

    always_ff @(posedge clk_pixel)
      read_data[32*lane +: 32] <= storage[read_address];
  end
endmodule

// Small asynchronous FIFO with Gray pointers that step by one
//
// The writer sits far away and registers its write, so full is a registered
// flag that leaves room for one write in flight. The write itself is checked
// against the true fill level here.
module video_request_fifo #(
  parameter int WIDTH      = 33,
  parameter int DEPTH_BITS = 2
) (
  input  logic             clk_write,
  input  logic             rst_write,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             clk_read,
  input  logic             rst_read,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);
  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_BITS:0] write_binary, write_gray, write_gray_synced;
  logic [DEPTH_BITS:0] read_binary, read_gray, read_gray_synced;
  logic                write_alive;
  logic                read_alive;

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  logic                accept;
  logic [DEPTH_BITS:0] write_next;
  logic [DEPTH_BITS:0] read_seen;
  logic [DEPTH_BITS:0] fill_next;

  assign accept = write && write_alive &&
                  write_gray != {~read_gray_synced[DEPTH_BITS -: 2], read_gray_synced[DEPTH_BITS-2:0]};

  always_comb begin
    read_seen[DEPTH_BITS] = read_gray_synced[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--) read_seen[i] = read_seen[i+1] ^ read_gray_synced[i];
  end

  assign write_next = write_binary + (DEPTH_BITS + 1)'(accept);
  assign fill_next  = write_next - read_seen;

  always_ff @(posedge clk_write or posedge rst_write)
    if (rst_write) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_alive  <= 1'b0;
      full         <= 1'b1;
    end else begin
      write_alive  <= 1'b1;
      write_binary <= write_next;
      write_gray   <= to_gray(write_next);
      full         <= fill_next >= (DEPTH_BITS + 1)'(DEPTH - 1);
    end

  always_ff @(posedge clk_write)
    if (accept) storage[write_binary[DEPTH_BITS-1:0]] <= write_data;

  video_sync #(.WIDTH(DEPTH_BITS + 1)) u_read_pointer_sync (
    .clk (clk_write),
    .rst (rst_write),
    .in  (read_gray),
    .out (read_gray_synced)
  );

  // read side
  assign empty     = !read_alive || read_gray == write_gray_synced;
  assign read_data = storage[read_binary[DEPTH_BITS-1:0]];

  always_ff @(posedge clk_read or posedge rst_read)
    if (rst_read) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_alive  <= 1'b0;
    end else begin
      read_alive <= 1'b1;
      if (read && !empty) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= to_gray(read_binary + 1'b1);
      end
    end

  video_sync #(.WIDTH(DEPTH_BITS + 1)) u_write_pointer_sync (
    .clk (clk_read),
    .rst (rst_read),
    .in  (write_gray),
    .out (write_gray_synced)
  );
endmodule

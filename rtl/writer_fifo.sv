// Write-burst FIFO from the core clock to one HyperRAM controller.
//
// We keep Gray pointers that step by one and a two-register output stage on
// the memory side, the block RAM read latch and its output register, so
// wr_valid and wr_word come straight from registers. The
// count of words popped by the controller also crosses back, and the writer
// uses it to tell when a tile has left the FIFO. Each side clears itself
// synchronously when told that the other side is in reset.
module writer_fifo #(
  parameter int WIDTH     = 33,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk_write,
  input  logic                 rst_write,
  input  logic                 clear_write,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  output logic                 full,
  output logic [ADDR_BITS:0]   popped_count,

  input  logic                 clk_read,
  input  logic                 rst_read,
  input  logic                 clear_read,
  output logic                 pop_valid,
  input  logic                 pop_ready,
  output logic [WIDTH-1:0]     pop_data
);

  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  if (WIDTH > 36 || ADDR_BITS > 9) begin : g_size_check
    $error("writer_fifo: one block RAM holds at most 512 words of 36 bits");
  end

  // write side
  logic [PTR_BITS-1:0] write_binary;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] popped_gray;
  logic [PTR_BITS-1:0] popped_sync [3];
  logic [PTR_BITS-1:0] popped_binary;
  logic                clear_write_last;
  logic                pointers_full;

  assign pointers_full = write_binary - popped_binary >= PTR_BITS'(2**ADDR_BITS);
  assign full          = clear_write || pointers_full;
  assign popped_count  = popped_binary;

  // The write pointer has no asynchronous reset. Its clear is delayed until
  // the read side has stopped looking at it, so the read side never sees
  // the pointer jump.
  always_ff @(posedge clk_write) begin
    if (clear_write) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push && !pointers_full) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  // Three stages and a conversion here against two for the reset level that
  // drives clear_write, so a read pointer reset by the memory domain reaches
  // the tracking logic only after the clear. Nothing sits in front of the
  // first stage, so the second is cleared for one clock longer instead, which
  // gives the same counts as clearing both.
  always_ff @(posedge clk_write or posedge rst_write)
    if (rst_write) begin
      for (int i = 0; i < 3; i++)
        popped_sync[i] <= '0;
      popped_binary    <= '0;
      clear_write_last <= 1'b0;
    end else begin
      popped_sync[0]   <= popped_gray;
      popped_sync[1]   <= clear_write || clear_write_last ? '0 : popped_sync[0];
      popped_sync[2]   <= clear_write ? '0 : popped_sync[1];
      popped_binary    <= clear_write ? '0 : gray_to_binary(popped_sync[2]);
      clear_write_last <= clear_write;
    end

  // read side
  logic [PTR_BITS-1:0] write_sync [2];
  logic                clear_read_last;
  logic [PTR_BITS-1:0] fetch_binary;
  logic [PTR_BITS-1:0] fetch_gray;
  logic [PTR_BITS-1:0] fetch_gray_next;
  logic [PTR_BITS-1:0] popped_binary_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]         read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                memory_valid;
  logic                ram_empty;
  logic                fetch;
  logic                move;
  logic                pop;

  assign pop       = pop_valid && pop_ready;
  assign move      = memory_valid && (!pop_valid || pop);
  assign fetch     = !ram_empty && (!memory_valid || move);

  // The read latch is loaded on a fetch and the output register on a move,
  // so pop_data is the block RAM output register itself.
  block_ram memory (
    .clk_write,
    .write_enable  (push && !pointers_full),
    .write_address (9'(write_binary[ADDR_BITS-1:0])),
    .write_data    (36'(push_data)),
    .clk_read,
    .read_enable   (fetch),
    .read_address  (9'(fetch_binary[ADDR_BITS-1:0])),
    .output_enable (move),
    .read_data
  );

  assign pop_data = read_data[WIDTH-1:0];

  // same synchronizer as on the write side
  always_ff @(posedge clk_read or posedge rst_read)
    if (rst_read) begin
      write_sync[0]   <= '0;
      write_sync[1]   <= '0;
      clear_read_last <= 1'b0;
    end else begin
      write_sync[0]   <= write_gray;
      write_sync[1]   <= clear_read || clear_read_last ? '0 : write_sync[0];
      clear_read_last <= clear_read;
    end

  always_ff @(posedge clk_read or posedge rst_read) begin
    if (rst_read) begin
      fetch_binary       <= '0;
      fetch_gray         <= '0;
      fetch_gray_next    <= PTR_BITS'(1);
      ram_empty          <= 1'b1;
      popped_binary_read <= '0;
      popped_gray        <= '0;
      memory_valid       <= 1'b0;
      pop_valid          <= 1'b0;
    end else if (clear_read) begin
      fetch_binary       <= '0;
      fetch_gray         <= '0;
      fetch_gray_next    <= PTR_BITS'(1);
      ram_empty          <= 1'b1;
      popped_binary_read <= '0;
      popped_gray        <= '0;
      memory_valid       <= 1'b0;
      pop_valid          <= 1'b0;
    end else begin
      // empty flag for the next clock, from both possible fetch pointers
      ram_empty <= fetch ? fetch_gray_next == write_sync[1] : fetch_gray == write_sync[1];

      if (fetch) begin
        fetch_binary    <= fetch_binary + 1'b1;
        fetch_gray      <= fetch_gray_next;
        fetch_gray_next <= (fetch_binary + PTR_BITS'(2)) ^ ((fetch_binary + PTR_BITS'(2)) >> 1);
      end

      if (fetch)
        memory_valid <= 1'b1;
      else if (move)
        memory_valid <= 1'b0;

      if (move)
        pop_valid <= 1'b1;
      else if (pop)
        pop_valid <= 1'b0;

      if (pop) begin
        popped_binary_read <= popped_binary_read + 1'b1;
        popped_gray        <= (popped_binary_read + 1'b1) ^ ((popped_binary_read + 1'b1) >> 1);
      end
    end
  end

endmodule

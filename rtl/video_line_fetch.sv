// Memory side of the line reader for one controller.
//
// We take one line request at a time from the request FIFO, read it from the
// controller in bursts of at most 336 words, and write the words into the
// line buffer, three port words to a pixel pair. When the last word is in we
// step a Gray count that the pixel side watches. A reset from the pixel side
// can cut a line short, so we count the words still owed by the controller
// and drop them before the next request.

module video_line_fetch (
  input  logic        clk_mem,
  input  logic        rst_mem,
  input  logic        rst_fetch,

  input  logic        request_empty,
  input  logic [32:0] request,
  output logic        request_read,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [21:0] rd_addr,
  output logic [9:0]  rd_len,
  input  logic        rd_data_valid,
  input  logic [31:0] rd_data,

  output logic [2:0]  write_lane,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [4:0]  lines_done_gray
);
  localparam logic [9:0] MAX_BURST = 10'd336;

  logic [10:0] words_asked;
  logic [10:0] words_returned;
  logic        owed_none;
  logic [9:0]  burst_length;
  logic [1:0]  bursts_left;
  logic        holding;
  logic        receiving;
  logic [32:0] held;
  logic        load;
  logic        busy;
  logic        slot;
  logic [21:0] next_address;
  logic [9:0]  to_request;
  logic [9:0]  to_receive;
  logic [1:0]  lane;
  logic [7:0]  pair;
  logic [4:0]  lines_done;
  logic [4:0]  lines_done_settled;
  logic [4:0]  lines_done_written;
  logic        accept_word;
  logic        burst_taken;

  assign rd_valid     = busy && bursts_left != 2'd0;
  assign rd_addr      = next_address;
  assign rd_len       = burst_length;
  assign burst_taken  = rd_valid && rd_ready;
  assign request_read = !holding && !request_empty;
  assign load         = holding && !busy && owed_none;
  // Read data are registered on arrival, because the controller can sit at
  // the far edge of the die.
  logic        data_valid;
  logic [31:0] data;

  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) data_valid <= 1'b0;
    else         data_valid <= rd_data_valid;

  always_ff @(posedge clk_mem)
    data <= rd_data;

  assign accept_word  = receiving && data_valid;

  // words asked of the controller and words it has returned
  always_ff @(posedge clk_mem or posedge rst_mem)
    if (rst_mem) begin
      words_asked    <= '0;
      words_returned <= '0;
      owed_none      <= 1'b1;
    end else begin
      if (burst_taken)   words_asked    <= words_asked + 11'(burst_length);
      if (data_valid)    words_returned <= words_returned + 11'd1;
      owed_none <= words_asked == words_returned && !burst_taken;
    end

  always_ff @(posedge clk_mem or posedge rst_fetch)
    if (rst_fetch) begin
      busy               <= 1'b0;
      holding            <= 1'b0;
      receiving          <= 1'b0;
      held               <= '0;
      slot               <= 1'b0;
      next_address       <= '0;
      to_request         <= '0;
      burst_length       <= '0;
      bursts_left        <= '0;
      to_receive         <= '0;
      lane               <= '0;
      pair               <= '0;
      lines_done         <= '0;
      lines_done_settled <= '0;
      lines_done_written <= '0;
      lines_done_gray    <= '0;
      write_lane         <= '0;
      write_address      <= '0;
      write_data         <= '0;
    end else begin
      write_lane <= '0;

      // The count follows three clocks behind, after the last word has passed
      // the line buffer's write register and is in the RAM.
      lines_done_settled <= lines_done;
      lines_done_written <= lines_done_settled;
      lines_done_gray    <= lines_done_written ^ (lines_done_written >> 1);

      // next request, taken from the FIFO a clock ahead
      if (request_read) begin
        holding <= 1'b1;
        held    <= request;
      end
      if (load) begin
        holding      <= 1'b0;
        slot         <= held[32];
        next_address <= held[31:10];
        to_request   <= held[9:0];
        burst_length <= held[9:0] > MAX_BURST ? MAX_BURST : held[9:0];
        bursts_left  <= held[9:0] == 10'd0 ? 2'd0 : held[9:0] > MAX_BURST ? 2'd2 : 2'd1;
        to_receive   <= held[9:0];
        receiving    <= held[9:0] != 10'd0;
        lane         <= '0;
        pair         <= '0;
        busy         <= 1'b1;
      end

      // an empty share completes at once
      if (busy && to_receive == 10'd0) begin
        busy       <= 1'b0;
        lines_done <= lines_done + 5'd1;
      end

      // a share is at most two bursts, so the second takes the rest
      if (burst_taken) begin
        next_address <= next_address + 22'(burst_length);
        to_request   <= to_request - burst_length;
        burst_length <= to_request - burst_length;
        bursts_left  <= bursts_left - 2'd1;
      end

      if (accept_word) begin
        write_lane    <= 3'b001 << lane;
        write_address <= {slot, pair};
        write_data    <= data;
        lane          <= lane == 2'd2 ? 2'd0 : lane + 2'd1;
        pair          <= lane == 2'd2 ? pair + 8'd1 : pair;
        to_receive    <= to_receive - 10'd1;
        if (to_receive == 10'd1) begin
          receiving  <= 1'b0;
          busy       <= 1'b0;
          lines_done <= lines_done + 5'd1;
        end
      end
    end
endmodule

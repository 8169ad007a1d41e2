`timescale 1ps/1ps
// Render node transmitter model: 56-bit words onto the forwarded clock and eight data lanes
module link_node_tx #(
  parameter int BIT_PS      = 1667,
  parameter int SKEW_PS [8] = '{0, 0, 0, 0, 0, 0, 0, 0},
  parameter int FILL        = 0
) (
  output logic       link_clk,
  output logic [7:0] link_data
);

  localparam logic [6:0] LANE_A = 7'b0000111;
  localparam logic [6:0] LANE_B = 7'b0001111;

  typedef struct {
    bit          idle;
    logic [7:0]  ctrl;
    logic [47:0] data;
  } token_t;

  // what goes out when nothing is queued
  localparam int FILL_IDLE     = 0;
  localparam int FILL_CONSTANT = 1;
  localparam int FILL_RANDOM   = 2;

  token_t queue[$];
  int     skew_ps [8];
  int     clock_ps = 0;
  int     jitter_ps = 0;
  bit     [7:0] stuck = '0;
  int     fill = FILL;
  token_t fill_word = '{1'b0, 8'hA5, 48'h5A5A_5A5A_5A5A};
  bit     clock_level = 1'b0;
  bit     idle_b = 1'b0;
  bit     stop_request = 1'b0;
  bit     stopped = 1'b0;
  int     stop_ps;
  longint words_sent = 0;
  longint idles_sent = 0;
  realtime eof_ps [256];

  initial begin
    for (int lane = 0; lane < 8; lane++)
      skew_ps[lane] = SKEW_PS[lane];
  end

  // interface for testbenches and stimulus readers
  task automatic send_word(input logic [7:0] ctrl, input logic [47:0] data);
    wait (queue.size() < 2);
    queue.push_back('{1'b0, ctrl, data});
  endtask

  task automatic send_idle(input int count);
    repeat (count) begin
      wait (queue.size() < 2);
      queue.push_back('{1'b1, 8'hFF, 48'h0});
    end
  endtask

  // clock and data stop for the given time at the next word boundary
  task automatic stop_link(input int ns);
    stop_ps = ns * 1000;
    stop_request = 1'b1;
    wait (stopped);
    wait (!stopped);
  endtask

  task automatic flush();
    wait (queue.size() == 0);
    #(7 * BIT_PS);
  endtask

  task automatic set_skew(input int lane, input int ps);
    skew_ps[lane] = ps;
  endtask

  // The forwarded clock is delayed by clock_ps. Each data edge is delayed by
  // a further 0 to 2 x jitter_ps, uniformly. A stuck lane stays low.
  task automatic set_clock_delay(input int ps);
    clock_ps = ps;
  endtask

  task automatic set_jitter(input int ps);
    jitter_ps = ps;
  endtask

  task automatic set_stuck(input bit [7:0] lanes);
    stuck = lanes;
  endtask

  task automatic set_fill(input int mode);
    fill = mode;
  endtask

  // skewed lanes, every edge travels on its own
  task automatic drive_lane(input int lane, input logic value, input int delay_ps);
    #(delay_ps) link_data[lane] = value;
  endtask

  task automatic drive_clock(input logic value, input int delay_ps);
    #(delay_ps) link_clk = value;
  endtask

  // Data change at the start of each bit and the clock toggles half a bit
  // later, so that both clock edges sit in the middle of the data eye.
  initial begin
    token_t          token;
    logic [7:0][6:0] lanes;

    link_clk  = 1'b0;
    link_data = '0;
    forever begin
      if (stop_request) begin
        stopped = 1'b1;
        #(stop_ps);
        stop_request = 1'b0;
        stopped = 1'b0;
      end

      if (queue.size() != 0)
        token = queue.pop_front();
      else if (fill == FILL_CONSTANT)
        token = fill_word;
      else if (fill == FILL_RANDOM)
        token = '{1'b0, 8'($urandom), {16'($urandom), $urandom}};
      else
        token = '{1'b1, 8'hFF, 48'h0};

      // an end of frame leaves as the packet before it has ended
      if (!token.idle && token.ctrl == 8'h04)
        eof_ps[token.data[7:0]] = $realtime;

      if (token.idle) begin
        lanes  = {8{idle_b ? LANE_B : LANE_A}};
        idle_b = !idle_b;
        idles_sent++;
      end else begin
        for (int lane = 0; lane < 8; lane++)
          lanes[lane] = {token.data[6*lane +: 6], token.ctrl[lane]};
      end
      words_sent++;

      for (int b = 0; b < 7; b++) begin
        for (int lane = 0; lane < 8; lane++) begin
          automatic int   which = lane;
          automatic logic value = stuck[lane] ? 1'b0 : lanes[lane][b];
          automatic int   delay = skew_ps[lane] + (jitter_ps == 0 ? 0 : $urandom_range(2 * jitter_ps));
          if (delay == 0)
            link_data[lane] = value;
          else
            fork
              drive_lane(which, value, delay);
            join_none
        end
        #(BIT_PS / 2);
        clock_level = !clock_level;
        if (clock_ps == 0)
          link_clk = clock_level;
        else
          fork
            drive_clock(clock_level, clock_ps);
          join_none
        #(BIT_PS - BIT_PS / 2);
      end
    end
  end

endmodule

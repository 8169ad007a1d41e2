`timescale 1ps/1ps
// Render node transmitter model: 56-bit words onto the forwarded clock and eight data lanes
module link_node_tx #(
  parameter int BIT_PS      = 1667,
  parameter int SKEW_PS [8] = '{0, 0, 0, 0, 0, 0, 0, 0}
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

  token_t queue[$];
  int     skew_ps [8];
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

  // skewed lanes, every edge travels on its own
  task automatic drive_lane(input int lane, input logic value, input int delay_ps);
    #(delay_ps) link_data[lane] = value;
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
          automatic logic value = lanes[lane][b];
          if (skew_ps[lane] == 0)
            link_data[lane] = value;
          else
            fork
              drive_lane(which, value, skew_ps[which]);
            join_none
        end
        #(BIT_PS / 2) link_clk = ~link_clk;
        #(BIT_PS - BIT_PS / 2);
      end
    end
  end

endmodule

`timescale 1ps/1ps
// ECP5 primitive models on their own: restart sequence, misuse, word framing and delay
module tb_models;

  localparam UI = 1667;
  localparam IN_STEP = 7 * UI;
  localparam OUT_OF_STEP = 8 * UI;

  reg        clk_in = 1'b0;
  reg        running = 1'b1;
  reg        stop = 1'b0;
  reg        divider_reset = 1'b0;
  reg        loadn = 1'b1;
  reg        move = 1'b0;
  reg        align = 1'b0;
  reg        d = 1'b0;
  wire       eclk;
  wire       sclk;
  wire       dz;
  wire [6:0] q;

  ECLKSYNCB edge_sync (.ECLKI(clk_in), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("3.5")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(d), .LOADN(loadn), .MOVE(move), .DIRECTION(1'b0), .Z(dz), .CFLAG());
  IDDR71B gearbox (
    .D(dz), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(align),
    .Q0(q[0]), .Q1(q[1]), .Q2(q[2]), .Q3(q[3]), .Q4(q[4]), .Q5(q[5]), .Q6(q[6]));

  integer passed = 0;
  integer failed = 0;

  task check(input ok, input [8*64-1:0] name);
    begin
      if (ok)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("%0t FAIL %0s", $time, name);
      end
    end
  endtask

  // idle words A, B, A, B, bit 0 first, clock edges in the middle of each bit
  reg [6:0] word;
  reg       pattern_b = 1'b0;
  integer   bit_index;

  initial forever begin
    word = pattern_b ? 7'b0001111 : 7'b0000111;
    pattern_b = !pattern_b;
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
      d = word[bit_index];
      #(UI / 2);
      if (running)
        clk_in = !clk_in;
      #(UI - UI / 2);
    end
  end

  // divided clock period and the narrowest edge clock pulse
  time last_rise = 0;
  time period = 0;
  time last_edge = 0;
  time narrowest = 0;

  always @(posedge sclk) begin
    period = $time - last_rise;
    last_rise = $time;
  end

  always @(eclk) begin
    if (narrowest == 0 || $time - last_edge < narrowest)
      narrowest = $time - last_edge;
    last_edge = $time;
  end

  task restart_sequence;
    begin
      stop = 1'b1;
      #20000 divider_reset = 1'b1;
      #50000 divider_reset = 1'b0;
      #20000 stop = 1'b0;
      #100000;
    end
  endtask

  // steps ALIGNWD until the gearbox shows A and B in turn, returns the steps taken
  integer steps;
  reg     found;
  reg     [6:0] previous;
  reg     [6:0] lane_a = 7'b0000111;
  reg     [6:0] lane_b = 7'b0001111;

  task find_words;
    integer tries;
    begin
      found = 1'b0;
      steps = 0;
      for (tries = 0; tries < 8 && !found; tries = tries + 1) begin
        repeat (4) @(posedge sclk);
        #1;
        previous = q;
        @(posedge sclk);
        #1;
        if ((previous == lane_a && q == lane_b) || (previous == lane_b && q == lane_a))
          found = 1'b1;
        else begin
          @(negedge sclk) align = 1'b1;
          @(negedge sclk) align = 1'b0;
          steps = steps + 1;
        end
      end
    end
  endtask

  time changed_at;

  initial begin
    #200000;
    check(period == OUT_OF_STEP, "divider out of step after power-up");

    restart_sequence;
    check(period == IN_STEP, "divider in step after the sequence");
    find_words;
    check(found, "gearbox frames idle words");

    // forwarded clock stops and returns, nothing else done
    narrowest = 0;
    running = 1'b0;
    #10000 running = 1'b1;
    #100000;
    check(narrowest < 500, "runt pulse through an open gate");
    check(period == OUT_OF_STEP, "divider out of step after a restart");

    restart_sequence;
    check(period == IN_STEP, "divider in step again");
    find_words;
    check(found, "gearbox frames idle words again");

    // with Q6 first the gearbox shows both patterns reversed
    gearbox.first_q0 = 1'b0;
    lane_a = 7'b1110000;
    lane_b = 7'b1111000;
    find_words;
    check(found, "gearbox frames idle words with Q6 first");
    gearbox.first_q0 = 1'b1;

    // divider reset without stopping the edge clock
    #1000 divider_reset = 1'b1;
    #50000 divider_reset = 1'b0;
    #100000;
    check(period == OUT_OF_STEP, "divider out of step after a reset in flight");

    // ten taps are 250 ps
    loadn = 1'b0;
    #1000 loadn = 1'b1;
    repeat (10) begin
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end
    @(d);
    changed_at = $time;
    @(dz);
    check($time - changed_at == 250, "delay of ten taps");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

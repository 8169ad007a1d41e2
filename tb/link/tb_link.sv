`timescale 1ps/1ps
// Link receiver at bit level: node transmitter, primitive models, link_rx and a core stand-in
module tb_link;
  import daloa_pkg::*;
  import link_tb_pkg::*;

  localparam int UI = 1667;

  logic            clk_core = 1'b0;
  logic            rst_core = 1'b1;
  logic            soft_reset = 1'b0;
  logic [6:0]      delay_value = 7'd4;
  logic            link_clk;
  logic [7:0]      link_data;
  logic            desc_valid;
  logic            desc_ready;
  descriptor_t     desc;
  logic [11:0]     pb_addr;
  logic [47:0]     pb_data;
  logic            pb_free;
  logic            link_up;
  logic            ev_crc_error;
  logic            ev_framing_error;
  logic            ev_overflow;
  logic            ev_realign;
  logic            ev_lost;
  logic            ev_eye_fail;
  logic [7:0][6:0] lane_tap;
  logic [7:0][7:0] lane_width;

  // Lane 4 and 5 arrive up to six bit times after lane 0, with fractions of
  // a bit on some lanes, so lane 0 and the lanes in its word wait a word. The
  // second skew set below makes lane 0 the late one, and the others wait.
  link_node_tx #(
    .BIT_PS  (UI),
    .SKEW_PS ('{0, UI + 150, 0, 2 * UI - 120, 5 * UI, 6 * UI + 120, 3 * UI, 150})
  ) node (
    .link_clk  (link_clk),
    .link_data (link_data)
  );

  link_rx dut (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .soft_reset       (soft_reset),
    .delay_value      (delay_value),
    .link_fixed       (1'b1),
    .link_clk         (link_clk),
    .link_data        (link_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .pb_addr          (pb_addr),
    .pb_data          (pb_data),
    .pb_free          (pb_free),
    .link_up          (link_up),
    .ev_crc_error     (ev_crc_error),
    .ev_framing_error (ev_framing_error),
    .ev_overflow      (ev_overflow),
    .ev_realign       (ev_realign),
    .ev_lost          (ev_lost),
    .ev_eye_fail      (ev_eye_fail),
    .lane_tap         (lane_tap),
    .lane_width       (lane_width)
  );

  link_core_bfm bfm (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc       (desc),
    .pb_addr    (pb_addr),
    .pb_data    (pb_data),
    .pb_free    (pb_free)
  );

  // 90 MHz core clock
  always #5556 clk_core = !clk_core;

  // event counters
  int crc_count;
  int framing_count;
  int overflow_count;
  int realign_count;
  int lost_count;

  always @(posedge clk_core) begin
    crc_count      += int'(ev_crc_error);
    framing_count  += int'(ev_framing_error);
    overflow_count += int'(ev_overflow);
    realign_count  += int'(ev_realign);
    lost_count     += int'(ev_lost);
  end

  // link state for the log
  int link_down_count;

  always @(negedge link_up)
    link_down_count++;

  always @(link_up)
    $display("%0t link_up %b", $time, link_up);

  always @(posedge clk_core) begin
    if (ev_realign)
      $display("%0t alignment lost", $time);
    if (ev_lost)
      $display("%0t forwarded clock lost", $time);
  end

  // a link restart takes the pass buffers back to slot 0
  always @(posedge clk_core)
    if (dut.fabric.hold)
      restart_seen = 1'b1;

  // deskew and windows of the last alignment
  logic [7:0] last_delay;
  logic [6:0] windows_seen = '0;

  // the bit order every lane found, against the one the IDDR71B model uses
  logic [7:0] order_expected;

  initial order_expected = $test$plusargs("IDDR71B_FIRST_BIT_Q6") ? 8'hFF : 8'h00;

  always @(posedge dut.fabric.align.aligned) begin
    for (int lane = 0; lane < 8; lane++)
      windows_seen[dut.fabric.align.window[lane]] = 1'b1;
    last_delay = dut.fabric.align.word_delay;
    $display("%0t aligned, word delay %b, windows %h, ALIGNWD %s, reversed lanes %b", $time,
             dut.fabric.align.word_delay, dut.fabric.align.window, dut.fabric.align.step_later ? "later" : "earlier",
             dut.fabric.align.reversed);
    check(dut.fabric.align.reversed == order_expected, "bit_order",
          $sformatf("reversed lanes %b, expected %b", dut.fabric.align.reversed, order_expected));
  end

  int unsigned next_id = 1;
  int          expected_crc;
  int          expected_framing;
  int          expected_overflow;
  int          expected_realign;
  int          expected_lost;

  task automatic send_words(ref link_word_t words[$]);
    foreach (words[i])
      if (words[i].ctrl == CTRL_IDLE)
        node.send_idle(1);
      else
        node.send_word(words[i].ctrl, words[i].data);
  endtask

  task automatic send_good();
    link_word_t words[$];
    packet_words(next_id, words);
    void'(add_entry(next_id, GOOD, 8'h0));
    send_words(words);
    next_id++;
  endtask

  // time the link last came up
  longint up_time;

  always @(posedge link_up)
    up_time = $time;

  task automatic train_under_traffic();
    link_word_t words[$];
    int         first, after_up, delivered_after;
    int         downs;
    longint     started [int];

    downs = link_down_count;
    first = sent.size();
    @(negedge clk_core) soft_reset = 1'b1;
    @(negedge clk_core) soft_reset = 1'b0;
    #100_000;
    for (int i = 0; i < 12; i++) begin
      packet_words(next_id, words);
      sent[add_entry(next_id++, GOOD, 8'h0)].exempt = 1'b1;
      started[sent.size() - 1] = $time;
      send_words(words);
      node.send_idle(80);
    end
    node.send_idle(20);
    wait_delivered(60, "delivered_under_traffic");
    check(link_up && link_down_count == downs + 1, "link_up_under_traffic",
          $sformatf("link up %b, %0d link drops", link_up, link_down_count - downs));
    after_up = 0;
    delivered_after = 0;
    for (int i = first; i < sent.size(); i++)
      if (started.exists(i) && started[i] >= up_time) begin
        after_up++;
        if (sent[i].delivered) delivered_after++;
      end
    $display("%0t training under traffic: up before %0d of 12 packets, %0d of them delivered", $time, after_up,
             delivered_after);
    check(after_up > 0 && delivered_after == after_up, "trained_under_traffic",
          $sformatf("%0d of %0d packets that started after the link came up delivered", delivered_after,
                    after_up));
    check_counts("training under traffic");
  endtask

  task automatic send_eof(input logic [7:0] frame);
    void'(add_entry(0, END_OF_FRAME, frame));
    node.send_word(CTRL_EOF, {40'h0, frame});
  endtask

  task automatic wait_up(input int us, input string name);
    fork : wait_for_link
      wait (link_up);
      #(longint'(us) * 1_000_000);
    join_any
    disable wait_for_link;
    check(link_up, name, $sformatf("link not up within %0d us", us));
  endtask

  task automatic wait_delivered(input int us, input string name);
    longint limit = $time + longint'(us) * 1_000_000;
    node.flush();
    while ($time < limit && !(cursor == sent.size() && !bfm.replaying && !desc_valid))
      #100_000;
    check(cursor == sent.size(), name, $sformatf("%0d of %0d entries seen", cursor, sent.size()));
  endtask

  task automatic check_counts(input string scenario);
    #2_000_000;
    check(crc_count == expected_crc, "crc_error_count",
          $sformatf("%s: %0d CRC errors, expected %0d", scenario, crc_count, expected_crc));
    check(framing_count == expected_framing, "framing_error_count",
          $sformatf("%s: %0d framing errors, expected %0d", scenario, framing_count, expected_framing));
    check(overflow_count == expected_overflow, "overflow_count",
          $sformatf("%s: %0d overflows, expected %0d", scenario, overflow_count, expected_overflow));
    check(realign_count == expected_realign, "realign_count",
          $sformatf("%s: %0d realigns, expected %0d", scenario, realign_count, expected_realign));
    check(lost_count == expected_lost, "lost_count",
          $sformatf("%s: %0d losses, expected %0d", scenario, lost_count, expected_lost));
    check(missing_count == overflow_count, "dropped_equals_overflow",
          $sformatf("%s: %0d good packets missing, %0d overflows", scenario, missing_count, overflow_count));
  endtask

  // Where the divided clock puts the word boundary decides which lanes share
  // lane 0's word. The whole-bit skews of each set span six bits, so one of
  // the seven boundary positions leaves every lane in the same word and no
  // lane waits. A realignment keeps the divided clock running, so moving
  // every lane a bit later then gives the next position, which splits the
  // lanes. The skews change under a run of bad words, which has already sent
  // the link back to training, so no garbled word reaches the packet logic.
  task automatic check_deskew(input bit lane0_waits, input string name);
    int downs;
    if (last_delay == '0) begin
      $display("%0t every lane in one word, all lanes moved a bit later", $time);
      downs = link_down_count;
      for (int i = 0; i < 10; i++)
        node.send_word(8'hA5, 48'h5A5A_5A5A_5A5A);
      for (int lane = 0; lane < 8; lane++)
        node.set_skew(lane, node.skew_ps[lane] + UI);
      for (int i = 0; i < 4; i++)
        node.send_word(8'hA5, 48'h5A5A_5A5A_5A5A);
      node.send_idle(2);
      node.flush();
      check(!link_up && link_down_count == downs + 1, "link_down_on_realign",
            "link did not go down under the bad words");
      expected_realign += 1;
      expected_framing += 1;
      wait_up(30, "link_up_realign");
    end
    check(last_delay != '0 && last_delay[0] == lane0_waits, name,
          $sformatf("word delay %b, lane 0 %s", last_delay, lane0_waits ? "expected to wait" : "expected on time"));
  endtask

  task automatic check_taps(input int value, input string name);
    check(dut.lanes[0].delay.tap == value && dut.lanes[3].delay.tap == value && dut.lanes[7].delay.tap == value,
          name, $sformatf("DELAYF taps %0d %0d %0d, expected %0d", dut.lanes[0].delay.tap,
                          dut.lanes[3].delay.tap, dut.lanes[7].delay.tap, value));
  endtask

  initial begin
    link_word_t words[$];
    int         downs;
    logic       order_q0;

    // CRC of the packet builder against a known value (zlib.crc32 of b"123456")
    check(~crc_bytes(32'hFFFFFFFF, 48'h363534333231) == 32'h0972D361, "crc_reference", "tb CRC function wrong");

    // power-up
    repeat (20) @(negedge clk_core);
    rst_core = 1'b0;
    wait_up(60, "link_up_power");
    check_taps(4, "delay_applied");
    check_deskew(1'b1, "deskew_lane0_delayed");

    // good packets and an end of frame
    node.send_idle(20);
    send_good();
    node.send_idle(20);
    send_good();
    send_eof(8'h21);
    node.send_idle(20);
    send_good();
    send_good();
    wait_delivered(80, "delivered_good");
    check_counts("good packets");

    // CRC errors: wrong CRC word, then a flipped sample bit
    packet_words(next_id, words);
    words[1026].data[5] ^= 1'b1;
    void'(add_entry(next_id++, CRC_BAD, 8'h0));
    send_words(words);
    node.send_idle(10);
    packet_words(next_id, words);
    words[700].data[33] ^= 1'b1;
    void'(add_entry(next_id++, CRC_BAD, 8'h0));
    send_words(words);
    node.send_idle(10);
    send_good();
    expected_crc += 2;
    wait_delivered(80, "delivered_after_crc");
    check_counts("CRC errors");

    // Framing: invalid control word, idle inside, no pass header, tile
    // header inside, end of frame inside, stray CRC word. Each one starts a
    // discard that only the next tile header ends, so the end of frame inside
    // a packet is dropped with it.
    packet_words(next_id, words);
    words[300].ctrl = 8'h05;
    void'(add_entry(next_id++, FRAMING_BAD, 8'h0));
    send_words(words);
    node.send_idle(10);

    packet_words(next_id, words);
    words[500] = '{CTRL_IDLE, 48'h0};
    void'(add_entry(next_id++, FRAMING_BAD, 8'h0));
    send_words(words);
    node.send_idle(10);

    packet_words(next_id, words);
    words.delete(1);
    void'(add_entry(next_id++, FRAMING_BAD, 8'h0));
    send_words(words);
    node.send_idle(10);

    packet_words(next_id, words);
    void'(add_entry(next_id++, FRAMING_BAD, 8'h0));
    for (int i = 0; i < 200; i++)
      node.send_word(words[i].ctrl, words[i].data);
    send_good();
    node.send_idle(10);

    packet_words(next_id, words);
    void'(add_entry(next_id++, FRAMING_BAD, 8'h0));
    words[600] = '{CTRL_EOF, 48'h33};
    send_words(words);
    node.send_idle(10);
    send_good();
    node.send_idle(10);

    node.send_word(CTRL_CRC, 48'h1234);
    node.send_idle(10);
    send_good();
    expected_framing += 6;
    wait_delivered(120, "delivered_after_framing");
    check_counts("framing errors");

    // back to back, no idle between packets
    send_good();
    send_good();
    send_good();
    wait_delivered(80, "delivered_back_to_back");
    check_counts("back to back");

    // overflow: the core takes nothing, three packets fit, two are dropped
    bfm.pause = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send_good();
      node.send_idle(4);
    end
    send_eof(8'h45);
    node.flush();
    #5_000_000;
    bfm.pause = 1'b0;
    expected_overflow += 2;
    wait_delivered(100, "delivered_after_overflow");
    check_counts("overflow");

    // Alignment loss: four invalid words between packets, which also count
    // one framing error.
    downs = link_down_count;
    for (int i = 0; i < 4; i++)
      node.send_word(8'hA5, 48'h5A5A_5A5A_5A5A);
    node.send_idle(2);
    node.flush();
    #1_000_000;
    check(link_down_count == downs + 1, "link_down_on_realign", "link did not go down after four bad words");
    expected_realign += 1;
    expected_framing += 1;
    wait_up(30, "link_up_realign");
    send_good();
    wait_delivered(40, "delivered_after_realign");
    check_counts("realign");

    // Link lost: two packets cross while the core waits, a third is cut by
    // the loss. The core finishes the first two during the loss.
    bfm.pause = 1'b1;
    send_good();
    send_good();
    node.send_idle(20);
    node.flush();
    #2_000_000;
    packet_words(next_id, words);
    void'(add_entry(next_id++, GOOD, 8'h0));
    sent[sent.size() - 1].exempt = 1'b1;
    for (int i = 0; i < 300; i++)
      node.send_word(words[i].ctrl, words[i].data);
    downs = link_down_count;
    fork
      node.stop_link(40_000);
      begin
        #1_000_000;
        check(!link_up && link_down_count == downs + 1, "link_down_on_loss", "link still up while its clock is stopped");
        bfm.pause = 1'b0;
      end
    join
    check(cursor == sent.size() - 1, "drained_during_loss",
          $sformatf("%0d of %0d entries seen during the loss", cursor, sent.size() - 1));
    expected_lost += 1;
    wait_up(60, "link_up_restored");
    send_good();
    wait_delivered(40, "delivered_after_loss");
    check_counts("link lost");

    // soft reset with a new delay setting
    delay_value = 7'd9;
    downs = link_down_count;
    @(negedge clk_core) soft_reset = 1'b1;
    @(negedge clk_core) soft_reset = 1'b0;
    #100_000;
    check(link_down_count == downs + 1, "link_down_on_soft_reset", "soft reset did not take the link down");
    wait_up(60, "link_up_soft_reset");
    check_taps(9, "delay_applied");
    send_good();
    wait_delivered(40, "delivered_after_soft_reset");
    check_counts("soft reset");

    // lane 0 late, the others early, so the lanes ahead of lane 0 wait a word
    node.set_skew(0, 6 * UI + 100);
    node.set_skew(1, 0);
    node.set_skew(2, 6 * UI - 140);
    node.set_skew(3, UI);
    node.set_skew(4, 0);
    node.set_skew(5, 2 * UI + 120);
    node.set_skew(6, 150);
    node.set_skew(7, 5 * UI);

    // The clock dies after a few garbled words. That is a loss, and the
    // realignment the garbled words cause is not counted.
    for (int i = 0; i < 4; i++)
      node.send_word(8'hA5, 48'h5A5A_5A5A_5A5A);
    node.send_idle(6);
    node.flush();
    node.stop_link(3_000);
    expected_lost += 1;
    expected_framing += 1;
    wait_up(60, "link_up_new_skew");
    check_deskew(1'b0, "deskew_others_delayed");
    send_good();
    send_good();
    wait_delivered(60, "delivered_new_skew");
    check_counts("second skew set");

    train_under_traffic();

    // Word boundary at each of the seven bit positions: every lane is moved
    // by a further bit before each restart, and lanes 0 to 6 sit in seven
    // different positions, so each restart needs all seven window indices.
    for (int shift = 0; shift < 7; shift++) begin
      for (int lane = 0; lane < 8; lane++)
        node.set_skew(lane, ((3 * lane + shift) % 7) * UI + (lane % 2 == 1 ? 150 : 0));
      node.send_idle(6);
      node.flush();
      windows_seen = '0;
      @(negedge clk_core) soft_reset = 1'b1;
      @(negedge clk_core) soft_reset = 1'b0;
      #100_000;
      wait_up(60, $sformatf("link_up_position_%0d", shift));
      check(windows_seen == 7'h7F, $sformatf("windows_position_%0d", shift),
            $sformatf("window indices %b seen at alignment", windows_seen));
      send_good();
      send_good();
      wait_delivered(60, $sformatf("delivered_position_%0d", shift));
      check_counts($sformatf("boundary shifted by %0d bits", shift));
    end

    // One lane in the other bit order can only be a false lock, so the link
    // stays down until the lane is put back.
    order_q0 = dut.lanes[3].gearbox.first_q0;
    dut.lanes[3].gearbox.first_q0 = !order_q0;
    downs = link_down_count;
    @(negedge clk_core) soft_reset = 1'b1;
    @(negedge clk_core) soft_reset = 1'b0;
    #60_000_000;
    check(!link_up && link_down_count == downs + 1, "mixed_order_stays_down",
          $sformatf("link up %b with lane 3 in the other bit order", link_up));
    dut.lanes[3].gearbox.first_q0 = order_q0;
    wait_up(60, "link_up_order_restored");
    send_good();
    wait_delivered(60, "delivered_order_restored");
    check_counts("one lane in the other bit order");

    close_entries();
    check(missing_count == overflow_count, "dropped_equals_overflow",
          $sformatf("end: %0d good packets missing, %0d overflows", missing_count, overflow_count));
    $display("%0d entries sent, %0d delivered, %0d missing, %0d exempt", sent.size(), delivered_count,
             missing_count, exempt_count);
    report();
    $finish;
  end

  initial begin
    #3_000_000_000;
    check(1'b0, "timeout", "simulation did not finish");
    report();
    $finish;
  end

endmodule

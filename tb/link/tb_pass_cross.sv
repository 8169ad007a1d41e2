`timescale 1ps/1ps
// Pass buffer crossing at word level: random core clock against the divided link clock, resets in mid-traffic
module tb_pass_cross;
  import daloa_pkg::*;
  import link_tb_pkg::*;

  localparam int LINK_PS = 11667;

  int unsigned seed = 1;
  int          core_ps;

  logic            clk_core = 1'b0;
  logic            clk_link = 1'b0;
  logic            rst_core = 1'b1;
  logic            soft_reset = 1'b0;
  logic [7:0][6:0] lane_word;
  logic [7:0]      align_step;
  logic            eclk_stop;
  logic            divider_reset;
  logic            delay_loadn;
  logic [7:0]      delay_move;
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

  link_logic dut (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .soft_reset       (soft_reset),
    .delay_value      (7'd0),
    .link_fixed       (1'b1),
    .clk_link         (clk_link),
    .lane_word_in     (lane_word),
    .align_step       (align_step),
    .eclk_stop        (eclk_stop),
    .divider_reset    (divider_reset),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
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

  // clocks, the link clock stops while the sequencer stops the edge clock
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    core_ps = 8334 + $urandom_range(8333);
    $display("seed %0d, core clock %0d ps (%0.1f MHz), link clock %0d ps", seed, core_ps, 1.0e6 / core_ps, LINK_PS);
    forever #(core_ps / 2) clk_core = !clk_core;
  end

  initial forever begin
    if (eclk_stop) begin
      clk_link = 1'b0;
      wait (!eclk_stop);
    end
    #(LINK_PS / 2 + $urandom_range(300) - 150) clk_link = 1'b1;
    #(LINK_PS / 2 + $urandom_range(300) - 150) clk_link = 1'b0;
  end

  // word source, one word per divided clock, idle patterns when nothing is queued
  typedef struct {
    link_word_t word;
    int         entry;
    bit         first;
    bit         last;
  } slot_t;

  slot_t queue[$];
  bit    idle_b;

  // Set at a reset and cleared once the link side shows it, so that a packet
  // starting in between counts as hit by the reset.
  bit    disturbed;

  always @(negedge clk_link) begin
    slot_t slot;
    if (queue.size() != 0 && queue[0].word.ctrl != CTRL_IDLE) begin
      slot = queue.pop_front();
      lane_word <= lanes_of(slot.word);
      if (slot.entry >= 0 && slot.first) begin
        sent[slot.entry].start_time = $time;
        if (disturbed || !(dut.open_link && dut.aligned))
          sent[slot.entry].exempt = 1'b1;
      end
      if (slot.entry >= 0 && slot.last)
        sent[slot.entry].end_time = $time;
    end else begin
      if (queue.size() != 0)
        void'(queue.pop_front());
      lane_word <= {8{idle_b ? LANE_B : LANE_A}};
      idle_b = !idle_b;
    end
    if (!(dut.open_link && dut.aligned))
      disturbed = 1'b0;
  end

  function automatic void queue_words(ref link_word_t words[$], input int entry);
    foreach (words[i])
      queue.push_back('{words[i], entry, i == 0, i == words.size() - 1});
  endfunction

  function automatic void queue_idle(input int count);
    link_word_t idle = '{CTRL_IDLE, 48'h0};
    repeat (count) queue.push_back('{idle, -1, 1'b0, 1'b0});
  endfunction

  // Every multi-bit value that crosses steps one bit at a time, except while
  // the receiving side holds its synchronizer clear or frozen. A core reset
  // may also move them, since everything behind it is flushed. A change is
  // seen one edge late, so the exemption of the edge before counts as well.
  logic [3:0] write_gray_last;
  logic [3:0] read_gray_last;
  logic [2:0] freed_gray_last;
  bit         core_side_closed;
  bit         link_side_closed;

  always @(posedge clk_link) begin
    bit closed;
    closed = dut.fifo_hold || dut.fifo_clear || rst_core;
    if (dut.descriptors.write_gray != write_gray_last && !closed && !core_side_closed)
      check($countones(dut.descriptors.write_gray ^ write_gray_last) == 1, "gray_step",
            $sformatf("write pointer %b after %b", dut.descriptors.write_gray, write_gray_last));
    write_gray_last = dut.descriptors.write_gray;
    core_side_closed = closed;
  end

  always @(posedge clk_core) begin
    bit closed;
    closed = !dut.open_link || rst_core;
    if (dut.descriptors.read_gray != read_gray_last && !closed && !link_side_closed)
      check($countones(dut.descriptors.read_gray ^ read_gray_last) == 1, "gray_step",
            $sformatf("read pointer %b after %b", dut.descriptors.read_gray, read_gray_last));
    if (dut.freed_gray != freed_gray_last && !closed && !link_side_closed)
      check($countones(dut.freed_gray ^ freed_gray_last) == 1, "gray_step",
            $sformatf("freed count %b after %b", dut.freed_gray, freed_gray_last));
    read_gray_last = dut.descriptors.read_gray;
    freed_gray_last = dut.freed_gray;
    link_side_closed = closed;
  end

  // event counters
  int crc_count;
  int framing_count;
  int overflow_count;

  always @(posedge clk_core) begin
    crc_count      += int'(ev_crc_error);
    framing_count  += int'(ev_framing_error);
    overflow_count += int'(ev_overflow);
  end

  int unsigned next_id = 1;
  int          sent_crc_bad;
  int          sent_framing_bad;

  // packets back to back or with gaps, a share of them bad, an end of frame now and then
  task automatic traffic(input int count, input int gap, input int bad_percent);
    link_word_t words[$];
    int         entry;
    int         bit_index;
    for (int i = 0; i < count; i++) begin
      packet_words(next_id, words);
      if ($urandom_range(99) < bad_percent) begin
        case ($urandom_range(3))
          0: begin
            bit_index = $urandom_range(31);
            words[1026].data[bit_index] ^= 1'b1;
            entry = add_entry(next_id, CRC_BAD, 8'h0);
            sent_crc_bad++;
          end
          1: begin
            words[2 + $urandom_range(1023)].ctrl = 8'h07;
            entry = add_entry(next_id, FRAMING_BAD, 8'h0);
            sent_framing_bad++;
          end
          2: begin
            words.delete(1);
            entry = add_entry(next_id, FRAMING_BAD, 8'h0);
            sent_framing_bad++;
          end
          default: begin
            words[2 + $urandom_range(1023)] = '{CTRL_IDLE, 48'h0};
            entry = add_entry(next_id, FRAMING_BAD, 8'h0);
            sent_framing_bad++;
          end
        endcase
      end else begin
        entry = add_entry(next_id, GOOD, 8'h0);
      end
      queue_words(words, entry);
      next_id++;

      // an end of frame right after a broken packet falls in its discard
      if (i % 7 == 6) begin
        link_word_t eof = '{CTRL_EOF, {40'h0, 8'(next_id)}};
        words.delete();
        words.push_back(eof);
        if (sent[entry].kind == FRAMING_BAD)
          queue_words(words, -1);
        else
          queue_words(words, add_entry(0, END_OF_FRAME, 8'(next_id)));
      end
      queue_idle(gap);
      wait (queue.size() < 2000);
    end
  endtask

  task automatic settle(input int us);
    longint limit;
    wait (queue.size() == 0);
    limit = $time + longint'(us) * 1_000_000;
    while ($time < limit && !(cursor == sent.size() && !bfm.replaying && !desc_valid))
      #200_000;
    close_entries();
    #2_000_000;
  endtask

  task automatic check_phase(input string phase, input int crc_base, input int framing_base,
                             input int overflow_base, input int missing_base);
    check(crc_count - crc_base == sent_crc_bad, "crc_error_count",
          $sformatf("%s: %0d CRC errors, %0d sent", phase, crc_count - crc_base, sent_crc_bad));
    check(framing_count - framing_base == sent_framing_bad, "framing_error_count",
          $sformatf("%s: %0d framing errors, %0d sent", phase, framing_count - framing_base, sent_framing_bad));
    check(missing_count - missing_base == overflow_count - overflow_base, "dropped_equals_overflow",
          $sformatf("%s: %0d good packets dropped, %0d overflows", phase, missing_count - missing_base,
                    overflow_count - overflow_base));
  endtask

  initial begin
    int crc_base;
    int framing_base;
    int overflow_base;
    int missing_base;
    int delivered_base;

    lane_word = {8{LANE_A}};
    bfm.ready_percent  = 70;
    bfm.stall_percent  = 20;
    bfm.free_delay_max = 40;

    // start-up
    repeat (20) @(negedge clk_core);
    rst_core = 1'b0;
    wait (link_up);
    check(1'b1, "link_up_start", "");

    // back-to-back commits with core stalls, overflow when the core is slower
    traffic(40, 0, 15);
    settle(400);
    check_phase("back to back", 0, 0, 0, 0);
    $display("%0t back to back: %0d delivered, %0d dropped, %0d overflows", $time, delivered_count, missing_count,
             overflow_count);

    // core reset in mid-traffic, with an access in the first clock after it
    bfm.ready_percent  = 100;
    bfm.stall_percent  = 0;
    bfm.free_delay_max = 20;
    sent_crc_bad = 0;
    sent_framing_bad = 0;
    overflow_base = overflow_count;
    missing_base = missing_count;
    fork
      traffic(12, 600, 0);
      begin
        wait (bfm.replaying && bfm.replay_sample > 100 && bfm.replays_done >= 2);
        @(negedge clk_core);
        rst_core = 1'b1;
        disturbed = 1'b1;
        exempt_pending();
        restart_seen = 1'b1;
        repeat (16 + $urandom_range(16)) @(negedge clk_core);
        rst_core = 1'b0;
        delivered_base = delivered_count;
        @(posedge clk_core);
        check(!desc_valid && desc_ready, "core_reset_first_clock",
              $sformatf("desc_valid %b desc_ready %b in the first clock after the core reset", desc_valid, desc_ready));
      end
    join
    settle(300);
    check(delivered_count - delivered_base >= 4, "delivery_after_core_reset",
          $sformatf("%0d delivered after the core reset", delivered_count - delivered_base));
    check(missing_count == missing_base && overflow_count == overflow_base, "nothing_lost_after_core_reset",
          $sformatf("%0d good packets dropped, %0d overflows", missing_count - missing_base, overflow_count - overflow_base));

    // link reset while the core replays, with an access in the first clock after it
    overflow_base = overflow_count;
    missing_base = missing_count;
    fork
      traffic(12, 600, 0);
      begin
        wait (bfm.replaying && bfm.replay_sample > 50 && bfm.replay_sample < 300 && bfm.replays_done >= 1);
        @(negedge clk_core);
        soft_reset = 1'b1;
        disturbed = 1'b1;
        exempt_after($time - 20 * LINK_PS);
        @(negedge clk_core);
        soft_reset = 1'b0;
        wait (dut.hold);
        restart_seen = 1'b1;
        wait (!dut.hold);
        delivered_base = delivered_count;
        @(posedge clk_core);
        check(bfm.replaying && desc_ready, "link_reset_first_clock",
              $sformatf("replaying %b desc_ready %b in the first clock after the link reset", bfm.replaying, desc_ready));
      end
    join
    settle(300);
    check(delivered_count - delivered_base >= 4, "delivery_after_link_reset",
          $sformatf("%0d delivered after the link reset", delivered_count - delivered_base));
    check(missing_count == missing_base && overflow_count == overflow_base, "nothing_lost_after_link_reset",
          $sformatf("%0d good packets dropped, %0d overflows", missing_count - missing_base, overflow_count - overflow_base));

    // steady again, every packet accounted for
    crc_base = crc_count;
    framing_base = framing_count;
    overflow_base = overflow_count;
    missing_base = missing_count;
    sent_crc_bad = 0;
    sent_framing_bad = 0;
    traffic(12, 600, 25);
    settle(300);
    check_phase("after resets", crc_base, framing_base, overflow_base, missing_base);
    check(overflow_count == overflow_base, "no_overflow_with_gaps",
          $sformatf("%0d overflows with a fast core", overflow_count - overflow_base));

    $display("%0d entries sent, %0d delivered, %0d dropped, %0d exempt", sent.size(), delivered_count,
             missing_count, exempt_count);
    report();
    $finish;
  end

  initial begin
    #20_000_000_000;
    check(1'b0, "timeout", "simulation did not finish");
    report();
    $finish;
  end

endmodule

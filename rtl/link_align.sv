// Lane alignment, word deskew and alignment loss, on the divided link clock.
// Each lane steps its IDDR71B word alignment until it shows idle patterns A
// and B alternating for 16 words, read with the first bit in time on Q0 or on
// Q6, and from then on reverses its words if the pattern came in Q6 first.
// The pattern matches and the lane words in order are registered, so
// training, the deskew, the checks after training and the word output all
// see each word a clock late, and the reversal stays off the compare paths.
// A lane whose A/B phase differs from lane 0 is a whole word off, and the
// window positions, counted in the direction that lane 0's bit phase shows
// across a step, tell us which lanes are ahead, so those get a one-word delay.
// The link goes on to verify only when every lane found the same bit order.
// After 16 more idle words that agree on all lanes the link is aligned, and 4
// bad words in a row send it back to training. While hold is set the link
// waits in training without stepping, keeping what it knows of the windows.
module link_align (
  input  logic            clk_link,
  input  logic            rst_link,
  input  logic            hold,
  input  logic [7:0][6:0] lane_word,
  output logic [7:0]      align_step,
  output logic            aligned,
  output logic            word_valid,
  output logic [7:0]      word_ctrl,
  output logic [47:0]     word_data,
  output logic            realign
);

  localparam logic [6:0] LANE_A = 7'b0000111;
  localparam logic [6:0] LANE_B = 7'b0001111;
  localparam logic [6:0] LANE_A_REVERSED = 7'b1110000;
  localparam logic [6:0] LANE_B_REVERSED = 7'b1111000;

  localparam logic [2:0] SETTLE    = 3'd5;
  localparam logic [4:0] RUN_WORDS = 5'd16;
  localparam logic [1:0] BAD_WORDS = 2'd3;

  typedef enum logic [1:0] {
    TRAIN,
    VERIFY,
    ALIGNED
  } state_t;

  state_t          state;
  logic [6:0]      previous;
  logic [7:0][6:0] word_in_order;
  logic [7:0][6:0] last_in_order;
  logic [7:0]      word_delay;
  logic [7:0][2:0] offset;
  logic [2:0]      phase_before;
  logic            order_before;
  logic [7:0]      reversed;
  logic            measure;
  logic            direction_seen;
  logic            step_later;
  logic [7:0][4:0] run;
  logic [7:0]      expect_b;
  logic [7:0][2:0] settle;
  logic [7:0]      locked;
  logic [4:0]      verify_count;
  logic            verify_b;
  logic [1:0]      bad_count;

  logic [7:0]      match_a;
  logic [7:0]      match_b;
  logic [7:0]      match_a_reversed;
  logic [7:0]      match_b_reversed;
  logic [7:0]      is_a;
  logic [7:0]      is_b;
  logic [7:0]      is_other;
  logic [7:0]      is_other_b;
  logic [2:0]      word_phase;
  logic            word_known;
  logic [2:0]      last_phase;
  logic            last_known;
  logic [2:0]      reversed_phase;
  logic            reversed_known;
  logic [2:0]      last_reversed_phase;
  logic            last_reversed_known;
  logic            pair_normal;
  logic            pair_reversed;
  logic [2:0]      phase;
  logic            phase_valid;
  logic [7:0][2:0] window;
  logic [7:0]      differ;
  logic [7:0]      ahead;
  logic [7:0]      behind;
  logic [7:0][6:0] ordered;
  logic [7:0][6:0] lane_out;
  logic [7:0]      ctrl;
  logic [47:0]     data;
  logic            all_a;
  logic            all_b;
  logic            all_locked;
  logic            same_order;
  logic            skew_ok;
  logic            bad;

  function automatic logic [2:0] add_mod7(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum >= 4'd7 ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] word);
    for (int b = 0; b < 7; b++)
      reverse7[b] = word[6 - b];
  endfunction

  // Bit position of the window in the idle stream, modulo 7. Every 7-bit
  // window of the A, B, A, B stream is one of these 14 words, and a window
  // that moves one bit earlier has a phase one lower. Data words can look
  // like one of them, so lane 0's phase counts only when two words in a row
  // are the two windows of one position, as idle words are. The words are
  // read in both bit orders, and no pair of one order is a pair of the other.
  function automatic logic [3:0] idle_phase(input logic [6:0] word);
    case (word)
      7'b0000111, 7'b0001111: return 4'h8;
      7'b1000011, 7'b1000111: return 4'h9;
      7'b1100001, 7'b1100011: return 4'hA;
      7'b1110000, 7'b1110001: return 4'hB;
      7'b1111000, 7'b0111000: return 4'hC;
      7'b0111100, 7'b0011100: return 4'hD;
      7'b0011110, 7'b0001110: return 4'hE;
      default:                return 4'h0;
    endcase
  endfunction

  // lane decode and deskew
  always_comb begin
    {word_known, word_phase}         = idle_phase(lane_word[0]);
    {reversed_known, reversed_phase} = idle_phase(reverse7(lane_word[0]));
    pair_normal   = word_known && last_known && word_phase == last_phase && lane_word[0] != previous;
    pair_reversed = reversed_known && last_reversed_known && reversed_phase == last_reversed_phase
                 && lane_word[0] != previous;
    phase         = pair_reversed ? reversed_phase : word_phase;
    phase_valid   = pair_normal || pair_reversed;

    for (int lane = 0; lane < 8; lane++) begin
      ordered[lane]    = reversed[lane] ? reverse7(lane_word[lane]) : lane_word[lane];
      is_a[lane]       = reversed[lane] ? match_a_reversed[lane] : match_a[lane];
      is_b[lane]       = reversed[lane] ? match_b_reversed[lane] : match_b[lane];
      is_other_b[lane] = reversed[lane] ? match_b[lane] : match_b_reversed[lane];
      is_other[lane]   = is_other_b[lane] || (reversed[lane] ? match_a[lane] : match_a_reversed[lane]);
      window[lane]     = step_later && offset[lane] != '0 ? 3'd7 - offset[lane] : offset[lane];
      differ[lane]     = is_b[lane] != is_b[0];
      ahead[lane]      = differ[lane] && window[lane] < window[0];
      behind[lane]     = differ[lane] && window[lane] > window[0];
      lane_out[lane]   = word_delay[lane] ? last_in_order[lane] : word_in_order[lane];
      {data[6*lane +: 6], ctrl[lane]} = lane_out[lane];
    end

    all_a      = lane_out == {8{LANE_A}};
    all_b      = lane_out == {8{LANE_B}};
    all_locked = &locked && &(is_a | is_b);
    same_order = reversed == '0 || reversed == '1;
    skew_ok    = !(|ahead && |behind) && (differ & ~ahead & ~behind) == '0;
    bad        = ctrl > 8'h04 && !all_a && !all_b;
  end

  // pattern matches in both bit orders
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      match_a          <= '0;
      match_b          <= '0;
      match_a_reversed <= '0;
      match_b_reversed <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        match_a[lane]          <= lane_word[lane] == LANE_A;
        match_b[lane]          <= lane_word[lane] == LANE_B;
        match_a_reversed[lane] <= lane_word[lane] == LANE_A_REVERSED;
        match_b_reversed[lane] <= lane_word[lane] == LANE_B_REVERSED;
      end
    end

  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      state               <= TRAIN;
      previous            <= '0;
      word_in_order       <= '0;
      last_in_order       <= '0;
      last_phase          <= '0;
      last_known          <= 1'b0;
      last_reversed_phase <= '0;
      last_reversed_known <= 1'b0;
      word_delay          <= '0;
      offset              <= '0;
      phase_before        <= '0;
      order_before        <= 1'b0;
      reversed            <= '0;
      measure             <= '0;
      direction_seen      <= 1'b0;
      step_later          <= 1'b0;
      run                 <= '0;
      expect_b            <= '0;
      settle              <= '0;
      locked              <= '0;
      verify_count        <= '0;
      verify_b            <= 1'b0;
      bad_count           <= '0;
      align_step          <= '0;
      aligned             <= 1'b0;
      realign             <= 1'b0;
    end else begin
      previous            <= lane_word[0];
      word_in_order       <= ordered;
      last_in_order       <= word_in_order;
      last_phase          <= word_phase;
      last_known          <= word_known;
      last_reversed_phase <= reversed_phase;
      last_reversed_known <= reversed_known;
      align_step          <= '0;
      realign             <= 1'b0;

      // The IDDR71B windows keep their positions while we wait, so the
      // offsets, bit orders and ALIGNWD direction stay. A pending direction
      // measurement does not, because the DELAYF taps may move meanwhile.
      if (hold) begin
        state      <= TRAIN;
        aligned    <= 1'b0;
        word_delay <= '0;
        run        <= '0;
        locked     <= '0;
        measure    <= 1'b0;
      end else case (state)
        TRAIN: begin
          // Window index counted as if each step moved two bits earlier.
          // Lane 0's phase read after a step settles, in the bit order it
          // was read in before the step, shows whether it did.
          if (settle[0] == '0 && measure) begin
            measure <= 1'b0;
            if (phase_valid && pair_reversed == order_before) begin
              if (phase == add_mod7(phase_before, 3'd5)) begin
                direction_seen <= 1'b1;
                step_later     <= 1'b0;
              end else if (phase == add_mod7(phase_before, 3'd2)) begin
                direction_seen <= 1'b1;
                step_later     <= 1'b1;
              end
            end
          end

          // Per-lane search for the idle pattern. A pattern in the other bit
          // order turns the lane round and starts its run again.
          for (int lane = 0; lane < 8; lane++) begin
            if (settle[lane] != '0) begin
              settle[lane] <= settle[lane] - 3'd1;
            end else if (is_other[lane]) begin
              reversed[lane] <= !reversed[lane];
              run[lane]      <= 5'd1;
              locked[lane]   <= 1'b0;
              expect_b[lane] <= !is_other_b[lane];
            end else if (is_a[lane] || is_b[lane]) begin
              if (run[lane] != '0 && is_b[lane] != expect_b[lane]) begin
                run[lane]    <= 5'd1;
                locked[lane] <= 1'b0;
              end else begin
                if (run[lane] != RUN_WORDS)
                  run[lane] <= run[lane] + 5'd1;
                if (run[lane] >= RUN_WORDS - 5'd1)
                  locked[lane] <= 1'b1;
              end
              expect_b[lane] <= !is_b[lane];
            end else begin
              align_step[lane] <= 1'b1;
              offset[lane]     <= add_mod7(offset[lane], 3'd2);
              settle[lane]     <= SETTLE;
              if (lane == 0) begin
                phase_before <= phase;
                order_before <= pair_reversed;
                measure      <= phase_valid;
              end
              run[lane]        <= '0;
              locked[lane]     <= 1'b0;
            end
          end

          // The lanes that are a word ahead wait one word. Lanes both ahead
          // and behind lane 0 mean more than a word of skew, and lanes that
          // disagree on the bit order mean a false lock, so we start over.
          // Lanes a word apart before a step of lane 0 has shown the
          // direction cannot be ordered, so every lane takes one step more.
          if (all_locked) begin
            if (skew_ok && same_order && (direction_seen || differ == '0)) begin
              word_delay   <= |behind ? ~differ : differ;
              state        <= VERIFY;
              verify_count <= '0;
            end else begin
              run    <= '0;
              locked <= '0;
              if (!direction_seen) begin
                for (int lane = 0; lane < 8; lane++) begin
                  align_step[lane] <= 1'b1;
                  offset[lane]     <= add_mod7(offset[lane], 3'd2);
                  settle[lane]     <= SETTLE;
                end
                phase_before <= phase;
                order_before <= pair_reversed;
                measure      <= 1'b1;
              end
            end
          end
        end

        VERIFY:
          if ((all_a || all_b) && (verify_count == '0 || all_b != verify_b)) begin
            verify_b     <= all_b;
            verify_count <= verify_count + 5'd1;
            if (verify_count == RUN_WORDS - 5'd1) begin
              state     <= ALIGNED;
              aligned   <= 1'b1;
              bad_count <= '0;
            end
          end else begin
            state      <= TRAIN;
            word_delay <= '0;
            run        <= '0;
            locked     <= '0;
          end

        ALIGNED:
          if (!bad) begin
            bad_count <= '0;
          end else if (bad_count != BAD_WORDS) begin
            bad_count <= bad_count + 2'd1;
          end else begin
            state      <= TRAIN;
            aligned    <= 1'b0;
            realign    <= 1'b1;
            word_delay <= '0;
            run        <= '0;
            locked     <= '0;
          end

        default:
          state <= TRAIN;
      endcase
    end

  // assembled word
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      word_valid <= 1'b0;
      word_ctrl  <= '0;
      word_data  <= '0;
    end else begin
      word_valid <= state == ALIGNED;
      word_ctrl  <= ctrl;
      word_data  <= data;
    end

endmodule

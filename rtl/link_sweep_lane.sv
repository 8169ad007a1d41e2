// One lane of the DELAYF eye sweep, on the divided link clock.
// A lane word is clean when it and the word before it are the two windows of
// one bit position of the idle stream, in either bit order, which needs no
// word alignment. The lane passes a tap when 16 clean words in a row arrive
// within the observation window. From the pass/fail sequence in tap order we
// keep the first passing run after the first failing tap, or else the run
// that the first failing tap ended.
module link_sweep_lane (
  input  logic       clk_link,
  input  logic       rst_link,
  input  logic [6:0] word,
  input  logic       clear,
  input  logic       observe,
  input  logic       record,
  input  logic [6:0] tap,
  input  logic [6:0] tap_before,
  output logic       found,
  output logic       passed,
  output logic [6:0] run_start,
  output logic [6:0] run_end
);

  localparam logic [4:0] CLEAN_WORDS = 5'd16;

  typedef enum logic [1:0] {
    SEARCH,
    IN_RUN,
    RUN_ENDED
  } search_t;

  logic [6:0] word_last;
  logic       idle_now;
  logic       idle_last;
  logic [6:0] change;
  logic       clean;
  logic [4:0] run;
  logic       fail_seen;
  search_t    search;

  // The 14 windows of the idle stream, which are the same 14 words in
  // either bit order.
  function automatic logic idle_window(input logic [6:0] value);
    case (value)
      7'b0000111, 7'b0001111, 7'b1000011, 7'b1000111, 7'b1100001, 7'b1100011, 7'b1110000,
      7'b1110001, 7'b1111000, 7'b0111000, 7'b0111100, 7'b0011100, 7'b0011110, 7'b0001110:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic one_bit(input logic [6:0] value);
    case (value)
      7'b0000001, 7'b0000010, 7'b0000100, 7'b0001000, 7'b0010000, 7'b0100000, 7'b1000000:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // Two idle windows in a row are the two windows of one bit position, in
  // one bit order or the other, exactly when they differ in one bit, which
  // a search over all 128 x 128 word pairs confirms. So the phase test of
  // the alignment reduces to this.
  assign idle_now = idle_window(word);
  assign change   = word ^ word_last;

  // clean word test and run of clean words
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      word_last <= '0;
      idle_last <= 1'b0;
      clean     <= 1'b0;
      run       <= '0;
    end else begin
      word_last <= word;
      idle_last <= idle_now;
      clean     <= idle_now && idle_last && one_bit(change);

      if (!observe)
        run <= '0;
      else if (run != CLEAN_WORDS)
        run <= clean ? run + 5'd1 : '0;
    end

  // run stops at 16, so its top bit alone says the lane passed
  assign passed = run[4];

  // run selection, one step per tap
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      fail_seen <= 1'b0;
      found     <= 1'b0;
      search    <= SEARCH;
      run_start <= '0;
      run_end   <= '0;
    end else if (clear) begin
      fail_seen <= 1'b0;
      found     <= 1'b0;
      search    <= SEARCH;
      run_start <= '0;
      run_end   <= '0;
    end else if (record) begin
      if (!fail_seen) begin
        if (!passed) begin
          fail_seen <= 1'b1;
          found     <= tap != '0;
          run_start <= '0;
          run_end   <= tap_before;
        end
      end else begin
        case (search)
          SEARCH:
            if (passed) begin
              search    <= IN_RUN;
              found     <= 1'b1;
              run_start <= tap;
              run_end   <= tap;
            end

          IN_RUN:
            if (passed)
              run_end <= tap;
            else
              search <= RUN_ENDED;

          default: ;
        endcase
      end
    end

endmodule

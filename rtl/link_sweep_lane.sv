// One lane of the DELAYF eye sweep: the clean-word test and its run counter.
// A lane word is clean when it and the word before it are the two windows of
// one bit position of the idle stream, in either bit order, which needs no
// word alignment. The lane passes a tap when 16 clean words in a row arrive
// within the observation window.
module link_sweep_lane (
  input  logic       clk_link,
  input  logic [6:0] word,
  input  logic       observe,
  output logic       passed
);

  // The run counter is a 5-bit LFSR (x^5 + x^3 + 1, in XNOR form so that it
  // starts from zero), which needs no carry logic. This is its state after 15
  // clean words.
  localparam logic [4:0] RUN_15 = 5'b01011;

  logic [6:0] word_last;
  logic       idle_now;
  logic       idle_last;
  logic [6:0] change;
  logic       clean;
  logic [4:0] run;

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

  // Clean word test and run of clean words. There is no reset here: the
  // gate is closed while the link side is in reset, and a closed gate
  // clears the run and the pass flag, which the flops take as a
  // synchronous reset.
  always_ff @(posedge clk_link) begin
    word_last <= word;
    idle_last <= idle_now;
    clean     <= idle_now && idle_last && one_bit(change);

    if (!observe || !clean)
      run <= '0;
    else
      run <= {run[3:0], !(run[4] ^ run[2])};

    if (!observe)
      passed <= 1'b0;
    else if (clean && run == RUN_15)
      passed <= 1'b1;
  end

endmodule

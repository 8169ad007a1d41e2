// One color channel of a resolve path: code = min(1023, rne(1023 * S / W)).
//
// We divide 2 * 1023 * ms by mw, the 24-bit significands, in twelve restoring
// steps, one per clock, which gives floor(2 * 1023 * ms / mw) below 4096 and
// a remainder. The exponent difference d = es - ew then only moves the binary
// point: for d in -11..0 we shift that quotient right by -d, which leaves
// floor(2Q) with the shifted-out bits and the remainder as sticky. A larger d
// always clamps and a smaller one always gives zero, so no wide shifter is
// needed. W is held by the path for a whole tile, so only S flows.
module resolve_channel (
  input  logic        clk_core,

  // sign bit is always clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] sum,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        weight_zero,
  input  logic [7:0]  weight_exponent,
  input  logic [23:0] weight_significand,

  output logic [9:0]  code
);

  localparam int QUOTIENT_BITS = 12;

  typedef enum logic [1:0] {
    CLASS_DIVIDE = 2'd0,
    CLASS_ZERO   = 2'd1,
    CLASS_CLAMP  = 2'd2
  } class_t;

  // scale and classify
  logic [7:0]  sum_exponent;
  logic [23:0] sum_significand;
  logic signed [8:0] exponent_difference;

  assign sum_exponent        = sum[30:23];
  assign sum_significand     = {1'b1, sum[22:0]};
  assign exponent_difference = $signed({1'b0, sum_exponent}) - $signed({1'b0, weight_exponent});

  logic [33:0] scaled;
  class_t      scaled_class;
  logic [3:0]  scaled_shift;

  always_ff @(posedge clk_core) begin
    scaled       <= {sum_significand, 10'b0} - {10'b0, sum_significand};
    scaled_shift <= 4'(-exponent_difference);
    if (sum_exponent == 8'd0 || weight_zero || exponent_difference < -9'sd11)
      scaled_class <= CLASS_ZERO;
    else if (exponent_difference > 9'sd0)
      scaled_class <= CLASS_CLAMP;
    else
      scaled_class <= CLASS_DIVIDE;
  end

  // restoring division of 2 * scaled by mw
  logic [23:0]              remainder [QUOTIENT_BITS + 1];
  logic [11:0]              dividend_low [QUOTIENT_BITS + 1];
  logic [11:0]              quotient [QUOTIENT_BITS + 1];
  class_t                   step_class [QUOTIENT_BITS + 1];
  logic [3:0]               step_shift [QUOTIENT_BITS + 1];

  // Stage 0 is procedural, because Icarus rejects an array driven both ways.
  always_comb begin
    remainder[0]    = {1'b0, scaled[33:11]};
    dividend_low[0] = {scaled[10:0], 1'b0};
    quotient[0]     = '0;
    step_class[0]   = scaled_class;
    step_shift[0]   = scaled_shift;
  end

  for (genvar k = 0; k < QUOTIENT_BITS; k++) begin : g_step
    logic [24:0] trial;
    // bit 24 of a non-negative difference is always zero, since trial < 2 * mw
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    assign trial      = {remainder[k], dividend_low[k][11]};
    assign difference = {1'b0, trial} - {2'b0, weight_significand};

    always_ff @(posedge clk_core) begin
      remainder[k + 1]    <= difference[25] ? trial[23:0] : difference[23:0];
      quotient[k + 1]     <= {quotient[k][10:0], ~difference[25]};
      dividend_low[k + 1] <= {dividend_low[k][10:0], 1'b0};
      step_class[k + 1]   <= step_class[k];
      step_shift[k + 1]   <= step_shift[k];
    end
  end

  // align by the exponent difference
  logic [11:0] twice_quotient;
  logic        sticky;
  class_t      aligned_class;

  always_ff @(posedge clk_core) begin
    logic [11:0] lost;
    lost = quotient[QUOTIENT_BITS] & ~(12'hFFF << step_shift[QUOTIENT_BITS]);
    twice_quotient <= quotient[QUOTIENT_BITS] >> step_shift[QUOTIENT_BITS];
    sticky         <= lost != 12'd0 || remainder[QUOTIENT_BITS] != 24'd0;
    aligned_class  <= step_class[QUOTIENT_BITS];
  end

  // round half to even and clamp
  always_ff @(posedge clk_core) begin
    if (aligned_class == CLASS_ZERO)
      code <= 10'd0;
    else if (aligned_class == CLASS_CLAMP || twice_quotient >= 12'd2047)
      code <= 10'd1023;
    else
      code <= twice_quotient[10:1] + {9'd0, twice_quotient[0] & (sticky | twice_quotient[1])};
  end

endmodule

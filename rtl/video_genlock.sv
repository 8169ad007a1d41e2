// Genlock of the raster to house sync.
//
// We time every house sync edge against our own frame starts: the period
// between edges gives a frequency term, taken whole until lock and then
// filtered over about four frames, and the phase error at each frame start
// gives the rest of the correction, which trims the last line of vertical
// blanking by at most genlock_step clocks. Four frames within two clocks
// declare lock, and two frames outside in a row lose it. Unlocked and further
// out than the step can pull in within four frames (at most a line), we load
// the raster counters at the next edge instead (crash lock), from a crash
// position that a slow divider keeps ready. Every sum gets a clock of its own.

module video_genlock #(
  // clocks from the synchronized edge to the first pixel at the pins
  parameter int PIPELINE_LEAD = 6
) (
  input  logic               clk_pixel,
  input  logic               rst_pixel,
  input  logic               house_sync,

  input  logic [11:0]        h_total,
  input  logic [11:0]        v_total,
  input  logic               enable,
  input  logic               polarity,
  input  logic [23:0]        offset,
  input  logic [11:0]        step,
  input  logic               running,
  input  logic               frame_start,

  output logic signed [12:0] correction,
  output logic               crash,
  output logic [11:0]        crash_line,
  output logic [11:0]        crash_pixel,
  output logic               locked,
  output logic               present
);
  localparam logic signed [27:0] LEAD = 28'(PIPELINE_LEAD);

  // house sync edge
  logic house_synced;
  logic house_level;
  logic house_last;
  logic edge_seen;

  // the pin goes straight into the synchronizer, the polarity after it
  video_sync u_house_sync (
    .clk (clk_pixel),
    .rst (rst_pixel),
    .in  (house_sync),
    .out (house_synced)
  );

  assign house_level = house_synced ^ polarity;
  assign edge_seen   = house_level && !house_last;

  // static values of the active configuration
  logic [23:0]        frame_length;
  logic [25:0]        absent_limit;
  logic signed [27:0] length_signed;
  logic signed [27:0] line_signed;
  logic signed [27:0] step_signed;
  logic signed [27:0] step_negative;
  logic signed [27:0] drift_limit;
  logic signed [27:0] reference;
  logic signed [17:0] frequency_limit;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      frame_length    <= '0;
      absent_limit    <= '0;
      length_signed   <= '0;
      line_signed     <= '0;
      step_signed     <= '0;
      step_negative   <= '0;
      drift_limit     <= '0;
      reference       <= '0;
      frequency_limit <= '0;
    end else begin
      frame_length    <= h_total * v_total;
      absent_limit    <= {2'b00, frame_length} + {1'b0, frame_length, 1'b0};
      length_signed   <= 28'(frame_length);
      line_signed     <= 28'(h_total);
      step_signed     <= 28'(step);
      step_negative   <= -step_signed;
      drift_limit     <= step_signed <<< 1;
      reference       <= LEAD - 28'(offset);
      frequency_limit <= 18'(step) <<< 4;
    end

  // clocks since the last edge
  logic [25:0] since_edge;
  logic        below_limit;
  logic        seen;
  logic        usable;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      house_last  <= 1'b0;
      since_edge  <= '0;
      below_limit <= 1'b0;
      seen        <= 1'b0;
      present     <= 1'b0;
    end else begin
      house_last  <= house_level;
      below_limit <= since_edge < absent_limit;
      if (edge_seen) begin
        since_edge <= 26'd1;
        seen       <= 1'b1;
      end else if (below_limit) begin
        since_edge <= since_edge + 26'd1;
      end
      present <= seen && below_limit;
    end

  assign usable = present && enable && running;

  // frequency term from the edge-to-edge period
  logic signed [27:0] period_drift;
  logic signed [27:0] period_deviation;
  logic signed [17:0] filter_step;
  logic signed [17:0] frequency;         // clocks per frame, four fraction bits
  logic signed [17:0] frequency_sum;
  logic signed [12:0] frequency_clocks;
  logic [2:0]         filter_stage;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      period_drift     <= '0;
      period_deviation <= '0;
      filter_step      <= '0;
      frequency        <= '0;
      frequency_sum    <= '0;
      frequency_clocks <= '0;
      filter_stage     <= '0;
    end else begin
      frequency_clocks <= 13'((frequency + 18'sd8) >>> 4);
      filter_stage     <= filter_stage << 1;

      if (edge_seen && seen && below_limit) begin
        period_drift    <= 28'(frame_length) - 28'(since_edge);
        filter_stage[0] <= 1'b1;
      end
      // The period is measured edge to edge, outside the loop through the
      // raster, so before lock we take it whole and only filter once locked.
      if (filter_stage[0]) begin
        filter_step      <= locked ? 18'(((period_drift <<< 4) - 28'(frequency)) >>> 2)
                                   : 18'((period_drift <<< 4) - 28'(frequency));
        period_deviation <= period_drift - 28'(frequency_clocks);
        if (period_drift > drift_limit || period_drift < -drift_limit) filter_stage[1] <= 1'b0;
      end
      // While locked, a period more than two clocks off the filtered one is a
      // disturbed edge, not drift, so it stays out of the filter.
      if (filter_stage[1]) begin
        frequency_sum <= frequency + filter_step;
        if (locked && (period_deviation > 28'sd2 || period_deviation < -28'sd2)) filter_stage[2] <= 1'b0;
      end
      if (filter_stage[2]) begin
        if (frequency_sum > frequency_limit)       frequency <= frequency_limit;
        else if (frequency_sum < -frequency_limit) frequency <= -frequency_limit;
        else                                       frequency <= frequency_sum;
      end
      if (!usable) frequency <= '0;
    end

  // Phase error at each frame start, wrapped into half a frame either way.
  // An edge that falls after the frame start is measured from the edge
  // before, a house period earlier, so the wrap uses the measured house
  // period rather than the raster's frame length.
  logic signed [27:0] house_length;
  logic signed [27:0] house_negative;
  logic               measuring;
  logic [3:0]         measure_step;
  logic signed [27:0] phase;
  logic signed [27:0] phase_twice;
  logic signed [27:0] phase_magnitude;
  logic signed [27:0] phase_corrected;
  logic signed [27:0] slack_late;
  logic signed [27:0] slack_early;
  logic signed [27:0] reach_late_four;
  logic signed [27:0] reach_early_four;
  logic               late_short;
  logic               early_short;
  logic signed [27:0] reach_late;
  logic signed [27:0] reach_early;
  logic signed [27:0] reach;
  logic               above;
  logic               below;
  logic               beyond_reach;
  logic               within_two;
  logic               above_step;
  logic               below_step;
  logic               armed;
  logic               held;
  logic               frequency_only;
  logic [2:0]         good_frames;

  assign phase_twice = phase <<< 1;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      house_length     <= '0;
      house_negative   <= '0;
      slack_late       <= '0;
      slack_early      <= '0;
      reach_late_four  <= '0;
      reach_early_four <= '0;
      late_short       <= 1'b0;
      early_short      <= 1'b0;
      reach_late       <= '0;
      reach_early      <= '0;
      reach            <= '0;
      measuring        <= 1'b0;
      measure_step     <= '0;
      phase            <= '0;
      phase_magnitude  <= '0;
      phase_corrected  <= '0;
      above            <= 1'b0;
      below            <= 1'b0;
      beyond_reach     <= 1'b0;
      within_two       <= 1'b0;
      above_step       <= 1'b0;
      below_step       <= 1'b0;
      correction       <= '0;
      armed            <= 1'b0;
      held             <= 1'b0;
      frequency_only   <= 1'b0;
      good_frames      <= '0;
      locked           <= 1'b0;
      crash            <= 1'b0;
    end else begin
      crash          <= 1'b0;
      house_length   <= length_signed - 28'(frequency_clocks);
      house_negative <= -house_length;

      // Phase that the step pulls in within four frames, each way. A late
      // raster gets what the step leaves after the frequency term, an early
      // one what it leaves before it. Near the tracking limit that is a few
      // clocks a frame (4 at 140 ppm and a step of 256), too slow to wait
      // for, so a larger error takes a crash lock. With nothing left, out of
      // range, a line is the limit as before.
      slack_late       <= step_signed - 28'(frequency_clocks);
      slack_early      <= step_signed + 28'(frequency_clocks);
      reach_late_four  <= slack_late <<< 2;
      reach_early_four <= slack_early <<< 2;
      late_short       <= slack_late > 28'sd0 && (slack_late <<< 2) < line_signed;
      early_short      <= slack_early > 28'sd0 && (slack_early <<< 2) < line_signed;
      reach_late       <= late_short ? reach_late_four : line_signed;
      reach_early      <= early_short ? reach_early_four : line_signed;

      if (running && frame_start) begin
        measuring    <= 1'b1;
        measure_step <= '0;
        phase        <= 28'(edge_seen ? 26'd0 : since_edge) + reference;
      end else if (measuring) begin
        measure_step <= measure_step + 4'd1;
        case (measure_step)
          // three wraps, each a compare and then a sum
          4'd0, 4'd2, 4'd4: begin
            above <= phase_twice >= house_length;
            below <= phase_twice < house_negative;
          end
          4'd1, 4'd3, 4'd5: begin
            if (above)      phase <= phase - house_length;
            else if (below) phase <= phase + house_length;
          end
          4'd6: begin
            phase_magnitude <= phase < 0 ? -phase : phase;
            phase_corrected <= phase + 28'(frequency_clocks);
            reach           <= phase < 0 ? reach_early : reach_late;
          end
          4'd7: begin
            beyond_reach <= phase_magnitude > reach;
            within_two   <= phase_magnitude <= 28'sd2;
            above_step   <= phase_corrected > step_signed;
            below_step   <= phase_corrected < step_negative;
          end
          default: begin
            measuring <= 1'b0;
            if (!usable) begin
              correction     <= '0;
              frequency_only <= 1'b0;
              armed          <= 1'b0;
              held           <= 1'b0;
              good_frames    <= '0;
              locked         <= 1'b0;
            end else if (locked && !held && !within_two) begin
              // The first frame out of the window while locked keeps lock
              // and gets the frequency term alone, so one disturbed edge
              // does not move the raster.
              correction     <= frequency_clocks;
              frequency_only <= 1'b1;
              armed          <= 1'b0;
              held           <= 1'b1;
            end else if ((!locked || held) && beyond_reach) begin
              correction     <= frequency_clocks;
              frequency_only <= 1'b1;
              armed          <= 1'b1;
              held           <= 1'b0;
              good_frames    <= '0;
              locked         <= 1'b0;
            end else begin
              frequency_only <= 1'b0;
              armed          <= 1'b0;
              held           <= 1'b0;
              if (above_step)      correction <= 13'(step_signed);
              else if (below_step) correction <= 13'(step_negative);
              else                 correction <= 13'(phase_corrected);
              if (within_two) begin
                good_frames <= good_frames == 3'd4 ? 3'd4 : good_frames + 3'd1;
                locked      <= good_frames >= 3'd3;
              end else begin
                good_frames <= '0;
                locked      <= 1'b0;
              end
            end
          end
        endcase
      end else if (frequency_only) begin
        // The filter may move after the decision, the crash frame's first
        // period even after the crash, so these frames follow it.
        correction <= frequency_clocks;
      end

      if (!usable) begin
        armed          <= 1'b0;
        held           <= 1'b0;
        frequency_only <= 1'b0;
        locked         <= 1'b0;
      end else if (armed && edge_seen) begin
        crash          <= 1'b1;
        armed          <= 1'b0;
        frequency_only <= 1'b1;
        correction     <= frequency_clocks;
        good_frames    <= '0;
      end
    end

  // Crash position: the raster reaches line 0 offset clocks after the edge.
  // It is recomputed all the time, a step per clock.
  logic signed [27:0] crash_base;
  logic [23:0]        crash_position;
  logic [23:0]        remainder;
  logic [24:0]        difference;
  logic [23:0]        divisor;
  logic [11:0]        quotient;
  logic [3:0]         bit_index;
  logic               dividing;

  assign difference = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      crash_base     <= '0;
      crash_position <= '0;
      remainder      <= '0;
      divisor        <= '0;
      quotient       <= '0;
      bit_index      <= '0;
      dividing       <= 1'b0;
      crash_line     <= '0;
      crash_pixel    <= '0;
    end else begin
      crash_base     <= length_signed + 28'sd2 + reference;
      crash_position <= 24'(crash_base >= length_signed ? crash_base - length_signed : crash_base);

      if (!dividing) begin
        crash_line  <= quotient;
        crash_pixel <= remainder[11:0];
        remainder   <= crash_position;
        divisor     <= {1'b0, h_total, 11'd0};
        quotient    <= '0;
        bit_index   <= 4'd11;
        dividing    <= 1'b1;
      end else begin
        if (!difference[24]) begin
          remainder           <= difference[23:0];
          quotient[bit_index] <= 1'b1;
        end
        divisor   <= divisor >> 1;
        bit_index <= bit_index - 4'd1;
        dividing  <= bit_index != 4'd0;
      end
    end
endmodule

// Raster counters of the video unit.
//
// We count pixels h and lines v of the active configuration, with line 0 the
// first active line. New register values wait in a shadow copy and take over
// when the raster enters vertical blanking, and the very first copy after a
// reset starts the raster at line 0. Genlock trims the last line of vertical
// blanking: a positive correction starts that line late in its blank part, a
// negative one holds h at 0 for the extra clocks, so the sync pulses keep
// their place. A crash lock loads the counters with any position.

module video_timing
  import video_pkg::*;
(
  input  logic                 clk_pixel,
  input  logic                 rst_pixel,

  input  video_config_t        shadow,
  input  logic                 shadow_valid,
  output video_config_t        active,
  output logic                 running,

  input  logic signed [12:0]   correction,
  input  logic                 crash,
  input  logic [11:0]          crash_line,
  input  logic [11:0]          crash_pixel,

  output logic [11:0]          h,
  output logic [11:0]          v,
  output logic                 de,
  output logic                 last_pixel,
  output logic                 hs,
  output logic                 vs,
  output logic                 line_start,
  output logic                 active_line,
  output logic                 frame_start,
  output logic                 switch_point,
  output logic                 deadline
);
  logic [11:0] stretch;
  logic [11:0] trim_start;
  logic [11:0] trim_stretch;

  // Line ends and line numbers one before each event, kept in registers:
  // the active values change only at vertical blanking, lines before use.
  logic [11:0] h_last;
  logic [11:0] v_last;
  logic [11:0] before_blanking;
  logic [11:0] h_active_last;
  logic [11:0] before_switch;
  logic [11:0] before_deadline;

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      h_last          <= '0;
      v_last          <= '0;
      before_blanking <= '0;
      h_active_last   <= '0;
      before_switch   <= '0;
      before_deadline <= '0;
      trim_start      <= '0;
      trim_stretch    <= '0;
    end else begin
      h_last          <= active.h_total - 12'd1;
      v_last          <= active.v_total - 12'd1;
      before_blanking <= active.v_active - 12'd1;
      h_active_last   <= active.h_active - 12'd1;
      before_switch   <= active.v_total - 12'd2;
      before_deadline <= active.deadline - 12'd1;

      // last-line trim, never past the start of horizontal sync
      trim_start   <= '0;
      trim_stretch <= '0;
      if (correction > 13'sd0) begin
        trim_start <= correction[11:0] >= active.hsync_start ? active.hsync_start - 12'd1 : correction[11:0];
      end else if (correction < 13'sd0) begin
        trim_stretch <= 12'(-correction);
      end
    end

  always_ff @(posedge clk_pixel or posedge rst_pixel)
    if (rst_pixel) begin
      active       <= CONFIG_DEFAULT;
      running      <= 1'b0;
      h            <= '0;
      v            <= '0;
      stretch      <= '0;
      line_start   <= 1'b0;
      active_line  <= 1'b0;
      frame_start  <= 1'b0;
      switch_point <= 1'b0;
      deadline     <= 1'b0;
    end else begin
      line_start   <= 1'b0;
      frame_start  <= 1'b0;
      switch_point <= 1'b0;
      deadline     <= 1'b0;

      if (!running) begin
        if (shadow_valid) begin
          active      <= shadow;
          running     <= 1'b1;
          line_start  <= 1'b1;
          frame_start <= 1'b1;
          active_line <= 1'b1;
          deadline    <= shadow.deadline == 12'd0;
        end

      end else if (crash) begin
        h       <= crash_pixel;
        v       <= crash_line;
        stretch     <= '0;
        active_line <= crash_line < active.v_active;
        if (crash_pixel == 12'd0) begin
          line_start  <= 1'b1;
          frame_start <= crash_line == 12'd0;
        end

      end else if (stretch != 12'd0) begin
        stretch <= stretch - 12'd1;

      end else if (h == h_last) begin
        h          <= '0;
        v          <= v == v_last ? 12'd0 : v + 12'd1;
        line_start <= 1'b1;

        if (v == before_blanking) begin
          // configuration changes only at the start of vertical blanking
          active       <= shadow;
          v            <= shadow.v_active;
          active_line  <= 1'b0;
          deadline     <= shadow.deadline == shadow.v_active;
        end else begin
          frame_start  <= v == v_last;
          if (v == v_last) active_line <= 1'b1;
          deadline     <= v == before_deadline;
          switch_point <= v == before_switch;
          if (v == before_switch) begin
            h       <= trim_start;
            stretch <= trim_stretch;
          end
        end

      end else begin
        h <= h + 12'd1;
      end
    end

  assign de = active_line && h < active.h_active;
  assign last_pixel = de && v == before_blanking && h == h_active_last;
  assign hs = running && h >= active.hsync_start && h < active.hsync_end;
  assign vs = running && v >= active.vsync_start && v < active.vsync_end;
endmodule

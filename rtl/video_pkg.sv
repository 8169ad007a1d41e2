// Video unit configuration type
package video_pkg;

  typedef struct packed {
    logic [11:0] h_total;
    logic [11:0] h_active;
    logic [11:0] hsync_start;
    logic [11:0] hsync_end;
    logic [11:0] v_total;
    logic [11:0] v_active;
    logic [11:0] vsync_start;
    logic [11:0] vsync_end;
    logic [11:0] deadline;
    logic        genlock_enable;
    logic        genlock_polarity;
    logic [23:0] genlock_offset;
    logic [11:0] genlock_step;
  } video_config_t;

  localparam int CONFIG_BITS = $bits(video_config_t);

  // 1280x1024 at 60 Hz from 108 MHz
  // Positional, because Icarus does not accept member names in a pattern
  localparam video_config_t CONFIG_DEFAULT = '{
    12'd1688,   // h_total
    12'd1280,   // h_active
    12'd1328,   // hsync_start
    12'd1440,   // hsync_end
    12'd1066,   // v_total
    12'd1024,   // v_active
    12'd1025,   // vsync_start
    12'd1028,   // vsync_end
    12'd1030,   // deadline
    1'b1,       // genlock_enable
    1'b0,       // genlock_polarity
    24'd0,      // genlock_offset
    12'd256     // genlock_step
  };

endpackage

// Register file and event counters on the core clock.
//
// Host accesses arrive from host_qspi as a toggle with held data. The
// handshake itself runs on the board reset, so an access that meets a core
// reset is still answered, but the registers behind it are held in reset:
// a write is lost and a read answers with the reset value of the read data,
// all ones. The 59 event counters live in a small distributed RAM that one
// adder walks through, adding the pulses each counter has collected since
// the last visit. Reads add the uncollected pulses, so they are exact.

module registers (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rst_board,

  // host port
  input  logic         req,
  input  logic         req_write,
  // verilator lint_off UNUSEDSIGNAL
  // bits 1:0 of the byte address are ignored
  input  logic [15:0]  req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic         host_irq_n,

  // resets
  output logic [6:0]   soft_reset,
  input  logic [6:0]   reset_active,

  // configuration
  output logic [5:0]   grid_cols,
  output logic [5:0]   grid_rows,
  output logic [6:0]   delay_value,
  output logic         link_fixed,
  output logic         video_pattern,
  output logic [127:0] weights_staged,
  output logic         commit_valid,
  output logic [7:0]   commit_frame,
  input  logic         commit_refused,
  output logic [11:0]  cfg_h_total,
  output logic [11:0]  cfg_h_active,
  output logic [11:0]  cfg_hsync_start,
  output logic [11:0]  cfg_hsync_end,
  output logic [11:0]  cfg_v_total,
  output logic [11:0]  cfg_v_active,
  output logic [11:0]  cfg_vsync_start,
  output logic [11:0]  cfg_vsync_end,
  output logic [11:0]  cfg_deadline,
  output logic         cfg_genlock_enable,
  output logic         cfg_genlock_polarity,
  output logic [23:0]  cfg_genlock_offset,
  output logic [11:0]  cfg_genlock_step,

  // status
  input  logic [3:0]   link_up,
  input  logic         genlock_locked,
  input  logic         house_sync_present,
  input  logic         repeating,
  input  logic         displaying,
  input  logic [7:0]   displayed_frame,
  input  logic [7:0]   last_closed,
  input  logic         last_closed_valid,
  input  logic         mem_calibrated [3],
  input  logic         mem_cal_fail [3],
  input  logic [31:0]  frame_crc,
  input  logic [7:0]   frame_crc_number,
  input  logic         frame_crc_displayed,
  input  logic         frame_crc_pattern,
  input  logic         frame_crc_valid,
  input  logic [15:0]  frame_crc_sequence,
  output logic [2:0]   tap_lane,
  input  logic [14:0]  tap_pick [4],

  // events, one-clock pulses
  input  logic         ev_crc_error [4],
  input  logic         ev_framing_error [4],
  input  logic         ev_overflow [4],
  input  logic         ev_realign [4],
  input  logic         ev_lost [4],
  input  logic         ev_accepted [4],
  input  logic         ev_bad_header [4],
  input  logic         ev_out_of_order [4],
  input  logic         ev_stale_frame [4],
  input  logic         ev_frame_full [4],
  input  logic         ev_duplicate_tile [4],
  input  logic         ev_closed_short [4],
  input  logic         ev_eye_fail [4],
  input  logic         ev_frame_complete,
  input  logic         ev_frame_discarded,
  input  logic         ev_frame_skipped,
  input  logic         ev_frame_repeated,
  input  logic         ev_frame_late,
  input  logic         ev_weight_refused,
  input  logic         ev_line_late
);
  localparam logic [31:0] ID_VALUE      = 32'h4441_4C4F;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0100;
  localparam logic [31:0] WEIGHT_RESET  = 32'h3E80_0000;
  localparam int          COUNTERS      = 59;

  // word addresses
  localparam logic [13:0] ID            = 14'h000;
  localparam logic [13:0] VERSION       = 14'h001;
  localparam logic [13:0] CONTROL       = 14'h002;
  localparam logic [13:0] STATUS        = 14'h003;
  localparam logic [13:0] IRQ_STATUS    = 14'h004;
  localparam logic [13:0] IRQ_ENABLE    = 14'h005;
  localparam logic [13:0] FRAME_STATUS  = 14'h006;
  localparam logic [13:0] WEIGHT0       = 14'h008;
  localparam logic [13:0] WEIGHT_COMMIT = 14'h00C;
  localparam logic [13:0] GRID          = 14'h00D;
  localparam logic [13:0] H_TOTAL       = 14'h010;
  localparam logic [13:0] H_ACTIVE      = 14'h011;
  localparam logic [13:0] H_SYNC        = 14'h012;
  localparam logic [13:0] V_TOTAL       = 14'h013;
  localparam logic [13:0] V_ACTIVE      = 14'h014;
  localparam logic [13:0] V_SYNC        = 14'h015;
  localparam logic [13:0] DEADLINE      = 14'h016;
  localparam logic [13:0] GENLOCK       = 14'h017;
  localparam logic [13:0] GENLOCK_STEP  = 14'h018;
  localparam logic [13:0] LINK_DELAY    = 14'h019;
  localparam logic [13:0] CRC_STATUS    = 14'h01A;
  localparam logic [13:0] FRAME_CRC     = 14'h01B;
  localparam logic [13:0] LINK_MODE     = 14'h01C;
  localparam logic [13:0] VIDEO_SOURCE  = 14'h01D;

  // host handshake
  (* async_reg = "true" *) logic req_meta;
  (* async_reg = "true" *) logic req_synced;
  logic        req_seen;
  logic        access;
  logic        access_late;
  logic        access_last;
  logic        answer;
  logic        request_write;
  logic [13:0] word;
  logic [31:0] request_data;

  always_ff @(posedge clk_core or posedge rst_board)
    if (rst_board) begin
      req_meta    <= 1'b0;
      req_synced  <= 1'b0;
      req_seen    <= 1'b0;
      access      <= 1'b0;
      access_late <= 1'b0;
      access_last <= 1'b0;
      answer      <= 1'b0;
      ack         <= 1'b0;
    end else begin
      req_meta    <= req;
      req_synced  <= req_meta;
      access      <= req_synced != req_seen;
      req_seen    <= req_synced;
      access_late <= access;
      access_last <= access_late;
      answer      <= access_last;
      if (answer) ack <= req_seen;
    end

  // We copy the held request on the clock where access rises, and only the
  // copy is used here. The handshake keeps the SCK-domain flops still from
  // before the toggle until the answer.
  always_ff @(posedge clk_core or posedge rst_board)
    if (rst_board) begin
      request_write <= 1'b0;
      word          <= '0;
      request_data  <= '0;
    end else if (req_synced != req_seen) begin
      request_write <= req_write;
      word          <= req_addr[15:2];
      request_data  <= req_wdata;
    end

  logic write;
  logic read;

  assign write = access && request_write;
  assign read  = access && !request_write;

  // synchronizers
  (* async_reg = "true" *) logic [12:0] level_meta;
  (* async_reg = "true" *) logic [12:0] level_synced;
  logic [2:0] calibrated;
  logic [2:0] cal_fail;
  logic [6:0] in_reset;

  always_ff @(posedge clk_core or posedge rst_board)
    if (rst_board) begin
      level_meta   <= '0;
      level_synced <= '0;
    end else begin
      level_meta   <= {reset_active, mem_cal_fail[2], mem_cal_fail[1], mem_cal_fail[0],
                       mem_calibrated[2], mem_calibrated[1], mem_calibrated[0]};
      level_synced <= level_meta;
    end

  assign calibrated = level_synced[2:0];
  assign cal_fail   = level_synced[5:3];
  assign in_reset   = level_synced[12:6];

  // control, kept through a core reset
  logic       control_write;
  logic [6:0] control_data;
  logic [6:0] requested;

  // The strobe comes from the core reset domain, so a write that meets a
  // core reset is dropped here as everywhere else.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      control_write <= 1'b0;
      control_data  <= '0;
    end else begin
      control_write <= write && word == CONTROL;
      control_data  <= request_data[6:0];
    end

  always_ff @(posedge clk_core or posedge rst_board)
    if (rst_board) begin
      soft_reset <= '0;
      requested  <= '0;
    end else begin
      soft_reset <= control_write ? control_data : 7'd0;
      requested  <= (requested & ~in_reset) | (control_write ? control_data : 7'd0);
    end

  // registers
  logic [31:0] weight [4];
  logic        commit_rejected;
  logic [10:0] irq_status;
  logic [10:0] irq_enable;
  logic [3:0]  link_lost;
  logic [3:0]  link_up_last;
  logic        cal_fail_last;
  logic [10:0] irq_events;

  always_comb begin
    irq_events        = '0;
    irq_events[8]     = ev_frame_discarded;
    irq_events[9]     = ev_frame_late;
    irq_events[10]    = |cal_fail && !cal_fail_last;
    for (int n = 0; n < 4; n++) begin
      irq_events[n]     = ev_lost[n];
      irq_events[4 + n] = link_up[n] && !link_up_last[n] && link_lost[n];
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int p = 0; p < 4; p++) weight[p] <= WEIGHT_RESET;
      commit_valid         <= 1'b0;
      commit_frame         <= '0;
      commit_rejected      <= 1'b0;
      grid_cols            <= 6'd40;
      grid_rows            <= 6'd32;
      cfg_h_total          <= 12'd1688;
      cfg_h_active         <= 12'd1280;
      cfg_hsync_start      <= 12'd1328;
      cfg_hsync_end        <= 12'd1440;
      cfg_v_total          <= 12'd1066;
      cfg_v_active         <= 12'd1024;
      cfg_vsync_start      <= 12'd1025;
      cfg_vsync_end        <= 12'd1028;
      cfg_deadline         <= 12'd1030;
      cfg_genlock_enable   <= 1'b1;
      cfg_genlock_polarity <= 1'b0;
      cfg_genlock_offset   <= '0;
      cfg_genlock_step     <= 12'd256;
      delay_value          <= '0;
      link_fixed           <= 1'b0;
      video_pattern        <= 1'b0;
      irq_status           <= '0;
      irq_enable           <= '0;
      link_lost            <= '0;
      link_up_last         <= '0;
      cal_fail_last        <= 1'b0;
      host_irq_n           <= 1'b1;
    end else begin
      commit_valid <= 1'b0;

      if (write) begin
        case (word)
          WEIGHT0:       weight[0] <= request_data;
          WEIGHT0 + 1:   weight[1] <= request_data;
          WEIGHT0 + 2:   weight[2] <= request_data;
          WEIGHT0 + 3:   weight[3] <= request_data;
          WEIGHT_COMMIT: begin
            commit_valid <= 1'b1;
            commit_frame <= request_data[7:0];
          end
          GRID: begin
            grid_cols <= request_data[5:0];
            grid_rows <= request_data[13:8];
          end
          H_TOTAL:      cfg_h_total  <= request_data[11:0];
          H_ACTIVE:     cfg_h_active <= request_data[11:0];
          H_SYNC: begin
            cfg_hsync_start <= request_data[11:0];
            cfg_hsync_end   <= request_data[27:16];
          end
          V_TOTAL:      cfg_v_total  <= request_data[11:0];
          V_ACTIVE:     cfg_v_active <= request_data[11:0];
          V_SYNC: begin
            cfg_vsync_start <= request_data[11:0];
            cfg_vsync_end   <= request_data[27:16];
          end
          DEADLINE:     cfg_deadline <= request_data[11:0];
          GENLOCK: begin
            cfg_genlock_enable   <= request_data[0];
            cfg_genlock_polarity <= request_data[1];
            cfg_genlock_offset   <= request_data[31:8];
          end
          GENLOCK_STEP: cfg_genlock_step <= request_data[11:0];
          LINK_DELAY:   delay_value      <= request_data[6:0];
          LINK_MODE:    link_fixed       <= request_data[0];
          VIDEO_SOURCE: video_pattern    <= request_data[0];
          IRQ_ENABLE:   irq_enable       <= request_data[10:0];
          default: ;
        endcase
      end

      // a new commit clears the answer of the previous one
      if (commit_refused)                      commit_rejected <= 1'b1;
      else if (write && word == WEIGHT_COMMIT) commit_rejected <= 1'b0;

      // sticky events, write 1 to clear, a new event wins
      irq_status <= (irq_status & ~(write && word == IRQ_STATUS ? request_data[10:0] : 11'd0)) | irq_events;

      // a lost link stays marked until it is aligned again
      link_up_last  <= link_up;
      cal_fail_last <= |cal_fail;
      for (int n = 0; n < 4; n++) begin
        if (ev_lost[n])                           link_lost[n] <= 1'b1;
        else if (link_up[n] && !link_up_last[n]) link_lost[n] <= 1'b0;
      end

      host_irq_n <= ~|(irq_status & irq_enable);
    end

  assign weights_staged = {weight[3], weight[2], weight[1], weight[0]};

  // event counters
  logic [63:0]         events;
  logic [1:0]          pending [64];
  logic [63:0]         collected;
  logic [31:0]         counter_memory [64];
  logic [5:0]          scan;
  logic [5:0]          sweep;
  logic                sweeping;
  logic [5:0]          read_index;
  logic [31:0]         stored;
  logic                memory_write;
  logic [5:0]          write_index;
  logic [31:0]         write_value;
  logic                counter_word;
  logic [5:0]          counter_index;

  always_comb begin
    events = '0;
    for (int n = 0; n < 4; n++) begin
      events[12*n + 0]  = ev_crc_error[n];
      events[12*n + 1]  = ev_framing_error[n];
      events[12*n + 2]  = ev_overflow[n];
      events[12*n + 3]  = ev_realign[n];
      events[12*n + 4]  = ev_lost[n];
      events[12*n + 5]  = ev_accepted[n];
      events[12*n + 6]  = ev_bad_header[n];
      events[12*n + 7]  = ev_out_of_order[n];
      events[12*n + 8]  = ev_stale_frame[n];
      events[12*n + 9]  = ev_frame_full[n];
      events[12*n + 10] = ev_duplicate_tile[n];
      events[12*n + 11] = ev_closed_short[n];
    end
    events[48] = ev_frame_complete;
    events[49] = ev_frame_discarded;
    events[50] = ev_frame_skipped;
    events[51] = ev_frame_repeated;
    events[52] = ev_frame_late;
    events[53] = ev_weight_refused;
    events[54] = ev_line_late;
    for (int n = 0; n < 4; n++)
      events[55 + n] = ev_eye_fail[n];
  end

  // Per-link counters at 0x100 + 0x40 * link + 4 * k, global ones from 0x200.
  // Counters 0 to 11 of link n are entries 12 * n + k, the global ones 48 to
  // 54, and eye_fail (k = 12) of link n is entry 55 + n. The address is
  // decoded in the access clock and the counters are read or cleared in the
  // next, so the path from the copied address to the RAM has a register in it.
  always_ff @(posedge clk_core or posedge rst_board)
    if (rst_board) begin
      counter_word  <= 1'b0;
      counter_index <= '0;
    end else begin
      counter_word  <= 1'b0;
      counter_index <= '0;
      if (word[13:6] == 8'h01 && word[3:0] < 4'd12) begin
        counter_word  <= 1'b1;
        counter_index <= 6'({word[5:4], 3'b000}) + 6'({word[5:4], 2'b00}) + 6'(word[3:0]);
      end else if (word[13:6] == 8'h01 && word[3:0] == 4'd12) begin
        counter_word  <= 1'b1;
        counter_index <= 6'(55 + word[5:4]);
      end else if (word[13:3] == 11'h010 && word[2:0] < 3'd7) begin
        counter_word  <= 1'b1;
        counter_index <= 6'(48 + word[2:0]);
      end
    end

  // One write port: a host clear first, then the sweep after reset, then
  // the scan. The scan looks at one counter's pending pulses per clock,
  // takes them with the counter's value in the next clock and writes the
  // sum in the clock after. It skips a counter while the host is at the
  // counters, which costs at most one more round of 59 clocks.
  logic        host_read;
  logic        host_clear;
  logic [5:0]  look_index;
  logic [1:0]  look_amount;
  logic        collect_valid;
  logic [5:0]  collect_index;
  logic [31:0] collect_value;
  logic [1:0]  collect_amount;
  logic        collect_write;
  logic        collect_now;

  assign host_read   = access_late && !request_write && counter_word;
  assign host_clear  = access_late && request_write && counter_word;
  assign read_index  = host_read ? counter_index : look_index;
  assign stored      = counter_memory[read_index];

  // the write stage waits for a host clear, and a clear of its own counter cancels it
  assign collect_write = collect_valid && !host_clear;
  assign collect_now   = look_amount != 2'd0 && !host_read && !host_clear;

  always_comb begin
    memory_write = 1'b0;
    write_index  = collect_index;
    write_value  = collect_value + 32'(collect_amount);
    collected    = '0;
    if (host_clear) begin
      memory_write = 1'b1;
      write_index  = counter_index;
      write_value  = '0;
    end else if (sweeping) begin
      memory_write = 1'b1;
      write_index  = sweep;
      write_value  = '0;
    end else if (collect_write) begin
      memory_write = 1'b1;
    end
    if (collect_now) collected[look_index] = 1'b1;
  end

  always_ff @(posedge clk_core)
    if (memory_write) counter_memory[write_index] <= write_value;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      scan           <= '0;
      sweep          <= '0;
      sweeping       <= 1'b1;
      look_index     <= '0;
      look_amount    <= '0;
      collect_valid  <= 1'b0;
      collect_index  <= '0;
      collect_value  <= '0;
      collect_amount <= '0;
      for (int i = 0; i < 64; i++) pending[i] <= '0;
    end else begin
      if (sweeping) begin
        sweep    <= sweep + 6'd1;
        sweeping <= sweep != 6'd63;
      end
      scan        <= scan == 6'(COUNTERS - 1) ? 6'd0 : scan + 6'd1;
      look_index  <= scan;
      look_amount <= sweeping || host_clear ? 2'd0 : pending[scan];

      if (collect_now) begin
        collect_valid  <= 1'b1;
        collect_index  <= look_index;
        collect_value  <= stored;
        collect_amount <= look_amount;
      end else if (collect_write || (host_clear && counter_index == collect_index)) begin
        collect_valid <= 1'b0;
      end

      // pulses that arrive meanwhile stay pending
      for (int i = 0; i < COUNTERS; i++) begin
        if (host_clear && counter_index == 6'(i))
          pending[i] <= {1'b0, events[i]};
        else if (collected[i])
          pending[i] <= pending[i] - look_amount + {1'b0, events[i]};
        else if (events[i] && pending[i] != 2'd3)
          pending[i] <= pending[i] + 2'd1;
`ifndef SYNTHESIS
        assert (!(events[i] && pending[i] == 2'd3 && !collected[i])) else $error("counter %0d lost a pulse", i);
`endif
      end
    end

  // read data
  logic [31:0] register_value;
  logic        read_late;
  logic        read_last;
  logic        counter_read;
  logic        counter_cleared;
  logic [31:0] counter_stored;
  logic [2:0]  counter_extra;

  // The read multiplexer is split over two clocks: a one-hot select is
  // registered from the word, and the clock after ORs the selected values.
  // A read answers two clocks after the access, so nothing waits for it.
  localparam int READABLE = 27;

  logic [31:0]         readable [READABLE];
  logic [READABLE-1:0] select_next;
  logic [READABLE-1:0] select;

  always_comb begin
    readable[0] = ID_VALUE;
    select_next[0] = word == ID;
    readable[1] = VERSION_VALUE;
    select_next[1] = word == VERSION;
    readable[2] = {25'd0, requested | in_reset};
    select_next[2] = word == CONTROL;
    readable[3] = {21'd0, irq_status};
    select_next[3] = word == IRQ_STATUS;
    readable[4] = {21'd0, irq_enable};
    select_next[4] = word == IRQ_ENABLE;
    readable[5] = {15'd0, last_closed_valid, last_closed, displayed_frame};
    select_next[5] = word == FRAME_STATUS;
    readable[6] = weight[0];
    select_next[6] = word == WEIGHT0;
    readable[7] = weight[1];
    select_next[7] = word == WEIGHT0 + 1;
    readable[8] = weight[2];
    select_next[8] = word == WEIGHT0 + 2;
    readable[9] = weight[3];
    select_next[9] = word == WEIGHT0 + 3;
    readable[10] = {23'd0, commit_rejected, commit_frame};
    select_next[10] = word == WEIGHT_COMMIT;
    readable[11] = {18'd0, grid_rows, 2'd0, grid_cols};
    select_next[11] = word == GRID;
    readable[12] = {20'd0, cfg_h_total};
    select_next[12] = word == H_TOTAL;
    readable[13] = {20'd0, cfg_h_active};
    select_next[13] = word == H_ACTIVE;
    readable[14] = {4'd0, cfg_hsync_end, 4'd0, cfg_hsync_start};
    select_next[14] = word == H_SYNC;
    readable[15] = {20'd0, cfg_v_total};
    select_next[15] = word == V_TOTAL;
    readable[16] = {20'd0, cfg_v_active};
    select_next[16] = word == V_ACTIVE;
    readable[17] = {4'd0, cfg_vsync_end, 4'd0, cfg_vsync_start};
    select_next[17] = word == V_SYNC;
    readable[18] = {20'd0, cfg_deadline};
    select_next[18] = word == DEADLINE;
    readable[19] = {cfg_genlock_offset, 6'd0, cfg_genlock_polarity, cfg_genlock_enable};
    select_next[19] = word == GENLOCK;
    readable[20] = {20'd0, cfg_genlock_step};
    select_next[20] = word == GENLOCK_STEP;
    readable[21] = {25'd0, delay_value};
    select_next[21] = word == LINK_DELAY;
    readable[22] = {16'd0, |cal_fail, calibrated, displaying, repeating,
                    house_sync_present, genlock_locked, link_lost, link_up};
    select_next[22] = word == STATUS;
    readable[23] = {frame_crc_sequence, 5'd0, frame_crc_pattern, frame_crc_valid, frame_crc_displayed,
                    frame_crc_number};
    select_next[23] = word == CRC_STATUS;
    readable[24] = frame_crc;
    select_next[24] = word == FRAME_CRC;
    readable[25] = {31'd0, link_fixed};
    select_next[25] = word == LINK_MODE;
    readable[26] = {31'd0, video_pattern};
    select_next[26] = word == VIDEO_SOURCE;
  end

  always_ff @(posedge clk_core)
    select <= select_next;

  // The multiplexer is cut in two halves with a register after each, and
  // the read data take their OR a clock later, still before the counters'
  // and the answer's clock. Its inputs sit all over the register file.
  logic [31:0] value_lower;
  logic [31:0] value_upper;

  always_ff @(posedge clk_core) begin
    logic [31:0] lower;
    logic [31:0] upper;
    lower = '0;
    upper = '0;
    for (int k = 0; k < READABLE; k++)
      if (select[k]) begin
        if (k < READABLE / 2) lower = lower | readable[k];
        else                  upper = upper | readable[k];
      end
    value_lower <= lower;
    value_upper <= upper;
  end

  assign register_value = value_lower | value_upper;

  // LINK_TAP at 0x300 + 0x20 * link + 4 * lane answers two clocks later than
  // the other registers, in the clock of the answer. Each link takes the
  // lane number into a flop of its own and picks the lane beside its restart
  // logic (tap_pick, in daloa_top), so only the chosen 15 bits of each link
  // come to this corner of the die, and we pick the link here.
  logic            tap_select;
  logic [1:0]      tap_link;
  logic [1:0]      tap_link_late;
  logic [6:0]      tap_value;
  logic [7:0]      width_value;
  logic            tap_read;

  assign tap_lane = word[2:0];

  always_ff @(posedge clk_core) begin
    tap_select    <= word[13:5] == 9'h006;
    tap_link      <= word[4:3];
    tap_link_late <= tap_link;
    {width_value, tap_value} <= tap_pick[tap_link_late];
  end

  // An entry the sweep has not reached yet still holds a value from before
  // the reset. Pulses on their way to the RAM are added to a read.
  assign counter_cleared = !sweeping || counter_index < sweep;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      counter_read   <= 1'b0;
      tap_read       <= 1'b0;
      counter_stored <= '0;
      counter_extra  <= '0;
      rdata          <= 32'hFFFF_FFFF;
      read_late      <= 1'b0;
      read_last      <= 1'b0;
    end else begin
      read_late <= read;
      read_last <= read_late;
      if (read_last)
        rdata <= register_value;
      if (access_late) begin
        counter_read   <= host_read;
        tap_read       <= !request_write && tap_select;
        counter_stored <= counter_cleared ? stored : 32'd0;
        counter_extra  <= 3'(pending[counter_index]) +
                          (collect_valid && collect_index == counter_index ? 3'(collect_amount) : 3'd0);
      end
      if (access_last && counter_read) rdata <= counter_stored + 32'(counter_extra);
      if (answer && tap_read)          rdata <= {16'd0, width_value, 1'b0, tap_value};
    end
endmodule

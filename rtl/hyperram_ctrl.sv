// HyperRAM port controller: two x8 devices driven in lock step as one 32-bit port.
// After reset we pulse RESET#, wait for the devices to power up, set fixed
// latency in CR0 and calibrate the input delays on a pattern in buffer 0.
// Then a burst engine serves one burst at a time, a pending line read before
// a buffered tile-row write, and the read words of both devices are paired
// again behind their capture logic.
module hyperram_ctrl #(
    parameter int POWER_UP_CLOCKS = 22500,
    parameter int RESET_CLOCKS    = 40,
    parameter int CS_HIGH_CLOCKS  = 6
) (
    input  logic        clk_mem,
    input  logic        clk_mem90,
    input  logic        rst,

    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [32:0] wr_word,

    input  logic        rd_valid,
    output logic        rd_ready,
    input  logic [21:0] rd_addr,
    input  logic [9:0]  rd_len,
    output logic        rd_data_valid,
    output logic [31:0] rd_data,

    output logic        calibrated,
    output logic        cal_fail,

    output logic [1:0]  hr_ck,
    output logic [1:0]  hr_ck_n,
    output logic [1:0]  hr_cs_n,
    inout  wire  [1:0]  hr_rwds,
    inout  wire  [15:0] hr_dq,
    output logic        hr_reset_n
);

    localparam int          LATENCY        = 6;
    localparam logic [15:0] CR0_VALUE      = 16'h8F1F;
    localparam logic [31:0] CR0_ADDRESS    = 32'h0000_0800;
    localparam logic [21:0] CAL_ADDRESS    = 22'h0FFF00;
    localparam int          CAL_WORDS      = 16;
    localparam int          WRITE_WORDS    = 48;
    localparam int          MAX_READ_WORDS = 336;
    localparam int          INPUTS         = 18;
    localparam int          REFERENCE_FIRST = 2;
    localparam int          REFERENCE_STEP  = 4;
    localparam int          REFERENCE_LAST  = 126;

    // slot 0 sets up chip select, the command takes slots 1 to 3, and the
    // latency count starts with the third command clock. Register writes
    // have no latency, their word follows in slot 4.
    localparam int DATA_SLOT  = 3 + 2 * LATENCY;
    localparam int READ_TAIL  = 3;
    localparam int WRITE_TAIL = 1;
    localparam int ARM_SLOT   = 12;

    localparam int WAIT_WIDTH = $clog2(POWER_UP_CLOCKS + RESET_CLOCKS + 1);

    // Local reset branches. One branch for the whole controller reached 535
    // flops across its region and missed the memory clock on one placement,
    // so each group of logic takes its own copy of the port's reset stage.
    logic rst_burst, rst_write, rst_read, rst_calibration, rst_control;

    reset_branch burst_reset (.clk(clk_mem), .rst_root(rst), .rst(rst_burst));
    reset_branch write_reset (.clk(clk_mem), .rst_root(rst), .rst(rst_write));
    reset_branch read_reset (.clk(clk_mem), .rst_root(rst), .rst(rst_read));
    reset_branch calibration_reset (.clk(clk_mem), .rst_root(rst), .rst(rst_calibration));
    reset_branch control_reset (.clk(clk_mem), .rst_root(rst), .rst(rst_control));

    // the gap phase holds chip select high for all but the idle clock
    if (CS_HIGH_CLOCKS < 2) begin : g_cs_high_check
        $error("CS_HIGH_CLOCKS must be at least 2");
    end

    // calibration pattern, no line of either device repeats under a shift
    function automatic logic [31:0] pattern_word(input logic [3:0] index);
        case (index)
            4'd0:    pattern_word = 32'h24EDE6A4;
            4'd1:    pattern_word = 32'h8A6A63EC;
            4'd2:    pattern_word = 32'h1E27A1C0;
            4'd3:    pattern_word = 32'h92276658;
            4'd4:    pattern_word = 32'h4EF8AA38;
            4'd5:    pattern_word = 32'h8F6D0558;
            4'd6:    pattern_word = 32'hD0EDA82F;
            4'd7:    pattern_word = 32'hAE97BA94;
            4'd8:    pattern_word = 32'h2E44158B;
            4'd9:    pattern_word = 32'h1A61DBE2;
            4'd10:   pattern_word = 32'h94E3BF91;
            4'd11:   pattern_word = 32'h923A7369;
            4'd12:   pattern_word = 32'hA38FD547;
            4'd13:   pattern_word = 32'h301850C5;
            4'd14:   pattern_word = 32'h5F557203;
            default: pattern_word = 32'h18F135D2;
        endcase
    endfunction

    function automatic logic [47:0] command_address(
        input logic        read,
        input logic        register_space,
        input logic [31:0] address
    );
        command_address = {read, register_space, 1'b1, address[31:3], 13'd0, address[2:0]};
    endfunction

    // ------------------------------------------------------------------
    // control states

    typedef enum logic [4:0] {
        S_RESET_HOLD,
        S_POWER_UP,
        S_CONFIG,
        S_CONFIG_WAIT,
        S_PATTERN,
        S_PATTERN_WAIT,
        S_REF_LOAD,
        S_REF_MOVE,
        S_REF_READ,
        S_REF_WAIT,
        S_REF_DECIDE,
        S_SWEEP_CLEAR,
        S_SWEEP_LOAD,
        S_SWEEP_READ,
        S_SWEEP_WAIT,
        S_SWEEP_UPDATE,
        S_SWEEP_MOVE,
        S_APPLY_LOAD,
        S_APPLY_READ,
        S_APPLY_CENTER,
        S_APPLY_MOVE,
        S_VERIFY_READ,
        S_VERIFY_WAIT,
        S_VERIFY_CHECK,
        S_FAIL,
        S_READY
    } state_t;

    typedef enum logic [1:0] {
        BURST_REGISTER,
        BURST_WRITE,
        BURST_READ
    } burst_kind_t;

    state_t state;

    logic [WAIT_WIDTH-1:0] wait_count;
    logic [6:0]            tap;
    logic                  move_phase;
    logic [4:0]            input_index;

    logic              delay_load_n;
    logic [INPUTS-1:0] delay_move;

    // ------------------------------------------------------------------
    // burst engine
    // A burst runs through phases of fixed length: chip select setup, three
    // command clocks, the latency, the data words, a tail with chip select
    // still low, then the gap with chip select high. Every output register
    // is loaded with the value of the slot after the current one.

    typedef enum logic [2:0] {
        P_SETUP,
        P_COMMAND,
        P_LATENCY,
        P_DATA,
        P_TAIL,
        P_GAP
    } phase_t;

    // the request of each state, registered into start_* a clock later
    logic        want_burst;
    burst_kind_t want_kind;
    logic [21:0] want_address;
    logic [9:0]  want_length;
    logic        want_pattern;
    logic        want_service;

    logic        start_burst;
    burst_kind_t start_kind;
    logic [9:0]  start_length;
    logic        start_pattern;
    logic        start_service;
    logic [47:0] start_command;
    logic        burst_started;

    logic        burst_active;
    burst_kind_t burst_kind;
    logic        burst_pattern;
    logic        burst_service;
    logic [47:0] burst_command;
    logic [9:0]  burst_length;
    phase_t      phase;
    logic [9:0]  phase_count;
    logic        phase_last;
    logic        phase_second_last;
    logic [8:0]  slot;

    logic        phy_cs_n;
    logic        phy_ck_enable;
    logic        phy_dq_oe;
    logic        phy_rwds_oe;
    logic [15:0] phy_dq_rise;
    logic [15:0] phy_dq_fall;

    logic        capture_arm;
    logic [9:0]  capture_length;

    // write data, read four slots ahead from the buffer or the pattern,
    // so read_index counts along with slot, starting from 4 - DATA_SLOT
    logic [5:0]  read_index;
    logic [31:0] buffer_data;
    logic [31:0] pattern_read;
    logic [31:0] pattern_data;
    logic [31:0] write_word;

    assign burst_started = start_burst && !burst_active;

    always_ff @(posedge clk_mem) begin
        pattern_read <= pattern_word(read_index[3:0]);
        pattern_data <= pattern_read;
        if (burst_kind == BURST_REGISTER)
            write_word <= {2{CR0_VALUE}};
        else
            write_word <= burst_pattern ? pattern_data : buffer_data;
    end

    // The request is staged every clock, so it lags the state by one. The
    // engine is busy for many clocks after taking one, so it never sees
    // the stale copy that follows.
    always_ff @(posedge clk_mem or posedge rst_burst)
        if (rst_burst) begin
            start_burst   <= 1'b0;
            start_kind    <= BURST_REGISTER;
            start_length  <= '0;
            start_pattern <= 1'b0;
            start_service <= 1'b0;
            start_command <= '0;
        end else begin
            start_burst   <= want_burst;
            start_kind    <= want_kind;
            start_length  <= want_length;
            start_pattern <= want_pattern;
            start_service <= want_service;
            start_command <= command_address(want_kind == BURST_READ,
                                             want_kind == BURST_REGISTER,
                                             want_kind == BURST_REGISTER ? CR0_ADDRESS
                                                                         : {10'd0, want_address});
        end

    // phase of the next slot
    phase_t     next_phase;
    logic [9:0] next_count;
    logic       next_done;
    logic       write_lead;

    // write data are driven from the last latency slot on
    assign write_lead = phase == P_LATENCY && phase_second_last;

    // next slot is a command slot, taken straight from the phase because it
    // selects the output data and shifts all of burst_command
    logic command_next;

    assign command_next = phase_last ? phase == P_SETUP : phase == P_COMMAND;

    // next phase lasts a single slot, taken from constants and the length
    // so that phase_last never waits for the counter arithmetic
    logic next_single;
    logic burst_single;

    always_comb
        case (phase)
            P_COMMAND: next_single = burst_kind == BURST_REGISTER && burst_single;
            P_LATENCY: next_single = burst_single;
            P_DATA:    next_single = burst_kind == BURST_READ ? READ_TAIL == 1 : WRITE_TAIL == 1;
            P_TAIL:    next_single = CS_HIGH_CLOCKS == 2;
            default:   next_single = 1'b0;
        endcase

    always_comb begin
        next_phase = phase;
        next_count = phase_count - 10'd1;
        next_done  = 1'b0;
        if (phase_last)
            case (phase)
                P_SETUP: begin
                    next_phase = P_COMMAND;
                    next_count = 10'd3;
                end
                P_COMMAND:
                    if (burst_kind == BURST_REGISTER) begin
                        next_phase = P_DATA;
                        next_count = burst_length;
                    end else begin
                        next_phase = P_LATENCY;
                        next_count = 10'(DATA_SLOT - 4);
                    end
                P_LATENCY: begin
                    next_phase = P_DATA;
                    next_count = burst_length;
                end
                P_DATA: begin
                    next_phase = P_TAIL;
                    next_count = burst_kind == BURST_READ ? 10'(READ_TAIL) : 10'(WRITE_TAIL);
                end
                P_TAIL: begin
                    next_phase = P_GAP;
                    next_count = 10'(CS_HIGH_CLOCKS - 1);
                end
                default:
                    next_done = 1'b1;
            endcase
    end

    always_ff @(posedge clk_mem or posedge rst_burst)
        if (rst_burst) begin
            burst_active   <= 1'b0;
            burst_kind     <= BURST_REGISTER;
            burst_pattern  <= 1'b0;
            burst_service  <= 1'b0;
            burst_command  <= '0;
            burst_length   <= '0;
            burst_single   <= 1'b0;
            phase          <= P_SETUP;
            phase_count    <= '0;
            phase_last     <= 1'b0;
            phase_second_last <= 1'b0;
            slot           <= '0;
            read_index     <= 6'(9'd4 - 9'(DATA_SLOT));
            phy_cs_n       <= 1'b1;
            phy_ck_enable  <= 1'b0;
            phy_dq_oe      <= 1'b0;
            phy_rwds_oe    <= 1'b0;
            phy_dq_rise    <= '0;
            phy_dq_fall    <= '0;
            capture_arm    <= 1'b0;
            capture_length <= '0;
        end else begin
            capture_arm <= 1'b0;

            if (!burst_active) begin
                phy_cs_n      <= 1'b1;
                phy_ck_enable <= 1'b0;
                phy_dq_oe     <= 1'b0;
                phy_rwds_oe   <= 1'b0;

                // the first command byte goes out a slot early, so the
                // output enable has settled before the first CK edge
                if (start_burst) begin
                    burst_active  <= 1'b1;
                    burst_kind    <= start_kind;
                    burst_pattern <= start_pattern;
                    burst_service <= start_service;
                    burst_command <= start_command;
                    burst_length  <= start_length;
                    burst_single  <= start_length == 10'd1;
                    phase         <= P_SETUP;
                    phase_count   <= 10'd1;
                    phase_last    <= 1'b1;
                    phase_second_last <= 1'b0;
                    slot          <= '0;
                    read_index    <= 6'(9'd4 - 9'(DATA_SLOT));
                    phy_cs_n      <= 1'b0;
                    phy_dq_oe     <= 1'b1;
                    phy_dq_rise   <= {2{start_command[47:40]}};
                    phy_dq_fall   <= {2{start_command[39:32]}};
                end
            end else begin
                phase             <= next_phase;
                phase_count       <= next_count;
                phase_last        <= phase_last ? next_single : phase_count == 10'd2;
                phase_second_last <= !phase_last && phase == P_LATENCY && phase_count == 10'd3;
                slot              <= slot + 9'd1;
                read_index        <= read_index + 6'd1;
                if (next_done)
                    burst_active <= 1'b0;

                phy_cs_n      <= next_done || next_phase == P_GAP;
                phy_ck_enable <= !next_done && (command_next || next_phase == P_LATENCY
                                                || next_phase == P_DATA);
                phy_dq_oe     <= !next_done
                              && (command_next
                                  || (burst_kind != BURST_READ && next_phase == P_DATA)
                                  || (burst_kind == BURST_WRITE && write_lead));
                phy_rwds_oe   <= !next_done && burst_kind == BURST_WRITE
                              && (next_phase == P_DATA || write_lead);

                // command bytes, then data, high byte on the rising edge
                if (command_next) begin
                    phy_dq_rise   <= {2{burst_command[47:40]}};
                    phy_dq_fall   <= {2{burst_command[39:32]}};
                    burst_command <= {burst_command[31:0], 16'd0};
                end else begin
                    phy_dq_rise <= {write_word[31:24], write_word[15:8]};
                    phy_dq_fall <= {write_word[23:16], write_word[7:0]};
                end

                if (burst_kind == BURST_READ && slot == 9'(ARM_SLOT - 1)) begin
                    capture_arm    <= 1'b1;
                    capture_length <= burst_length;
                end
            end
        end

    // ------------------------------------------------------------------
    // write buffer: two halves, each one tile row

    logic        load_half;
    logic [5:0]  load_index;
    logic        load_active;
    logic [1:0]  half_full;
    logic [21:0] half_address [2];
    logic        send_half;
    logic        write_in_flight;
    logic        buffer_write;
    logic [6:0]  buffer_write_address;
    logic [31:0] buffer_write_data;

    assign wr_ready = calibrated && !half_full[load_half];

    // words reach the block RAM a clock after they are taken, so that the
    // port handshake does not drive its write enable
    always_ff @(posedge clk_mem or posedge rst_write)
        if (rst_write)
            buffer_write <= 1'b0;
        else
            buffer_write <= wr_valid && wr_ready && !wr_word[32] && load_active;

    always_ff @(posedge clk_mem) begin
        buffer_write_address <= {load_half, load_index};
        buffer_write_data    <= wr_word[31:0];
    end

    // The loader and the engine never use the same half at once, so a read
    // never meets a write to its own address. The read takes two clocks,
    // through the read latch and the output register.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] buffer_read;
    /* verilator lint_on UNUSEDSIGNAL */

    block_ram write_buffer (
        .clk_write     (clk_mem),
        .write_enable  (buffer_write),
        .write_address ({2'b00, buffer_write_address}),
        .write_data    ({4'h0, buffer_write_data}),
        .clk_read      (clk_mem),
        .read_enable   (1'b1),
        .read_address  ({2'b00, send_half, read_index}),
        .output_enable (1'b1),
        .read_data     (buffer_read)
    );

    assign buffer_data = buffer_read[31:0];

    // a header always starts a new row, data words without one are dropped
    always_ff @(posedge clk_mem or posedge rst_write)
        if (rst_write) begin
            load_half       <= 1'b0;
            load_index      <= '0;
            load_active     <= 1'b0;
            half_full       <= '0;
            half_address[0] <= '0;
            half_address[1] <= '0;
        end else begin
            if (wr_valid && wr_ready) begin
                if (wr_word[32]) begin
                    half_address[load_half] <= wr_word[21:0];
                    load_index              <= '0;
                    load_active             <= 1'b1;
                end else if (load_active) begin
                    load_index <= load_index + 6'd1;
                    if (load_index == 6'(WRITE_WORDS - 1)) begin
                        half_full[load_half] <= 1'b1;
                        load_half            <= !load_half;
                        load_active          <= 1'b0;
                    end
                end
            end

            if (write_in_flight && !burst_active)
                half_full[send_half] <= 1'b0;
        end

    // ------------------------------------------------------------------
    // read requests, split so that chip select never stays low past 4 us

    logic        read_pending;
    logic [21:0] read_address;
    logic [9:0]  read_remaining;
    logic [9:0]  read_burst_length;
    logic        read_length_valid;

    assign rd_ready = calibrated && !read_pending;

    // the next burst length is registered and trails read_remaining by a clock
    always_ff @(posedge clk_mem)
        read_burst_length <= read_remaining > 10'(MAX_READ_WORDS) ? 10'(MAX_READ_WORDS) : read_remaining;

    // ------------------------------------------------------------------
    // read capture and pairing

    logic [7:0]  in_dq_rise   [2];
    logic [7:0]  in_dq_fall   [2];
    logic [1:0]  in_rwds_rise;
    logic [1:0]  in_rwds_fall;

    logic [1:0]  word_valid;
    logic [15:0] word         [2];
    logic [1:0]  word_strobe_ok;
    logic [1:0]  word_last;
    logic [5:0]  position     [2];
    logic [1:0]  timed_out;

    for (genvar device = 0; device < 2; device++) begin : g_device
        logic rst_capture;

        reset_branch capture_reset (.clk(clk_mem), .rst_root(rst), .rst(rst_capture));

        hyperram_phy phy (
            .clk_mem         (clk_mem),
            .clk_mem90       (clk_mem90),
            .cs_n            (phy_cs_n),
            .ck_enable       (phy_ck_enable),
            .dq_oe           (phy_dq_oe),
            .dq_rise         (phy_dq_rise[8*device +: 8]),
            .dq_fall         (phy_dq_fall[8*device +: 8]),
            .rwds_oe         (phy_rwds_oe),
            .rwds_rise       (1'b0),
            .rwds_fall       (1'b0),
            .dq_in_rise      (in_dq_rise[device]),
            .dq_in_fall      (in_dq_fall[device]),
            .rwds_in_rise    (in_rwds_rise[device]),
            .rwds_in_fall    (in_rwds_fall[device]),
            .delay_load_n    (delay_load_n),
            .delay_move      (delay_move[9*device +: 9]),
            .delay_direction (1'b0),
            .hr_ck           (hr_ck[device]),
            .hr_ck_n         (hr_ck_n[device]),
            .hr_cs_n         (hr_cs_n[device]),
            .hr_rwds         (hr_rwds[device]),
            .hr_dq           (hr_dq[8*device +: 8])
        );

        hyperram_capture capture (
            .clk_mem        (clk_mem),
            .rst            (rst_capture),
            .arm            (capture_arm),
            .length         (capture_length),
            .dq_rise        (in_dq_rise[device]),
            .dq_fall        (in_dq_fall[device]),
            .rwds_rise      (in_rwds_rise[device]),
            .rwds_fall      (in_rwds_fall[device]),
            .word_valid     (word_valid[device]),
            .word           (word[device]),
            .word_strobe_ok (word_strobe_ok[device]),
            .word_last      (word_last[device]),
            .position       (position[device]),
            .timed_out      (timed_out[device])
        );
    end

    // pair the two devices through four-word queues, skew is below two words
    logic        capture_service;
    logic [15:0] queue       [2][4];
    logic [2:0]  queue_write [2];
    logic [2:0]  queue_read;
    logic [1:0]  queue_ready;

    assign queue_ready[0] = queue_write[0] != queue_read;
    assign queue_ready[1] = queue_write[1] != queue_read;

    always_ff @(posedge clk_mem)
        for (int device = 0; device < 2; device++)
            if (word_valid[device] && capture_service)
                queue[device][queue_write[device][1:0]] <= word[device];

    always_ff @(posedge clk_mem or posedge rst_read)
        if (rst_read) begin
            capture_service <= 1'b0;
            queue_write[0]  <= '0;
            queue_write[1]  <= '0;
            queue_read      <= '0;
            rd_data_valid   <= 1'b0;
            rd_data         <= '0;
        end else begin
            if (capture_arm)
                capture_service <= burst_service;

            for (int device = 0; device < 2; device++)
                if (word_valid[device] && capture_service)
                    queue_write[device] <= queue_write[device] + 3'd1;

            rd_data_valid <= &queue_ready;
            if (&queue_ready) begin
                rd_data    <= {queue[1][queue_read[1:0]], queue[0][queue_read[1:0]]};
                queue_read <= queue_read + 3'd1;
            end
        end

    // ------------------------------------------------------------------
    // calibration read checks

    logic [3:0]        check_index [2];
    logic [1:0]        check_done;
    logic [INPUTS-1:0] check_fail;
    logic [1:0]        reference_shifted;
    logic [5:0]        aligned_count [2];
    logic [5:0]        shifted_count [2];
    logic [6:0]        reference_tap;
    logic              read_complete;
    logic [INPUTS-1:0] pass_vector;

    logic [15:0] check_difference [2];

    always_comb
        for (int device = 0; device < 2; device++) begin
            logic [31:0] expected;
            expected                 = pattern_word(check_index[device]);
            check_difference[device] = word[device] ^ expected[16*device +: 16];
        end

    // Port 2's devices sit in opposite corners, so each device's strobe
    // check is registered before the pass vector, and read_complete follows
    // check_done a clock later to match.
    logic [1:0] device_ok;

    always_ff @(posedge clk_mem)
        for (int device = 0; device < 2; device++)
            device_ok[device] <= !timed_out[device] && position[device][0] == reference_shifted[device];

    always_comb
        for (int device = 0; device < 2; device++)
            for (int bit_index = 0; bit_index < 9; bit_index++)
                pass_vector[9*device + bit_index] = device_ok[device] && !check_fail[9*device + bit_index];

    always_ff @(posedge clk_mem or posedge rst_calibration)
        if (rst_calibration) begin
            check_index[0] <= '0;
            check_index[1] <= '0;
            check_done     <= '0;
            check_fail     <= '0;
            read_complete  <= 1'b0;
        end else if (capture_arm) begin
            check_index[0] <= '0;
            check_index[1] <= '0;
            check_done     <= '0;
            check_fail     <= '0;
            read_complete  <= 1'b0;
        end else begin
            read_complete <= &check_done;
            for (int device = 0; device < 2; device++)
                if (word_valid[device]) begin
                    check_fail[9*device +: 8] <= check_fail[9*device +: 8]
                                               | check_difference[device][15:8]
                                               | check_difference[device][7:0];
                    check_fail[9*device + 8]  <= check_fail[9*device + 8] | !word_strobe_ok[device];
                    check_index[device] <= check_index[device] + 4'd1;
                    if (word_last[device])
                        check_done[device] <= 1'b1;
                end
        end

    // ------------------------------------------------------------------
    // run trackers, one entry per input, updated one input per clock
    // An entry is read, updated and written back over three clocks. Each
    // entry keeps its longest run as a length and the tap where it ended.

    typedef struct packed {
        logic [7:0] run;
        logic [7:0] best;
        logic [6:0] best_end;
    } tracker_t;

    tracker_t          tracker [0:INPUTS-1];
    tracker_t          update_entry;
    tracker_t          write_entry;
    logic [INPUTS-1:0] pass_latched;
    logic              pass_all;
    logic [4:0]        update_index;
    logic [4:0]        write_index;
    logic [6:0]        update_tap;
    logic              update_pass;
    logic              update_clear;
    logic              update_write;
    logic              write_enable;

    always_ff @(posedge clk_mem) begin
        pass_latched <= pass_vector;
        pass_all     <= &pass_vector;
        update_entry <= tracker[input_index];
        update_pass  <= pass_latched[input_index];
        update_index <= input_index;
        update_tap   <= tap;
        update_clear <= state == S_SWEEP_CLEAR;
        write_index  <= update_index;

        write_entry <= update_entry;
        if (update_clear)
            write_entry <= '0;
        else if (update_pass) begin
            write_entry.run <= update_entry.run + 8'd1;
            if (update_entry.run >= update_entry.best) begin
                write_entry.best     <= update_entry.run + 8'd1;
                write_entry.best_end <= update_tap;
            end
        end else
            write_entry.run <= '0;
    end

    always_ff @(posedge clk_mem or posedge rst_calibration)
        if (rst_calibration) begin
            update_write <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            update_write <= state == S_SWEEP_CLEAR || state == S_SWEEP_UPDATE;
            write_enable <= update_write;
        end

    always_ff @(posedge clk_mem)
        if (write_enable)
            tracker[write_index] <= write_entry;

    // middle of the longest run, rounded towards its end
    logic [6:0] apply_center;
    logic       apply_empty;

    always_ff @(posedge clk_mem) begin
        apply_center <= update_entry.best_end - 7'((update_entry.best - 8'd1) >> 1);
        apply_empty  <= update_entry.best == 8'd0;
    end

    // ------------------------------------------------------------------
    // burst requests of each state

    always_comb begin
        want_burst   = 1'b0;
        want_kind    = BURST_READ;
        want_address = CAL_ADDRESS;
        want_length  = 10'(CAL_WORDS);
        want_pattern = 1'b1;
        want_service = 1'b0;

        case (state)
            S_CONFIG: begin
                want_burst  = 1'b1;
                want_kind   = BURST_REGISTER;
                want_length = 10'd1;
            end
            S_PATTERN: begin
                want_burst = 1'b1;
                want_kind  = BURST_WRITE;
            end
            S_REF_READ, S_SWEEP_READ, S_VERIFY_READ:
                want_burst = 1'b1;
            S_READY:
                if (read_pending) begin
                    want_burst   = read_length_valid;
                    want_address = read_address;
                    want_length  = read_burst_length;
                    want_service = 1'b1;
                end else if (half_full[send_half] && !write_in_flight) begin
                    want_burst   = 1'b1;
                    want_kind    = BURST_WRITE;
                    want_address = half_address[send_half];
                    want_length  = 10'(WRITE_WORDS);
                    want_pattern = 1'b0;
                end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------
    // control

    always_ff @(posedge clk_mem or posedge rst_control)
        if (rst_control) begin
            state                 <= S_RESET_HOLD;
            wait_count            <= '0;
            tap                   <= '0;
            move_phase            <= 1'b0;
            input_index           <= '0;
            delay_load_n          <= 1'b1;
            delay_move            <= '0;
            hr_reset_n            <= 1'b0;
            calibrated            <= 1'b0;
            cal_fail              <= 1'b0;
            reference_shifted     <= '0;
            aligned_count[0]      <= '0;
            aligned_count[1]      <= '0;
            shifted_count[0]      <= '0;
            shifted_count[1]      <= '0;
            reference_tap         <= '0;
            read_pending          <= 1'b0;
            read_address          <= '0;
            read_remaining        <= '0;
            read_length_valid     <= 1'b0;
            send_half             <= 1'b0;
            write_in_flight       <= 1'b0;
        end else begin
            delay_load_n <= 1'b1;
            delay_move   <= '0;

            case (state)
                S_RESET_HOLD: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == WAIT_WIDTH'(RESET_CLOCKS - 1)) begin
                        hr_reset_n <= 1'b1;
                        wait_count <= '0;
                        state      <= S_POWER_UP;
                    end
                end

                S_POWER_UP: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == WAIT_WIDTH'(POWER_UP_CLOCKS - 1))
                        state <= S_CONFIG;
                end

                S_CONFIG:
                    if (burst_started)
                        state <= S_CONFIG_WAIT;

                S_CONFIG_WAIT:
                    if (!burst_active)
                        state <= S_PATTERN;

                S_PATTERN:
                    if (burst_started)
                        state <= S_PATTERN_WAIT;

                S_PATTERN_WAIT:
                    if (!burst_active)
                        state <= S_REF_LOAD;

                // Reference alignment, by a vote of reads at taps 2 to 126 in
                // steps of 4. A read inside the invalid window of RWDS can
                // find its first strobe early, late or never, so only reads
                // whose strobe was clean in every word have a vote.
                S_REF_LOAD: begin
                    delay_load_n     <= 1'b0;
                    tap              <= '0;
                    move_phase       <= 1'b0;
                    reference_tap    <= 7'(REFERENCE_FIRST);
                    aligned_count[0] <= '0;
                    aligned_count[1] <= '0;
                    shifted_count[0] <= '0;
                    shifted_count[1] <= '0;
                    state            <= S_REF_MOVE;
                end

                // the first move waits a clock so that it never meets LOADN
                S_REF_MOVE:
                    if (delay_load_n) begin
                        move_phase <= !move_phase;
                        if (!move_phase)
                            delay_move <= '1;
                        else begin
                            tap <= tap + 7'd1;
                            if (tap == reference_tap - 7'd1)
                                state <= S_REF_READ;
                        end
                    end

                S_REF_READ:
                    if (burst_started)
                        state <= S_REF_WAIT;

                S_REF_WAIT:
                    if (!burst_active && read_complete) begin
                        for (int device = 0; device < 2; device++)
                            if (!timed_out[device] && !check_fail[9*device + 8]) begin
                                if (position[device][0])
                                    shifted_count[device] <= shifted_count[device] + 6'd1;
                                else
                                    aligned_count[device] <= aligned_count[device] + 6'd1;
                            end

                        if (reference_tap == 7'(REFERENCE_LAST))
                            state <= S_REF_DECIDE;
                        else begin
                            reference_tap <= reference_tap + 7'(REFERENCE_STEP);
                            state         <= S_REF_MOVE;
                        end
                    end

                // a device that never showed its strobe fails at once
                S_REF_DECIDE: begin
                    for (int device = 0; device < 2; device++)
                        reference_shifted[device] <= shifted_count[device] > aligned_count[device];
                    input_index <= '0;
                    if ((aligned_count[0] == 6'd0 && shifted_count[0] == 6'd0)
                        || (aligned_count[1] == 6'd0 && shifted_count[1] == 6'd0))
                        state <= S_FAIL;
                    else
                        state <= S_SWEEP_CLEAR;
                end

                // sweep every tap from 0 to 127
                S_SWEEP_CLEAR: begin
                    input_index <= input_index + 5'd1;
                    if (input_index == 5'(INPUTS - 1))
                        state <= S_SWEEP_LOAD;
                end

                S_SWEEP_LOAD: begin
                    delay_load_n <= 1'b0;
                    tap          <= '0;
                    move_phase   <= 1'b0;
                    state        <= S_SWEEP_READ;
                end

                S_SWEEP_READ:
                    if (burst_started)
                        state <= S_SWEEP_WAIT;

                S_SWEEP_WAIT:
                    if (!burst_active && read_complete) begin
                        input_index <= '0;
                        state       <= S_SWEEP_UPDATE;
                    end

                S_SWEEP_UPDATE: begin
                    input_index <= input_index + 5'd1;
                    if (input_index == 5'(INPUTS - 1)) begin
                        if (tap == 7'd127)
                            state <= S_APPLY_LOAD;
                        else
                            state <= S_SWEEP_MOVE;
                    end
                end

                S_SWEEP_MOVE: begin
                    move_phase <= !move_phase;
                    if (!move_phase)
                        delay_move <= '1;
                    else begin
                        tap   <= tap + 7'd1;
                        state <= S_SWEEP_READ;
                    end
                end

                // step each input from 0 to the middle of its longest run,
                // its entry takes a clock to read and one to turn into a tap
                S_APPLY_LOAD: begin
                    delay_load_n <= 1'b0;
                    tap          <= '0;
                    move_phase   <= 1'b0;
                    input_index  <= '0;
                    state        <= S_APPLY_READ;
                end

                S_APPLY_READ:
                    state <= S_APPLY_CENTER;

                S_APPLY_CENTER:
                    state <= S_APPLY_MOVE;

                S_APPLY_MOVE:
                    if (apply_empty)
                        state <= S_FAIL;
                    else if (tap == apply_center) begin
                        tap         <= '0;
                        input_index <= input_index + 5'd1;
                        if (input_index == 5'(INPUTS - 1))
                            state <= S_VERIFY_READ;
                        else
                            state <= S_APPLY_READ;
                    end else begin
                        move_phase <= !move_phase;
                        if (!move_phase)
                            delay_move[input_index] <= 1'b1;
                        else
                            tap <= tap + 7'd1;
                    end

                S_VERIFY_READ:
                    if (burst_started)
                        state <= S_VERIFY_WAIT;

                S_VERIFY_WAIT:
                    if (!burst_active && read_complete)
                        state <= S_VERIFY_CHECK;

                // pass_latched and pass_all hold the result from this clock on
                S_VERIFY_CHECK:
                    if (pass_all) begin
                        calibrated <= 1'b1;
                        cal_fail   <= 1'b0;
                        state      <= S_READY;
                    end else
                        state <= S_FAIL;

                S_FAIL: begin
                    cal_fail <= 1'b1;
                    state    <= S_CONFIG;
                end

                S_READY: begin
                    read_length_valid <= read_pending;
                    if (burst_started && start_service) begin
                        read_length_valid <= 1'b0;
                        read_address   <= read_address + 22'(start_length);
                        read_remaining <= read_remaining - start_length;
                        if (read_remaining == start_length)
                            read_pending <= 1'b0;
                    end

                    if (burst_started && start_kind == BURST_WRITE)
                        write_in_flight <= 1'b1;
                    else if (write_in_flight && !burst_active) begin
                        write_in_flight <= 1'b0;
                        send_half       <= !send_half;
                    end

                    if (rd_valid && rd_ready && rd_len != 10'd0) begin
                        read_length_valid <= 1'b0;
                        read_pending   <= 1'b1;
                        read_address   <= rd_addr;
                        read_remaining <= rd_len;
                    end
                end

                default:
                    state <= S_RESET_HOLD;
            endcase
        end

endmodule

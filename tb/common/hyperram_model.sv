// Behavioural 64-Mbit x8 HyperRAM device with timing and protocol checks
module hyperram_model #(
    parameter string       NAME            = "hyperram",
    parameter real         T_CKD_NS        = 3.0,
    parameter real         T_CKDI_NS       = 2.6,
    parameter real         T_DQ_SKEW_NS    = 0.0,
    parameter real         T_CK_MIN_NS     = 6.0,
    parameter real         T_CSM_NS        = 4000.0,
    parameter real         T_CSHI_NS       = 6.0,
    parameter real         T_CSS_NS        = 3.0,
    parameter real         T_VCS_NS        = 150000.0,
    parameter real         T_RP_NS         = 200.0,
    parameter real         T_RPH_NS        = 400.0,
    // powers up in variable latency of 7 clocks, unlike the controller's setting
    parameter logic [15:0] CR0_DEFAULT     = 16'h8F27,
    parameter int          REFRESH_PERCENT = 25
) (
    input  wire       ck,
    input  wire       ck_n,
    input  wire       cs_n,
    input  wire       reset_n,
    inout  wire       rwds,
    inout  wire [7:0] dq
);

    localparam int unsigned WORDS       = 32'h0040_0000;
    localparam logic [31:0] ID0_ADDRESS = 32'h0000_0000;
    localparam logic [31:0] ID1_ADDRESS = 32'h0000_0001;
    localparam logic [31:0] CR0_ADDRESS = 32'h0000_0800;
    localparam logic [31:0] CR1_ADDRESS = 32'h0000_0801;
    // identification values are placeholders, not those of a real part
    localparam logic [15:0] ID0_VALUE   = 16'h0C81;
    localparam logic [15:0] ID1_VALUE   = 16'h0000;
    localparam logic [15:0] CR1_DEFAULT = 16'hFFC1;

    typedef enum int {
        CHECK_POWER_UP,
        CHECK_RESET,
        CHECK_RESET_PULSE,
        CHECK_CS_HIGH,
        CHECK_CS_LOW,
        CHECK_CS_SETUP,
        CHECK_COMMAND,
        CHECK_CLOCK,
        CHECK_REGISTER,
        CHECK_ADDRESS,
        CHECK_DATA,
        CHECK_COUNT
    } check_t;

    // every violation goes to $error and is counted here
    int errors;
    int check_errors [CHECK_COUNT];

    // timing that a testbench may change before the first access
    real ckd_ns  = T_CKD_NS;
    real ckdi_ns = T_CKDI_NS;
    real skew_ns = T_DQ_SKEW_NS;

    // what DQ and RWDS show from tCKDI to tCKD of each read byte, where
    // hold keeps the previous level until tCKD
    typedef enum int {
        WINDOW_HOLD,
        WINDOW_RANDOM,
        WINDOW_LOW,
        WINDOW_HIGH
    } window_t;

    window_t dq_window   = WINDOW_RANDOM;
    window_t rwds_window = WINDOW_HOLD;

    logic [15:0] cr0;
    logic [15:0] cr1;
    // array in pages of 256 words, each filled with random data on its first
    // write, held in a fixed array because Icarus has no associative arrays
    localparam int PAGE_WORDS = 256;

    logic [15:0] memory [WORDS];
    bit          page_written [WORDS / PAGE_WORDS];

    // counted per burst for testbenches
    int          command_count;
    logic [47:0] last_command;

    // pins
    logic [7:0] dq_value;
    logic       dq_enable;
    logic       rwds_value;
    logic       rwds_enable;

    assign dq   = dq_enable   ? dq_value   : 8'bz;
    assign rwds = rwds_enable ? rwds_value : 1'bz;

    // burst state
    int unsigned generation;
    bit          active;
    bit          double_latency;
    int          edge_count;
    int          rise_count;
    int          first_data_edge;
    logic [47:0] command;
    bit          is_read;
    bit          is_register;
    int unsigned address;
    logic [7:0]  high_byte;
    logic        high_mask;
    logic [15:0] read_word;

    real cs_fall_time;
    real cs_rise_time;
    real last_rise_time;
    real last_edge_time;
    real reset_fall_time;
    real reset_rise_time;
    bit  cs_rise_seen;
    bit  reset_fall_seen;
    bit  reset_rise_seen;

    initial begin
        errors          = 0;
        for (int check = 0; check < CHECK_COUNT; check++)
            check_errors[check] = 0;
        cr0             = CR0_DEFAULT;
        cr1             = CR1_DEFAULT;
        command_count   = 0;
        last_command    = '0;
        dq_value        = '0;
        dq_enable       = 1'b0;
        rwds_value      = 1'b0;
        rwds_enable     = 1'b0;
        generation      = 0;
        active          = 1'b0;
        cs_rise_seen    = 1'b0;
        reset_fall_seen = 1'b0;
        reset_rise_seen = 1'b0;
    end

    task automatic report(input check_t check, input string message);
        errors++;
        check_errors[check]++;
        $error("%s: %s at %0.3f ns", NAME, message, $realtime);
    endtask

    // error count of one check, by name (CHECK_CS_HIGH and so on)
    function automatic int errors_of(input string check_name);
        check_t check;
        check = check.first();
        for (int index = 0; index < CHECK_COUNT; index++) begin
            if (check.name() == check_name)
                return check_errors[check];
            check = check.next();
        end
        $fatal(1, "%s: no check named %s", NAME, check_name);
        return 0;
    endfunction

    task automatic set_timing(input real valid_ns, input real invalid_ns, input real dq_skew_ns);
        ckd_ns  = valid_ns;
        ckdi_ns = invalid_ns;
        skew_ns = dq_skew_ns;
    endtask

    function automatic window_t window_named(input string mode);
        if (mode == "hold")
            return WINDOW_HOLD;
        if (mode == "random")
            return WINDOW_RANDOM;
        if (mode == "low")
            return WINDOW_LOW;
        if (mode != "high")
            $fatal(1, "%s: no invalid window mode %s", NAME, mode);
        return WINDOW_HIGH;
    endfunction

    // modes by name: hold, random, low or high
    task automatic set_window(input string dq_mode, input string rwds_mode);
        dq_window   = window_named(dq_mode);
        rwds_window = window_named(rwds_mode);
    endtask

    function automatic logic [15:0] peek(input int unsigned word_address);
        return fetch(word_address);
    endfunction

    function automatic void poke(input int unsigned word_address, input logic [15:0] value);
        store(word_address, value);
    endfunction

    function automatic int latency_clocks(input logic [3:0] code);
        case (code)
            4'b0000: return 5;
            4'b0001: return 6;
            4'b0010: return 7;
            4'b1110: return 3;
            4'b1111: return 4;
            default: return 6;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // output drivers, dropped when the burst they belong to has ended
    // From the invalid point to the valid point after each CK edge DQ and
    // RWDS follow their window modes, by default random bytes on DQ while
    // RWDS holds, so a receiver has a real eye to find.

    // A random level takes one draw per bit or byte, so that runs in the
    // default modes keep the random sequence of their seed.
    function automatic logic window_bit(input window_t mode, input logic held);
        case (mode)
            WINDOW_RANDOM: return 1'($urandom);
            WINDOW_LOW:    return 1'b0;
            WINDOW_HIGH:   return 1'b1;
            default:       return held;
        endcase
    endfunction

    function automatic logic [7:0] window_byte(input window_t mode, input logic [7:0] held);
        case (mode)
            WINDOW_RANDOM: return 8'($urandom);
            WINDOW_LOW:    return 8'h00;
            WINDOW_HIGH:   return 8'hFF;
            default:       return held;
        endcase
    endfunction

    task automatic release_pins();
        dq_enable   = 1'b0;
        rwds_enable = 1'b0;
    endtask

    // Delayed pin changes and checks are forked calls of automatic tasks, and
    // the caller waits #0 after each fork so that the call has taken its
    // arguments before the caller goes on. In Icarus the threads forked by an
    // automatic task see the variables of its latest call, not their own.
    task automatic drive_rwds(input logic level, input real delay_ns, input int unsigned tag);
        fork
            rwds_later(delay_ns, tag, 1'b1, level);
        join_none
        #0;
    endtask

    task automatic rwds_later(input real delay_ns, input int unsigned tag, input logic enable,
                              input logic level);
        #(delay_ns);
        if (tag == generation) begin
            rwds_enable = enable;
            if (enable)
                rwds_value = level;
        end
    endtask

    // Without skew one process drives the whole byte and RWDS, which keeps
    // long full-rate simulations from spending their time on forks.
    task automatic drive_data(input logic [7:0] value, input logic strobe, input int unsigned tag);
        if (skew_ns == 0.0) begin
            fork
                begin
                    #(ckdi_ns);
                    if (tag == generation) begin
                        dq_enable = 1'b1;
                        dq_value  = window_byte(dq_window, dq_value);
                        if (rwds_window != WINDOW_HOLD) begin
                            rwds_enable = 1'b1;
                            rwds_value  = window_bit(rwds_window, rwds_value);
                        end
                    end
                    #(ckd_ns - ckdi_ns);
                    if (tag == generation) begin
                        dq_value    = value;
                        rwds_enable = 1'b1;
                        rwds_value  = strobe;
                    end
                end
            join_none
            return;
        end
        if (rwds_window != WINDOW_HOLD)
            drive_rwds(window_bit(rwds_window, rwds_value), ckdi_ns, tag);
        drive_rwds(strobe, ckd_ns, tag);
        for (int index = 0; index < 8; index++) begin
            fork
                dq_later(index, value[index], tag);
            join_none
            #0;
        end
    endtask

    // each bit is invalid from tCKDI and valid from tCKD, plus its own skew
    task automatic dq_later(input int index, input logic level, input int unsigned tag);
        #(ckdi_ns + skew_ns * index / 7.0);
        if (tag == generation) begin
            dq_enable       = 1'b1;
            dq_value[index] = window_bit(dq_window, dq_value[index]);
        end
        #(ckd_ns - ckdi_ns);
        if (tag == generation)
            dq_value[index] = level;
    endtask

    // ------------------------------------------------------------------
    // registers and array

    task automatic write_register(input logic [31:0] register_address, input logic [15:0] value);
        if (register_address == CR0_ADDRESS) begin
            if (value[11:8] != 4'hF)
                report(CHECK_REGISTER, $sformatf("CR0 reserved bits written as %h", value[11:8]));
            if (!(value[7:4] == 4'b0000 || value[7:4] == 4'b0001 || value[7:4] == 4'b0010 ||
                  value[7:4] == 4'b1110 || value[7:4] == 4'b1111))
                report(CHECK_REGISTER, $sformatf("CR0 latency code %b is reserved", value[7:4]));
            if (!value[15])
                report(CHECK_REGISTER, "CR0 requests deep power-down, which is not modelled");
            cr0 = value;
        end else if (register_address == CR1_ADDRESS)
            cr1 = value;
        else
            report(CHECK_REGISTER, $sformatf("write to read-only register %h", register_address));
    endtask

    function automatic logic [15:0] register_value(input logic [31:0] register_address);
        case (register_address)
            ID0_ADDRESS: return ID0_VALUE;
            ID1_ADDRESS: return ID1_VALUE;
            CR0_ADDRESS: return cr0;
            CR1_ADDRESS: return cr1;
            default:     return 16'h0000;
        endcase
    endfunction

    // words never written read as random data
    function automatic logic [15:0] fetch(input int unsigned word_address);
        if (!page_written[word_address / PAGE_WORDS])
            return 16'($urandom);
        return memory[word_address];
    endfunction

    function automatic void store(input int unsigned word_address, input logic [15:0] value);
        int unsigned page;
        page = word_address / PAGE_WORDS;
        if (!page_written[page]) begin
            for (int index = 0; index < PAGE_WORDS; index++)
                memory[page * PAGE_WORDS + index] = 16'($urandom);
            page_written[page] = 1'b1;
        end
        memory[word_address] = value;
    endfunction

    // ------------------------------------------------------------------
    // reset and power-up

    always @(negedge reset_n) begin
        reset_fall_time = $realtime;
        reset_fall_seen = 1'b1;
        generation++;
        active = 1'b0;
        release_pins();
        cr0 = CR0_DEFAULT;
        cr1 = CR1_DEFAULT;
    end

    always @(posedge reset_n) begin
        if (reset_fall_seen && reset_fall_time > 0.0 && $realtime - reset_fall_time < T_RP_NS)
            report(CHECK_RESET_PULSE, $sformatf("RESET# low for %0.1f ns", $realtime - reset_fall_time));
        reset_rise_time = $realtime;
        reset_rise_seen = 1'b1;
    end

    // ------------------------------------------------------------------
    // chip select

    // The edges are handled in automatic tasks, because Icarus has no
    // automatic variables in always blocks.
    always @(negedge cs_n)
        chip_select_fall();

    always @(posedge cs_n)
        chip_select_rise();

    task automatic chip_select_fall();
        int unsigned tag;

        generation++;
        tag          = generation;
        cs_fall_time = $realtime;
        active       = 1'b0;

        if (reset_n !== 1'b1)
            report(CHECK_RESET, "chip select low while RESET# is low");
        else begin
            if ($realtime < T_VCS_NS)
                report(CHECK_POWER_UP, "access before the power-up time");
            if (reset_rise_seen && $realtime - reset_rise_time < T_RPH_NS)
                report(CHECK_RESET, $sformatf("access %0.1f ns after RESET# rose",
                                              $realtime - reset_rise_time));
            if (cs_rise_seen && $realtime - cs_rise_time < T_CSHI_NS)
                report(CHECK_CS_HIGH, $sformatf("chip select high for %0.1f ns",
                                                $realtime - cs_rise_time));
            if (ck !== 1'b0)
                report(CHECK_CLOCK, "CK is not low when chip select falls");

            active         = 1'b1;
            edge_count     = 0;
            rise_count     = 0;
            command        = '0;
            double_latency = cr0[3] || ($urandom % 100) < REFRESH_PERCENT;

            // latency indication during the command
            drive_rwds(double_latency, ckd_ns, tag);

            fork
                cs_low_later(tag);
            join_none
            #0;
        end
    endtask

    task automatic cs_low_later(input int unsigned tag);
        #(T_CSM_NS);
        if (tag == generation && cs_n === 1'b0)
            report(CHECK_CS_LOW, "chip select low for longer than tCSM");
    endtask

    task automatic chip_select_rise();
        bit short_command;
        bit short_register;

        short_command  = active && edge_count < 6;
        short_register = active && edge_count >= 6 && is_register && !is_read && edge_count < 8;

        generation++;
        active       = 1'b0;
        cs_rise_time = $realtime;
        cs_rise_seen = 1'b1;
        release_pins();

        // a burst cut by the controller reset is legal, RESET# falls with it
        if (short_command || short_register) begin
            fork
                short_later(short_command);
            join_none
            #0;
        end
    endtask

    task automatic short_later(input bit short_command);
        #1.0;
        if (reset_n === 1'b1) begin
            if (short_command)
                report(CHECK_COMMAND, "chip select rose during the command");
            else
                report(CHECK_REGISTER, "register write without its data word");
        end
    endtask

    // ------------------------------------------------------------------
    // clock edges

    always @(posedge ck or negedge ck)
        if (active && cs_n === 1'b0)
            clock_edge(ck === 1'b1);

    task automatic clock_edge(input bit rising);
        real now;
        now = $realtime;

        if (ck_n !== !ck)
            report(CHECK_CLOCK, "CK# is not the complement of CK");
        if (edge_count > 0 && now - last_edge_time < 0.45 * T_CK_MIN_NS)
            report(CHECK_CLOCK, $sformatf("CK half period of %0.3f ns", now - last_edge_time));
        if (rising) begin
            if (rise_count == 0 && now - cs_fall_time < T_CSS_NS)
                report(CHECK_CS_SETUP, $sformatf("first CK edge %0.3f ns after chip select",
                                                 now - cs_fall_time));
            if (rise_count > 0 && now - last_rise_time < T_CK_MIN_NS)
                report(CHECK_CLOCK, $sformatf("CK period of %0.3f ns", now - last_rise_time));
            last_rise_time = now;
            rise_count++;
        end else if (edge_count == 0)
            report(CHECK_CLOCK, "first CK edge of a burst is falling");
        last_edge_time = now;

        if (edge_count < 6) begin
            if ($isunknown(dq))
                report(CHECK_COMMAND, "unknown DQ during the command");
            command[47 - 8 * edge_count -: 8] = dq;
            if (edge_count == 5)
                decode_command();
        end else
            data_edge(rising);

        edge_count++;
    endtask

    task automatic decode_command();
        automatic int latency;

        is_read       = command[47];
        is_register   = command[46];
        address       = {command[44:16], command[2:0]};
        last_command  = command;
        command_count++;

        if (command[15:3] != 13'd0)
            report(CHECK_COMMAND, "reserved command bits set");
        if (!command[45] && !is_register)
            report(CHECK_COMMAND, "wrapped burst, not modelled");
        if (!is_register && address >= WORDS)
            report(CHECK_ADDRESS, $sformatf("word address %h beyond the array", address));

        // the latency count starts with the third command clock
        latency = latency_clocks(cr0[7:4]);
        if (double_latency)
            latency = 2 * latency;
        first_data_edge = is_register && !is_read ? 6 : 2 * (2 + latency);

        if (is_read)
            drive_rwds(1'b0, ckd_ns, generation);
        else begin
            fork
                rwds_later(ckd_ns, generation, 1'b0, 1'b0);
            join_none
            #0;
        end
    endtask

    task automatic data_edge(input bit rising);
        automatic int data_edge_index;

        if (edge_count < first_data_edge)
            return;
        data_edge_index = edge_count - first_data_edge;

        if (is_register && !is_read) begin
            if (data_edge_index == 2)
                report(CHECK_REGISTER, "register write longer than one word");
            else if (data_edge_index < 2) begin
                if (rising)
                    high_byte = dq;
                else
                    write_register(address, {high_byte, dq});
            end
        end else if (!is_read) begin
            // two-state simulators read a released bus as 0 and never get here
            if ($isunknown(dq) || $isunknown(rwds))
                report(CHECK_DATA, "unknown DQ or RWDS during write data");
            if (rising) begin
                high_byte = dq;
                high_mask = rwds;
            end else begin
                logic [15:0] stored;
                stored = fetch(address);
                if (!high_mask)
                    stored[15:8] = high_byte;
                if (!rwds)
                    stored[7:0] = dq;
                store(address, stored);
                address++;
            end
        end else begin
            if (rising) begin
                read_word = is_register ? register_value(address) : fetch(address);
                drive_data(read_word[15:8], 1'b1, generation);
            end else begin
                drive_data(read_word[7:0], 1'b0, generation);
                address++;
            end
        end
    endtask

endmodule

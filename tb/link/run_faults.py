#!/usr/bin/env python3
"""Planted faults for the link receiver tests, each of which must make its named check fail."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SEEDS = [1, 2, 3, 4, 5, 6]

# name, file, text to replace, replacement, test, check expected to fail
FAULTS = [
    # restart sequence and primitive models
    ("restart skipped after a loss", "rtl/link_restart.sv",
     "            state <= WAIT_CLOCK;\n            lost  <= 1'b1;",
     "            state <= START_CLOCK;\n            lost  <= 1'b1;",
     "link", "link_up_restored"),
    ("edge clock not stopped", "rtl/link_restart.sv",
     "            eclk_stop <= 1'b1;\n            timer     <= '0;",
     "            eclk_stop <= 1'b0;\n            timer     <= '0;",
     "link", "link_up_power"),
    ("divider not reset", "rtl/link_restart.sv",
     "            divider_reset <= 1'b1;\n            delay_loadn   <= 1'b0;",
     "            divider_reset <= 1'b0;\n            delay_loadn   <= 1'b0;",
     "link", "link_up_power"),
    ("DELAYF one tap short", "rtl/link_restart.sv",
     "lane_tap   <= {8{delay_value}};",
     "lane_tap   <= {8{delay_value - 7'd1}};",
     "link", "delay_applied"),
    ("soft reset not connected", "rtl/link_logic.sv",
     ".soft_reset     (soft_reset),",
     ".soft_reset     (1'b0),",
     "link", "link_down_on_soft_reset"),
    ("loss declared after 120 clocks", "rtl/link_restart.sv",
     "localparam int LOST_CLOCKS   = 64;",
     "localparam int LOST_CLOCKS   = 120;",
     "link", "link_down_on_loss"),
    ("loss not counted", "rtl/link_restart.sv",
     "            lost  <= 1'b1;",
     "            lost  <= 1'b0;",
     "link", "lost_count"),
    ("CLKDIVF model keeps its phase after a pause", "sim/ecp5/CLKDIVF.v",
     "time'(STALL_PS)))\n        in_step = 1'b0;",
     "time'(STALL_PS)))\n        in_step = in_step;",
     "models", "divider out of step after a restart"),
    ("CLKDIVF model accepts a reset in flight", "sim/ecp5/CLKDIVF.v",
     "armed = !seen || $time - last_edge >= time'(QUIET_PS);",
     "armed = 1'b1;",
     "models", "divider out of step after a reset in flight"),
    ("CLKDIVF model in step from power-up", "sim/ecp5/CLKDIVF.v",
     "reg     in_step = 1'b0;",
     "reg     in_step = 1'b1;",
     "models", "divider out of step after power-up"),
    ("CLKDIVF model never in step", "sim/ecp5/CLKDIVF.v",
     "      armed = 1'b0;\n      in_step = 1'b1;",
     "      armed = 1'b0;\n      in_step = 1'b0;",
     "models", "divider in step after the sequence"),
    ("CLKDIVF model never in step, second sequence", "sim/ecp5/CLKDIVF.v",
     "      armed = 1'b0;\n      in_step = 1'b1;",
     "      armed = 1'b0;\n      in_step = 1'b0;",
     "models", "divider in step again"),
    ("IDDR71B model with Q6 first", "sim/ecp5/IDDR71B.v",
     "{Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= {history[offset],",
     "{Q0, Q1, Q2, Q3, Q4, Q5, Q6} <= {history[offset],",
     "models", "gearbox frames idle words"),
    ("IDDR71B model with Q6 first, second search", "sim/ecp5/IDDR71B.v",
     "{Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= {history[offset],",
     "{Q0, Q1, Q2, Q3, Q4, Q5, Q6} <= {history[offset],",
     "models", "gearbox frames idle words again"),
    ("IDDR71B model ignores the Q6-first setting", "sim/ecp5/IDDR71B.v",
     "{Q0, Q1, Q2, Q3, Q4, Q5, Q6} <= {history[offset],",
     "{Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= {history[offset],",
     "models", "gearbox frames idle words with Q6 first"),
    ("ECLKSYNCB model passes no runt", "sim/ecp5/ECLKSYNCB.v",
     "#(RUNT_PS) out = !ECLKI;",
     "#(RUNT_PS) out = ECLKI;",
     "models", "runt pulse through an open gate"),
    ("DELAYF model 20 ps per tap", "sim/ecp5/DELAYF.v",
     "parameter integer TAP_PS = 25;",
     "parameter integer TAP_PS = 20;",
     "models", "delay of ten taps"),
    ("IDDR71B model frames a bit late", "sim/ecp5/IDDR71B.v",
     "integer step = ALIGNWD_EARLIER != 0 ? 2 : 5;",
     "integer step = ALIGNWD_EARLIER != 0 ? 3 : 5;",
     "link", "delivered_good"),

    # alignment
    ("deskew by the literal lane 0 rule", "rtl/link_align.sv",
     "word_delay   <= |behind ? ~differ : differ;",
     "word_delay   <= differ;",
     "link", "delivered_good"),
    ("ALIGNWD assumed to step earlier", "rtl/link_align.sv",
     "window[lane]     = step_later && offset[lane] != '0 ? 3'd7 - offset[lane] : offset[lane];",
     "window[lane]     = offset[lane];",
     "link_later", "delivered_good"),
    ("first bit assumed on Q0", "rtl/link_align.sv",
     "is_other[lane]   = is_other_b[lane] || (reversed[lane] ? match_a[lane] : match_a_reversed[lane]);",
     "is_other[lane]   = 1'b0;",
     "link_q6", "link_up_power"),
    ("lane 0's phase read with Q0 first only", "rtl/link_align.sv",
     "phase_valid   = pair_normal || pair_reversed;",
     "phase_valid   = pair_normal;",
     "link_q6_later", "link_up_power"),
    ("lanes in different bit orders accepted", "rtl/link_align.sv",
     "if (skew_ok && same_order && (direction_seen || differ == '0)) begin",
     "if (skew_ok && (direction_seen || differ == '0)) begin",
     "link", "mixed_order_stays_down"),
    ("realign not counted", "rtl/link_align.sv",
     "            realign    <= 1'b1;",
     "            realign    <= 1'b0;",
     "link", "realign_count"),
    ("alignment never declared", "rtl/link_align.sv",
     "              aligned   <= 1'b1;",
     "              aligned   <= 1'b0;",
     "cross", "timeout"),

    # packets
    ("descriptor column from the row field", "rtl/link_packet.sv",
     "header.col       <= in_data[13:8];",
     "header.col       <= in_data[19:14];",
     "link", "descriptor_known"),
    ("end of frame number from the wrong byte", "rtl/link_packet.sv",
     "desc_data.frame = in_data[7:0];",
     "desc_data.frame = in_data[15:8];",
     "link", "descriptor_known"),
    ("commit without the CRC", "rtl/link_packet.sv",
     "is_crc && crc_match && slot_taken",
     "is_crc && slot_taken",
     "cross", "no_bad_packet"),
    ("CRC error not counted", "rtl/link_packet.sv",
     "                crc_error <= 1'b1;",
     "                crc_error <= 1'b0;",
     "link", "crc_error_count"),
    ("stray word not counted", "rtl/link_packet.sv",
     "end else if (!is_idle) begin\n              state         <= DISCARD;\n              framing_error <= 1'b1;",
     "end else if (!is_idle) begin\n              state         <= DISCARD;\n              framing_error <= 1'b0;",
     "link", "framing_error_count"),
    ("end of frame passed on in a discard", "rtl/link_packet.sv",
     "eof_push = state == BETWEEN && is_eof",
     "eof_push = state inside {BETWEEN, DISCARD} && is_eof",
     "cross", "descriptor_known"),
    ("realignment reported before a loss can cancel it", "rtl/link_restart.sv",
     "localparam int REPORT_CLOCKS = 128;",
     "localparam int REPORT_CLOCKS = 8;",
     "link", "realign_count"),
    ("two slots in use count as full", "rtl/link_packet.sv",
     "in_use < 3'd3",
     "in_use < 3'd2",
     "link", "overflow_count"),
    ("slots rotate over two", "rtl/link_packet.sv",
     "slot      <= slot == 2'd2 ? 2'd0 : slot + 2'd1;",
     "slot      <= slot == 2'd1 ? 2'd0 : slot + 2'd1;",
     "cross", "buffer_order"),
    ("pass buffer read in one clock", "rtl/link_pass_buffer.sv",
     "read_data <= read_word;",
     "read_data <= memory[read_address];",
     "cross", "pass_buffer_data"),
    ("pass buffer 4096 deep", "rtl/link_pass_buffer.sv",
     "logic [47:0] memory [3072];",
     "logic [47:0] memory [4096];",
     "synth", "DP16KD"),
    ("seven data lanes", "rtl/link_rx.sv",
     "for (genvar lane = 0; lane < 8; lane++)",
     "for (genvar lane = 0; lane < 7; lane++)",
     "synth", "IDDR71B"),
    ("seven data lanes, delays", "rtl/link_rx.sv",
     "for (genvar lane = 0; lane < 8; lane++)",
     "for (genvar lane = 0; lane < 7; lane++)",
     "synth", "DELAYF"),
    ("two edge clock buffers expected", "mk/link.mk",
     'want["ECLKSYNCB"] = 1;',
     'want["ECLKSYNCB"] = 2;',
     "synth", "ECLKSYNCB"),
    ("two dividers expected", "mk/link.mk",
     'want["CLKDIVF"] = 1',
     'want["CLKDIVF"] = 2',
     "synth", "CLKDIVF"),

    # crossings and reset handshakes
    ("FIFO pointers in binary", "rtl/cdc_async_fifo.sv",
     "return value ^ (value >> 1);",
     "return value;",
     "cross", "gray_step"),
    ("one bit of the Gray write pointer flipped", "rtl/cdc_async_fifo.sv",
     "write_gray   <= to_gray(write_binary + 1'b1);",
     "write_gray   <= to_gray(write_binary + 1'b1) ^ (ADDR + 1)'(1);",
     "cross", "descriptor_known"),
    ("freed count in binary", "rtl/link_pass_control.sv",
     "freed_gray   <= (freed_binary + 3'd1) ^ ((freed_binary + 3'd1) >> 1);",
     "freed_gray   <= freed_binary + 3'd1;",
     "cross", "gray_step"),
    ("link side keeps its write pointer", "rtl/link_logic.sv",
     ".write_clear (!open_link),",
     ".write_clear (1'b0),",
     "cross", "descriptor_known"),
    ("core side does not freeze the write pointer", "rtl/link_pass_control.sv",
     "assign fifo_hold  = state != OPEN || hold;",
     "assign fifo_hold  = 1'b0;",
     "cross", "descriptor_known"),
    ("crossed descriptors dropped at a link reset", "rtl/link_pass_control.sv",
     "assign fifo_clear = state == CLOSED;",
     "assign fifo_clear = state != OPEN;",
     "link", "drained_during_loss"),
    ("freed count kept after a drain", "rtl/link_pass_control.sv",
     "            state        <= CLOSED;\n            freed_binary <= '0;\n            freed_gray   <= '0;",
     "            state        <= CLOSED;",
     "cross", "delivery_after_link_reset"),
    ("core side opens while the link is held", "rtl/link_pass_control.sv",
     "if (flushed && !hold) begin",
     "if (flushed && hold) begin",
     "cross", "delivery_after_core_reset"),
    ("toggle crossing not settled after a reset", "rtl/cdc_toggle.sv",
     "pulse_out   <= settle == 2'd3 && !mute",
     "pulse_out   <= !mute",
     "cross", "nothing_lost_after_core_reset"),
    ("events not muted during a link reset", "rtl/link_logic.sv",
     "    .event_in  (overflow),\n    .clk_core  (clk_core),\n    .rst_core  (rst_core),\n    .mute      (hold),",
     "    .event_in  (overflow),\n    .clk_core  (clk_core),\n    .rst_core  (rst_core),\n    .mute      (1'b0),",
     "cross", "nothing_lost_after_link_reset"),

    # wrong expected values in the testbenches
    ("stale descriptor expected after a core reset", "tb/link/tb_pass_cross.sv",
     "check(!desc_valid && desc_ready, \"core_reset_first_clock\",",
     "check(desc_valid && desc_ready, \"core_reset_first_clock\",",
     "cross", "core_reset_first_clock"),
    ("no replay expected after a link reset", "tb/link/tb_pass_cross.sv",
     "check(bfm.replaying && desc_ready, \"link_reset_first_clock\",",
     "check(!bfm.replaying && desc_ready, \"link_reset_first_clock\",",
     "cross", "link_reset_first_clock"),
    ("overflow expected with gaps", "tb/link/tb_pass_cross.sv",
     "check(overflow_count == overflow_base, \"no_overflow_with_gaps\",",
     "check(overflow_count != overflow_base, \"no_overflow_with_gaps\",",
     "cross", "no_overflow_with_gaps"),
    ("start-up expected to fail", "tb/link/tb_pass_cross.sv",
     "check(1'b1, \"link_up_start\", \"\");",
     "check(1'b0, \"link_up_start\", \"\");",
     "cross", "link_up_start"),
    ("CRC reference value wrong", "tb/link/tb_link.sv",
     "32'h0972D361",
     "32'h0972D362",
     "link", "crc_reference"),
    ("one skew set only", "tb/link/tb_link.sv",
     "node.set_skew(0, 6 * UI + 100);",
     "node.set_skew(0, 0);",
     "link", "deskew_others_delayed"),
    ("one skew set only, lane 0 late in both", "tb/link/tb_link.sv",
     ".SKEW_PS ('{0, UI + 150,",
     ".SKEW_PS ('{6 * UI + 100, UI + 150,",
     "link", "deskew_lane0_delayed"),
    ("lanes not moved after every lane fell in one word", "tb/link/tb_link.sv",
     "node.set_skew(lane, node.skew_ps[lane] + UI);",
     "node.set_skew(lane, node.skew_ps[lane]);",
     "link_later", "deskew_others_delayed"),
    ("one skew for every lane in the boundary sweep", "tb/link/tb_link.sv",
     "((3 * lane + shift) % 7) * UI + (lane % 2 == 1 ? 150 : 0)",
     "shift * UI",
     "link", "windows_position_0"),
    ("idle gaps too short to train in", "tb/link/tb_link.sv",
     "      send_words(words);\n      node.send_idle(80);",
     "      send_words(words);\n      node.send_idle(40);",
     "link", "trained_under_traffic"),
    ("realign expected without a link drop", "tb/link/tb_link.sv",
     "check(link_down_count == downs + 1, \"link_down_on_realign\"",
     "check(link_down_count == downs, \"link_down_on_realign\"",
     "link", "link_down_on_realign"),
    ("core expected to drain nothing", "tb/link/tb_link.sv",
     "check(cursor == sent.size() - 1, \"drained_during_loss\",",
     "check(cursor == sent.size() - 3, \"drained_during_loss\",",
     "link", "drained_during_loss"),
    ("bit order expected the other way round", "tb/link/tb_link.sv",
     "? 8'hFF : 8'h00;",
     "? 8'h00 : 8'hFF;",
     "link", "bit_order"),
    ("simulation limit too short", "tb/link/tb_link.sv",
     "#3_000_000_000;",
     "#300_000_000;",
     "link", "timeout"),
]

# Eye sweep faults, each run against one scenario of the sweep testbench
SWEEP_FAULTS = [
    ("sweep without its own LOADN", "rtl/link_sweep.sv",
     "delay_loadn <= !(tap == '0 && count[COUNT_BITS-1:2] == '0);",
     "delay_loadn <= 1'b1;",
     "sweep_skew", "sweep_from_tap_0"),
    ("first passing run taken", "rtl/link_sweep_eval.sv",
     "            if (!pass) begin\n              search     <= SEARCH;",
     "            if (!pass) begin\n              search     <= RUN_ENDED;",
     "sweep_tap22", "lane_centred"),
    ("centre rounded up", "rtl/link_sweep_eval.sv",
     "7'(({run_before, 1'b1} + {1'b0, run_end, 1'b1}) >> 2)",
     "7'(({run_before, 1'b1} + {1'b0, run_end, 1'b1} + 9'd2) >> 2)",
     "sweep_tap30", "lane_centred"),
    ("held taps given three windows", "rtl/link_sweep.sv",
     "count == WINDOW_LAST && tap[1:0] == 2'd3",
     "count == WINDOW_LAST && tap[1:0] == 2'd2",
     "sweep_skew", "held_timeout"),
    ("no sweep after a loss of alignment", "rtl/link_sweep.sv",
     "&& (realign || (timeout_on",
     "&& (1'b0 || (timeout_on",
     "sweep_skew", "sweep_on_realign"),
    ("mode passed on live", "rtl/link_restart.sv",
     "    if (capture) begin\n      mode_fixed <= link_fixed;\n      mode_sweep <= sweep;\n    end",
     "    mode_fixed <= link_fixed;\n    if (capture)\n      mode_sweep <= sweep;",
     "sweep_fixed", "auto_sequence_sweeps"),
    ("failed sweep never restarted", "rtl/link_restart.sv",
     "assign eye_restart   = state == WATCH && ((result_take && taken_failed) || (link_failed && !hold));",
     "assign eye_restart   = 1'b0;",
     "sweep_stuck", "stuck_eye_fail_repeats"),
    ("DELAYF model ignores its tap size setting", "sim/ecp5/DELAYF.v",
     "arrive(A, tap * tap_ps);",
     "arrive(A, tap * TAP_PS);",
     "sweep_tap22", "lane_centred"),
    ("lanes 4 to 7 read back from the link side before the toggle", "rtl/link_restart.sv",
     "      lane_width <= taken_width;\n      held_valid <= 1'b1;\n    end\n",
     "      lane_width <= taken_width;\n      held_valid <= 1'b1;\n    end\n"
     "    lane_tap[7:4]   <= result_tap[7:4];\n    lane_width[7:4] <= result_width[7:4];\n",
     "sweep_eval_loss", "read_back_whole"),
]


# scenarios of the sweep testbench and the model plusargs of each, as the make target runs them
def sweep_runs():
    text = (ROOT / "mk/sweep.mk").read_text()
    body = re.search(r"^SWEEP_RUNS := (.*?)\n\n", text, re.M | re.S).group(1).replace("\\\n", " ")
    return {run.split(":")[0]: [arg for arg in run.split(":", 1)[1].split(",") if arg] for run in body.split()}


SWEEP_RUNS = sweep_runs()


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            out.write("\nrunner: timed out\n")
    return pathlib.Path(log).read_text(errors="replace")


def plant(tree, name, path, old, new):
    shutil.rmtree(tree, ignore_errors=True)
    for part in ["rtl", "sim/ecp5", "tb/link", "tb/common"]:
        shutil.copytree(ROOT / part, tree / part)
    (tree / "build").mkdir(parents=True)
    (tree / "mk").mkdir()
    shutil.copy(ROOT / "mk/link.mk", tree / "mk/link.mk")
    shutil.copy(ROOT / "mk/sweep.mk", tree / "mk/sweep.mk")
    target = tree / path
    text = target.read_text()
    if text.count(old) != 1:
        return False
    target.write_text(text.replace(old, new))
    return True


# bit-level link runs and the IDDR71B model settings of each
LINK_RUNS = {"link": [], "link_later": ["+IDDR71B_ALIGNWD_LATER"], "link_q6": ["+IDDR71B_FIRST_BIT_Q6"],
             "link_q6_later": ["+IDDR71B_FIRST_BIT_Q6", "+IDDR71B_ALIGNWD_LATER"]}


def build(tree, test, log):
    goal = {"cross": "tb_pass_cross/tb_pass_cross", "models": "tb_models/tb_models", "synth": None}.get(
        test, "tb_sweep/tb_sweep" if test.startswith("sweep_") else "tb_link/tb_link")
    make = ["make", "-s", "-f", f"{tree}/mk/link.mk", "-f", f"{tree}/mk/sweep.mk", f"BUILD={tree}/build",
            f"LINK_DIR={tree}/build", f"SWEEP_DIR={tree}/build", f"LINK_RTL_DIR={tree}/rtl",
            f"LINK_SIM_DIR={tree}/sim/ecp5", f"LINK_TB_DIR={tree}/tb"]
    make.append("synth-link" if goal is None else f"{tree}/build/{goal}")
    return run(make, log, 900)


def simulate(tree, test, build_text):
    out = tree / "build"
    binary = {"cross": "tb_pass_cross/tb_pass_cross", "models": "tb_models/tb_models",
              **{name: "tb_link/tb_link" for name in LINK_RUNS},
              **{f"sweep_{name}": "tb_sweep/tb_sweep" for name in SWEEP_RUNS}}
    if test in binary and not (out / binary[test]).exists():
        return build_text
    if test == "synth":
        return (out / "synth.log").read_text() if (out / "synth.log").exists() else build_text
    if test in LINK_RUNS:
        return run([str(out / "tb_link/tb_link")] + LINK_RUNS[test], out / "run.log", 600)
    if test.startswith("sweep_"):
        name = test[len("sweep_"):]
        # A fault that stops the restarts leaves the stuck scenario running to
        # its 20 ms limit, about six minutes alone and over ten under load.
        return run([str(out / "tb_sweep/tb_sweep"), f"+scenario={name}"] + SWEEP_RUNS[name], out / "run.log", 1800)
    if test == "models":
        return run([str(out / "tb_models/tb_models")], out / "run.log", 120)
    text = ""
    for seed in SEEDS:
        text += run([str(out / "tb_pass_cross/tb_pass_cross"), f"+seed={seed}"], out / f"run_{seed}.log", 600)
    return text


def all_checks():
    names = set()
    for log in ["build/link/tb_link.log", "build/link/tb_link_later.log", "build/link/tb_link_q6.log",
                "build/link/tb_link_q6_later.log", "build/link/tb_pass_cross_1.log"]:
        path = ROOT / log
        if path.exists():
            names |= set(re.findall(r"^  (\w+)\s+\d+ passed\s+\d+\s+failed", path.read_text(), re.M))
    names |= set(re.findall(r'check\([^;]*?, "([^"]+)"\);', (ROOT / "tb/link/tb_models.v").read_text()))
    names |= {"DP16KD", "IDDR71B", "DELAYF", "ECLKSYNCB", "CLKDIVF"}
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/link/faults")
    parser.add_argument("--only", help="run the faults whose name contains this text")
    parser.add_argument("--sweep", action="store_true", help="run the eye sweep faults instead")
    args = parser.parse_args()
    base = (ROOT / args.build).resolve()
    caught = 0
    missed = 0
    seen_failing = set()
    faults = SWEEP_FAULTS if args.sweep else FAULTS
    for index, (name, path, old, new, test, check) in enumerate(faults):
        if args.only and args.only not in name:
            continue
        tree = base / f"{index:02d}"
        if not plant(tree, name, path, old, new):
            print(f"MISSED  {name}: the text to replace is not found exactly once in {path}")
            missed += 1
            continue
        build_text = build(tree, test, tree / "build.log")
        text = simulate(tree, test, build_text)
        for objects in ["tb_link", "tb_pass_cross", "tb_models", "tb_sweep"]:
            shutil.rmtree(tree / "build" / objects, ignore_errors=True)
        failing = sorted(set(re.findall(r"FAIL ([^:\n]+?)\s*(?::|$)", text, re.M)))
        seen_failing |= set(failing)
        if check in failing:
            caught += 1
            print(f"caught  {name} ({path}): {check} fails" +
                  (f", also {', '.join(f for f in failing if f != check)}" if len(failing) > 1 else ""))
        else:
            missed += 1
            print(f"MISSED  {name} ({path}): {check} did not fail, failing: {', '.join(failing) or 'none'}")
    if not args.only and not args.sweep:
        never = sorted(all_checks() - seen_failing)
        print(f"checks never seen failing: {', '.join(never) or 'none'}")
        missed += len(never)
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

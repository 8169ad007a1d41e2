# check_timing.py on the hand-made seed in tests/cases/flow/seed, clean and doctored
import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "flow" / "seed"
# the clock figures of run 17's seed 2: every rate met, memory only 2.31 % above its rate
THIN_CASE = ROOT / "tests" / "cases" / "flow" / "seed_thin"


@pytest.fixture
def seed(tmp_path):
    folder = tmp_path / "seed1"
    shutil.copytree(CASE, folder)
    return folder


@pytest.fixture
def thin_seed(tmp_path):
    folder = tmp_path / "seed2"
    shutil.copytree(THIN_CASE, folder)
    return folder


def run(folder, *options):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_timing.py"), str(folder), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def edit_report(folder, change):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def net(report, name):
    return next(entry for entry in report["detailed_net_timings"] if entry["net"] == name)


def test_clean_seed_passes(seed):
    code, output = run(seed)
    assert code == 0, output
    assert "result: PASS" in output
    excerpt = (seed / "report_excerpt.txt").read_text()
    assert "clock-domain crossings" in excerpt and "link 0 edge" in excerpt


def test_nextpnr_exit_status(seed):
    (seed / "exit").write_text("1\n")
    code, output = run(seed)
    assert code == 1 and "nextpnr exited with 1" in output


def test_clock_below_its_rate(seed):
    edit_report(seed, lambda report: report["fmax"]["$glbnet$clk_core"].update(achieved=89.9))
    code, output = run(seed)
    assert code == 1 and "clock core ('$glbnet$clk_core') reaches 89.90 MHz" in output


def test_clock_constrained_to_the_wrong_rate(seed):
    edit_report(seed, lambda report: report["fmax"]["$glbnet$clk_pixel"].update(constraint=100.0))
    code, output = run(seed)
    assert code == 1 and "clock pixel ('$glbnet$clk_pixel') constrained to 100.000 MHz" in output


def test_unknown_clock(seed):
    edit_report(seed, lambda report: report["fmax"].update({"$glbnet$osc_25m": {"achieved": 300.0, "constraint": 25.0}}))
    code, output = run(seed)
    assert code == 1 and "clock '$glbnet$osc_25m' is not in the required table" in output


def test_missing_clock(seed):
    edit_report(seed, lambda report: report["fmax"].pop("$glbnet$receiver[2].rx.clk_link"))
    code, output = run(seed)
    assert code == 1 and "required clock link 2 word (85.714 MHz) is missing" in output


def test_edge_clock_with_the_wrong_constraint(seed):
    log = seed / "nextpnr.log"
    log.write_text(log.read_text().replace("'link3_clk' to 300.00 MHz", "'link3_clk' to 250.00 MHz"))
    code, output = run(seed)
    assert code == 1 and "clock link 3 edge ('link3_clk') constrained to 250.000 MHz" in output


def test_log_without_timing_analysis(seed):
    log = seed / "nextpnr.log"
    log.write_text("".join(line for line in log.read_text().splitlines(True) if "Max frequency" not in line))
    code, output = run(seed)
    assert code == 1 and "no 'Max frequency for clock' line" in output


def test_hold_violation(seed):
    log = seed / "nextpnr.log"
    log.write_text(log.read_text() + "Warning: Hold/min time violation for video.meta_TRELLIS_FF_Q.M: -0.12 ns\n")
    code, output = run(seed)
    assert code == 1 and "hold: Warning: Hold/min time violation" in output


def test_crossing_over_its_bound(seed):
    # bound is min(11.111, 6.667) ns from core to memory
    edit_report(seed, lambda report: net(report, "writer.g_fifo[0].fifo.write_gray[3]")["endpoints"][0]
                .update(delay=[1.1, 6.7]))
    code, output = run(seed)
    assert code == 1 and "6.700 ns exceeds its bound of 6.667 ns" in output


def test_crossing_into_a_clock_enable(seed):
    edit_report(seed, lambda report: net(report, "video.u_config_link.request")["endpoints"][0].update(port="CE"))
    code, output = run(seed)
    assert code == 1 and "ends at port(s) CE, not a flop data input" in output


def test_crossing_driven_by_logic(seed):
    edit_report(seed, lambda report: net(report, "receiver[0].rx.fabric.beat[0]").update(port="F"))
    code, output = run(seed)
    assert code == 1 and "port F, not a flop output" in output


def test_reset_exception_covers_only_reset_inputs(seed):
    edit_report(seed, lambda report: net(report, "rst_pixel")["endpoints"][0].update(port="CE"))
    code, output = run(seed)
    assert code == 1 and "crossing rst_pixel (pixel to core): ends at port(s) CE" in output


def test_exception_needs_its_net_name(seed):
    edit_report(seed, lambda report: net(report, "receiver[1].rx.delay_loadn").update(net="receiver[1].rx.delay_value[0]"))
    code, output = run(seed)
    assert code == 1 and "ends at port(s) LOADN" in output


def test_related_clocks_use_the_edge_spacing(seed):
    # clk_mem90 rises a quarter period (1.667 ns) after clk_mem and falls 5 ns after it
    code, output = run(seed)
    assert code == 0 and "PASS (related clocks)" in output
    edit_report(seed, lambda report: net(report, "memory0.phy_ck_enable")["endpoints"][0]
                .update(event="posedge $glbnet$clk_mem90", delay=[1.5, 1.7]))
    code, output = run(seed)
    assert code == 1 and "1.700 ns exceeds its bound of 1.667 ns" in output


def test_crossing_with_an_unknown_clock(seed):
    edit_report(seed, lambda report: net(report, "video.u_config_link.request")["endpoints"][0]
                .update(event="posedge $glbnet$clk_stray"))
    code, output = run(seed)
    assert code == 1 and "crossing video.u_config_link.request: clock not in the required table" in output


def test_clock_pair_hidden_from_the_net_list(seed):
    edit_report(seed, lambda report: report["critical_paths"].append(
        {"from": "posedge $glbnet$clk_pixel", "to": "posedge $glbnet$clk_mem", "path": []}))
    code, output = run(seed)
    assert code == 1 and "paths from pixel to memory appear in the critical paths but in no crossing net" in output


def test_missing_report(seed):
    (seed / "report.json").unlink()
    code, output = run(seed)
    assert code == 1 and "cannot read the run" in output


def test_report_without_net_timings(seed):
    edit_report(seed, lambda report: report.pop("detailed_net_timings"))
    code, output = run(seed)
    assert code == 1 and "--detailed-timing-report" in output


def test_malformed_endpoint(seed):
    edit_report(seed, lambda report: net(report, "rst_pixel")["endpoints"][1].pop("delay"))
    code, output = run(seed)
    assert code == 1 and "malformed report.json" in output


def test_storage_crossing_over_its_bound(seed):
    dump = seed / "routed.txt"
    dump.write_text(dump.read_text().replace("U fifo.read_word_TRELLIS_FF_Q DI 2.000",
                                             "U fifo.read_word_TRELLIS_FF_Q DI 9.000"))
    code, output = run(seed)
    assert code == 1
    assert "storage crossing fifo.storage.0.0$DPRAM_COMB0 (core to pixel" in output
    assert "9.717 ns exceeds its bound of 9.259 ns" in output


def test_storage_check_without_routed_dump(seed):
    (seed / "routed.txt").unlink()
    code, output = run(seed)
    assert code == 1 and "routed.txt is missing, so the distributed-RAM crossings are unchecked" in output


def test_storage_check_with_an_unparsed_line(seed):
    dump = seed / "routed.txt"
    dump.write_text(dump.read_text() + "X something\n")
    code, output = run(seed)
    assert code == 1 and "result: FAIL" in output


def test_margin_of_every_clock_is_printed(thin_seed):
    code, output = run(thin_seed)
    assert code == 0, output
    assert "$glbnet$clk_mem                        150.000    153.47   +2.31%  PASS" in output
    assert "$glbnet$qspi_sck$TRELLIS_IO_IN          25.000    183.99 +635.96%  PASS" in output
    assert "$glbnet$receiver[2].rx.clk_link         85.714     92.37   +7.77%  PASS" in output
    assert "link0_clk                              300.000         -        -  no fabric paths" in output
    assert "result: PASS (0 failures, 8 crossings, worst clock memory +2.3%)" in output


def test_thin_margin_passes_a_low_bar(thin_seed):
    code, output = run(thin_seed, "--min-margin", "2")
    assert code == 0, output
    assert "result: PASS (0 failures, 8 crossings, worst clock memory +2.3%, margin bar 2%)" in output


def test_thin_margin_fails_the_release_bar(thin_seed):
    code, output = run(thin_seed, "--min-margin", "5")
    assert code == 1
    assert ("FAIL clock memory ('$glbnet$clk_mem') margin +2.31% is under 5.00% "
            "(153.47 MHz, needs 157.500 MHz)") in output
    assert "FAIL clock core ('$glbnet$clk_core') margin +4.44% is under 5.00%" in output
    assert "result: FAIL (2 failures, 8 crossings, worst clock memory +2.3%, margin bar 5%)" in output
    assert "margin bar 5%" in (thin_seed / "report_excerpt.txt").read_text()


def test_margin_bar_keeps_the_rate_check(thin_seed):
    edit_report(thin_seed, lambda report: report["fmax"]["$glbnet$clk_pixel"].update(achieved=107.5))
    code, output = run(thin_seed, "--min-margin", "2")
    assert code == 1
    assert "clock pixel ('$glbnet$clk_pixel') reaches 107.50 MHz, needs 108.000 MHz" in output
    assert "clock pixel ('$glbnet$clk_pixel') margin" not in output


def test_margin_bar_with_a_missing_clock(thin_seed):
    edit_report(thin_seed, lambda report: report["fmax"].pop("$glbnet$clk_mem90"))
    log = thin_seed / "nextpnr.log"
    log.write_text(log.read_text().replace("clk_mem90", "clk_gone"))
    code, output = run(thin_seed, "--min-margin", "2")
    assert code == 1 and "required clock memory 90 (150.000 MHz) is missing" in output


def test_margin_bar_with_an_unparsed_report(thin_seed):
    edit_report(thin_seed, lambda report: report["fmax"]["$glbnet$clk_core"].pop("achieved"))
    code, output = run(thin_seed, "--min-margin", "2")
    assert code == 1 and "malformed report.json" in output


def test_link_control_exceptions_keep_to_their_ports(seed):
    edit_report(seed, lambda report: net(report, "receiver[1].rx.delay_loadn").update(net="receiver[1].rx.divider_reset"))
    code, output = run(seed)
    assert code == 1 and "crossing receiver[1].rx.divider_reset (core to link 1 word): ends at port(s) LOADN" in output
    edit_report(seed, lambda report: net(report, "receiver[1].rx.divider_reset").update(net="receiver[1].rx.delay_move[3]"))
    code, output = run(seed)
    assert code == 0 and "exception: DELAYF LOADN and MOVE" in output

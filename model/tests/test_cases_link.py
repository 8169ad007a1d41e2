import os

import pytest

from daloa_model import cases_link, gen


@pytest.mark.parametrize("name", list(cases_link.CASES))
def test_link_cases_do_not_depend_on_latency(name):
    case, outcome = gen.build(name)
    assert outcome.problems == []
    assert outcome.shown, name


def test_lost_link_frames():
    _, outcome = gen.build("loss_blanking")
    assert outcome.nominal.discarded() == [145]
    assert outcome.shown == [141, 142, 143, 144, 146]
    _, outcome = gen.build("loss_replay")
    assert outcome.nominal.discarded() == []
    assert 123 in outcome.shown


def test_early_edge_is_shown_at_the_next_switch_point():
    case, outcome = gen.build("latency_early")
    shown = {frame: when for when, frame in outcome.nominal.shown}
    assert case.edge_ns(3) < shown[183] < case.edge_ns(4)


def test_checks_file_written_and_removed(tmp_path):
    case = cases_link.CASES["freerun"]()
    cases_link.write_extras(tmp_path, case)
    lines = (tmp_path / "checks.txt").read_text().splitlines()
    assert "house_none" in lines
    assert not os.path.exists(tmp_path / "plusargs.txt")
    case.checks = []
    case.name = "smoke"
    cases_link.write_extras(tmp_path, case)
    assert not os.path.exists(tmp_path / "checks.txt")


def test_return_sweep_at_the_lower_edge_of_the_window():
    """Frame end one line plus U after the switch point, the frame sent while
    the link sweeps is lost for any link-up time in the bounds, and output
    comes back within three frame periods of the return."""
    from daloa_model import eye, top
    case, outcome = gen.build("return_sweep")
    low, high = eye.return_sweep_ns(case.window_words)
    assert case.bounds.up_ns == (low, high)
    line = case.raster.line_ns
    for k in (1, 2, 5):
        ends = [time for link in range(4) for kind, time, value in top.walk_link(case.links[link], case.edge_ns)
                if kind == "word" and value[0] == 0x04 and value[1] == 70 + k]
        switch = case.edge_ns(k) - line
        assert abs(max(ends) + 7 / 0.6 - (switch + high + line)) < 100.0, k
    walked = list(top.walk_link(case.links[2], case.edge_ns))
    lost = next((time, value) for kind, time, value in walked if kind == "lost")
    returned = lost[0] + lost[1]
    early = [time for kind, time, value in walked if kind == "packet" and value.frame == 74]
    assert returned < min(early) and max(early) < returned + low
    assert outcome.nominal.complete() == [71, 72, 75]
    assert outcome.nominal.discarded() == [73, 74]
    shown = min(time for time, frame in outcome.nominal.shown if frame == 75) + line
    assert 2.5 < (shown - returned) / (case.period_ps / 1000.0) < 3.0


def test_return_held_loses_one_frame():
    _, outcome = gen.build("return_held")
    assert outcome.nominal.discarded() == [52]
    assert outcome.counters["lost[1]"] == 1 and outcome.counters["eye_fail[1]"] == 0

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

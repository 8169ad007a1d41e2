import pytest

from daloa_model import cases_reset, registers, resets
from daloa_model.display import Output
from daloa_model.frames import RESET_WEIGHTS, OpenFrame
from daloa_model.stimulus import W_03, weight
from daloa_model.top import Timing


@pytest.fixture(scope="module")
def outcomes():
    return {}


def outcome_of(outcomes, name):
    if name not in outcomes:
        case = cases_reset.CASES[name]()
        outcome = cases_reset.settle(case)
        assert outcome.problems == []
        outcomes[name] = case, outcome
    return outcomes[name]


def nonzero(outcome):
    return {name: value for name, value in outcome.counters.items() if value}


def reads_of(case, outcome, address):
    return [outcome.reads.get(i) for i, action in enumerate(case.script)
            if action.kind == "read" and action.address == address]


# Outcomes derived by hand from the specification's reset table

def test_link_reset_drops_the_packet_it_cuts(outcomes):
    case, outcome = outcome_of(outcomes, "resetcore")
    recipes = outcome.nominal.recipes()
    for frame, links in ((2, (0, 2)), (3, (1, 3))):
        cut = sorted(recipe[0] for recipe in recipes[frame].values() if recipe[1] == (0, 2, 3))
        assert cut == list(links)
    # links down in the read right after their reset, up again later
    status = reads_of(case, outcome, resets.STATUS)
    assert [value & 0xF for value in status] == [0b1010, 0b0101, 0b1111, 0b1111]
    assert reads_of(case, outcome, resets.CONTROL)[:3] == [0b0101, 0b1010, 0]


def test_core_reset_forgets_frames_counters_and_weights(outcomes):
    case, outcome = outcome_of(outcomes, "resetcore")
    result = outcome.nominal
    assert result.complete() == [1, 2, 3, 4, 5, 6]
    assert outcome.shown == [1, 2, 3, 4, 5, 6]
    # frame 5 opens again from passes 2 and 3, at the reset weights
    recipes = result.recipes()
    assert {recipe[1:] for recipe in recipes[5].values()} == {((2, 3), RESET_WEIGHTS[2:])}
    assert {recipe[2] for recipe in recipes[6].values()} == {RESET_WEIGHTS}
    assert {recipe[2][0] for recipe in recipes[4].values()} == {W_03}
    # counters count from the reset: passes 2 and 3 of frame 5 and all of frame 6
    expected = {f"accepted[{link}]": 12 for link in range(4)}
    expected.update({f"closed_short[{link}]": 2 for link in range(4)})
    expected.update(frame_complete=2, frame_repeated=1)
    assert nonzero(outcome) == expected
    assert reads_of(case, outcome, 0x100 + 4 * 5) == [31, 0]


def test_pixel_then_memory_reset(outcomes):
    case, outcome = outcome_of(outcomes, "resetvideo")
    result = outcome.nominal
    assert result.complete() == [1, 2, 3, 5, 6]
    assert result.discarded() == [4]
    # frame 1 is cut by the pixel reset, frame 3 goes on display after the memory reset and shows zero
    assert outcome.shown == [2, 5, 6]
    assert outcome.hidden == [3]
    status = reads_of(case, outcome, resets.STATUS)
    assert status[1] & (1 << 9) == 0
    assert status[2] & (0b111 << 12) == 0


def test_resets_timed_onto_port_transfers(outcomes):
    case, outcome = outcome_of(outcomes, "resetports")
    result = outcome.nominal
    assert result.complete() == [1, 2, 3, 4, 5, 6]
    # frame 3 goes on display blanked after the memory reset, frame 4 is
    # dropped while waiting and counted as skipped, frame 5 is handed over
    # after the pixel reset
    assert outcome.hidden == [3]
    assert outcome.shown == [1, 2, 5]
    assert reads_of(case, outcome, 0x208) == [0, 1]
    assert outcome.counters["frame_skipped"] == 1


def test_pixel_reset_counts_the_waiting_frame_as_skipped():
    released = []
    display = resets.FreshDisplay(release=lambda store, skipped: released.append((store, skipped)))
    display.handover(1, 0, 0.0)
    display.switch(10.0)
    display.handover(2, 1, 20.0)
    display.pixel_reset()
    assert released == [(0, False), (1, True)]


def test_host_registers_and_commits(outcomes):
    case, outcome = outcome_of(outcomes, "hostregs")
    result = outcome.nominal
    assert result.discarded() == [4]
    assert outcome.counters["weight_refused"] == 3
    commits = reads_of(case, outcome, resets.WEIGHT_COMMIT)
    assert commits == [1, 0x102, 0x101, 0x104, 0x004]
    recipes = result.recipes()
    assert {recipe[2] for recipe in recipes[5].values()} == {
        (weight(0.5), weight(0.5), weight(0.125), weight(0.5))}
    assert {recipe[2] for recipe in recipes[3].values()} == {(W_03,) * 4}
    assert reads_of(case, outcome, resets.IRQ_STATUS)[1:] == [0x100, 0]


def test_core_reset_restores_register_reset_values():
    case = cases_reset.resetcore()
    engine = resets.ResetEngine(case, Timing(case.bounds), False)
    engine.run()
    probe = next(i for i, action in enumerate(case.script) if action.domain == "core")
    assert engine.reads[probe] == 0x3E800000
    h_total = next(i for i, action in enumerate(case.script)
                   if i > probe and action.kind == "read" and action.address == resets.H_TOTAL)
    assert engine.reads[h_total] == 1688


def test_draining_frame_holds_a_frame_slot():
    case = cases_reset.resetvideo()
    engine = resets.ResetEngine(case, Timing(case.bounds), False)
    engine.manager.open = [OpenFrame(8, 1, RESET_WEIGHTS)]
    engine.draining = [(4, 2)]
    status, _, _ = engine.schedulers[0].manager.claim(0, 9, 0, 0, 0.0)
    assert status == "frame_full"


def test_pixel_reset_on_a_crossing_handover_counts_it_skipped(outcomes):
    case, outcome = outcome_of(outcomes, "pixelreset_handover")
    result = outcome.nominal
    assert result.complete() == [1, 2, 3, 4, 5, 6]
    assert outcome.shown == [1, 4, 5, 6]
    assert outcome.counters["frame_skipped"] == 1
    assert reads_of(case, outcome, 0x208) == [0, 1]


def test_pixel_reset_just_after_a_core_reset_counts_the_waiting_frame(outcomes):
    case, outcome = outcome_of(outcomes, "pixelreset_corereset")
    result = outcome.nominal
    assert result.complete() == [1, 2, 3, 4, 5, 6]
    assert outcome.shown == [1, 2, 3, 5, 6]
    assert reads_of(case, outcome, 0x208) == [0, 1]
    assert outcome.counters["frame_skipped"] == 1


def test_second_pixel_reset_restarts_the_free_raster():
    case = cases_reset.pixelreset_corereset()
    engine = resets.ResetEngine(case, Timing(case.bounds), False)
    engine._video()
    first, second = sorted(engine.pixel_resets)
    assert first < second < first + 20000.0
    # one free switch point before the crash lock at edge 6, from the second reset
    switches = [time for time, _, kind, _ in engine.heap if kind == "switch" and first <= time < case.edge_ns(6)]
    assert len(switches) == 1 and switches[0] > second + 400000.0


def test_crossing_reset_follows_the_handover():
    case = cases_reset.pixelreset_handover()
    engine = resets.ResetEngine(case, Timing(case.bounds, "max"), False)
    result = engine.run()
    assert result.crossing_problem is None
    assert len(engine.pixel_resets) == 1 and engine.dynamic_free
    # a reset prepared after the frame has gone over is refused
    late = cases_reset.pixelreset_handover()
    action = next(a for a in late.script if a.crossing >= 0)
    action.offset_us = 400.0
    assert cases_reset.settle(late).problems


def test_link_reset_in_automatic_mode_sweeps():
    case = cases_reset.resetcore()
    case.setup = [(name, value) for name, value in case.setup if name != "LINK_MODE"]
    engine = resets.ResetEngine(case, Timing(case.bounds), False)
    engine.run()
    down = [window[1] - window[0] for window in engine.link_windows[0]]
    assert down and all(d > 1.7e6 for d in down)
    fixed = resets.ResetEngine(cases_reset.resetcore(), Timing(case.bounds), False)
    fixed.run()
    assert all(window[1] - window[0] < 50e3 for window in fixed.link_windows[0])


def test_memory_reset_after_the_last_pixel_keeps_the_frame(outcomes):
    case, outcome = outcome_of(outcomes, "memoryreset_blanking")
    # frame 3 went out whole before the reset, frame 4 goes on display blanked
    assert outcome.shown == [1, 2, 3, 5, 6]
    assert outcome.hidden == [4]
    assert reads_of(case, outcome, registers.CRC_STATUS) == [
        (0x302, 0x7FF), (0x303, 0x7FF), (0x204, 0x7FF), (0x305, 0x7FF)]
    assert cases_reset.unchecked_reads(case, outcome) == []


def test_memory_reset_cuts_a_first_showing_only_before_its_last_pixel():
    case = cases_reset.memoryreset_blanking()
    engine = resets.ResetEngine(case, Timing(case.bounds), False)
    last = engine._last_pixel_ns(1000.0)
    for time, kept in ((last - 10.0, False), (last + 10.0, True)):
        engine.display.shown = [(1000.0, 3)]
        engine.display.blanked = []
        engine._cut_first_showing(time, True)
        assert (engine.display.shown == [(1000.0, 3)]) == kept
        assert (engine.display.blanked == []) == kept


def test_frame_crc_report_displayed_unless_cut_before_the_last_pixel():
    case = cases_reset.memoryreset_blanking()
    engine = resets.ResetEngine(case, Timing(case.bounds), False)
    engine.display.outputs = [Output(1000.0, False, 0, 3, True)]
    last = engine._last_pixel_ns(1000.0)
    arrived = 1000.0 + (1 + case.raster.v_active) * case.raster.line_ns + resets.REPORT_NS
    assert engine._crc_status(arrived - 1.0) == (0, 0)
    for down, displayed in ((last - 10.0, False), (last + 10.0, True), (999.0, True)):
        engine.memory_down = [(down, down + 60000.0)]
        assert engine._crc_status(arrived) == (registers.crc_status(3, displayed, 0), 0x7FF)


def test_a_read_the_case_needs_fails_the_case_when_unchecked(outcomes):
    case, outcome = outcome_of(outcomes, "memoryreset_blanking")
    index = next(i for i, action in enumerate(case.script) if action.must_check)
    reads = dict(outcome.reads)
    try:
        outcome.reads[index] = (0x303, 0x700)
        assert len(cases_reset.unchecked_reads(case, outcome)) == 1
        del outcome.reads[index]
        assert len(cases_reset.unchecked_reads(case, outcome)) == 1
    finally:
        outcome.reads = reads

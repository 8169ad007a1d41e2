from daloa_model import cases_reset, registers, resets
from daloa_model.top import Timing


def test_line_resets_hide_the_frames_they_cut():
    case = cases_reset.memoryreset_line()
    outcome = cases_reset.settle(case)
    assert outcome.problems == []
    assert outcome.shown == [1, 2, 6, 10, 11]
    assert outcome.hidden == [3, 7]
    reads = [outcome.reads[i] for i, action in enumerate(case.script)
             if action.kind == "read" and action.address == registers.CRC_STATUS]
    # not displayed while the cut frame and its blank repeat go out, displayed once a new frame is whole
    expected = [registers.crc_status(frame, displayed, 0, False)
                for frame, displayed in ((3, False), (3, False), (6, True), (7, False), (7, False), (10, True))]
    assert reads == [(value, 0x7FF) for value in expected]


def test_line_reset_lands_after_the_line_start():
    case = cases_reset.memoryreset_line()
    engine = resets.ResetEngine(case, Timing(case.bounds, "max"), pixels=False)
    line_ns = case.raster.line_ns
    for action, time in zip(case.script, engine.times):
        if action.line < 0:
            continue
        start = case.edge_ns(action.edge) + action.line * line_ns + action.delay_ps / 1000.0
        assert start <= time <= start + resets.LINE_RESET_NS[1]
        assert any(down == time for down, _ in engine.memory_down)


def test_line_reset_script_reads_back(tmp_path):
    case = cases_reset.memoryreset_line()
    outcome = cases_reset.settle(case)
    path = tmp_path / "host.txt"
    cases_reset.write_script(path, case, outcome)
    actions, board_reset = cases_reset.read_script(path)
    aimed = [(action.edge, action.line, action.delay_ps) for action in actions if action.line >= 0]
    assert aimed == [(4, 7, 155556), (8, 9, 165741)]
    assert not board_reset

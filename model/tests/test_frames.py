import numpy as np
import pytest

from daloa_model import arith
from daloa_model.display import Display
from daloa_model.frames import FREE, OPEN, RESET_WEIGHTS, VIDEO, FrameManager
from daloa_model.scheduler import Tile

GRID = (2, 1)
W03 = (arith.bits(np.float32(0.3)),) * 4
W05 = (arith.bits(np.float32(0.5)),) * 4


def make(grid=GRID):
    display = Display()
    manager = FrameManager(grid, display)
    display.release = manager.release
    return manager, display


def write(manager, frame, col, row=0, time=0.0):
    store = manager.find(frame).store
    manager.tile_written(Tile(0, 0, frame, col, row, store, W03, [0, 1, 2, 3]), time)


def fill(manager, frame, time=0.0):
    for col in range(manager.cols):
        assert manager.claim(0, frame, col, 0, time)[0] == "ok"
        write(manager, frame, col, time=time)


def close_at_deadline(manager, frame, time=0.0):
    manager.end_of_frame(frame, time)
    closing = manager.deadline(time)
    manager.settle(time)
    return closing


# Claims and the frame window

def test_any_frame_opens_when_last_closed_is_invalid():
    for number in (0, 77, 255):
        manager, _ = make()
        assert manager.claim(0, number, 0, 0, 0.0)[0] == "ok"


def test_window_and_jumps_modulo_256():
    answers = {}
    kept = {}
    for number in range(256):
        manager, _ = make()
        fill(manager, 250)
        assert manager.last_closed == 250
        answers[number] = manager.claim(0, number, 0, 0, 0.0)[0]
        kept[number] = manager.last_closed
    stale = [242, 243, 244, 245, 246, 247, 248, 249, 250]
    window = [251, 252, 253, 254, 255, 0, 1, 2]
    assert [n for n, a in answers.items() if a == "stale_frame"] == stale
    assert all(answers[n] == "ok" for n in range(256) if n not in stale)
    assert all(kept[n] == 250 for n in stale + window)
    assert all(kept[n] is None for n in range(256) if n not in stale + window)


def test_duplicate_claim_in_open_frame():
    manager, _ = make()
    assert manager.claim(0, 5, 1, 0, 0.0)[0] == "ok"
    assert manager.claim(2, 5, 1, 0, 0.0)[0] == "duplicate_tile"
    assert manager.claim(2, 5, 0, 0, 0.0)[0] == "ok"


def test_at_most_two_open_frames():
    manager, _ = make()
    assert manager.claim(0, 5, 0, 0, 0.0)[0] == "ok"
    assert manager.claim(0, 6, 0, 0, 0.0)[0] == "ok"
    assert manager.claim(0, 7, 0, 0, 0.0)[0] == "frame_full"


def test_four_buffers_cover_display_waiting_and_two_open():
    manager, display = make()
    fill(manager, 1)
    display.switch(0.0)
    fill(manager, 2)
    assert display.displayed.frame == 1 and display.waiting.frame == 2
    assert manager.claim(0, 3, 0, 0, 0.0)[0] == "ok"
    assert manager.claim(0, 4, 0, 0, 0.0)[0] == "ok"
    assert FREE not in manager.buffers
    assert sorted(manager.buffers) == sorted([VIDEO, VIDEO, OPEN, OPEN])
    assert manager.claim(0, 5, 0, 0, 0.0)[0] == "frame_full"


def test_claim_for_closing_frame_is_stale():
    manager, _ = make()
    manager.claim(0, 5, 0, 0, 0.0)
    close_at_deadline(manager, 5)
    assert manager.find(5).closing
    assert manager.claim(1, 5, 1, 0, 0.0)[0] == "stale_frame"


# Deadlines

def test_deadline_without_end_of_frame_closes_nothing():
    manager, _ = make()
    manager.claim(0, 5, 0, 0, 0.0)
    assert manager.deadline(0.0) is None
    assert not manager.find(5).closing


def test_deadline_spares_frames_newer_than_newest_end_of_frame():
    manager, _ = make()
    manager.claim(0, 5, 0, 0, 0.0)
    manager.claim(0, 6, 0, 0, 0.0)
    manager.end_of_frame(5, 0.0)
    assert manager.deadline(0.0) == 5
    assert manager.find(5).closing and not manager.find(6).closing
    assert manager.last_closed == 5


def test_newest_end_of_frame_never_goes_back():
    manager, _ = make()
    manager.claim(0, 5, 0, 0, 0.0)
    manager.claim(0, 6, 0, 0, 0.0)
    manager.end_of_frame(6, 0.0)
    manager.end_of_frame(5, 0.0)
    assert manager.newest_eof == 6
    assert manager.deadline(0.0) == 6
    assert manager.find(6).closing


def test_deadline_closes_older_frames_too():
    manager, _ = make()
    manager.claim(0, 255, 0, 0, 0.0)
    manager.claim(0, 0, 0, 0, 0.0)
    manager.end_of_frame(0, 0.0)
    assert manager.deadline(0.0) == 0
    assert manager.find(255).closing and manager.find(0).closing
    assert manager.last_closed == 0


def test_frame_missing_a_tile_is_discarded():
    manager, display = make()
    manager.claim(0, 5, 0, 0, 0.0)
    write(manager, 5, 0)
    close_at_deadline(manager, 5)
    assert manager.counters["frame_discarded"] == 1
    assert manager.buffers == [FREE] * 4
    assert display.waiting is None


def test_closing_frame_waits_for_its_tiles():
    manager, display = make()
    manager.claim(0, 5, 0, 0, 0.0)
    manager.claim(0, 5, 1, 0, 0.0)
    write(manager, 5, 0)
    close_at_deadline(manager, 5, 1.0)
    assert manager.find(5) is not None
    write(manager, 5, 1, time=2.0)
    assert manager.counters["frame_complete"] == 1
    assert display.waiting.frame == 5


def test_complete_without_deadline_and_late_counter():
    manager, display = make()
    fill(manager, 5)
    assert manager.counters["frame_complete"] == 1 and manager.last_closed == 5

    manager.claim(0, 6, 0, 0, 0.0)
    manager.claim(0, 6, 1, 0, 0.0)
    write(manager, 6, 0)
    close_at_deadline(manager, 6)
    manager.switch_point(1.0)
    write(manager, 6, 1, time=2.0)
    assert manager.counters["frame_late"] == 1
    assert display.waiting.frame == 6


def test_complete_frame_not_newer_than_last_handed_over_is_skipped():
    manager, display = make()
    manager.claim(0, 5, 0, 0, 0.0)
    fill(manager, 6)
    assert display.waiting.frame == 6
    write(manager, 5, 0)
    manager.claim(0, 5, 1, 0, 0.0)
    write(manager, 5, 1)
    assert manager.counters["frame_complete"] == 2
    assert manager.counters["frame_skipped"] == 1
    assert display.waiting.frame == 6
    assert manager.buffers.count(FREE) == 3


# Loss of every link and core reset

def test_all_links_down_forgets_frame_history():
    manager, display = make()
    fill(manager, 32)
    display.switch(0.0)
    manager.claim(0, 33, 0, 0, 0.0)
    manager.end_of_frame(33, 0.0)
    assert manager.all_links_down(1.0) == [33]
    assert manager.counters["frame_discarded"] == 1
    assert (manager.last_closed, manager.newest_eof, manager.last_handed) == (None, None, None)

    fill(manager, 182)
    assert display.waiting.frame == 182
    display.switch(2.0)
    assert display.shown[-1] == (2.0, 182)


def test_without_forgetting_last_handed_output_would_not_resume():
    manager, display = make()
    fill(manager, 32)
    manager.all_links_down(1.0)
    manager.last_handed = 32
    fill(manager, 182)
    assert manager.counters["frame_skipped"] == 1
    assert display.waiting.frame == 32


def test_core_reset_keeps_video_buffers():
    manager, display = make()
    fill(manager, 1)
    display.switch(0.0)
    fill(manager, 2)
    holds = display.holds()
    manager.core_reset(holds)
    assert manager.counters["frame_complete"] == 0
    assert all(manager.buffers[b] == VIDEO for b in holds)
    status, store, _ = manager.claim(0, 200, 0, 0, 0.0)
    assert status == "ok" and store not in holds


# Weight sets

def test_commit_applies_from_named_frame():
    manager, _ = make()
    assert manager.commit(10, W05, 0.0)
    manager.claim(0, 9, 0, 0, 0.0)
    assert manager.find(9).weights == RESET_WEIGHTS
    manager.claim(0, 10, 0, 0, 0.0)
    assert manager.find(10).weights == W05


def test_commit_applies_to_first_frame_not_older():
    manager, _ = make()
    assert manager.commit(10, W05, 0.0)
    manager.claim(0, 12, 0, 0, 0.0)
    assert manager.find(12).weights == W05
    assert manager.pending is None


@pytest.mark.parametrize("bad", [0x80000000, 0xBF000000, 0x47800000, 0x00000001,
                                 0x1F7FFFFF, 0x7F800000, 0x7FC00000])
def test_commit_with_illegal_weight_is_refused(bad):
    manager, _ = make()
    assert not manager.commit(3, (W03[0], bad, W03[0], W03[0]), 0.0)
    assert manager.counters["weight_refused"] == 1
    assert manager.pending is None


def test_commit_naming_open_or_past_frame_is_refused():
    manager, _ = make()
    fill(manager, 20)
    manager.claim(0, 22, 0, 0, 0.0)
    for number in (22, 21, 20, 19, 150):
        assert not manager.commit(number, W05, 0.0), number
    assert manager.counters["weight_refused"] == 5
    assert manager.commit(23, W05, 0.0)
    assert manager.find(22).weights == RESET_WEIGHTS


def test_refused_commit_keeps_pending_set_and_later_commit_replaces_it():
    manager, _ = make()
    assert manager.commit(5, W03, 0.0)
    assert not manager.commit(5, (0x80000000,) * 4, 0.0)
    assert manager.pending == (5, W03)
    assert manager.commit(6, W05, 0.0)
    assert manager.pending == (6, W05)


def test_commit_racing_frame_opening():
    first, _ = make()
    assert first.commit(7, W05, 0.0)
    first.claim(0, 7, 0, 0, 1.0)
    assert first.find(7).weights == W05

    second, _ = make()
    second.claim(0, 7, 0, 0, 0.0)
    assert not second.commit(7, W05, 1.0)
    assert second.find(7).weights == RESET_WEIGHTS

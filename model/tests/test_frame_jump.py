import pytest

from daloa_model import gen
from daloa_model.frames import FREE, OPEN
from daloa_model.link import PassDescriptor
from daloa_model.scheduler import Scheduler, Tile

from test_frames import W03, W05, close_at_deadline, fill, make, write

F = 40


def tile(number, store):
    return Tile(0, 0, number, 0, 0, store, W03, [0, 1, 2, 3])


def history(manager):
    return manager.last_closed, manager.newest_eof, manager.last_handed


def two_frames_shown(first=F):
    """Frames first and first + 1 complete with their ends of frame, the second on display."""
    manager, display = make((1, 1))
    for number in (first, (first + 1) % 256):
        fill(manager, number)
        manager.end_of_frame(number, 0.0)
        display.switch(0.0)
    assert history(manager) == ((first + 1) % 256,) * 3
    return manager, display


# Rule 1: the last closed frame or up to eight behind it

@pytest.mark.parametrize("behind", range(9))
def test_claim_up_to_eight_behind_last_closed_is_stale(behind):
    manager, _ = two_frames_shown()
    assert manager.claim(0, F + 2, 0, 0, 0.0)[0] == "ok"
    assert manager.claim(1, (F + 1 - behind) % 256, 0, 0, 0.0)[0] == "stale_frame"
    assert [frame.number for frame in manager.open] == [F + 2]
    assert history(manager) == (F + 1, F + 1, F + 1)
    assert manager.counters["frame_discarded"] == 0


# Rule 2: one to eight ahead

def test_claim_up_to_eight_ahead_opens_and_keeps_history():
    manager, _ = two_frames_shown()
    assert manager.claim(0, F + 9, 0, 0, 0.0)[0] == "ok"
    assert manager.claim(0, F + 2, 0, 0, 0.0)[0] == "ok"
    assert manager.claim(0, F + 3, 0, 0, 0.0)[0] == "frame_full"
    assert history(manager) == (F + 1, F + 1, F + 1)


# Rule 3a: a jump with no frame open

@pytest.mark.parametrize("jump", [9, 10, 127, 128, 149, 246])
def test_jump_with_no_frame_open_starts_the_count_again(jump):
    manager, display = two_frames_shown()
    number = (F + 1 + jump) % 256
    assert manager.claim(0, number, 0, 0, 0.0)[0] == "ok"
    assert history(manager) == (None, None, None)
    assert manager.counters["frame_discarded"] == 0

    manager.end_of_frame(number, 1.0)
    assert manager.newest_eof == number
    write(manager, number, 0, time=2.0)
    assert manager.last_closed == number and manager.last_handed == number
    assert display.waiting.frame == number
    assert manager.counters["frame_skipped"] == 0

    following = (number + 1) % 256
    assert manager.claim(0, following, 0, 0, 3.0)[0] == "ok"
    assert manager.last_closed == number


def test_jump_keeps_weights_and_the_pending_set_with_its_frame():
    manager, _ = two_frames_shown()
    manager.current = W03
    assert manager.commit(F + 3, W05, 0.0)
    far = (F + 150) % 256
    assert manager.claim(0, far, 0, 0, 0.0)[0] == "ok"
    # F + 3 is newer than F + 150 modulo 256
    assert manager.pending == (F + 3, W05)
    assert manager.find(far).weights == W03

    manager, _ = two_frames_shown()
    manager.current = W03
    assert manager.commit(F + 3, W05, 0.0)
    assert manager.claim(0, F + 11, 0, 0, 0.0)[0] == "ok"
    assert manager.pending is None
    assert manager.find(F + 11).weights == W05


def test_jump_with_only_draining_slots_answers_frame_full_and_keeps_history():
    manager, _ = two_frames_shown()
    assert manager.claim(0, F + 11, 0, 0, 0.0, held=2)[0] == "frame_full"
    assert history(manager) == (F + 1, F + 1, F + 1)
    assert manager.claim(0, F + 11, 0, 0, 0.0, held=1)[0] == "ok"
    assert history(manager) == (None, None, None)


def test_example_of_the_rule_on_the_top_level_model():
    case, outcome = gen.build("framejump")
    numbers = [250, 251, 5, 6, 7, 8]
    assert outcome.nominal.complete() == numbers
    assert outcome.shown == numbers
    counters = outcome.counters
    assert counters["accepted[0]"] == 24
    assert counters["stale_frame[0]"] == 0
    assert counters["frame_complete"] == 6
    assert counters["frame_discarded"] == 0
    assert set(counters) == set(outcome.nominal.counters)


# Rule 3b: a jump with a frame open

def test_jump_with_a_frame_open_discards_it():
    manager, display = two_frames_shown()
    discarded = []
    manager.on_discard = lambda numbers, time: discarded.append(numbers)
    manager.claim(0, F + 2, 0, 0, 0.0)
    store = manager.find(F + 2).store

    assert manager.claim(0, F + 12, 0, 0, 1.0)[0] == "stale_frame"
    assert discarded == [[F + 2]]
    assert manager.open == []
    assert history(manager) == (None, None, None)
    assert manager.counters["frame_discarded"] == 1
    assert (manager.finished[-1].number, manager.finished[-1].complete) == (F + 2, False)
    assert manager.buffers[store] == OPEN

    status, new_store, _ = manager.claim(0, F + 12, 0, 0, 2.0)
    assert status == "ok" and new_store != store
    manager.tile_written(tile(F + 2, store), 3.0)
    assert manager.buffers[store] == FREE and manager.draining == []
    assert manager.find(F + 12) is not None

    write(manager, F + 12, 0, time=4.0)
    assert display.waiting.frame == F + 12
    assert manager.counters["frame_complete"] == 3


def test_jump_with_a_closing_frame_discards_it():
    manager, _ = make()
    fill(manager, F)
    manager.claim(0, F + 1, 0, 0, 0.0)
    close_at_deadline(manager, F + 1)
    assert manager.find(F + 1).closing and manager.last_closed == F + 1
    assert manager.claim(0, F + 20, 0, 0, 0.0)[0] == "stale_frame"
    assert manager.counters["frame_discarded"] == 1
    assert manager.open == [] and manager.last_closed is None


def test_frames_discarded_by_a_jump_hold_their_slots_until_written():
    manager, _ = make()
    fill(manager, F)
    manager.claim(0, F + 1, 0, 0, 0.0)
    manager.claim(0, F + 2, 0, 0, 0.0)
    stores = [manager.find(F + 1).store, manager.find(F + 2).store]
    assert manager.claim(0, F + 100, 0, 0, 0.0)[0] == "stale_frame"
    assert manager.counters["frame_discarded"] == 2
    assert manager.claim(0, F + 100, 0, 0, 0.0)[0] == "frame_full"
    manager.tile_written(tile(F + 2, stores[1]), 1.0)
    assert manager.claim(0, F + 100, 0, 0, 2.0)[0] == "ok"
    assert manager.buffers.count(OPEN) == 2


def test_jump_closes_the_tiles_of_the_discarded_frame_on_every_link():
    class Port:
        def __init__(self, manager):
            self.manager = manager
            self.resolved = []

        def claim(self, link, number, col, row, time):
            return self.manager.claim(link, number, col, row, time)

        def end_of_frame(self, number, time):
            self.manager.end_of_frame(number, time)

        def tile_resolved(self, tile, time):
            self.resolved.append(tile)

    manager, _ = make((2, 1))
    port = Port(manager)
    schedulers = [Scheduler(link, (2, 1), port, pixels=False) for link in range(2)]
    manager.on_discard = lambda numbers, time: [s.discard(numbers, time) for s in schedulers]
    fill(manager, F)

    def send(link, number, col, slot, pass_index):
        schedulers[link].descriptor(PassDescriptor(number, col, 0, slot, pass_index, None), 0.0)

    send(0, F + 1, 0, 0, 0)
    send(1, F + 1, 1, 0, 0)
    send(1, F + 1, 1, 0, 1)
    send(1, F + 12, 1, 1, 0)
    assert schedulers[1].counters["stale_frame"] == 1
    assert [(t.link, t.frame, t.passes) for t in port.resolved] == [(0, F + 1, [0]), (1, F + 1, [0, 1])]
    assert [s.counters["closed_short"] for s in schedulers] == [1, 1]
    assert all(s.open_tiles() == [] for s in schedulers)

    send(1, F + 12, 1, 1, 1)
    assert manager.find(F + 12) is not None
    assert schedulers[1].counters["accepted"] == 3


def test_discard_of_the_open_frame_on_the_top_level_model():
    case, outcome = gen.build("framejump_open")
    assert outcome.nominal.complete() == [40, 41, 52, 53, 54]
    assert outcome.nominal.discarded() == [42]
    assert outcome.shown == [40, 41, 52, 53, 54]
    passes = {number: recipe[(0, 0)][1] for number, recipe in outcome.nominal.recipes().items()}
    assert passes[52] == (1, 2, 3) and passes[53] == (0, 1, 2, 3)
    counters = outcome.counters
    assert counters["stale_frame[0]"] == 1
    assert counters["closed_short[0]"] == 2
    assert counters["frame_discarded"] == 1


def test_jump_past_127_on_the_top_level_model():
    case, outcome = gen.build("framejump_far")
    assert outcome.nominal.complete() == [200, 201, 94, 95, 96]
    assert outcome.shown == [200, 201, 94, 95, 96]
    assert outcome.counters["stale_frame[0]"] == 0
    assert outcome.counters["accepted[0]"] == 20


# End of frame

@pytest.mark.parametrize("distance,moves", [
    (0, False), (1, True), (8, True), (127, True), (128, True), (149, True),
    (247, True), (248, False), (255, False)])
def test_newest_end_of_frame_moves_unless_at_most_eight_behind(distance, moves):
    manager, _ = make()
    manager.end_of_frame(F, 0.0)
    number = (F + distance) % 256
    manager.end_of_frame(number, 0.0)
    assert manager.newest_eof == (number if moves else F)


def test_newest_end_of_frame_follows_a_jump_past_127():
    manager, _ = make()
    for number, newest in ((F, F), (F + 1, F + 1), (F + 150, F + 150), (F + 149, F + 150),
                           (F + 151, F + 151)):
        manager.end_of_frame(number % 256, 0.0)
        assert manager.newest_eof == newest % 256

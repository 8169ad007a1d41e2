import heapq

import pytest

from daloa_model import cases_frames, cases_reset, gen, resets
from daloa_model.frames import FREE, JUMP_HOLD_NS, OPEN
from daloa_model.link import PassDescriptor
from daloa_model.scheduler import Scheduler, Tile
from daloa_model.top import Engine, Timing, settle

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

def test_jump_with_a_frame_open_discards_it_and_answers_retry():
    manager, display = two_frames_shown()
    discarded = []
    manager.on_discard = lambda numbers, time: discarded.append(numbers)
    manager.claim(0, F + 2, 0, 0, 0.0)
    store = manager.find(F + 2).store
    counters = dict(manager.counters)

    assert manager.claim(0, F + 12, 0, 0, 1.0)[0] == "retry"
    assert discarded == [[F + 2]]
    assert manager.open == []
    assert history(manager) == (None, None, None)
    assert manager.counters == {**counters, "frame_discarded": 1}
    assert (manager.finished[-1].number, manager.finished[-1].complete) == (F + 2, False)
    assert manager.buffers[store] == FREE

    # the claim again opens the new frame at once, here in the buffer that
    # F + 2 has just given back, the lowest free one
    status, new_store, _ = manager.claim(0, F + 12, 0, 0, 1.0)
    assert status == "ok" and new_store == store
    assert discarded == [[F + 2]]

    # a late written report of the discarded tile counts for nothing
    manager.tile_written(tile(F + 2, store), 3.0)
    assert manager.find(F + 12).written == {}

    write(manager, F + 12, 0, time=4.0)
    assert display.waiting.frame == F + 12
    assert manager.counters["frame_complete"] == 3


def test_jump_with_a_closing_frame_discards_it():
    manager, _ = make()
    fill(manager, F)
    manager.claim(0, F + 1, 0, 0, 0.0)
    close_at_deadline(manager, F + 1)
    assert manager.find(F + 1).closing and manager.last_closed == F + 1
    assert manager.claim(0, F + 20, 0, 0, 0.0)[0] == "retry"
    assert manager.counters["frame_discarded"] == 1
    assert manager.open == [] and manager.last_closed is None
    assert manager.claim(0, F + 20, 0, 0, 0.0)[0] == "ok"


def two_frames_open_then_jump(jump=100, time=0.0):
    """Frame F written, F + 1 and F + 2 open with a claimed tile each, then
    the claim of a jump, which discards both."""
    manager, _ = make()
    fill(manager, F)
    manager.claim(0, F + 1, 0, 0, time)
    manager.claim(0, F + 2, 0, 0, time)
    stores = [manager.find(F + 1).store, manager.find(F + 2).store]
    number = (F + 2 + jump) % 256
    assert manager.claim(0, number, 0, 0, time)[0] == "retry"
    assert manager.counters["frame_discarded"] == 2
    return manager, stores, number


def test_frames_discarded_by_a_jump_free_their_records_and_buffers_at_once():
    manager, stores, number = two_frames_open_then_jump()
    assert manager.open == []
    assert [manager.buffers[store] for store in stores] == [FREE, FREE]

    # the claim again and the next frame both open, with no counter moving
    counters = dict(manager.counters)
    assert manager.claim(0, number, 0, 0, 0.0)[0] == "ok"
    assert manager.claim(1, (number + 1) % 256, 0, 0, 0.0)[0] == "ok"
    assert manager.counters == counters
    assert manager.buffers.count(OPEN) == 2
    # with two open the answer is frame_full, never retry
    assert manager.claim(0, (number + 2) % 256, 0, 0, 0.0)[0] == "frame_full"

    # late written reports of the discarded tiles count for nothing
    for number_before, store in zip((F + 1, F + 2), stores):
        manager.tile_written(tile(number_before, store), 1.0)
    assert [frame.written for frame in manager.open] == [{}, {}]


def test_claim_after_a_jump_is_full_only_for_records_other_discards_hold():
    manager, stores, number = two_frames_open_then_jump()
    # frames that a memory reset discarded hold their records through held
    assert manager.claim(0, number, 0, 0, 0.0, held=2)[0] == "frame_full"
    assert manager.claim(0, number, 0, 0, 0.0, held=1)[0] == "ok"


def test_loss_of_every_link_after_a_jump_finds_nothing_held():
    manager, stores, number = two_frames_open_then_jump()
    assert manager.all_links_down(1.0) == []
    assert manager.counters["frame_discarded"] == 2
    assert [manager.buffers[store] for store in stores] == [FREE, FREE]
    assert manager.claim(0, number, 0, 0, 2.0)[0] == "ok"


def two_shown_two_open_then_jump(time):
    """F - 1 on display and F waiting, so that F + 1 and F + 2 open in the
    last two buffers, then a jump at the time given."""
    manager, display = make()
    fill(manager, F - 1)
    display.switch(0.0)
    fill(manager, F)
    manager.claim(0, F + 1, 0, 0, 0.0)
    manager.claim(0, F + 2, 0, 0, 0.0)
    stores = [manager.find(F + 1).store, manager.find(F + 2).store]
    assert sorted(stores) == [2, 3]
    number = (F + 2 + 100) % 256
    assert manager.claim(0, number, 0, 0, time)[0] == "retry"
    return manager, stores, number


def test_buffer_freed_by_a_jump_does_not_reopen_for_its_frame_during_the_hold():
    jump = 1000.0
    manager, stores, number = two_shown_two_open_then_jump(jump)
    assert manager.claim(0, number, 0, 0, jump)[0] == "ok"
    assert manager.find(number).store == stores[0]

    # History is invalid, so a late pass of F + 2 opens it again, but only
    # F + 2's own buffer is free.
    assert manager.claim(1, F + 2, 0, 0, jump + JUMP_HOLD_NS - 1.0)[0] == "frame_full"
    status, store, _ = manager.claim(1, F + 2, 0, 0, jump + JUMP_HOLD_NS)
    assert status == "ok" and store == stores[1]


def test_a_later_jump_restarts_the_hold_of_every_buffer():
    first = 1000.0
    manager, stores, number = two_shown_two_open_then_jump(first)
    assert manager.claim(0, number, 0, 0, first)[0] == "ok"

    # a second jump discards the new frame, closing by then, and holds its
    # buffer too
    second = first + JUMP_HOLD_NS - 1000.0
    close_at_deadline(manager, number, second)
    later = (number + 50) % 256
    assert manager.claim(0, later, 0, 0, second)[0] == "retry"
    assert manager.claim(0, later, 0, 0, second)[0] == "ok"
    assert manager.find(later).store == stores[0]

    # F + 2's buffer stays held until the second hold ends
    assert manager.claim(1, F + 2, 0, 0, first + JUMP_HOLD_NS + 1000.0)[0] == "frame_full"
    status, store, _ = manager.claim(1, F + 2, 0, 0, second + JUMP_HOLD_NS)
    assert status == "ok" and store == stores[1]


def test_far_jump_with_a_frame_open_answers_retry():
    manager, display = two_frames_shown()
    manager.claim(0, F + 2, 0, 0, 0.0)
    far = (F + 2 + 150) % 256
    # the new number looks older than the open frame
    assert manager.claim(0, far, 0, 0, 1.0)[0] == "retry"
    assert manager.counters["frame_discarded"] == 1
    assert manager.claim(0, far, 0, 0, 1.0)[0] == "ok"
    assert [frame.number for frame in manager.open] == [far]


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


def test_jump_closes_the_tiles_of_the_discarded_frame_on_every_link():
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
    # the claim of F + 12 was answered retry, and the claim again opened it
    assert schedulers[1].counters["stale_frame"] == 0
    assert schedulers[1].parked is None
    assert [(t.link, t.frame, t.passes) for t in port.resolved] == [(0, F + 1, [0]), (1, F + 1, [0, 1])]
    assert [s.counters["closed_short"] for s in schedulers] == [1, 1]
    assert schedulers[0].open_tiles() == []
    assert [(t.frame, t.passes) for t in schedulers[1].open_tiles()] == [(F + 12, [0])]

    send(1, F + 12, 1, 1, 1)
    assert manager.find(F + 12) is not None
    assert schedulers[1].counters["accepted"] == 4


def jump_engine(engine_class=Engine, **case_changes):
    """An engine on a one-tile case, driven by hand: F written and shown,
    then F + 1 and F + 2 open, each with pass 0 of its tile on link 0."""
    case = cases_frames.jump_builder("hand", 4, seed=1).build()
    if engine_class is not Engine:
        case = cases_reset.finish(cases_frames.jump_builder("hand", 4, seed=1), cases_reset.Script())
    engine = engine_class(case, Timing(case.bounds), pixels=False)
    scheduler = engine.schedulers[0]
    for p in range(4):
        scheduler.descriptor(PassDescriptor(F, 0, 0, 0, p, None), 0.0)
    written(engine, 1.0)
    scheduler.end_of_frame(F, 1.0)
    assert engine.manager.last_closed == F
    scheduler.descriptor(PassDescriptor(F + 1, 0, 0, 0, 0, None), 2.0)
    scheduler.descriptor(PassDescriptor(F + 2, 0, 0, 1, 0, None), 3.0)
    assert [frame.number for frame in engine.manager.open] == [F + 1, F + 2]
    return engine, scheduler


def written(engine, time, frame=None):
    """Report the resolved tiles waiting in the engine's queue as written."""
    keep = []
    while engine.heap:
        entry = heapq.heappop(engine.heap)
        if entry[2] != "written":
            keep.append(entry)
            continue
        tile = entry[3] if isinstance(entry[3], Tile) else entry[3][0]
        if frame is not None and tile.frame != frame:
            keep.append(entry)
            continue
        engine.manager.tile_written(tile, time)
    for entry in keep:
        heapq.heappush(engine.heap, entry)


def test_two_frames_open_the_first_pass_of_the_new_frame_opens_it():
    engine, scheduler = jump_engine()
    number = F + 12
    scheduler.descriptor(PassDescriptor(number, 0, 0, 2, 0, None), 10.0)
    # both old frames discarded and their tiles closed short, and the claim
    # again opened the new frame with this pass
    assert engine.manager.counters["frame_discarded"] == 2
    assert scheduler.counters["closed_short"] == 2
    assert scheduler.parked is None
    assert [frame.number for frame in engine.manager.open] == [number]

    # the link's later packets and end of frame go on at once
    counters = dict(scheduler.counters)
    for p in (1, 2, 3):
        scheduler.descriptor(PassDescriptor(number, 0, 0, 2, p, None), 11.0 + p)
    scheduler.end_of_frame(number, 15.0)
    assert scheduler.queue == []
    assert scheduler.counters == {**counters, "accepted": counters["accepted"] + 3}
    assert scheduler.counters["stale_frame"] == 0 and scheduler.counters["frame_full"] == 0
    assert engine.manager.newest_eof == number

    # the discarded tiles are written first and count for nothing
    written(engine, 20.0, frame=F + 1)
    written(engine, 20.0, frame=F + 2)
    assert engine.manager.find(number).written == {}

    # pass 3 closed the tile, which resolves from all four passes
    written(engine, 30.0, frame=number)
    assert engine.manager.finished[-1].number == number
    assert engine.manager.finished[-1].complete
    assert engine.manager.finished[-1].tiles[(0, 0)].passes == [0, 1, 2, 3]


def test_passes_back_to_back_after_a_jump_crowd_no_pass_buffer():
    engine, scheduler = jump_engine()
    accepted = scheduler.counters["accepted"]
    for p in range(4):
        scheduler.descriptor(PassDescriptor(F + 12, 0, 0, 2, p, None), 10.0 + p)
    assert scheduler.crowded == [] and engine.crowded() == []
    assert scheduler.counters["accepted"] == accepted + 4


def test_case_with_the_new_frame_back_to_back_is_accepted():
    """framejump_two with pass 3 of the new frame right behind the others:
    every pass is accepted for any drain time."""
    b = cases_frames.jump_builder("framejump_two_back_to_back", 9, seed=35)
    cases_frames.send(b, 80, 1)
    cases_frames.send(b, 81, 2, slot=0, passes=(0, 1), eof=False)
    cases_frames.send(b, 82, 3, slot=1, passes=(0, 1), eof=False)
    for edge, number in enumerate(range(92, 96), start=5):
        cases_frames.send(b, number, edge, slot=2)
    outcome = settle(b.build(), pixels=False)
    assert outcome.problems == []
    assert outcome.nominal.complete() == [80, 92, 93, 94, 95]
    assert outcome.counters["accepted[0]"] == 24
    assert outcome.counters["overflow[0]"] == 0


def test_loss_of_every_link_after_a_jump_discards_only_the_new_frame():
    engine, scheduler = jump_engine()
    scheduler.descriptor(PassDescriptor(F + 12, 0, 0, 2, 0, None), 10.0)
    scheduler.descriptor(PassDescriptor(F + 12, 0, 0, 2, 1, None), 11.0)
    engine._discarded(engine.manager.all_links_down(12.0), 12.0)
    assert engine.manager.counters["frame_discarded"] == 3
    assert scheduler.open_tiles() == [] and scheduler.counters["closed_short"] == 3

    # no record is held, so the next pass opens the frame again at once
    scheduler.descriptor(PassDescriptor(F + 12, 0, 0, 2, 2, None), 13.0)
    assert engine.manager.find(F + 12) is not None
    assert scheduler.counters["frame_full"] == 0


def test_memory_reset_after_a_jump_drains_only_the_new_frame():
    engine, scheduler = jump_engine(resets.ResetEngine)
    scheduler.descriptor(PassDescriptor(F + 12, 0, 0, 2, 0, None), 10.0)
    store = engine.manager.find(F + 12).store
    engine._memory_reset(12.0)
    assert engine.draining == [(F + 12, store)]

    # one record is held, so one frame opens and a second is frame_full
    scheduler.descriptor(PassDescriptor(F + 13, 0, 0, 0, 0, None), 13.0)
    assert engine.manager.find(F + 13) is not None
    scheduler.descriptor(PassDescriptor(F + 14, 0, 0, 1, 0, None), 14.0)
    assert scheduler.counters["frame_full"] == 1 and scheduler.counters["stale_frame"] == 0


def test_core_reset_after_a_jump_forgets_the_new_tile_and_the_hold():
    engine, scheduler = jump_engine(resets.ResetEngine)
    scheduler.descriptor(PassDescriptor(F + 12, 0, 0, 2, 0, None), 10.0)
    scheduler.descriptor(PassDescriptor(F + 12, 0, 0, 2, 1, None), 11.0)
    assert engine.manager.jumped
    engine._core_reset(12.0)
    assert scheduler.open_tiles() == [] and scheduler.queue == []
    assert engine.manager.open == [] and engine.manager.jumped == {}


def test_discard_of_the_open_frame_on_the_top_level_model():
    case, outcome = gen.build("framejump_open")
    assert outcome.nominal.complete() == [40, 41, 52, 53, 54]
    assert outcome.nominal.discarded() == [42]
    assert outcome.shown == [40, 41, 52, 53, 54]
    passes = {number: recipe[(0, 0)][1] for number, recipe in outcome.nominal.recipes().items()}
    assert passes[52] == (0, 1, 2, 3) and passes[53] == (0, 1, 2, 3)
    counters = outcome.counters
    assert counters["stale_frame[0]"] == 0
    assert counters["frame_full[0]"] == 0
    assert counters["accepted[0]"] == 22
    assert counters["closed_short[0]"] == 1
    assert counters["frame_discarded"] == 1


@pytest.mark.parametrize("name,complete,discarded,closed_short", [
    ("framejump_reuse", [60, 71, 72, 73, 74], [61], 1),
    ("framejump_two", [80, 92, 93, 94, 95], [81, 82], 2),
    ("framejump_far_open", [200, 201, 96, 97, 98], [202], 1),
    ("framejump_two_burst", [80, 92, 93, 94, 95], [81, 82], 2),
    ("framejump_two_paced", [110, 122, 123, 124, 125], [111, 112], 2),
])
def test_jump_with_frames_open_on_the_top_level_model(name, complete, discarded, closed_short):
    case, outcome = gen.build(name)
    assert outcome.nominal.complete() == complete
    assert outcome.nominal.discarded() == discarded
    assert outcome.shown == complete
    passes = {number: recipe[(0, 0)][1] for number, recipe in outcome.nominal.recipes().items()}
    assert all(passes[number] == (0, 1, 2, 3) for number in complete)
    counters = outcome.counters
    assert counters["stale_frame[0]"] == 0
    assert counters["frame_full[0]"] == 0
    assert counters["closed_short[0]"] == closed_short
    assert counters["frame_discarded"] == len(discarded)
    assert counters["accepted[0]"] == 4 * len(complete) + 2 * len(discarded)


@pytest.mark.parametrize("name", ["framejump_links_paced", "framejump_links_burst"])
def test_jump_with_tiles_open_on_every_link_on_the_top_level_model(name):
    outcome = settle(cases_frames.CASES[name](), pixels=False)
    assert outcome.problems == []
    complete = [140, 152, 153, 154, 155]
    assert outcome.nominal.complete() == complete
    assert outcome.nominal.discarded() == [141, 142]
    assert outcome.shown == complete
    for recipe in outcome.nominal.recipes().values():
        assert len(recipe) == 8
        assert all(passes == (0, 1, 2, 3) for _, passes, _ in recipe.values())
    counters = outcome.counters
    for link in range(4):
        assert counters[f"accepted[{link}]"] == 8 * len(complete) + 6
        assert counters[f"closed_short[{link}]"] == 3
        assert counters[f"stale_frame[{link}]"] == 0
        assert counters[f"frame_full[{link}]"] == 0
        assert counters[f"overflow[{link}]"] == 0
    assert counters["frame_discarded"] == 2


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

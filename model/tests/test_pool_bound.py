"""Pool model: the in-phase full-rate run, and the worst alignments of the specification."""

from statistics import mean

import pytest

import pool_bound as pool
from daloa_model import fullrate


@pytest.fixture(scope="module")
def inphase_run():
    return pool.inphase_run(phases=20, tiles=24)


def test_inphase_run_longest_wait_per_path(inphase_run):
    waits, _ = inphase_run
    assert [max(w) for w in waits] == [1, 1, 543, 1249]


def test_inphase_run_mean_burst_wait(inphase_run):
    # The run's largest totals per frame period, 57,968 and 120,385 clocks, hold
    # 106 bursts whose first two rounds cost paths 2 and 3 two and three clocks
    # each, and two more tiles: 542.8 and 1,129.6 clocks for the third round.
    waits, _ = inphase_run
    assert abs(mean(w for w in waits[2] if w > 50) - 542.8) < 1
    assert abs(mean(w for w in waits[3] if w > 50) - 1129.6) < 0.02 * 1129.6


def test_inphase_run_keeps_the_lanes_going(inphase_run):
    _, results = inphase_run
    assert max(max(r.fill) for r in results) == 1
    assert max(max(r.slot_wait) for r in results) == 0
    assert sum(sum(r.drops) for r in results) == 0


@pytest.mark.parametrize("buffers, alignment, pool_wait", [
    (8, pool.inphase(), [1, 2, 545, 1250]),
    (8, pool.inphase(switch_after=3235), [1, 355, 906, 1456]),
    (10, pool.inphase(), [1, 2, 3, 4]),
    (10, pool.inphase(switch_after=3235), [1, 2, 3, 355]),
    (11, pool.inphase(switch_after=3235), [1, 2, 3, 4]),
])
def test_inphase_worst_pool_wait(buffers, alignment, pool_wait):
    found = pool.evaluate(alignment, buffers)
    assert found["pool"] == pool_wait
    assert found["slot"] == 0
    assert found["fill"] == 1
    assert round(found["room"]) == 1079


def test_longest_wait_follows_the_last_link_to_ask():
    # link 0 a clock late asks last in every round, so round robin serves it last
    found = pool.evaluate(pool.inphase(switch_after=3235), 8, latencies=(1, 0, 0, 0))
    assert found["pool"] == [1454, 1, 355, 905]


@pytest.mark.parametrize("buffers, slot_wait, fill, room", [
    (8, 795, 2, 286),
    (10, 0, 1, 1080),
    (11, 0, 1, 1080),
])
def test_closed_short_tile(buffers, slot_wait, fill, room):
    found = pool.evaluate(pool.closed_short(), buffers)
    assert found["slot"] == slot_wait
    assert found["fill"] == fill
    assert round(found["room"]) == room
    assert found["drops"] == 0


def test_complete_tiles_never_hold_a_lane():
    alignment = pool.complete_tiles()
    pool.check_order(pool.decode(alignment.actions[3]))
    found = pool.evaluate(alignment, 8)
    assert found["slot"] == 0
    assert found["pressure"] == -283


@pytest.mark.parametrize("link", range(4))
def test_standard_order_is_the_full_rate_nodes(link):
    packets = pool.decode(pool.standard_actions(60))
    pool.check_order(packets)
    grid = [(g % 40, g // 40) for g in range(link, 40 * 32, 4)]
    ours = [(*grid[p.tile], p.node_slot, p.pass_index) for p in packets]
    assert ours == fullrate.packet_order(link, (40, 32))[:60]


def test_a_late_notification_never_resumes_a_process_early():
    kernel = pool.Kernel()
    signal = pool.Signal(kernel)
    resumed = []

    def process():
        yield (signal, 10)
        yield 100
        resumed.append(kernel.now)

    kernel.start(process())
    kernel.call(50, signal.notify)
    kernel.run(1000)
    assert resumed == [100]


def test_check_order_refuses_a_reused_open_slot():
    with pytest.raises(ValueError):
        pool.check_order(pool.decode([0, 1, 3]))

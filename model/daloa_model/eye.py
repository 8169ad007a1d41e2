"""Link eye sweep: passing taps of a lane, the run the sweep chooses, and link-up times."""

from .link import WORD_NS

TAPS = 128
TAP_PS = 25

# IDDR71B model of the testbenches: data that moves within this window of an
# edge of the edge clock is sampled wrong
SETUP_PS = 100
HOLD_PS = 100

# Sweep constants of the link receiver
WINDOW_WORDS = 1152
SETTLE_WORDS = 4
HELD_TIMEOUT_WINDOWS = 4
CENTRE_CLOCKS_PER_STEP = 4
PACKET_PERIOD_WORDS = 1116

# Evaluation after the last window: the wait for the last tap's flags, nine
# passes over the flag store (one per lane and one that rewrites the last
# lane's flags for the centring), two clocks of pipeline and the result clock
EVALUATION_CLOCKS = 8 + 9 * 128 + 2 + 1

# Core-side restart sequencer
CORE_MHZ = (90.0, 120.0)
STEADY_CLOCKS = 256
RESTART_CLOCKS = 48
STEP_CLOCKS = 4

# Idle check before a sweep: a window at tap 0, then one at this tap
CHECK_TAP = 32

# Reset release, PLL lock and the restart itself before a link starts its
# first sweep after configuration, taken generously
START_ALLOWANCE_NS = 12000.0


def passing(skew_ps, bit_ps, setup_ps=SETUP_PS, hold_ps=HOLD_PS, tap_ps=TAP_PS):
    """Pass or fail of every tap for a lane whose data arrive skew_ps late.

    The node changes data at the start of each bit and moves its clock half a
    bit (bit_ps // 2) later. Behind the DELAYF a data edge lands at phase
    (skew + tap * 25 - bit_ps // 2) mod bit_ps after a clock edge, and the lane
    samples correctly unless that phase is within the hold time after an edge
    or within the setup time before one.
    """
    result = []
    for tap in range(TAPS):
        phase = (skew_ps + tap * tap_ps - bit_ps // 2) % bit_ps
        result.append(hold_ps <= phase <= bit_ps - setup_ps)
    return result


def choose(passes):
    """Run the sweep takes from the pass list in tap order: (centre, width), or
    None when the lane fails (no failing tap, or no passing tap)."""
    if all(passes) or not any(passes):
        return None
    first_fail = passes.index(False)
    start = next((t for t in range(first_fail + 1, TAPS) if passes[t]), None)
    if start is None:
        start, end = 0, first_fail - 1
    else:
        end = start
        while end + 1 < TAPS and passes[end + 1]:
            end += 1
    return (start + end) >> 1, end - start + 1


def lane_tap(skew_ps, bit_ps):
    """Tap and width the sweep settles on for one lane, or None."""
    return choose(passing(skew_ps, bit_ps))


def effective_delay_ps(skew_ps, bit_ps):
    """Arrival of a lane behind its chosen tap, for the word deskew."""
    chosen = lane_tap(skew_ps, bit_ps)
    assert chosen is not None, f"lane with skew {skew_ps} ps has no eye"
    return skew_ps + chosen[0] * TAP_PS


def window_ns(window_words):
    return window_words * WORD_NS


def sweep_ns(window_words):
    """LOADN, settle, then 128 windows that include their own settle words."""
    return (SETTLE_WORDS + TAPS * window_words) * WORD_NS


def evaluation_ns():
    return EVALUATION_CLOCKS * WORD_NS


def centre_ns():
    """Centring: LOADN, 127 MOVE steps of four link clocks, settle."""
    return (4 + (TAPS - 1) * CENTRE_CLOCKS_PER_STEP + SETTLE_WORDS) * WORD_NS


def idle_check_ns(window_words=WINDOW_WORDS):
    """One round of the idle check when tap 0 fails on every lane: the tap 0
    window, 32 MOVE pulses and the window at tap 32, and the LOADN and settle
    before the sweep starts again."""
    return (2 * window_words + CHECK_TAP * CENTRE_CLOCKS_PER_STEP
            + 2 * (4 + SETTLE_WORDS)) * WORD_NS


def training_ns():
    """Training with idle words that may wait for the next idle run, two packet periods at most."""
    return 2 * PACKET_PERIOD_WORDS * WORD_NS


def steady_ns():
    return (STEADY_CLOCKS / CORE_MHZ[1] * 1e3, STEADY_CLOCKS / CORE_MHZ[0] * 1e3)


def restart_ns(held_steps=TAPS - 1):
    """Restart sequence of the core side, with a load of held taps."""
    return (RESTART_CLOCKS / CORE_MHZ[1] * 1e3,
            (RESTART_CLOCKS + held_steps * STEP_CLOCKS) / CORE_MHZ[0] * 1e3)


def startup_ns(window_words=WINDOW_WORDS):
    """Link up after configuration: restart without taps to load, idle check,
    a sweep from tap 0, its evaluation, centring and training."""
    sweep = sweep_ns(window_words) + evaluation_ns()
    high = (START_ALLOWANCE_NS + steady_ns()[1] + restart_ns(0)[1] + idle_check_ns(window_words)
            + sweep + centre_ns() + training_ns())
    return sweep, high


def held_timeout_ns(window_words=WINDOW_WORDS):
    return HELD_TIMEOUT_WINDOWS * window_ns(window_words)


def held_return_ns():
    """Link up after its clock returns when the held taps lock."""
    return steady_ns()[0], steady_ns()[1] + restart_ns()[1] + training_ns()


def return_sweep_ns(window_words=WINDOW_WORDS):
    """Link up after its clock returns when the held taps no longer lock:
    steady clock, restart with up to 127 steps, held-tap time-out, one round
    of the idle check, sweep, evaluation, centring and training."""
    low = (steady_ns()[0] + restart_ns(0)[0] + held_timeout_ns(window_words)
           + sweep_ns(window_words) + evaluation_ns())
    high = (steady_ns()[1] + restart_ns()[1] + held_timeout_ns(window_words)
            + idle_check_ns(window_words) + sweep_ns(window_words) + evaluation_ns() + centre_ns()
            + training_ns())
    return low, high

import pytest

from daloa_model import cases_link, eye, stimulus
from daloa_model.link import WORD_NS


# Run choice, from the rules of the sweep

def test_first_passing_run_after_the_first_failure():
    # the run after the first failing taps is 6 to 11, although the last one is longer
    passes = [t < 3 or 6 <= t <= 11 or t >= 15 for t in range(eye.TAPS)]
    assert eye.choose(passes) == ((6 + 11) >> 1, 6)


def test_run_ends_at_the_last_tap():
    passes = [t >= 100 for t in range(eye.TAPS)]
    assert eye.choose(passes) == ((100 + 127) >> 1, 28)


def test_run_that_the_first_failure_ended():
    passes = [t < 40 for t in range(eye.TAPS)]
    assert eye.choose(passes) == (19, 40)


def test_lane_fails_without_a_failing_or_a_passing_tap():
    assert eye.choose([True] * eye.TAPS) is None
    assert eye.choose([False] * eye.TAPS) is None


def test_centre_rounds_down():
    passes = [10 <= t <= 13 for t in range(eye.TAPS)]
    assert eye.choose(passes) == (11, 4)


# Eye of the testbench's lane models

def test_eye_of_an_unskewed_lane():
    passes = eye.passing(0, 1667)
    # data edges land 834 ps after a clock edge at tap 0, so taps 0 to 29 pass,
    # 30 to 37 fail (within 100 ps of an edge) and 38 to 96 pass again
    assert passes[:30] == [True] * 30
    assert passes[30:38] == [False] * 8
    assert passes[38:97] == [True] * 59
    assert passes[97] is False
    assert eye.lane_tap(0, 1667) == (67, 59)


def test_centre_is_half_a_bit_from_the_data_edges():
    for skew in range(0, 3 * 1667, 97):
        tap, width = eye.lane_tap(skew, 1667)
        phase = (skew + tap * eye.TAP_PS - 1667 // 2) % 1667
        assert abs(phase - 1667 / 2) <= eye.TAP_PS, skew
        assert width in (58, 59)


def test_linkbits_needs_a_tap_per_lane():
    """No single DELAYF setting keeps every lane of a link of the linkbits case
    clear of its setup and hold window by more than 5 ps, while the sweep's
    taps leave each lane over 700 ps."""
    def margin(skew, bit, tap):
        phase = (skew + tap * eye.TAP_PS - bit // 2) % bit
        return min(phase - eye.HOLD_PS, bit - eye.SETUP_PS - phase)

    for link, skews in enumerate(cases_link.LINKBITS_SKEWS):
        bit = cases_link.NODE_BIT_PS[link]
        best_single = max(min(margin(s, bit, t) for s in skews) for t in range(eye.TAPS))
        assert best_single <= 5, link
        assert min(margin(s, bit, eye.lane_tap(s, bit)[0]) for s in skews) > 700, link
    whole = [s // cases_link.NODE_BIT_PS[link] for link, skews in enumerate(cases_link.LINKBITS_SKEWS)
             for s in skews]
    assert max(whole) == 6


def test_linkbits_lanes_stay_within_a_word_after_centring():
    for link, skews in enumerate(cases_link.LINKBITS_SKEWS):
        bit = cases_link.NODE_BIT_PS[link]
        delays = [eye.effective_delay_ps(s, bit) for s in skews]
        assert max(delays) - min(delays) < 6.5 * bit, link


# Link-up times

def test_sweep_takes_1_72_ms_at_the_production_window():
    assert eye.window_ns(1152) == pytest.approx(13440.0, abs=1.0)
    assert eye.sweep_ns(1152) == pytest.approx(1720.37e3, abs=50.0)
    low, high = eye.startup_ns(1152)
    assert 1.72e6 < low < high < 1.82e6


def test_evaluation_takes_1163_clocks():
    """Eye centring, Evaluation: 1,163 divided clocks, 13.6 us, the figure
    that tb_sweep_eval measures on the RTL."""
    assert eye.EVALUATION_CLOCKS == 1163
    assert eye.evaluation_ns() == pytest.approx(13.6e3, abs=50.0)


def test_link_up_times_match_the_specification_table():
    """Eye centring, Link-up times: 35.1 us with held taps, 1,857.3 us when
    they fail, 1,797.9 us for a restart that sweeps at once."""
    assert eye.held_return_ns()[1] == pytest.approx(35.1e3, abs=50.0)
    low, high = eye.return_sweep_ns(1152)
    assert high == pytest.approx(1857.3e3, abs=100.0)
    assert eye.held_timeout_ns(1152) == pytest.approx(4608 * WORD_NS)
    assert eye.idle_check_ns(1152) == pytest.approx(28.6e3, abs=50.0)
    assert high - low < 70e3
    start = eye.startup_ns(1152)[1] - eye.START_ALLOWANCE_NS
    assert start == pytest.approx(1797.9e3, abs=100.0)


def test_short_window_start_up_ends_before_the_first_edge():
    low, high = eye.startup_ns(128)
    assert high < stimulus.FIRST_EDGE_US * 1000.0


def test_first_edge_moves_after_the_start_up_sweep():
    saved = stimulus.sweep_window_words
    try:
        stimulus.sweep_window_words = 1152
        late = stimulus.smoke()
        stimulus.sweep_window_words = 128
        early = stimulus.smoke()
    finally:
        stimulus.sweep_window_words = saved
    assert early.first_edge_ps == round(stimulus.FIRST_EDGE_US * 1e6)
    assert late.first_edge_ps > early.first_edge_ps
    first = stimulus.first_traffic_ns(late)
    assert first >= late.bounds.start_ns[1] + stimulus.START_MARGIN_US * 1000.0
    assert stimulus.check_timing(late) == []


def test_guard_catches_traffic_before_the_links_are_up():
    case = stimulus.smoke()
    case.bounds.start_ns = (case.bounds.start_ns[0], stimulus.first_traffic_ns(case) + 1000.0)
    assert any("before the links are up" in problem for problem in stimulus.check_timing(case))

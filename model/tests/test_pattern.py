import numpy as np
import pytest

from daloa_model import cases_reset, registers
from daloa_model.display import Display, color_crc, pattern_image


def rgb(pixel):
    pixel = int(pixel)
    return pixel & 0x3FF, (pixel >> 10) & 0x3FF, (pixel >> 20) & 0x3FF


# Pattern image, from the rules of the test pattern

def test_bars_ramp_and_block_at_full_size():
    image = pattern_image(1280, 1024, 100).reshape(1024, 1280)
    assert [rgb(image[0, x]) for x in range(0, 1280, 160)] == [
        (1023, 1023, 1023), (1023, 1023, 0), (0, 1023, 1023), (0, 1023, 0),
        (1023, 0, 1023), (1023, 0, 0), (0, 0, 1023), (0, 0, 0)]
    assert rgb(image[511, 159]) == (1023, 1023, 1023) and rgb(image[511, 160]) == (1023, 1023, 0)
    # block at rows 512 to 543, columns 100 to 131
    assert rgb(image[512, 100]) == (1023, 0, 0) and rgb(image[543, 131]) == (1023, 0, 0)
    assert rgb(image[512, 99]) == (99, 99, 99) and rgb(image[512, 132]) == (132, 132, 132)
    assert rgb(image[544, 100]) == (100, 100, 100)
    # the ramp wraps at 1024
    assert rgb(image[1023, 1024]) == (0, 0, 0) and rgb(image[1023, 1279]) == (255, 255, 255)
    assert np.all(image >> np.uint64(30) == 0)


def test_short_raster_pattern():
    image = pattern_image(128, 64, 0).reshape(64, 128)
    assert rgb(image[0, 15]) == (1023, 1023, 1023) and rgb(image[0, 16]) == (1023, 1023, 0)
    assert rgb(image[31, 127]) == (0, 0, 0)
    assert all(rgb(image[y, 31]) == (1023, 0, 0) for y in range(32, 64))
    assert rgb(image[40, 32]) == (32, 32, 32)


def test_block_positions_give_distinct_crcs():
    crcs = {color_crc(pattern_image(128, 64, x0)) for x0 in range(97)}
    assert len(crcs) == 97


# Switching, from the rules of the video unit

def make(h_active=128):
    released = []
    display = Display(release=lambda store, skipped: released.append((store, skipped)), h_active=h_active)
    return display, released


def test_pattern_takes_effect_at_the_switch_point_only():
    display, _ = make()
    display.handover(1, 0, 0.0)
    display.select(5.0, True)
    display.switch(10.0)
    display.select(12.0, False)
    display.select(13.0, True)
    display.switch(20.0)
    display.select(21.0, False)
    display.switch(30.0)
    assert [(o.pattern, o.x0, o.frame, o.shown) for o in display.outputs] == [
        (True, 0, 1, False), (True, 1, 1, False), (False, 1, 1, True)]


def test_block_steps_and_wraps_and_restarts_at_zero():
    display, _ = make()
    display.select(0.0, True)
    for k in range(99):
        display.switch(float(k + 1))
    assert [o.x0 for o in display.outputs] == list(range(97)) + [0, 1]
    display.select(200.0, False)
    display.switch(201.0)
    display.select(202.0, True)
    display.switch(203.0)
    assert display.outputs[-1].x0 == 0


def test_frame_store_goes_on_under_the_pattern():
    display, released = make()
    display.select(0.0, True)
    display.handover(1, 0, 0.0)
    display.switch(1.0)
    display.handover(2, 1, 1.5)
    display.handover(3, 2, 1.6)
    display.switch(2.0)
    display.switch(3.0)
    assert released == [(1, True), (0, False)]
    assert display.counters["frame_repeated"] == 1
    assert display.hidden() == {1, 3}


def test_pixel_reset_turns_the_pattern_off():
    display, _ = make()
    display.select(0.0, True)
    display.switch(1.0)
    display.switch(2.0)
    display.pixel_reset()
    assert not display.pattern_on and display.x0 == 0


def test_crc_status_pattern_bit():
    assert registers.crc_status(7, False, 3, pattern=True) == 0x00030607


# The pattern case

@pytest.fixture(scope="module")
def pattern_case():
    case = cases_reset.pattern()
    outcome = cases_reset.settle(case)
    return case, outcome


def test_pattern_case_outputs(pattern_case):
    case, outcome = pattern_case
    assert outcome.problems == []
    plan = {edge: (o.pattern, o.x0, o.frame, o.shown) for edge, o in outcome.video.items() if edge >= 3}
    assert plan[3] == (False, 0, 1, True)
    assert [plan[edge][:2] for edge in (4, 5, 6)] == [(True, 0), (True, 1), (True, 2)]
    assert plan[7][0] is False and plan[8][0] is False
    assert plan[9][:2] == (True, 0)
    assert not any(plan[edge][0] for edge in (10, 11, 12))
    # frames only ever on display under the pattern are not to be shown
    assert outcome.shown == [1, 5, 6, 8, 9]
    assert outcome.nominal.discarded() == [3]


def test_write_near_a_switch_point_is_refused():
    case = cases_reset.pattern()
    write = next(a for a in case.script if a.kind == "write" and a.offset_us == 447.0)
    write.offset_us = 450.0
    assert any("test pattern" in problem for problem in cases_reset.settle(case).problems)


def test_script_keeps_clear_of_the_frame_crc_reads():
    case = cases_reset.pattern()
    assert cases_reset.crc_read_clashes(case) == []
    case.script[0].offset_us = 307.0
    assert cases_reset.crc_read_clashes(case)

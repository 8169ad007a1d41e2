from daloa_model.display import Display


def make():
    released = []
    display = Display(release=lambda store, skipped: released.append((store, skipped)))
    return display, released


def test_nothing_counted_before_first_frame():
    display, released = make()
    display.switch(0.0)
    assert display.counters["frame_repeated"] == 0
    assert display.shown == [] and released == []


def test_switch_shows_waiting_frame_and_releases_previous():
    display, released = make()
    display.handover(1, 0, 0.0)
    display.switch(1.0)
    display.handover(2, 1, 2.0)
    display.switch(3.0)
    assert display.shown == [(1.0, 1), (3.0, 2)]
    assert released == [(0, False)]
    assert display.holds() == [1]


def test_repeat_without_waiting_frame():
    display, released = make()
    display.handover(1, 0, 0.0)
    display.switch(1.0)
    display.switch(2.0)
    display.switch(3.0)
    assert display.counters["frame_repeated"] == 2
    assert released == []


def test_newer_frame_replaces_waiting_one():
    display, released = make()
    display.handover(1, 0, 0.0)
    display.switch(1.0)
    display.handover(2, 1, 2.0)
    display.handover(3, 2, 3.0)
    assert released == [(1, True)]
    display.switch(4.0)
    assert display.shown[-1] == (4.0, 3)
    assert released == [(1, True), (0, False)]


def test_pixel_reset_releases_everything():
    display, released = make()
    display.handover(1, 0, 0.0)
    display.switch(1.0)
    display.handover(2, 3, 2.0)
    display.pixel_reset()
    assert sorted(released) == [(0, False), (3, True)]
    assert display.holds() == []


# Frame CRC

import zlib

import numpy as np

from daloa_model import registers
from daloa_model.display import CRC_POLYNOMIAL, color_crc


def serial_crc(pixels):
    state = 0xFFFFFFFF
    for pixel in pixels:
        for b in range(30):
            bit = (int(pixel) >> b) & 1
            state = (state >> 1) ^ CRC_POLYNOMIAL if (state ^ bit) & 1 else state >> 1
    return state ^ 0xFFFFFFFF


def multiply_x(state, steps):
    for _ in range(steps):
        state = (state >> 1) ^ CRC_POLYNOMIAL if state & 1 else state >> 1
    return state


def video_unit_crc(pixels, start=0x36CEC187):
    """The video unit's form: the usual register over x^30, inverted, colors
    wired in at bit 0, and one more step after the last pixel."""
    inversion = multiply_x(0xFFFFFFFF, 30) ^ 0xFFFFFFFF
    state = start
    for pixel in pixels:
        state = multiply_x(state, 30) ^ inversion ^ (int(pixel) & 0x3FFFFFFF)
    return multiply_x(state, 30) ^ inversion


def test_color_crc_is_bitwise_crc32_of_the_colors():
    rng = np.random.default_rng(5)
    for count in (1, 2, 3, 4, 9, 64):
        pixels = rng.integers(0, 1 << 48, count, dtype=np.uint64)
        assert color_crc(pixels) == serial_crc(pixels & np.uint64(0x3FFFFFFF))


def test_color_crc_ignores_depth_and_matches_zlib_on_whole_bytes():
    assert color_crc(np.full(4, 0x3FFFFFFF, dtype=np.uint64)) == zlib.crc32(b"\xff" * 15)
    assert color_crc(np.full(4, 0xFFFF_FFFF_FFFF, dtype=np.uint64)) == 0x09AAB77F
    assert color_crc(np.zeros(1280 * 1024, dtype=np.uint64)) == 0x7032FEF8


def test_video_unit_form_gives_the_same_crc():
    assert multiply_x(0x36CEC187 ^ 0xFFFFFFFF, 30) == 0xFFFFFFFF
    assert multiply_x(0xFFFFFFFF, 30) ^ 0xFFFFFFFF == 0x33F170F1
    rng = np.random.default_rng(7)
    for count in (1, 5, 128):
        pixels = rng.integers(0, 1 << 30, count, dtype=np.uint64)
        assert video_unit_crc(pixels) == color_crc(pixels)


def test_one_color_bit_changes_the_crc():
    pixels = np.arange(64, dtype=np.uint64) * np.uint64(0x0100401)
    changed = pixels.copy()
    changed[17] ^= np.uint64(1 << 29)
    assert color_crc(changed) != color_crc(pixels)


def test_crc_status_fields():
    assert registers.crc_status(0x21, True, 44) == 0x002C0321
    assert registers.crc_status(0x21, False, 0x10001) == 0x00010221

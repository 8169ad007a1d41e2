"""Full-rate run: samples, packet order and the per-frame CRC shortcut."""

import zlib

import numpy as np
import pytest

from daloa_model import arith, fullrate, top
from daloa_model.link import Packet, crc32_bytes, payload_bytes
from daloa_model.stimulus import SMOKE_RASTER, interleave

GRID = (4, 2)


def small_case(frames=2):
    return fullrate.case(frames=frames, ppm=0.0, grid=GRID, raster=SMOKE_RASTER, deadline_line=40)


def with_samples(case):
    """The control case with the packets' samples filled in, as the nodes send them."""
    for items in case.links:
        for item in items:
            if item[0] == "P":
                packet = item[1]
                packet.samples = fullrate.samples(packet.frame, packet.col, packet.row,
                                                  packet.pass_index)
    return case


def test_samples_are_legal_operands():
    for frame in (0, 77, 255):
        for pass_index in range(4):
            colors, _ = arith.decode_samples(fullrate.samples(frame, 39, 31, pass_index))
            arith.products(colors, fullrate.WEIGHTS[pass_index])


def test_colors_follow_the_class_and_depth_the_tile():
    a = fullrate.samples(5, 1, 0, 2)
    b = fullrate.samples(5, 1 + fullrate.CLASSES, 0, 2)
    mask = np.uint64(0xFFFFFFFF)
    assert np.array_equal(a & mask, b & mask)
    assert not np.array_equal(a >> np.uint64(32), b >> np.uint64(32))
    assert not np.array_equal(a & mask, fullrate.samples(5, 2, 0, 2) & mask)
    assert not np.array_equal(a & mask, fullrate.samples(6, 1, 0, 2) & mask)


def test_some_exponents_are_wide():
    exponents = (fullrate.samples(9, 0, 0, 0) >> np.uint64(27)) & np.uint64(0x1F)
    assert exponents.min() < 8 and exponents.max() > 15


@pytest.mark.parametrize("link", range(4))
def test_packet_order_is_the_builders(link):
    grid = (40, 32)
    tiles = [(0, col, row) for row in range(grid[1]) for col in range(grid[0])
             if (row * grid[0] + col) % 4 == link]
    built = [(col, row, slot, p) for (_, col, row), slot, p in interleave(tiles)]
    assert fullrate.packet_order(link, grid) == built


def test_image_matches_the_model_pixel_for_pixel():
    case = with_samples(small_case())
    result = top.run(case, top.Timing(case.bounds), pixels=True)
    assert result.complete() == [fullrate.FIRST_FRAME, fullrate.FIRST_FRAME + 1]
    for number in result.complete():
        assert np.array_equal(fullrate.image(number, GRID), result.image(number))


def test_crc_differs_when_a_tile_of_the_same_class_is_misplaced():
    picture = fullrate.image(fullrate.FIRST_FRAME, fullrate.GRID).reshape(1024, 1280)
    other = 32 * fullrate.CLASSES
    assert fullrate.tile_class(0, 0) == fullrate.tile_class(fullrate.CLASSES, 0)
    swapped = picture.copy()
    swapped[:32, :32] = picture[:32, other:other + 32]
    swapped[:32, other:other + 32] = picture[:32, :32]
    assert fullrate.frame_crc(swapped.ravel()) != fullrate.frame_crc(picture.ravel())


def test_frame_crc_is_the_link_crc_over_six_byte_pixels():
    pixels = fullrate.image(3, GRID)[:300]
    assert fullrate.frame_crc(pixels) == crc32_bytes(payload_bytes(pixels))
    assert fullrate.frame_crc(pixels) == zlib.crc32(payload_bytes(pixels))
    changed = pixels.copy()
    changed[123] ^= np.uint64(1 << 40)
    assert fullrate.frame_crc(changed) != fullrate.frame_crc(pixels)


def test_packets_carry_the_crc_the_node_forms():
    packet = Packet(7, 3, 1, 2, 1, fullrate.samples(7, 3, 1, 1))
    assert packet.good
    assert list(packet.words())[-1][1] == crc32_bytes(payload_bytes(packet.clean_payloads()))


def test_expected_refuses_a_case_that_drops_passes():
    case = small_case()
    for items in case.links:
        for index, item in enumerate(items):
            if item[0] == "P" and item[1].pass_index == 2:
                del items[index]
                break
    with pytest.raises(fullrate.FullRateError):
        fullrate.expected(case, draws=2)


def test_full_case_settles_over_three_frames():
    case = fullrate.case(frames=3)
    outcome, crcs = fullrate.expected(case, draws=2)
    assert sorted(crcs) == [fullrate.FIRST_FRAME + k for k in range(3)]
    assert outcome.shown == sorted(crcs)
    assert len(set(crcs.values())) == 3


def test_lane_slot_order_is_the_pool_models_then_groups_of_three():
    import pool_bound

    order, short = fullrate.lane_slot_order(3, fullrate.GRID)
    tiles = [(i % 40, i // 40) for i in range(3, 40 * 32, 4)]
    model = pool_bound.decode(pool_bound.closed_short().actions[3])
    head = [tiles[p.tile] + (p.node_slot, p.pass_index) for p in model[:35]]
    assert order[:35] == head
    assert order[:12] == fullrate.packet_order(3, fullrate.GRID)[:12]
    assert short == tiles[5]
    passes = {}
    for col, row, _, pass_index in order:
        passes.setdefault((col, row), []).append(pass_index)
    assert list(passes) == tiles
    assert all(p == ([0, 1, 2] if tile == short else [0, 1, 2, 3]) for tile, p in passes.items())


def test_worst_alignment_aims_the_switch_point():
    case = fullrate.case(frames=2, ppm=-140.0, align="worst", bit_ps=(1667,) * 4)
    offset = dict(case.setup)["GENLOCK"] >> 8
    assert case.raster_delay_ns == pytest.approx(offset / 0.108)
    skip = case.traffic_edge - 2
    for index in (1, 2):
        edge = index + skip
        header = case.edge_ns(edge) + (case.lead_words[0] + 1.5 + 21 * 1027) * 7 * 1.667
        assert case.switch_ns(edge - 1) - header == pytest.approx(35900.0, abs=10.0)
    assert sorted(case.reordered) == [(2, 3)]
    assert case.lead_words == [0, 0, 0, 1]


def test_worst_alignment_refuses_nodes_out_of_phase():
    with pytest.raises(fullrate.FullRateError):
        fullrate.case(frames=2, lead_us=(0.0, 100.0, 200.0, 300.0), align="worst",
                      bit_ps=(1667,) * 4)
    with pytest.raises(fullrate.FullRateError):
        fullrate.case(frames=2, align="worst", bit_ps=(1667, 1666, 1668, 1667))


def test_worst_case_closes_one_tile_short_in_even_frames():
    case = fullrate.case(frames=2, ppm=-140.0, align="worst", bit_ps=(1667,) * 4)
    outcome, crcs = fullrate.expected(case, draws=2)
    assert sorted(crcs) == [fullrate.FIRST_FRAME, fullrate.FIRST_FRAME + 1]
    assert outcome.shown == sorted(crcs)
    assert outcome.counters["closed_short[3]"] == 1
    assert outcome.counters["overflow[3]"] == 0
    _, short = fullrate.lane_slot_order(3, fullrate.GRID)
    assert case.short == {fullrate.FIRST_FRAME + 1: {short: (0, 1, 2)}}

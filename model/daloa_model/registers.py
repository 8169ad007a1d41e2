"""Registers the model acts on, and counter names with their addresses."""

WEIGHT_STAGE = ("WEIGHT0", "WEIGHT1", "WEIGHT2", "WEIGHT3")
WEIGHT_COMMIT = "WEIGHT_COMMIT"

LINK_COUNTERS = ("crc_error", "framing_error", "overflow", "realign", "lost",
                 "accepted", "bad_header", "out_of_order", "stale_frame", "frame_full",
                 "duplicate_tile", "closed_short", "eye_fail")
UNIT_COUNTERS = ("frame_complete", "frame_discarded", "frame_skipped", "frame_repeated",
                 "frame_late", "weight_refused")

# Byte addresses, as decoded by rtl/registers.sv. Per-link counters sit at
# 0x100 + 0x40 * link + 4 * k and the unit's counters from 0x200.
ADDRESSES = {name: 0x20 + 4 * p for p, name in enumerate(WEIGHT_STAGE)}
ADDRESSES[WEIGHT_COMMIT] = 0x30
ADDRESSES["LINK_DELAY"] = 0x64
ADDRESSES["LINK_MODE"] = 0x70
ADDRESSES["VIDEO_SOURCE"] = 0x74
for _link in range(4):
    for _k, _name in enumerate(LINK_COUNTERS):
        ADDRESSES[f"{_name}[{_link}]"] = 0x100 + 0x40 * _link + 4 * _k
for _k, _name in enumerate(UNIT_COUNTERS):
    ADDRESSES[_name] = 0x200 + 4 * _k


VERSION = 0x004
VERSION_VALUE = 0x00010100
LINK_MODE = 0x070
VIDEO_SOURCE = 0x074

# Frame CRC report of the video unit
CRC_STATUS = 0x68
FRAME_CRC = 0x6C


def crc_status(number, displayed, sequence, pattern=False):
    """CRC_STATUS of a reported frame: number, displayed flag, valid, pattern, sequence."""
    return ((sequence & 0xFFFF) << 16 | int(pattern) << 10 | 1 << 9 | int(displayed) << 8
            | (number & 0xFF))


def link_tap(link, lane):
    """LINK_TAP of one lane: tap in use [6:0], width of the chosen run [15:8]."""
    return 0x300 + 0x20 * link + 4 * lane


def counter_names():
    names = [f"{name}[{link}]" for link in range(4) for name in LINK_COUNTERS]
    return names + list(UNIT_COUNTERS)


def address_token(name):
    address = ADDRESSES.get(name)
    return name if address is None else f"{address:04x}"


def name_of(token):
    for name, address in ADDRESSES.items():
        if token.lower() == f"{address:04x}":
            return name
    return token

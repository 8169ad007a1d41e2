# Floorplan regions of daloa_top on the LFE5U-85F, for nextpnr --pre-place
import json
import os
from pathlib import Path

DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
DEVICE = "LFE5U-85F"

# Cell types that the regions hold. IO cells, PLLs and clock buffers sit on
# fixed sites and must never be given a region.
FABRIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


class TileGrid:
    """Logic tiles, block RAM and multiplier sites of the device, in nextpnr x/y (Trellis column/row)."""

    def __init__(self, database=DATABASE, device=DEVICE):
        with open(Path(database) / "ECP5" / device / "tilegrid.json") as handle:
            tiles = json.load(handle)
        self.logic = set()
        ebr = {}
        dsp = {}
        for name, tile in tiles.items():
            location = name.split(":")[0].split("_")[-1]
            row, column = (int(part) for part in location[1:].split("C"))
            kind = tile["type"]
            if kind == "PLC2":
                self.logic.add((column, row))
            elif kind.startswith("MIB_EBR"):
                ebr[(column, row)] = int(kind[-1])
            elif kind.startswith("MIB_DSP"):
                dsp[(column, row)] = int(kind[-1])

        # Block RAM and multiplier tiles come in groups of nine (type suffix 0 to 8).
        # A DP16KD sits on members 0, 2, 4 and 6 of a group and a MULT18X18D on
        # members 0, 1, 4 and 5. The centre group of rows 22 and 70 has a clock
        # mux tile in place of MIB_EBR0, so groups are found from member 1.
        self.dp16kd = set()
        self.ebr_index = {}
        for (column, row), member in ebr.items():
            if member == 1:
                for index, offset in enumerate((0, 2, 4, 6)):
                    self.dp16kd.add((column - 1 + offset, row))
                    self.ebr_index[(column - 1 + offset, row)] = index
        self.mult18 = {site for site, member in dsp.items() if member in (0, 1, 4, 5)}

        columns = sorted({column for column, _ in self.logic})
        rows = sorted({row for _, row in self.logic})
        self.left, self.right = columns[0], columns[-1]
        self.top, self.bottom = rows[0], rows[-1]
        self.ebr_rows = sorted({row for _, row in self.dp16kd})
        self.dsp_rows = sorted({row for _, row in self.mult18})
        self.ebr_columns = sorted({column for column, _ in self.dp16kd})

    def columns(self, first, last):
        """x span from block RAM column `first` up to, not including, column `last`."""
        x0 = self.left if first == 0 else self.ebr_columns[first]
        x1 = self.right if last == len(self.ebr_columns) else self.ebr_columns[last] - 1
        return x0, x1

    def capacity(self, x0, y0, x1, y1):
        inside = lambda sites: sum(1 for x, y in sites if x0 <= x <= x1 and y0 <= y <= y1)
        tiles = inside(self.logic)
        return {"tiles": tiles, "lut": 8 * tiles, "ff": 8 * tiles,
                "dp16kd": inside(self.dp16kd), "mult18": inside(self.mult18)}


class Region:
    """A box for the cells whose names start with a prefix, of the given types only."""

    def __init__(self, name, prefixes, x_span, y_span, kinds=FABRIC_TYPES, flops=None):
        self.name = name
        self.prefixes = prefixes
        self.x0, self.x1 = x_span
        self.y0, self.y1 = y_span
        self.kinds = set(kinds)
        # the exact flip-flop count, and no other cell, for a region that holds one stage
        self.flops = flops

    @property
    def box(self):
        return self.x0, self.y0, self.x1, self.y1


def port_prefixes(port):
    """A HyperRAM controller with the memory-clock ends of its write FIFO and line fetch."""
    return [f"memory{port}.", f"writer.g_fifo[{port}].",
            f"video.g_controller[{port}].u_fetch.", f"video.g_controller[{port}].u_request_fifo.",
            f"video.g_controller[{port}].u_mem_reset.", f"video.g_controller[{port}].u_mem_request_bridge."]


def regions(grid):
    # row bands
    lane_band = (grid.ebr_rows[1] - 1, grid.bottom)
    pool_band = (grid.dsp_rows[0] + 1, grid.ebr_rows[0] + 1)
    upper_side = (grid.top, grid.ebr_rows[1] - 2)
    bottom_band = (grid.ebr_rows[-1], grid.bottom)
    top_band = (grid.top, grid.dsp_rows[0] - 1)
    below_pool = (grid.ebr_rows[0] + 1, grid.dsp_rows[1] - 1)
    mid_lanes = (grid.dsp_rows[2] + 1, grid.ebr_rows[2] - 1)

    # Only block RAMs and multipliers are held in the lanes and the pool, and
    # the logic is placed freely around them. Full regions around
    # the writer, the frame manager and the lanes' logic slowed the core
    # clock to about 60 MHz in the placer's estimate, against about 85 MHz
    # without regions. The receivers and the HyperRAM PHYs keep full regions
    # beside their pins. Run 3's memory clock was limited by the line fetch
    # and the write FIFO's read side stretched between their controller and
    # the rest of their unit, so each controller's region also holds those.
    #
    # The 52 block RAM columns split 6 + 10 + 12 + 12 + 10 + 6 from left to
    # right. Lanes 1 and 2 share columns 24 to 27, the group left of the clock
    # spine, because each half needs 74 block RAMs and the right half of the
    # die has only 72.
    hard = {"DP16KD", "MULT18X18D"}
    # The controllers' block RAMs are left free: with them in the port 2
    # region, which overlaps the lanes' bottom RAM row, the static placer
    # never spread the block RAMs on one seed of run 5.
    soft = FABRIC_TYPES - {"DP16KD"}
    # Port 2's controller keeps to the middle of the bottom edge, because a
    # region across the whole edge let it spread 51 tiles from its reset
    # branch in run 6. Its two PHYs have corner regions of their own.
    return [
        # The receivers' boxes reach two block RAM columns into lanes 0 and 3,
        # for their logic only (all block RAMs are pinned): with the eye
        # sweeps beside them, run 14's densest wiring outside the pool band was
        # in the six columns of the left receivers.
        Region("links_left", ["receiver[0].", "receiver[1]."], grid.columns(0, 8), lane_band),
        Region("lane0", ["lane_path[0]."], grid.columns(6, 16), lane_band, hard),
        Region("lane1", ["lane_path[1]."], grid.columns(16, 28), lane_band, hard),
        Region("lane2", ["lane_path[2]."], grid.columns(24, 36), lane_band, hard),
        Region("lane3", ["lane_path[3]."], grid.columns(36, 46), lane_band, hard),
        Region("links_right", ["receiver[2].", "receiver[3]."], grid.columns(44, 52), lane_band),
    ] + ([
        Region("sweep_left", SWEEP_PREFIXES[0], grid.columns(0, 10), lane_band, soft),
        Region("sweep_right", SWEEP_PREFIXES[1], grid.columns(42, 52), lane_band, soft),
    ] if SWEEP_REGIONS else []) + [
        Region("pool", ["writer.pool."], grid.columns(0, 52), pool_band, hard),
        Region("memory0", port_prefixes(0), grid.columns(0, 6), upper_side, soft),
        Region("memory1", port_prefixes(1), grid.columns(46, 52), upper_side, soft),
        Region("memory2", port_prefixes(2), grid.columns(18, 34), bottom_band, soft),
        Region("memory0_phy", ["memory0.g_device["], grid.columns(0, 6), upper_side),
        Region("memory1_phy", ["memory1.g_device["], grid.columns(46, 52), upper_side),
        Region("memory2_device0", ["memory2.g_device[0]."], grid.columns(0, 8), bottom_band),
        Region("memory2_device1", ["memory2.g_device[1]."], grid.columns(44, 52), bottom_band),
        # One flop per port splits the memory reset's release on its way from
        # the reset controller, which settles near the middle of the die, to
        # the port's branches. Run 17's root reached the line fetch of port 2
        # over 54 rows in 5.83 ns. Port 2's stage sits in the lane band above
        # its controller, the others halfway along the rows below the pool.
        Region("memory_reset0", ["memory_reset[0]."], grid.columns(10, 14), below_pool, soft, flops=1),
        Region("memory_reset1", ["memory_reset[1]."], grid.columns(36, 40), below_pool, soft, flops=1),
        Region("memory_reset2", ["memory_reset[2]."], grid.columns(24, 28), mid_lanes, soft, flops=1),
        # The frame CRC and the pixel register sit above the pool band, under
        # the video pins, so only the pixel crosses the band, into the pixel
        # register's first stage. Placed freely, the CRC's x^30 loop and the
        # line reader's select into the pixel register lay in the band and
        # were the worst pixel paths of seeds 5, 6 and 8 in run 17.
        Region("video_crc", ["video.u_frame_crc.", "video.u_pixel_register."], grid.columns(16, 40),
               top_band, soft),
    ]


# Cells under these prefixes stay free even inside a region's hierarchy.
# Release 1.1's eye sweeps did not fit beside the receivers and were left
# free (SWEEP_FREE=1 still does that). Release 1.2's smaller sweeps sit in
# the receivers' regions. SWEEP_REGIONS=1 gives them boxes of their own
# instead, four block RAM columns wider than the receivers' and for logic
# only.
SWEEP_PREFIXES = [[f"receiver[{link}].rx.fabric.sweep." for link in pair] for pair in ((0, 1), (2, 3))]
SWEEP_REGIONS = os.environ.get("SWEEP_REGIONS", "0") != "0"
SWEEP_FREE = os.environ.get("SWEEP_FREE", "0") != "0"
FREE_PREFIXES = SWEEP_PREFIXES[0] + SWEEP_PREFIXES[1] if SWEEP_FREE and not SWEEP_REGIONS else []


def region_of(name, plan, kind=None):
    """Region whose longest prefix starts the cell name and that holds its type, or None."""
    best, length = None, 0
    for region in plan:
        if kind is not None and kind not in region.kinds:
            continue
        for prefix in region.prefixes:
            if name.startswith(prefix) and len(prefix) > length:
                best, length = region, len(prefix)
    if any(name.startswith(prefix) and len(prefix) > length for prefix in FREE_PREFIXES):
        return None
    return best


# A carry chain, a distributed RAM, and a LUT with the flop its output feeds
# through DI are each placed as one cluster, and every cell of a cluster must
# carry the same region or the legaliser never finishes. The packer also adds
# cells with names of its own to the ends of carry chains, so we join cells
# through these nets and give each group the region most of its named cells
# ask for.
CLUSTER_OUTPUTS = {"FCO", "WCKO", "WREO", "WDO0", "WDO1", "WDO2", "WDO3",
                   "WADO0", "WADO1", "WADO2", "WADO3"}
CLUSTER_INPUTS = {"DI"}


def constrain(ctx, plan):
    for region in plan:
        ctx.createRectangularRegion(region.name, *region.box)

    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    cells = {}
    for name, cell in ctx.cells:
        if str(cell.type) in FABRIC_TYPES:
            cells[str(name)] = cell
    for name, cell in cells.items():
        for port_name, port in cell.ports:
            if port.net is None:
                continue
            if str(port_name) in CLUSTER_OUTPUTS:
                # the user list of nextpnr 0.11 can be indexed but not iterated
                users = port.net.users
                partners = [users[index].cell for index in range(len(users))]
            elif str(port_name) in CLUSTER_INPUTS:
                partners = [port.net.driver.cell]
            else:
                continue
            for partner in partners:
                if partner is not None and str(partner.name) in cells:
                    parent[find(str(partner.name))] = find(name)

    votes = {}
    for name, cell in cells.items():
        region = region_of(name, plan, str(cell.type))
        if region is not None:
            group = votes.setdefault(find(name), {})
            group[region.name] = group.get(region.name, 0) + 1

    placed = {}
    for name in cells:
        group = votes.get(find(name))
        if group:
            target = max(sorted(group), key=group.get)
            ctx.constrainCellToRegion(name, target)
            placed[target] = placed.get(target, 0) + 1

    for region in plan:
        print(f"floorplan: {region.name:16s} x {region.x0:3d}..{region.x1:3d}  "
              f"y {region.y0:2d}..{region.y1:2d}  {placed.get(region.name, 0):6d} cells")


# Block RAM sites taken from a placement that met every clock
# (flow/ram_sites.txt, written by flow/ram_sites.py). With the eye sweeps in
# the design the static placer stalled on the block RAM overlap on most
# seeds, so every DP16KD named there is pinned to its site before placement.
# RAM_PINS=0 leaves them free.
RAM_SITES = os.environ.get("RAM_SITES", "flow/ram_sites.txt")


def ram_sites(path=RAM_SITES):
    sites = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                sites[fields[0]] = f"X{fields[1]}/Y{fields[2]}/EBR{fields[3]}"
    return sites


# RAM_PIN_PREFIXES (comma-separated) pins only the block RAMs under them.
RAM_PIN_PREFIXES = [prefix for prefix in os.environ.get("RAM_PIN_PREFIXES", "").split(",") if prefix]

# A block RAM that the list does not name, or a name that is no block RAM of
# the netlist, means the list belongs to another netlist, so the run stops.
# RAM_PARTIAL=1 places the unlisted block RAMs freely and ignores the stale
# names instead, each named in the log. That is how a placement to
# regenerate the list from is made after the RTL has changed.
RAM_PARTIAL = os.environ.get("RAM_PARTIAL", "0") != "0"


def pinned_here(name, prefixes=RAM_PIN_PREFIXES):
    return not prefixes or any(name.startswith(prefix) for prefix in prefixes)


def compare_ram_sites(rams, sites, prefixes=RAM_PIN_PREFIXES):
    """(block RAMs of the netlist without a site, listed cells that are no block RAM of it), under the prefixes."""
    rams = {name for name in rams if pinned_here(name, prefixes)}
    unlisted = sorted(name for name in rams if name not in sites)
    stale = sorted(name for name in sites if pinned_here(name, prefixes) and name not in rams)
    return unlisted, stale


def pin_rams(ctx, sites, partial=RAM_PARTIAL, prefixes=RAM_PIN_PREFIXES):
    # nextpnr's cell iterator has no __iter__, so a comprehension over ctx.cells fails in its Python 3.13
    rams = {}
    for name, cell in ctx.cells:
        if str(cell.type) == "DP16KD":
            rams[str(name)] = cell
    unlisted, stale = compare_ram_sites(rams, sites, prefixes)
    for name in unlisted:
        print(f"floorplan: block RAM {name} has no site in {RAM_SITES}" + (", placed freely" if partial else ""))
    for name in stale:
        print(f"floorplan: {name} in {RAM_SITES} is no block RAM of the netlist" + (", ignored" if partial else ""))
    if (unlisted or stale) and not partial:
        raise RuntimeError(f"floorplan: {RAM_SITES} does not match the netlist ({len(unlisted)} block RAMs "
                           f"without a site, {len(stale)} names that are no block RAM); regenerate it with "
                           f"flow/ram_sites.py, or set RAM_PARTIAL=1 to place the unlisted block RAMs freely")

    pinned = 0
    for name, cell in sorted(rams.items()):
        if name in sites and pinned_here(name, prefixes):
            cell.setAttr("BEL", sites[name])
            pinned += 1
    print(f"floorplan: {pinned} block RAMs pinned from {RAM_SITES}, {len(unlisted)} placed freely, "
          f"{len(stale)} listed names ignored")


if "ctx" in globals():
    constrain(ctx, regions(TileGrid()))  # noqa: F821 (nextpnr provides ctx)
    if os.environ.get("RAM_PINS", "1") != "0":
        pin_rams(ctx, ram_sites())  # noqa: F821

# check_floorplan.py, the region table of floorplan.py and its block RAM pinning
import json
import os
import subprocess
import sys

import pytest

from netlists import ROOT, counts, write_netlist

sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402


def run(folder, ram_pins=False, partial=False):
    # The made-up netlists have block RAMs of made-up names, so their sites
    # are checked only where a test asks for it.
    env = dict(os.environ, RAM_PINS="1" if ram_pins else "0", RAM_PARTIAL="1" if partial else "0")
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_floorplan.py"), str(folder)],
                            capture_output=True, text=True, env=env)
    return result.returncode, result.stdout


def test_expected_design_fits(tmp_path):
    code, output = run(write_netlist(tmp_path / "synth", counts()))
    assert code == 0, output
    assert "floorplan fits" in output


def test_region_one_block_ram_short(tmp_path):
    table = counts()
    table["receiver[1].rx.fabric."]["DP16KD"] = 16
    code, output = run(write_netlist(tmp_path / "synth", table))
    assert code == 1 and "FAIL links_left: 25 dp16kd x 1.0 does not fit in 24" in output


def test_logic_margin(tmp_path):
    # links_left holds 7200 LUT4 sites, so 1.3 x 6792 is too much (the
    # receiver and both links' sweeps)
    table = counts()
    table["receiver[0].rx.fabric."] = {"LUT4": 4000 - 2 * 63, "CCU2C": 63, "TRELLIS_DPR16X4": 7,
                                      "TRELLIS_FF": 790, "DP16KD": 9}
    code, output = run(write_netlist(tmp_path / "synth", table))
    assert code == 1 and "FAIL links_left: 6792 lut x 1.3 does not fit in 7200" in output


def test_overlapping_regions_checked_together(tmp_path):
    # lanes 1 and 2 hold 36 block RAMs each but only 60 together
    table = counts()
    table["lane_path[1].accumulate."]["DP16KD"] = 33
    table["lane_path[2].accumulate."]["DP16KD"] = 33
    code, output = run(write_netlist(tmp_path / "synth", table))
    assert code == 1
    assert "FAIL lane1" not in output and "FAIL lane2" not in output
    assert "FAIL dp16kd: the regions together do not fit" in output


def test_logic_of_a_block_ram_region_is_free(tmp_path):
    # the lanes' logic is not confined, so a large lane still fits
    table = counts()
    table["lane_path[0].accumulate."]["LUT4"] = 12000
    code, output = run(write_netlist(tmp_path / "synth", table))
    assert code == 0, output


def test_prefix_without_cells(tmp_path):
    table = counts()
    del table["writer.pool."]
    code, output = run(write_netlist(tmp_path / "synth", table))
    assert code == 1 and "FAIL pool: no cell of the netlist starts with 'writer.pool.'" in output


def test_memory_reset_stage_is_one_flop(tmp_path):
    # a second flop in a port stage would move every release of that port by a clock
    table = counts()
    table["memory_reset[2]."]["TRELLIS_FF"] = 2
    code, output = run(write_netlist(tmp_path / "synth", table))
    assert code == 1
    assert "FAIL memory_reset2: holds 2 flip-flops and 0 other sites, expected 1 flip-flop and nothing else" in output


def test_memory_reset_stage_holds_no_logic(tmp_path):
    table = counts()
    table["memory_reset[0]."]["LUT4"] = 1
    code, output = run(write_netlist(tmp_path / "synth", table))
    assert code == 1 and "FAIL memory_reset0: holds 1 flip-flops and 1 other sites" in output


def test_block_ram_without_site(tmp_path):
    code, output = run(write_netlist(tmp_path / "synth", counts()), ram_pins=True)
    assert code == 1 and "FAIL ram sites: receiver[0].rx.fabric.dp16kd_0 has no site" in output


def test_listed_block_ram_missing_from_the_netlist(tmp_path):
    code, output = run(write_netlist(tmp_path / "synth", counts()), ram_pins=True)
    assert code == 1
    assert "FAIL ram sites: writer.pool.g_buffer[0].memory.0.0 is not in the netlist" in output


def test_partial_ram_sites_are_named(tmp_path):
    code, output = run(write_netlist(tmp_path / "synth", counts()), ram_pins=True, partial=True)
    assert code == 0, output
    assert "ram sites: receiver[0].rx.fabric.dp16kd_0 has no site, placed freely (RAM_PARTIAL)" in output
    assert "ram sites: writer.pool.g_buffer[0].memory.0.0 is no block RAM of the netlist, ignored" in output
    assert "ram sites: 0 pinned from" in output


def test_committed_ram_sites_are_block_ram_sites():
    sites = floorplan.ram_sites(str(ROOT / "flow" / "ram_sites.txt"))
    grid = floorplan.TileGrid()
    assert len(sites) == 193 and len(set(sites.values())) == 193
    for site in sites.values():
        x, y = (int(part[1:]) for part in site.split("/")[:2])
        assert (x, y) in grid.dp16kd, site


def test_sweep_cells_in_receiver_regions():
    plan = floorplan.regions(floorplan.TileGrid())
    assert floorplan.region_of("receiver[2].rx.fabric.sweep.state_TRELLIS_FF_Q", plan,
                               "TRELLIS_FF").name == "links_right"
    assert floorplan.region_of("receiver[2].rx.fabric.restart.hold_TRELLIS_FF_Q", plan,
                               "TRELLIS_FF").name == "links_right"


def test_sweep_cells_free_on_request():
    script = ("import floorplan; plan = floorplan.regions(floorplan.TileGrid()); "
              "print(floorplan.region_of('receiver[2].rx.fabric.sweep.state_TRELLIS_FF_Q', plan, 'TRELLIS_FF'))")
    result = subprocess.run([sys.executable, "-c", script], capture_output=True, text=True,
                            cwd=ROOT / "flow", env=dict(os.environ, SWEEP_FREE="1"))
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "None"


def test_unreadable_netlist(tmp_path):
    (tmp_path / "daloa_top.json").write_text("{")
    code, output = run(tmp_path)
    assert code == 1 and "cannot read input" in output


@pytest.mark.parametrize("name, kind, region", [
    ("memory2.g_device[0].phy.dq_release_TRELLIS_FF_Q", "TRELLIS_FF", "memory2_device0"),
    ("memory2.write_buffer.0", "DP16KD", None),
    ("memory2.write_buffer.valid", "TRELLIS_FF", "memory2"),
    ("writer.g_fifo[1].fifo.memory.memory", "DP16KD", None),
    ("writer.g_fifo[1].fifo.pop_valid", "TRELLIS_FF", "memory1"),
    ("video.g_controller[0].u_fetch.pair_TRELLIS_FF_Q", "TRELLIS_FF", "memory0"),
    ("video.g_controller[0].u_buffer.g_lane[0].storage", "DP16KD", None),
    ("memory0.g_device[1].capture.word", "TRELLIS_FF", "memory0_phy"),
    ("lane_path[1].accumulate.slot[0].memory.0.3", "DP16KD", "lane1"),
    ("lane_path[1].sched.state_TRELLIS_FF_Q", "TRELLIS_FF", None),
    ("lane_path[2].accumulate.product_MULT18X18D", "MULT18X18D", "lane2"),
    ("receiver[3].rx.fabric.pass_buffer.memory.2", "DP16KD", "links_right"),
    ("receiver[3].rx.fabric.align.state", "TRELLIS_COMB", "links_right"),
    ("writer.pool.g_buffer[3].memory.0.1", "DP16KD", "pool"),
    ("writer.pool.bus_TRELLIS_FF_Q", "TRELLIS_FF", None),
    ("regs.counter_memory.0.15", "TRELLIS_COMB", None),
    ("clocks.pll_a", "EHXPLLL", None),
    ("lane_path[10].sched.x", "DP16KD", None),
    ("memory_reset[1].stage.rst_TRELLIS_FF_Q", "TRELLIS_FF", "memory_reset1"),
    ("memory2.burst_reset.rst_TRELLIS_FF_Q", "TRELLIS_FF", "memory2"),
    ("video.u_frame_crc.state_TRELLIS_FF_Q_3", "TRELLIS_FF", "video_crc"),
    ("video.u_pixel_register.pixel_edge_TRELLIS_FF_Q_45", "TRELLIS_FF", "video_crc"),
    ("video.u_line_reader.controller_q_TRELLIS_FF_Q", "TRELLIS_FF", None),
    ("video.u_output.g_output[3].held_TRELLIS_FF_Q", "TRELLIS_FF", None),
])
def test_longest_prefix_wins(name, kind, region):
    plan = floorplan.regions(floorplan.TileGrid())
    found = floorplan.region_of(name, plan, kind)
    assert (found.name if found else None) == region


def test_regions_inside_the_die():
    grid = floorplan.TileGrid()
    for region in floorplan.regions(grid):
        assert grid.left <= region.x0 <= region.x1 <= grid.right, region.name
        assert grid.top <= region.y0 <= region.y1 <= grid.bottom, region.name


def test_tile_grid_matches_nextpnr_bels(tmp_path):
    # The sites derived from tilegrid.json must be the bels nextpnr places on.
    (tmp_path / "tiny.json").write_text(json.dumps({"modules": {"tiny": {
        "attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": {}, "netnames": {}}}}))
    dump = tmp_path / "dump.py"
    dump.write_text(
        "import json, os\n"
        "sites = {}\n"
        "for bel in ctx.getBels():\n"
        "    kind = str(ctx.getBelType(bel))\n"
        "    if kind in ('DP16KD', 'MULT18X18D', 'TRELLIS_COMB'):\n"
        "        loc = ctx.getBelLocation(bel)\n"
        "        sites.setdefault(kind, set()).add((loc.x, loc.y))\n"
        f"json.dump({{k: sorted(v) for k, v in sites.items()}}, open({str(tmp_path / 'bels.json')!r}, 'w'))\n"
        "os._exit(0)\n")
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--out-of-context",
                    "--json", str(tmp_path / "tiny.json"), "--pre-place", str(dump), "--placer", "static"],
                   capture_output=True, timeout=600)
    bels = json.loads((tmp_path / "bels.json").read_text())
    grid = floorplan.TileGrid()
    assert {tuple(site) for site in bels["DP16KD"]} == grid.dp16kd
    assert {tuple(site) for site in bels["MULT18X18D"]} == grid.mult18
    assert {tuple(site) for site in bels["TRELLIS_COMB"]} == grid.logic


# floorplan.py's pinning, on a stand-in for nextpnr's context
class Cell:
    def __init__(self, kind):
        self.type = kind
        self.attributes = {}

    def setAttr(self, key, value):  # noqa: N802 (nextpnr's name)
        self.attributes[key] = value


class CellIterator:
    # an iterator without __iter__, as nextpnr's cell map gives
    def __init__(self, cells):
        self.items = iter(cells.items())

    def __next__(self):
        return next(self.items)


class Cells(dict):
    def __iter__(self):
        return CellIterator(self)


class Context:
    def __init__(self, names):
        self.cells = Cells({name: Cell("DP16KD") for name in names})
        self.cells["writer.pool.bus_TRELLIS_FF_Q"] = Cell("TRELLIS_FF")


SITES = {"lane_path[0].accumulate.slot[0].memory.0.0": "X28/Y70/EBR3",
         "writer.pool.g_buffer[0].memory.0.0": "X107/Y22/EBR1"}


def test_every_block_ram_pinned(capsys):
    ctx = Context(SITES)
    floorplan.pin_rams(ctx, SITES, partial=False, prefixes=[])
    assert {name: cell.attributes.get("BEL") for name, cell in ctx.cells.items() if cell.type == "DP16KD"} == SITES
    assert "2 block RAMs pinned" in capsys.readouterr().out


def test_block_ram_without_site_stops_the_run(capsys):
    ctx = Context(list(SITES) + ["writer.pool.g_buffer[8].memory.0.0"])
    with pytest.raises(RuntimeError, match=r"\(1 block RAMs without a site, 0 names that are no block RAM\)"):
        floorplan.pin_rams(ctx, SITES, partial=False, prefixes=[])
    assert "block RAM writer.pool.g_buffer[8].memory.0.0 has no site" in capsys.readouterr().out


def test_listed_name_missing_from_the_netlist_stops_the_run(capsys):
    ctx = Context(["writer.pool.g_buffer[0].memory.0.0"])
    with pytest.raises(RuntimeError, match=r"\(0 block RAMs without a site, 1 names that are no block RAM\)"):
        floorplan.pin_rams(ctx, SITES, partial=False, prefixes=[])
    assert "lane_path[0].accumulate.slot[0].memory.0.0 in" in capsys.readouterr().out


def test_partial_list_says_what_it_does(capsys):
    ctx = Context(["writer.pool.g_buffer[0].memory.0.0", "writer.pool.g_buffer[8].memory.0.0"])
    floorplan.pin_rams(ctx, SITES, partial=True, prefixes=[])
    output = capsys.readouterr().out
    assert "block RAM writer.pool.g_buffer[8].memory.0.0 has no site in" in output and "placed freely" in output
    assert "lane_path[0].accumulate.slot[0].memory.0.0 in" in output and ", ignored" in output
    assert "1 block RAMs pinned" in output and "1 placed freely, 1 listed names ignored" in output
    assert ctx.cells["writer.pool.g_buffer[0].memory.0.0"].attributes == {"BEL": "X107/Y22/EBR1"}
    assert ctx.cells["writer.pool.g_buffer[8].memory.0.0"].attributes == {}


def test_prefixes_leave_other_block_rams_free(capsys):
    ctx = Context(["writer.pool.g_buffer[0].memory.0.0", "memory0.write_buffer.memory"])
    floorplan.pin_rams(ctx, SITES, partial=False, prefixes=["writer.pool."])
    assert "1 block RAMs pinned" in capsys.readouterr().out
    assert ctx.cells["memory0.write_buffer.memory"].attributes == {}

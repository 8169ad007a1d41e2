# Packed netlist, placement and net delays, for flow/estimate_paths.py
import os

# Before routing the net delays are the placer's predictions and the dump
# goes to DUMP_PLACE, after routing they are the routed delays and it goes
# to DUMP_ROUTED.
# Clock nets are routed on the global network before the router runs, so a
# placement counts as routed only when most nets have wires. The net map's
# iterator is not itself iterable, so no generator expression.
with_wires = 0
total = 0
for _, net in ctx.nets:  # noqa: F821 (nextpnr provides ctx)
    total += 1
    if len(net.wires) > 0:
        with_wires += 1
routed = with_wires * 2 > total
out = os.environ["DUMP_ROUTED" if routed else "DUMP_PLACE"]
with open(out, "w") as f:
    for name, cell in ctx.cells:
        bel = cell.bel
        loc = ctx.getBelLocation(bel) if bel is not None else None
        xy = f"{loc.x} {loc.y} {loc.z}" if loc else "-1 -1 -1"
        f.write(f"C {name} {cell.type} {xy}\n")
        for pname, port in cell.ports:
            if port.net is not None:
                f.write(f"P {pname} {int(port.type)} {port.net.name}\n")
    for name, net in ctx.nets:
        drv = net.driver
        if drv.cell is None:
            continue
        f.write(f"N {name} {drv.cell.name} {drv.port}\n")
        for u in net.users:
            try:
                d = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, u))
            except Exception:
                d = -1.0
            f.write(f"U {u.cell.name} {u.port} {d:.3f}\n")

# A placement-only run stops here, before the router starts.
if not routed and os.environ.get("DUMP_PLACE_ONLY") == "1":
    import sys
    sys.stdout.flush()
    os._exit(0)

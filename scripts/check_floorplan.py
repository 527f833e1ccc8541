"""Floorplan and scan check"""

import fnmatch
import os
import re
import sys

import odb

# Targets of each level, from the floorplan and scan plan
TARGETS = {
    "fss_bank": {
        "routing_layer": "M6",
        "utilization_pct": (45.0, 55.0),
        "pin_edges": [("*", "east")],
        "clock_pin": ("clk", "east"),
        "macros": [
            ("fakeram_256x128", 1, ["MY"]),
            ("fakeram7_256x34", 4, ["MY"]),
        ],
        "chains": [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(4)],
    },
    "fss_top": {
        "routing_layer": "M7",
        "utilization_pct": None,
        "pin_edges": [
            ("prs*", "west"),
            ("egr*", "east"),
            ("ins_*", "east"),
            ("link_*", "north"),
            ("ahb_*", "south"),
            ("clk", "south"),
            ("hclk", "south"),
            ("rst_n", "south"),
            ("hresetn", "south"),
            ("test_mode", "south"),
            ("scan_*", "south"),
        ],
        "clock_pin": None,
        "macros": [
            ("fakeram7_128x64", 2, ["R0", "MY", "MX", "R180"]),
            ("fakeram7_64x256", 1, ["R0", "MY", "MX", "R180"]),
            ("fss_bank", 4, ["R0", "MY", "MX", "R180"]),
        ],
        "bank_orient": {"u_bank0": "R0", "u_bank1": "MY", "u_bank2": "MX", "u_bank3": "R180"},
        "chains": [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(16, 20)],
        "channel_um": 12.0,
    },
}
MIN_HALO_UM = 1.0
FIRST_STAGE = "*stage1*"

failures = []


def check(condition, message):
    """Record one rule's outcome and print it."""
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_design(path):
    """Read an .odb, or a .def with the kit's LEFs."""
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeram7_256x34.lef", "fakeram_256x128.lef", "fakeram7_128x64.lef", "fakeram7_64x256.lef"]
        for lef in lefs:
            odb.read_lef(database, os.path.join(platform, lef))
        odb.read_def(database.getTech(), path)
    block = database.getChip().getBlock()
    return database, block


def edge_of(box, die):
    """Name the die edge that a pin box touches."""
    if box.xMax() >= die.xMax():
        return "east"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def clock_root(iterm, depth=0):
    """Follow a clock pin back through buffers, inverters and clock gates to its port."""
    net = iterm.getNet()
    if net is None or depth > 40:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getMTerm().getName() in ("A", "CLK"):
                    return clock_root(pin, depth + 1)
    return None


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def next_in_chain(net):
    """Find the SI pins and scan-out ports that a flop output reaches through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif is_repeater(inst):
                for pin in inst.getITerms():
                    if pin.isOutputSignal():
                        pending.append(pin.getNet())
    return found


def main():
    level, path = sys.argv[1], sys.argv[2]
    targets = TARGETS[level]
    print(f"check_floorplan: {level} from {path}")
    database, block = read_design(path)
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite() if rows else None

    # Routing layers
    top_layer = tech.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
    top_name = top_layer.getName() if top_layer else "unset"
    check(top_name == targets["routing_layer"],
          f"signal routing ends on {top_name}, target {targets['routing_layer']}")

    # Utilization of cells, taps and macros over the core
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        kind = {"BLOCK": "macros", "CORE_WELLTAP": "taps"}.get(master.getType(), "cells")
        area[kind] += size
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = 100.0 * sum(area.values()) / core_area
    if targets["utilization_pct"]:
        low, high = targets["utilization_pct"]
        check(low <= utilization <= high,
              f"utilization {utilization:.1f}% of the {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um core, "
              f"target {low:.0f} to {high:.0f}%")
    else:
        print(f"INFO utilization {utilization:.1f}% of the core")

    # Macros: count, orientation, grids, keep-outs
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    for master_name, count, orients in targets["macros"]:
        found = [inst for inst in macros if inst.getMaster().getName() == master_name]
        check(len(found) == count, f"{len(found)} of {count} {master_name} macros present")
        for inst in found:
            check(inst.getOrient() in orients,
                  f"{inst.getName()} is placed {inst.getOrient()}, allowed {' '.join(orients)}")
    for name, orient in targets.get("bank_orient", {}).items():
        inst = block.findInst(name)
        check(inst is not None and inst.getOrient() == orient,
              f"{name} is placed {inst.getOrient() if inst else 'nowhere'}, target {orient}")
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{name} is fixed ({inst.getPlacementStatus()})")
        check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
              and box.yMin() >= core.yMin() and box.yMax() <= core.yMax(), f"{name} lies inside the core")
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{name} lies on the manufacturing grid")
        if site:
            on_sites = (box.xMin() - core.xMin()) % site.getWidth() == 0
            on_rows = (box.yMin() - core.yMin()) % site.getHeight() == 0
            check(on_sites and on_rows, f"{name} lies on the placement grid")
        halo = inst.getHalo()
        halo_um = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / dbu if halo else 0.0
        check(halo_um >= MIN_HALO_UM, f"{name} has a keep-out of {halo_um:.2f} um, least {MIN_HALO_UM} um")
        for other in macros:
            if other.getName() > name:
                ob = other.getBBox()
                overlap = (box.xMin() < ob.xMax() and ob.xMin() < box.xMax()
                           and box.yMin() < ob.yMax() and ob.yMin() < box.yMax())
                check(not overlap, f"{name} and {other.getName()} do not overlap")

    # Standard cells stay out of the keep-outs
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros:
            halo = macro.getHalo()
            if not halo:
                continue
            box = macro.getBBox()
            if (cell.xMin() < box.xMax() + halo.xMax() and box.xMin() - halo.xMin() < cell.xMax()
                    and cell.yMin() < box.yMax() + halo.yMax() and box.yMin() - halo.yMin() < cell.yMax()):
                intruders += 1
                break
    check(intruders == 0, f"{intruders} standard cells inside macro keep-outs")

    # Pin sides
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = None
        for pattern, edge in targets["pin_edges"]:
            if fnmatch.fnmatchcase(name, pattern):
                side = edge
                break
        if side is None:
            continue
        edges = {edge_of(pin.getBBox(), die) for pin in bterm.getBPins()} or {"unplaced"}
        if edges != {side}:
            wrong.append(f"{name} on {' '.join(sorted(edges))}, target {side}")
    check(not wrong, f"{len(wrong)} pins off their edge" + (": " + "; ".join(wrong[:8]) if wrong else ""))
    if targets["clock_pin"]:
        pin_name, edge = targets["clock_pin"]
        bterm = block.findBTerm(pin_name)
        boxes = [pin.getBBox() for pin in bterm.getBPins()] if bterm else []
        if boxes:
            middle = (boxes[0].yMin() + boxes[0].yMax()) / 2 - (die.yMin() + die.yMax()) / 2
            check(edge_of(boxes[0], die) == edge and abs(middle) <= 2 * dbu,
                  f"{pin_name} lies on the {edge_of(boxes[0], die)} edge {middle / dbu:+.2f} um from its middle, "
                  f"target the middle of the {edge} edge")
        else:
            check(False, f"{pin_name} is placed")

    # Scan: every flop a scan flop, every chain whole, one clock to a chain
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} flops without scan" + (f", first {plain[0]}" if plain else ""))
    chained = set()
    for scan_in, scan_out in targets["chains"]:
        bterm = block.findBTerm(scan_in)
        if bterm is None or bterm.getNet() is None:
            check(False, f"chain from {scan_in} exists")
            continue
        members = []
        clocks = set()
        ending = None
        step = next_in_chain(bterm.getNet())
        while True:
            if len(step) != 1:
                ending = f"forks or stops after {len(members)} flops ({len(step)} successors)"
                break
            kind, target = step[0]
            if kind == "port":
                ending = target
                break
            if target.getName() in chained or len(members) > len(flops):
                ending = "loops"
                break
            members.append(target)
            chained.add(target.getName())
            clocks.add(clock_root(target.findITerm("CLK")))
            step = next_in_chain(target.findITerm("QN").getNet())
        check(ending == scan_out and members,
              f"chain {scan_in} runs through {len(members)} flops to {ending}, target {scan_out}")
        if members:
            check(len(clocks) == 1, f"chain {scan_in} has one clock ({' '.join(sorted(str(c) for c in clocks))})")
            last = members[-1].getName()
            check(not fnmatch.fnmatchcase(last, FIRST_STAGE),
                  f"chain {scan_in} ends on {last}, not a synchronizer's first stage")
    own_flops = [name for name in flops if not name.startswith("u_bank")]
    missing = [name for name in own_flops if name not in chained]
    check(not missing, f"{len(missing)} scan flops on no chain" + (f", first {missing[0]}" if missing else ""))

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} rules broken in {level}")
        sys.exit(1)
    print(f"FLOORPLAN CHECK PASS: {level}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a check that cannot run fails
        print(f"FLOORPLAN CHECK FAIL: could not run ({type(error).__name__}: {error})")
        sys.exit(1)

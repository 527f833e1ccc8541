"""Utilization, channel and threshold-voltage targets of a layout"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tech import read_tech  # noqa: E402

UTILIZATION_PCT = (45.0, 55.0)
CHANNEL_UM = 12.0
TOLERANCE_UM = 0.01
failures = []


def say(text):
    print(f"layout-targets: {text}", flush=True)


def check(condition, text):
    say(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def finish():
    if failures:
        print("LAYOUT TARGETS FAIL")
        sys.exit(1)
    print("LAYOUT TARGETS PASS")


def read_layout(path, lefs):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def physical_only(master, tech):
    """Taps, fillers and decaps, which are no logic cells."""
    name = master.getName()
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or name in tech["fill_cells"] or name in tech["tap_cell"]


def utilization(block, tech):
    core = box_of(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName() in tech["fill_cells"]:
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100.0 * used / core_area


def slvt_share(block, tech):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or physical_only(master, tech):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    return cells, slvt


def regions(banks, core):
    """The placement regions that the bank grid leaves: west, hub, east and spine."""
    centres_x = sorted((box[0] + box[2]) / 2 for box in banks)
    centres_y = sorted((box[1] + box[3]) / 2 for box in banks)
    middle_x = (centres_x[0] + centres_x[-1]) / 2
    middle_y = (centres_y[0] + centres_y[-1]) / 2
    west = [box for box in banks if (box[0] + box[2]) / 2 < middle_x]
    east = [box for box in banks if (box[0] + box[2]) / 2 >= middle_x]
    south = [box for box in banks if (box[1] + box[3]) / 2 < middle_y]
    north = [box for box in banks if (box[1] + box[3]) / 2 >= middle_y]
    if not (west and east and south and north):
        raise ValueError("the blocks do not stand in two columns and two rows")
    # Take each region as wide as any pair of blocks leaves it, so that one block out of line narrows none
    return {
        "west region": ("x", core[0], max(box[0] for box in west)),
        "hub": ("x", min(box[2] for box in west), max(box[0] for box in east)),
        "east region": ("x", min(box[2] for box in east), core[2]),
        "spine": ("y", min(box[3] for box in south), max(box[1] for box in north)),
    }


def region_of(gap, named):
    """The region that holds a gap whole, if any."""
    for name, (axis, low, high) in named.items():
        first, second = (gap[0], gap[2]) if axis == "x" else (gap[1], gap[3])
        if first >= low - TOLERANCE_UM and second <= high + TOLERANCE_UM:
            return name
    return None


def gaps(macros, core):
    """For each side of each macro, the gap to the nearest facing macro or to the core edge."""
    found = []
    for name, box in macros:
        for side in ("north", "south", "east", "west"):
            if side in ("north", "south"):
                axis_low, axis_high = 0, 2
            else:
                axis_low, axis_high = 1, 3
            nearest = {
                "north": core[3] - box[3], "south": box[1] - core[1],
                "east": core[2] - box[2], "west": box[0] - core[0],
            }[side]
            facing = "core edge"
            low, high = box[axis_low], box[axis_high]
            for other_name, other in macros:
                if other_name == name:
                    continue
                overlap_low = max(box[axis_low], other[axis_low])
                overlap_high = min(box[axis_high], other[axis_high])
                if overlap_high - overlap_low <= TOLERANCE_UM:
                    continue
                distance = {
                    "north": other[1] - box[3], "south": box[1] - other[3],
                    "east": other[0] - box[2], "west": box[0] - other[2],
                }[side]
                if -TOLERANCE_UM <= distance < nearest:
                    nearest, facing, low, high = max(distance, 0.0), other_name, overlap_low, overlap_high
            rectangle = {
                "north": (low, box[3], high, box[3] + nearest),
                "south": (low, box[1] - nearest, high, box[1]),
                "east": (box[2], low, box[2] + nearest, high),
                "west": (box[0] - nearest, low, box[0], high),
            }[side]
            found.append((name, side, facing, nearest, rectangle))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a placed or routed .odb, or a .def read with --lef")
    parser.add_argument("--level", required=True, choices=("fss_bank", "fss_top"))
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a .def, technology first")
    parser.add_argument("--block", default="fss_bank", help="master name of the hardened block")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    options = parser.parse_args()

    # Read the layout
    for path in [options.layout, options.tech] + options.lef:
        if not os.path.isfile(path):
            check(False, f"{path} exists")
            finish()
    tech = read_tech(options.tech)
    try:
        block = read_layout(options.layout, options.lef)
    except (ValueError, RuntimeError) as error:
        check(False, f"{options.layout} is read: {error}")
        finish()
    core = box_of(block, block.getCoreArea())
    say(f"{options.layout}: {block.getName()}, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    # Bank utilization
    if options.level == "fss_bank":
        percent = utilization(block, tech)
        low, high = UTILIZATION_PCT
        check(low <= percent <= high, f"utilization {percent:.1f}% (cells, taps, buffers and macros over the core), "
              f"{low:.0f}% to {high:.0f}%")

    # Plain channels of the top
    if options.level == "fss_top":
        blocks = [(inst.getName(), box_of(block, inst.getBBox()), inst.getMaster().getName())
                  for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
        macros = [(name, box) for name, box, _ in blocks]
        banks = [box for _, box, master in blocks if master == options.block]
        if len(banks) < 4:
            check(False, f"four {options.block} blocks found ({len(banks)})")
            finish()
        try:
            named = regions(banks, core)
        except ValueError as error:
            check(False, f"regions read: {error}")
            finish()
        for name, (axis, low, high) in named.items():
            say(f"{name}: {axis} from {low:.3f} to {high:.3f} um, {high - low:.1f} um")
        widest = 0.0
        for name, side, facing, width, rectangle in gaps(macros, core):
            region = region_of(rectangle, named)
            if region is not None:
                say(f"gap {name} {side} to {facing}: {width:.2f} um, in the {region}")
                continue
            widest = max(widest, width)
            check(width <= CHANNEL_UM, f"channel {name} {side} to {facing}: {width:.2f} um, "
                  f"at most {CHANNEL_UM:.0f} um")
        say(f"widest plain channel {widest:.2f} um")

    # SLVT share of the level's own cells
    cells, slvt = slvt_share(block, tech)
    limit = float(tech["slvt_max_pct"][0])
    if cells == 0:
        check(False, "the layout holds standard cells")
    else:
        share = 100.0 * slvt / cells
        check(share <= limit, f"SLVT {share:.1f}% of {cells} cells, at most {limit:.0f}%")
    finish()


if __name__ == "__main__":
    # Count a crash of the check itself as a failure, with its cause
    try:
        main()
    except Exception as error:  # noqa: BLE001
        print(f"{type(error).__name__}: {error}")
        print("LAYOUT TARGETS FAIL")
        sys.exit(1)

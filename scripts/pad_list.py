#!/usr/bin/env python3
"""Pad list from the pad table"""

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIDES = ("north", "east", "south", "west")
SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "core"),
    "sg13g2_IOPadVss": ("VSS", "core"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "I/O"),
    "sg13g2_IOPadIOVss": ("IOVSS", "I/O"),
}
TITLE = "Godavari-BRC pad list"


def fail(message):
    print(f"pad_list: FAIL {message}")
    sys.exit(1)


def read_table(path):
    slots = {side: {} for side in SIDES}
    seen = set()
    with open(path) as table:
        lines = [line.strip() for line in table if line.strip()]
    if lines[:1] != ["side,slot,name"]:
        fail(f"{path} does not start with the header side,slot,name")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 3 or fields[0] not in slots or not fields[1].isdigit() or not fields[2]:
            fail(f"{path} line '{line}' is not a side, a slot and a name")
        side, slot, name = fields[0], int(fields[1]), fields[2]
        if slot in slots[side] or name in seen:
            fail(f"{path} gives {side} slot {slot} or pad {name} twice")
        slots[side][slot] = name
        seen.add(name)
    order = {}
    for side in SIDES:
        count = len(slots[side])
        if count == 0:
            fail(f"{path} gives no pad on the {side} side")
        missing = [slot for slot in range(1, count + 1) if slot not in slots[side]]
        if missing:
            fail(f"{path} has no {side} slot {missing[0]}, though it gives {count} pads on that side")
        order[side] = [slots[side][slot] for slot in range(1, count + 1)]
    return order


def read_rtl(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    pads = {}
    for cell, name, ports in re.findall(r"\b(sg13g2_IOPad\w+)\s+u_pad_(\w+)\s*\(([^;]*)\)\s*;", text):
        pin = re.search(r"\.pad\s*\(([^)]*)\)", ports)
        pads[name] = (cell, re.sub(r"\s+", "", pin.group(1)) if pin else "")
    return pads


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    components = {}
    for statement in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
    return die, components


def centre(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def nearest_side(point, die):
    x, y = point
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def placed_positions(path, order, cells, sizes):
    die, components = read_def(path)
    positions = {}
    for side, names in order.items():
        for name in names:
            pad = components.get(f"u_pad_{name}")
            bond = components.get(f"IO_BOND_u_pad_{name}")
            if pad is None or bond is None:
                fail(f"{path} has no placed u_pad_{name} with its bond pad")
            if pad[0] != cells[name][0]:
                fail(f"u_pad_{name} is {pad[0]} in {path} but {cells[name][0]} in the RTL")
            positions[name] = (centre(pad, sizes), centre(bond, sizes))
            found = nearest_side(positions[name][0], die)
            if found != side:
                fail(f"u_pad_{name} lies on the {found} side of {path}, the pad table puts it {side}")
        axis = 0 if side in ("north", "south") else 1
        placed = sorted(names, key=lambda name: positions[name][0][axis])
        if placed != names:
            first = next(name for name, planned in zip(placed, names) if name != planned)
            fail(f"{side} pads of {path} are out of table order from u_pad_{first}")
    return die[2] - die[0], positions


def computed_positions(die_area, pad_script, order, cells, sizes):
    die_side = float(read_settings(die_area)["DIE_AREA"].split()[2])
    with open(pad_script) as script:
        text = script.read()
    value = {name: float(re.search(rf"set {name} ([\d.]+)", text).group(1))
             for name in ("pad_depth", "pad_width", "ring_offset")}
    bond_master, offset_x, offset_y = re.search(
        r"place_bondpad -bond (\S+) -offset \{([-\d.]+) ([-\d.]+)\}", text).groups()
    bond = sizes[bond_master][0]
    offset_x, offset_y = float(offset_x), float(offset_y)

    # Spread each side as the pad script does, rounding half up as Tcl's round() does
    row_start = value["ring_offset"] + value["pad_depth"]
    row_length = die_side - 2 * row_start

    # Start the north and east rows on a whole micron below their exact offset, as the router did
    # (2,250.40 um became 2,250.00 on the 2,570.40 um die)
    near_edge = value["ring_offset"]
    far_edge = math.floor(die_side - value["ring_offset"] - value["pad_depth"]) + value["pad_depth"]

    positions = {}
    for side, names in order.items():
        pitch = row_length / len(names)
        for index, name in enumerate(names):
            width, depth = sizes[cells[name][0]]
            location = math.floor(row_start + index * pitch + (pitch - value["pad_width"]) / 2 + 0.5)
            along = location + width / 2
            bond_along = location + offset_x + bond / 2
            if side in ("south", "west"):
                across, bond_across = near_edge + depth / 2, near_edge + offset_y + bond / 2
            else:
                across, bond_across = far_edge - depth / 2, far_edge - offset_y - bond / 2
            if side in ("north", "south"):
                positions[name] = ((along, across), (bond_along, bond_across))
            else:
                positions[name] = ((across, along), (bond_across, bond_along))
    return die_side, positions


def kind(cell):
    if cell in SUPPLIES:
        return "supply", "n/a"
    drive = re.search(r"(\d+)mA$", cell)
    direction = "inout" if "InOut" in cell else "out" if "Out" in cell else "in"
    return direction, f"{drive.group(1)} mA" if drive else "n/a"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_list(path, die_side, order, cells, positions):
    rows = []
    counts = {}
    for side in SIDES:
        for slot, name in enumerate(order[side], 1):
            cell, pin = cells[name]
            direction, drive = kind(cell)
            if cell in SUPPLIES:
                pin, supply = SUPPLIES[cell]
                counts[(side, pin)] = counts.get((side, pin), 0) + 1
            else:
                supply = "I/O and core"
                counts[(side, direction)] = counts.get((side, direction), 0) + 1
            (pad_x, pad_y), (bond_x, bond_y) = positions[name]
            rows.append([side, slot, name, pin, cell, direction, drive, supply,
                         f"{pad_x:.2f}", f"{pad_y:.2f}", f"{bond_x:.2f}", f"{bond_y:.2f}"])

    summary = []
    for side in SIDES:
        axis = 0 if side in ("north", "south") else 1
        along = [positions[name][0][axis] for name in order[side]]
        steps = [later - earlier for earlier, later in zip(along, along[1:])]
        spacing = f"{min(steps):.2f}" if min(steps) == max(steps) else f"{min(steps):.2f} to {max(steps):.2f}"
        summary.append([side] + [counts.get((side, key), 0) for key in ("in", "out", "inout", "VDD", "VSS", "IOVDD", "IOVSS")]
                       + [f"{along[0]:.2f}", f"{along[-1]:.2f}", spacing])
    total = len(rows)
    signals = sum(1 for row in rows if row[5] != "supply")
    sizes = sorted({len(names) for names in order.values()})
    per_side = f"{sizes[0]} on each side" if len(sizes) == 1 else "on four sides"

    text = [
        ".. generated by scripts/pad_list.py from flow/pads.csv; do not edit",
        ".. regenerate it with make pad-list, and make pad-list-check compares it with its sources",
        "",
        TITLE,
        "=" * len(TITLE),
        "",
        f"Godavari-BRC has {total} pads, {per_side} of its {die_side:,.2f} um square die, with a",
        "bond pad outside each of them. Of these, "
        f"{signals} carry signals and {total - signals} carry supplies.",
        "",
        "Slots count west to east on the north and south sides, and south to north on",
        "the east and west sides. Positions are centres in um from the lower-left",
        "corner of the die seen from above, with x to the east and y to the north.",
        "Names stand for the pad instances ``u_pad_<name>`` of ``godavari_chip``, and",
        "pins are its ports, or the supply net for a supply pad.",
        "",
        "Every pad is joined to all four rails of the pad ring. A signal pad drives",
        "and receives at the I/O supply (IOVDD, IOVSS) and meets the core at the core",
        "supply (VDD, VSS).",
        "",
        "Pads",
        "----",
        "",
    ]
    text += simple_table(["Side", "Slot", "Name", "Pin", "Pad cell", "Direction", "Drive", "Supply",
                          "Pad x", "Pad y", "Bond x", "Bond y"], rows)
    text += [
        "",
        "Pads per side",
        "-------------",
        "",
        "First and Last are the centres of the end pads along the side, and Spacing",
        "is the distance between neighbouring centres.",
        "",
    ]
    text += simple_table(["Side", "In", "Out", "Inout", "VDD", "VSS", "IOVDD", "IOVSS",
                          "First", "Last", "Spacing"], summary)
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


def main():
    kit_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--pads", default=os.path.join(ROOT, "flow", "pads.csv"), help="pad table")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "godavari_chip.sv"), help="chip top with the pads")
    parser.add_argument("--def", dest="def_file", help="placed DEF to take the positions from")
    parser.add_argument("--die-area", default=os.path.join(ROOT, "flow", "die_area.mk"), help="make fragment with DIE_AREA")
    parser.add_argument("--pad-script", default=os.path.join(ROOT, "flow", "pads.tcl"), help="pad ring script")
    parser.add_argument("--lef", action="append", help="LEF with the pad and bond pad sizes")
    parser.add_argument("--out", required=True, help="reStructuredText to write")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(kit_lef, "sg13g2_io.lef"), os.path.join(kit_lef, "bondpad_70x70.lef")]

    # Read the table, the pad cells and their sizes
    order = read_table(args.pads)
    names = [name for side in SIDES for name in order[side]]
    print(f"pad_list: {len(names)} pads in {args.pads}")
    cells = read_rtl(args.rtl)
    unplanned = sorted(set(cells) - set(names))
    absent = [name for name in names if name not in cells]
    if unplanned:
        fail(f"u_pad_{unplanned[0]} of {args.rtl} has no place in {args.pads} ({len(unplanned)} such pads)")
    if absent:
        fail(f"u_pad_{absent[0]} of {args.pads} is not in {args.rtl} ({len(absent)} such pads)")
    print(f"pad_list: pad cells of all {len(cells)} pads from {args.rtl}")
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
    sizes = read_lef_sizes(lefs)

    # Take the positions from a layout, or work them out as the pad script does
    if args.def_file:
        die_side, positions = placed_positions(args.def_file, order, cells, sizes)
        print(f"pad_list: positions from {args.def_file}, side and order as in the table")
    else:
        die_side, positions = computed_positions(args.die_area, args.pad_script, order, cells, sizes)
        print(f"pad_list: positions worked out from {args.pad_script} on the {die_side:.2f} um die")

    write_list(args.out, die_side, order, cells, positions)
    print(f"pad_list: wrote {args.out}")


if __name__ == "__main__":
    main()

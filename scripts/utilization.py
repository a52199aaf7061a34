#!/usr/bin/env python3
"""Core utilization as the floorplan counts it"""

import argparse
import os
import re
import sys

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
HALO = 25.0
KEEPOUT = 5.0
EXCLUDED = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "sg13g2_io.lef"),
            os.path.join(platform, "bondpad_70x70.lef"), os.path.join(sram, SRAM + ".lef")]


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "CORE", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return macros


def read_def(path):
    """Die, rows, components and blockages of a DEF, in microns."""
    with open(path) as text:
        content = re.sub(r"#[^\n]*", "", text.read())
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content).groups()]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", content, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", content, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": "UNPLACED"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2]) / units
                component["y"] = float(words[index + 3]) / units
                component["orient"] = words[index + 5]
        components.append(component)
    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", content, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        numbers = [float(v) / units for v in re.findall(r"-?\d+", entry.split("RECT", 1)[1])]
        blockages.append({"soft": "SOFT" in entry, "rect": tuple(numbers[:4])})
    return {"die": die, "rows": rows, "components": components, "blockages": blockages}


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        return None
    height = min(y for _, y, _ in rows[1:] if y > rows[0][1]) - rows[0][1] if len(rows) > 1 else 0
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


def bbox(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component):
    """The SRAM signal pins lie on the bottom edge in R0, so a mirror about X puts them on top."""
    return {"N": "bottom", "FN": "bottom", "S": "top", "FS": "top"}.get(component["orient"], "side")


def reserved_box(component, macros, core):
    x1, y1, x2, y2 = bbox(component, macros)
    below, above = (KEEPOUT, HALO) if pin_edge(component) == "bottom" else (HALO, KEEPOUT)
    return (max(x1 - HALO, core[0]), max(y1 - below, core[1]), min(x2 + HALO, core[2]), min(y2 + above, core[3]))


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def utilization(layout, macros):
    core = core_box(layout)
    cell_area = 0.0
    cells = 0
    srams = []
    for component in layout["components"]:
        master = macros.get(component["master"])
        if master is None:
            raise KeyError(f"no LEF for {component['master']}")
        if component["master"] == SRAM:
            srams.append(component)
        elif master["class"] == "CORE" and not EXCLUDED.match(component["master"]):
            cells += 1
            cell_area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    reserved = union_area([reserved_box(sram, macros, core) for sram in srams]) if srams else 0.0
    return {"cells": cells, "cell_area": cell_area, "core_area": core_area, "reserved": reserved,
            "srams": len(srams), "utilization": cell_area / (core_area - reserved)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    missing = [path for path in (args.lef or default_lefs()) + args.defs if not os.path.isfile(path)]
    if missing:
        print(f"utilization: FAIL, missing input {', '.join(missing)}")
        return 1
    macros = read_lef(args.lef or default_lefs())
    for path in args.defs:
        print(f"utilization: reading {path}")
        try:
            figures = utilization(read_def(path), macros)
        except (AttributeError, KeyError, TypeError, ZeroDivisionError) as error:
            print(f"utilization: FAIL, {path} cannot be counted: {error or type(error).__name__}")
            return 1
        print(f"  cells {figures['cells']}, area {figures['cell_area']:.1f} um2")
        print(f"  core {figures['core_area']:.1f} um2, {figures['srams']} SRAMs with halos {figures['reserved']:.1f} um2")
        print(f"  utilization {100 * figures['utilization']:.1f} % of the free core area")
    return 0


if __name__ == "__main__":
    sys.exit(main())

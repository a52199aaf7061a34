#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import SRAM, HALO, KEEPOUT, default_lefs, read_lef, read_def, core_box, bbox, pin_edge, utilization

PAD_ORDER = {
    "north": "iovdd_n0 trunk_rxd_0 trunk_rxd_1 trunk_crs_dv vdd_n0 trunk_rx_er mdio iovss_n0 ref_clk core_clk"
             " vss_n0 reset_n mdc vdd_n1 trunk_txd_0 trunk_txd_1 trunk_tx_en iovdd_n1",
    "east": "iovss_e0 branch1_rxd_0 branch1_rxd_1 branch1_crs_dv branch1_rx_er vss_e0 branch1_txd_0 branch1_txd_1"
            " branch1_tx_en branch0_tx_en branch0_txd_1 branch0_txd_0 vdd_e0 branch0_rx_er branch0_crs_dv"
            " branch0_rxd_1 branch0_rxd_0 iovdd_e0",
    "south": "iovss_s0 led_link_0 led_link_1 vss_s0 led_link_2 led_link_3 iovdd_s0 sync_0 sync_1 vdd_s0 sync_2"
             " sync_3 vss_s1 test_mode scan_en bist_done bist_fail iovss_s1",
    "west": "iovss_w0 branch3_rxd_0 branch3_rxd_1 branch3_crs_dv branch3_rx_er vss_w0 branch3_txd_0 branch3_txd_1"
            " branch3_tx_en branch2_tx_en branch2_txd_1 branch2_txd_0 vdd_w0 branch2_rx_er branch2_crs_dv"
            " branch2_rxd_1 branch2_rxd_0 iovdd_w0",
}

SRAM_NAMES = {
    "frame_0": r"u_trunk_buffers[./]u_sram_0[./]u_macro$",
    "frame_1": r"u_trunk_buffers[./]u_sram_1[./]u_macro$",
    **{f"bank_{k}": rf"u_bank_port_{k}[./]u_sram[./]u_macro$" for k in range(8)},
}

# (lower, upper, side, north or south) for each branch
PAIRS = [("bank_0", "bank_1", "east", "north"), ("bank_2", "bank_3", "east", "south"),
         ("bank_4", "bank_5", "west", "north"), ("bank_6", "bank_7", "west", "south")]

CHANNEL = (95.0, 105.0)
HALO_RANGE = (20.0, 30.0)
UTILIZATION_LIMIT = 0.60
TOLERANCE = 0.01


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, passed, text):
        print(f"  {'ok  ' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1
        return passed


def read_settings(path, settings=None):
    """The settings of a make fragment, with the fragments that it includes read in place"""
    settings = {} if settings is None else settings
    here = os.path.dirname(os.path.abspath(path))
    with open(path) as config:
        for line in config:
            include = re.match(r"\s*(-?)include\s+(.+?)\s*$", line)
            if include:
                name = include.group(2).replace("$(dir $(lastword $(MAKEFILE_LIST)))", here + "/")
                name = name if os.path.isabs(name) else os.path.join(here, name)
                if "$" in name or not os.path.isfile(name):
                    if include.group(1):
                        continue
                    sys.exit(f"check_floorplan: FAIL, {path} includes {include.group(2)}, which cannot be read")
                read_settings(name, settings)
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = match.group(3)
    return settings


def side_of(box, die):
    x1, y1, x2, y2 = box
    distances = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
    return min(distances, key=distances.get)


def check_die(check, layout, settings):
    print("check_floorplan: die and core")
    die = layout["die"]
    check(abs((die[2] - die[0]) - (die[3] - die[1])) < TOLERANCE,
          f"die is square, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    core = core_box(layout)
    if not check(core is not None, "rows define the core"):
        return None
    check(abs((core[2] - core[0]) - (core[3] - core[1])) < 1.0,
          f"core is square, {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    die_area = settings.get("DIE_AREA", "").split()
    check(len(die_area) == 4 and all(abs(float(a) - b) < TOLERANCE for a, b in zip(die_area, die)),
          f"die matches DIE_AREA {' '.join(die_area) or '(unset)'}")
    return core


def check_routing(check, settings):
    print("check_floorplan: routing layers")
    check(settings.get("MIN_ROUTING_LAYER") == "Metal1", f"lowest signal layer {settings.get('MIN_ROUTING_LAYER')}")
    check(settings.get("MAX_ROUTING_LAYER") == "TopMetal1", f"highest signal layer {settings.get('MAX_ROUTING_LAYER')}")


def check_pads(check, layout, macros):
    print("check_floorplan: pad ring")
    die = layout["die"]
    pads = {c["name"]: c for c in layout["components"] if c["master"].startswith("sg13g2_IOPad")}
    check(len(pads) == 72, f"{len(pads)} pads, 72 planned")
    for side, order in PAD_ORDER.items():
        names = ["u_pad_" + name for name in order.split()]
        missing = [name for name in names if name not in pads or "x" not in pads[name]]
        if not check(not missing, f"{side} pads present and placed" + (f", missing {missing}" if missing else "")):
            continue
        wrong = [name for name in names if side_of(bbox(pads[name], macros), die) != side]
        check(not wrong, f"{side} pads on the {side} side" + (f", not {wrong}" if wrong else ""))
        axis = "x" if side in ("north", "south") else "y"
        found = sorted(names, key=lambda name: pads[name][axis])
        check(found == names, f"{side} pad order as planned"
              + ("" if found == names else f", first difference at {next(a for a, b in zip(found, names) if a != b)}"))
    corners = [c for c in layout["components"] if c["master"] == "sg13g2_Corner"]
    check(len(corners) == 4, f"{len(corners)} corner cells")
    bonds = {c["name"]: c for c in layout["components"] if c["master"].startswith("bondpad_")}
    outside = 0
    for name, pad in pads.items():
        bond = bonds.get("IO_BOND_" + name)
        if bond is None or "x" not in pad:
            continue
        side = side_of(bbox(pad, macros), die)
        pad_box, bond_box = bbox(pad, macros), bbox(bond, macros)
        if {"north": bond_box[1] >= pad_box[3] - 1, "south": bond_box[3] <= pad_box[1] + 1,
                "east": bond_box[0] >= pad_box[2] - 1, "west": bond_box[2] <= pad_box[0] + 1}[side]:
            outside += 1
    check(outside == len(pads), f"{outside} of {len(pads)} bond pads outside their pads")


def find_srams(check, layout):
    print("check_floorplan: SRAMs")
    srams = {}
    for component in layout["components"]:
        if component["master"] != SRAM:
            continue
        roles = [role for role, pattern in SRAM_NAMES.items() if re.search(pattern, component["name"])]
        if check(len(roles) == 1, f"{component['name']} is {roles[0] if len(roles) == 1 else 'not a planned SRAM'}"):
            srams[roles[0]] = component
    check(len(srams) == len(SRAM_NAMES), f"{len(srams)} of {len(SRAM_NAMES)} SRAMs found")
    return srams


def check_srams(check, layout, macros, srams, core):
    placed = {role: s for role, s in srams.items() if "x" in s}
    check(len(placed) == len(srams), f"{len(placed)} SRAMs placed")
    center_x = (core[0] + core[2]) / 2
    center_y = (core[1] + core[3]) / 2
    for role in ("frame_0", "frame_1"):
        if role in placed:
            sram = placed[role]
            box = bbox(sram, macros)
            check(sram["orient"] == "N", f"{role} orientation {sram['orient']}, planned N (R0)")
            check(box[1] > center_y, f"{role} in the north half of the core")
    for lower, upper, side, half in PAIRS:
        if lower not in placed or upper not in placed:
            continue
        low, up = placed[lower], placed[upper]
        low_box, up_box = bbox(low, macros), bbox(up, macros)
        check(low["orient"] == "FS", f"{lower} orientation {low['orient']}, planned FS (MX)")
        check(up["orient"] == "N", f"{upper} orientation {up['orient']}, planned N (R0)")
        check(pin_edge(low) == "top" and pin_edge(up) == "bottom" and up_box[1] > low_box[3],
              f"{lower} and {upper} pin edges face their channel")
        channel = up_box[1] - low_box[3]
        check(CHANNEL[0] <= channel <= CHANNEL[1], f"{lower}/{upper} channel {channel:.2f} um, planned about 100 um")
        check(abs(low_box[0] - up_box[0]) < TOLERANCE, f"{lower} and {upper} stacked on one column")
        on_side = (low_box[0] > center_x) if side == "east" else (low_box[2] < center_x)
        check(on_side, f"{lower}/{upper} on the {side} side")
        in_half = low_box[1] > center_y if half == "north" else up_box[3] < center_y
        check(in_half, f"{lower}/{upper} in the {half} part of the column")


def check_keepouts(check, layout, macros, srams, core):
    print("check_floorplan: halos and keep-outs")
    hard = [b["rect"] for b in layout["blockages"] if not b["soft"]]
    soft = [b["rect"] for b in layout["blockages"] if b["soft"]]
    for role, sram in sorted(srams.items()):
        if "x" not in sram:
            continue
        x1, y1, x2, y2 = bbox(sram, macros)
        around = [b for b in hard if b[0] <= x1 and b[1] <= y1 and b[2] >= x2 and b[3] >= y2]
        if not check(len(around) >= 1, f"{role} has a placement blockage around it"):
            continue
        blockage = around[0]
        margins = {"left": x1 - blockage[0], "right": blockage[2] - x2,
                   "bottom": y1 - blockage[1], "top": blockage[3] - y2}
        limits = {"left": core[0], "right": core[2], "bottom": core[1], "top": core[3]}
        edge = pin_edge(sram)
        for name, margin in margins.items():
            at_core = abs((blockage[0] if name == "left" else blockage[2] if name == "right"
                           else blockage[1] if name == "bottom" else blockage[3]) - limits[name]) < TOLERANCE
            if name == edge:
                check(abs(margin - KEEPOUT) < 0.1, f"{role} pin edge keep-out {margin:.2f} um")
            else:
                check(HALO_RANGE[0] <= margin <= HALO_RANGE[1] or (at_core and margin <= HALO_RANGE[1]),
                      f"{role} {name} halo {margin:.2f} um" + (" to the core edge" if at_core else ""))
    for lower, upper, _, _ in PAIRS:
        if lower not in srams or upper not in srams or "x" not in srams[lower] or "x" not in srams[upper]:
            continue
        low_box, up_box = bbox(srams[lower], macros), bbox(srams[upper], macros)
        mouths = [b for b in soft if b[1] < up_box[1] and b[3] > low_box[3]
                  and (b[0] <= low_box[0] + 1 or b[2] >= low_box[2] - 1)]
        west = any(b[0] <= low_box[0] for b in mouths)
        east = any(b[2] >= low_box[2] for b in mouths)
        check(west and east, f"{lower}/{upper} channel mouths have soft blockages")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    flow = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow")
    parser.add_argument("--config", default=os.path.join(flow, "config.mk"), help="the flow's settings")
    parser.add_argument("--die-area", default=os.path.join(flow, "die_area.mk"), help="the make fragment with DIE_AREA")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    missing = [path for path in [args.def_file, args.config, args.die_area] + (args.lef or default_lefs())
               if not os.path.isfile(path)]
    if missing:
        print(f"check_floorplan: FAIL, missing input {', '.join(missing)}")
        return 1

    check = Check()
    print(f"check_floorplan: reading {args.def_file}")
    layout = read_def(args.def_file)
    macros = read_lef(args.lef or default_lefs())
    settings = read_settings(args.config)
    settings.update(read_settings(args.die_area))

    core = check_die(check, layout, settings)
    check_routing(check, settings)
    check_pads(check, layout, macros)
    srams = find_srams(check, layout)
    if core is not None:
        check_srams(check, layout, macros, srams, core)
        check_keepouts(check, layout, macros, srams, core)

    print("check_floorplan: utilization")
    try:
        figures = utilization(layout, macros)
        check(figures["cells"] > 0 and figures["utilization"] <= UTILIZATION_LIMIT,
              f"{figures['cells']} cells fill {100 * figures['utilization']:.1f} % of the free core area,"
              f" at most {100 * UTILIZATION_LIMIT:.0f} % allowed")
    except (KeyError, TypeError, ZeroDivisionError) as error:
        check(False, f"utilization cannot be counted: {error}")

    print(f"check_floorplan: {'PASS' if check.failures == 0 else 'FAIL'}, {check.failures} checks missed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

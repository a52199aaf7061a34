#!/usr/bin/env python3
"""Die size from the synthesized netlist"""

import argparse
import math
import os
import re
import sys

SCAN_FLOP = "sg13g2_sdfrbpq_1"
FLOP = re.compile(r"^sg13g2_(s?dfrbp|sdfbbp|dfrbpq)")
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_COUNT = 10

TARGET_UTILIZATION = 0.53
HALO = 25.0
KEEPOUT = 5.0
CHANNEL = 100.0
FRAME_GAP = 100.0
CENTER_MIN = 300.0
PAIR_GAP_MIN = 100.0

SEAL_RING = 70.0
BOND_PAD = 70.0
PAD_DEPTH = 180.0
RING_BAND = 5.0 + 10.0 + 4.0 + 10.0
RING_CLEARANCE = 6.0
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
GRID_STEP = 30.24


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def count_instances(netlist):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--write", help="make fragment with DIE_AREA and CORE_AREA")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist)
    print(f"die_size: netlist {args.netlist}")

    # sum the standard cells, flops at scan flop area
    scan_area = sizes[SCAN_FLOP][0] * sizes[SCAN_FLOP][1]
    cells = flops = 0
    logic_area = flop_area = 0.0
    srams = 0
    missing = []
    for master, count in sorted(counts.items()):
        if master not in sizes:
            missing.append(master)
            continue
        kind = classes.get(master, "CORE")
        if master == SRAM:
            srams += count
            continue
        if kind != "CORE":
            continue
        cells += count
        if FLOP.match(master):
            flops += count
            flop_area += count * scan_area
        else:
            logic_area += count * sizes[master][0] * sizes[master][1]
    if missing:
        print("die_size: FAIL, no LEF size for " + ", ".join(missing))
        return 1
    if srams != SRAM_COUNT:
        print(f"die_size: FAIL, {srams} SRAMs in the netlist, {SRAM_COUNT} planned")
        return 1
    cell_area = logic_area + flop_area
    print(f"  standard cells        {cells:10d}")
    print(f"  flops                 {flops:10d}  at {scan_area:.3f} um2 each ({SCAN_FLOP})")
    print(f"  logic area            {logic_area:14.1f} um2")
    print(f"  flop area             {flop_area:14.1f} um2")
    print(f"  cell area             {cell_area:14.1f} um2")

    # reserve the SRAMs with their halos and pin keep-outs
    width, height = sizes[SRAM]
    reserved_one = (width + 2 * HALO) * (height + HALO + KEEPOUT)
    reserved = SRAM_COUNT * reserved_one
    print(f"  SRAM with halo        ({width:.2f} + 2 x {HALO:g}) x ({height:.2f} + {HALO:g} + {KEEPOUT:g})"
          f" = {reserved_one:.1f} um2, x {SRAM_COUNT} = {reserved:.1f} um2")

    # size the core for the target utilization
    free_needed = cell_area / TARGET_UTILIZATION
    core_by_area = math.sqrt(free_needed + reserved)
    print(f"  free area needed      {cell_area:.1f} / {TARGET_UTILIZATION} = {free_needed:.1f} um2")
    print(f"  core side by area     sqrt({free_needed:.1f} + {reserved:.1f}) = {core_by_area:.1f} um")

    # check the side that the macro arrangement needs
    core_by_width = max(2 * (width + 2 * HALO) + CENTER_MIN, 2 * width + FRAME_GAP + 2 * HALO)
    pair = 2 * height + CHANNEL + 2 * HALO
    frame_band = KEEPOUT + height + HALO
    core_by_height = 2 * pair + PAIR_GAP_MIN + frame_band
    print(f"  core side by macros   width {core_by_width:.1f} um, height {core_by_height:.1f} um")

    # round the core to whole rows and sites, on the grid step nearest the target
    fit = snap_up(max(core_by_width, core_by_height), GRID_STEP)
    below = max(fit, math.floor(core_by_area / GRID_STEP + 1e-9) * GRID_STEP)
    above = max(fit, snap_up(core_by_area, GRID_STEP))
    core = min((below, above), key=lambda side: abs(cell_area / (side * side - reserved) - TARGET_UTILIZATION))
    rows = round(core / ROW_HEIGHT)
    sites = round(core / SITE_WIDTH)
    margin_needed = SEAL_RING + BOND_PAD + PAD_DEPTH + RING_BAND + RING_CLEARANCE
    margin = snap_up(margin_needed, GRID_STEP)
    die = core + 2 * margin
    print(f"  core side             {core:.2f} um ({rows} rows of {ROW_HEIGHT} um, {sites} sites of {SITE_WIDTH} um)")
    print(f"  margin                {SEAL_RING:g} seal ring + {BOND_PAD:g} bond pad + {PAD_DEPTH:g} pad"
          f" + {RING_BAND:g} core ring + {RING_CLEARANCE:g} clearance = {margin_needed:g} um,"
          f" {margin:.2f} um on the row and site grid")
    print(f"  die side              {core:.2f} + 2 x {margin:.2f} = {die:.2f} um")
    utilization = cell_area / (core * core - reserved)
    print(f"  utilization           {100 * utilization:.1f} % of the free core area")

    if args.write:
        with open(args.write, "w") as fragment:
            fragment.write("# Die and core area\n")
            fragment.write(f"# Generated by scripts/die_size.py from {os.path.basename(args.netlist)}, do not edit.\n")
            fragment.write(f"export DIE_AREA = 0 0 {die:.2f} {die:.2f}\n")
            fragment.write(f"export CORE_AREA = {margin:.2f} {margin:.2f} {margin + core:.2f} {margin + core:.2f}\n")
        print(f"die_size: wrote {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

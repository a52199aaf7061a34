#!/usr/bin/env python3
"""README of a hand-off views folder"""

import argparse
import re
import subprocess
import textwrap
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", type=Path, required=True, help="folder of the views")
parser.add_argument("--name", required=True, help="name at the start of each view's file name")
parser.add_argument("--odb", type=Path, required=True, help="router database of the layout")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the layout")
parser.add_argument("--gds", type=Path, required=True, help="GDS that was copied")
parser.add_argument("--rules", type=Path, required=True, help="extraction rules")
parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", help="cell library of a corner")
parser.add_argument("--check-log", type=Path, required=True, help="log of the read-back check")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.strip()
source = f"commit {commit}" + (" with uncommitted changes in the work tree" if changed else "")

corners = {}
for entry in args.liberty:
    corner, _, library = entry.partition("=")
    corners.setdefault(corner, []).append(Path(library).name)
models = len(re.findall(r"^DensityModel\b", args.rules.read_text(), re.M))
checks = [line.removeprefix("check_views: ") for line in args.check_log.read_text().splitlines()
          if re.match(r"check_views: (PASS|FAIL|NOTE|\d+ passed)", line)]

name = args.name
views = [
    (f"{name}.gds", "GDS of the chip with seal ring and fill, a copy of the finished layout", "all"),
    (f"{name}.lef", "LEF abstract: pins on the bond pads, obstructions on every layer in use", "all"),
    (f"{name}.v", "Verilog netlist without supplies", "all"),
    (f"{name}_pg.v", "Verilog netlist with supply connections", "all"),
]
views += [(f"{name}_{corner}.lib", "Liberty timing model of the chip, functional mode", corner) for corner in corners]
views += [(f"{name}_{corner}.spef", "parasitics extracted from the routed layout", corner) for corner in corners]
views += [(f"{name}_{mode}.sdc", f"constraints of the {mode} mode, flattened, with propagated clocks", "all")
          for mode in ("func", "shift", "bist")]

lines = [
    f"Hand-off views of {name}",
    "",
    f"Built by make views on {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())} from {source}.",
    f"Layout: {args.odb.resolve()}",
    f"Final DEF: {args.def_file.resolve()}",
    f"GDS: {args.gds.resolve()}",
    "",
    "Files",
    "",
]
width = max(len(view[0]) for view in views) + 2
lines.append(f"{'File':<{width}}{'Corner':<10}{'Size':>10}  What it is")
for file, description, corner in views:
    path = args.views / file
    if not path.exists():
        size = "missing"
    elif path.stat().st_size < 1e6:
        size = f"{path.stat().st_size / 1e3:.0f} kB"
    else:
        size = f"{path.stat().st_size / 1e6:.1f} MB"
    lines.append(f"{file:<{width}}{corner:<10}{size:>10}  {description}")
lines.append(f"{'work/':<{width}}{'':<10}{'':>10}  session logs, the read-back check and the SDC of the timing models")
lines += ["", "Corners", ""]
for corner, libraries in corners.items():
    lines.append(f"{corner:<10}{', '.join(libraries)}")
if models == 1:
    extraction = (f"Parasitics were extracted with {args.rules.name}, which holds one process corner. "
                  "The SPEF files of all corners therefore carry the same resistance and capacitance, "
                  "and the corners differ only in the cell libraries of their timing models.")
else:
    extraction = (f"Parasitics were extracted with {args.rules.name}, which holds {models} process corners, "
                  "of which the first was used for every corner. The SPEF files therefore carry the same "
                  "resistance and capacitance.")
notes = [
    "The netlists leave out the fill cells, I/O fillers and corner cells, which hold no logic. "
    "The bond pads stay in, because the extracted nets of the signal pads end on their pins. "
    "They have no Liberty view and link as black boxes.",
    "Each timing model was written in a session of its own corner, with that corner's parasitics, "
    "from the func mode without its set_driving_cell lines (work/func_model.sdc), so that no driving "
    "cell is counted into the arcs. The router leaves path exceptions with -through or -to out of a "
    "model, so a model can be tighter than the layout's own timing.",
    extraction,
]
lines += ["", "Notes", ""]
for note in notes:
    lines += textwrap.wrap(note, 78) + [""]
lines += ["Read-back check (scripts/check_views.py, logs in work/check/)", ""]
lines += checks
(args.views / "README.txt").write_text("\n".join(lines) + "\n")
print(f"views: wrote README.txt for {len(views)} views, from {source}")

#!/usr/bin/env python3
"""Fill rules of the kit's decks, in minutes"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from collections import Counter
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"

# Layers that the extra rules' filler checks read: the filler of Activ, GatPoly and
# every metal, TRANS and PWell:block
FILLED = (1, 5, 8, 10, 30, 50, 67, 126, 134)
KEPT = {(number, 22) for number in FILLED} | {(26, 0), (46, 21)}
FILLER_RULE = re.compile(r"^(AFil|GFil|M\dFil|TM\dFil)\.")
TABLES = ("activfiller", "gatpolyfiller", "metalnfiller", "topmetal1filler", "topmetal2filler", "offgrid")


def log(message):
    print(f"fill-rules: {message}", flush=True)


def fail(message):
    sys.exit(f"fill-rules: FAIL, {message}")


def fill_layers_only(gds, top, out):
    """Copy of the GDS with the layers that the filler rules read, and no other."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    if layout.cell(top) is None:
        fail(f"{gds} has no cell {top}")
    kept = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) in KEPT:
            kept += 1
        else:
            layout.delete_layer(index)
    path = out / "fill_layers.gds"
    layout.write(str(path))
    log(f"{path}: {kept} layers kept of the GDS")
    return path


def read_report(path):
    root = ET.parse(path).getroot()
    categories = [c.findtext("name") for c in root.find("categories").iter("category")]
    items = Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    return categories, items


def run(command, log_path, what, finished=None):
    """Run a deck; the kit's runner exits 1 when it finds violations, and then must
    have printed the line that ends its run."""
    start = time.time()
    with open(log_path, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    log(f"{what}: exit {status} after {time.time() - start:.0f} s, log in {log_path}")
    if status == 0:
        return
    if status == 1 and finished and finished in Path(log_path).read_text(errors="replace"):
        return
    fail(f"{what} did not finish")


def extra_filler_rules(gds, top, out, threads):
    report = out / "extra.lyrdb"
    report.unlink(missing_ok=True)
    run(["klayout", "-b", "-r", str(DECKS / "rule_decks/sg13g2_maximal.drc"),
         "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}",
         "-rd", f"log={out / 'extra_deck.log'}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"],
        out / "extra.log", "extra rules deck on the fill layers")
    categories, items = read_report(report)
    judged = [name for name in categories if FILLER_RULE.search(name)]
    if not any(name.startswith("M2Fil.") for name in judged):
        fail(f"{report} holds none of the metal filler rules")
    return {name: items[name] for name in judged}


def kit_runner(gds, top, out, name, options):
    run_dir = out / name
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in run_dir.glob("*.lyrdb"):
        old.unlink()
    run([sys.executable, str(DECKS / "run_drc.py"), f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}"] + options,
        out / f"{name}.log", f"kit's {name} run", finished="Total DRC Run time")
    reports = sorted(run_dir.glob("*.lyrdb"))
    if not reports:
        fail(f"the kit's {name} run wrote no report")
    counts = {}
    for report in reports:
        categories, items = read_report(report)
        counts.update({category: items[category] for category in categories})
    return counts


def write_bad_gds(path):
    """Metal2 fill with a neck, two pieces too close, one too near a drawn line and one off the grid."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad_fill")
    fill = layout.layer(10, 22)
    metal = layout.layer(10, 0)
    top.shapes(metal).insert(db.DBox(0.0, 0.0, 40.0, 0.5))
    # An L of two 3 um squares joined by a 0.4 um neck
    top.shapes(fill).insert(db.DBox(2.0, 5.0, 5.0, 8.0))
    top.shapes(fill).insert(db.DBox(5.0, 6.0, 6.0, 6.4))
    top.shapes(fill).insert(db.DBox(6.0, 5.0, 9.0, 8.0))
    # Two pieces 0.3 um apart
    top.shapes(fill).insert(db.DBox(12.0, 5.0, 15.0, 8.0))
    top.shapes(fill).insert(db.DBox(15.3, 5.0, 18.3, 8.0))
    # A piece 0.2 um above the drawn line
    top.shapes(fill).insert(db.DBox(22.0, 0.7, 25.0, 3.7))
    # A piece off the 5 nm grid
    top.shapes(fill).insert(db.DBox(30.002, 5.0, 33.002, 8.0))
    layout.write(str(path))
    return "bad_fill"


# A loop for judging the fill while it is built, not a sign-off. The kit's extra
# rules deck runs on a copy that holds only what its filler rules read, which takes
# minutes where the whole GDS takes two hours. The main deck's filler tables (space
# to the drawn layers, largest width), its grid table and the density deck run on
# the whole GDS.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top", default="godavari_chip")
    parser.add_argument("--bad", action="store_true", help="check a small GDS with bad fill, which must fail")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not (DECKS / "run_drc.py").is_file():
        fail(f"the kit's decks are not at {DECKS}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.bad:
        gds = out / "bad_fill.gds"
        top = write_bad_gds(gds)
    else:
        gds, top = Path(args.gds).resolve(), args.top
        if not gds.is_file():
            fail(f"no GDS at {gds}")
    log(f"{gds}, top {top}, {args.threads} threads")

    counts = {}
    counts.update(extra_filler_rules(fill_layers_only(gds, top, out), top, out, args.threads))
    tables = kit_runner(gds, top, out, "tables", [f"--table={table}" for table in TABLES] + [f"--mp={len(TABLES)}"])
    if not any(name.startswith("M2Fil.c") for name in tables):
        fail("the main deck's filler tables hold no M2Fil.c")
    if "metal2_filler_Offgrid" not in tables:
        fail("the main deck's grid table holds no metal2_filler_Offgrid")
    # The grid table reads every layer, the kit's SRAM and pad cells too (their Metal1
    # pins lie off the grid), so only its filler rules are judged here
    for name in sorted(tables):
        if name.endswith("_Offgrid") and "_filler_" not in name:
            if tables[name]:
                log(f"{name}: {tables.pop(name)}, not a fill rule, left to the sign-off")
            else:
                tables.pop(name)
    counts.update(tables)
    if not args.bad:
        counts.update(kit_runner(gds, top, out, "density", ["--density_only", f"--density_thr={args.threads}"]))
        # Density rules write a category only when they are broken, so look for them in the deck's log
        logs = list((out / "density").glob("*_density.log"))
        text = logs[0].read_text(errors="replace") if logs else ""
        for rule in ("M1.j", "M2Fil.h", "M5Fil.k", "AFil.g"):
            if f"Executing rule {rule}\n" not in text:
                fail(f"the density deck's log does not show rule {rule}")
        if "Density Report" not in text:
            fail("the density deck's log has no density report")
        for line in re.findall(r"^.* : (\w+ +Density % = .*)$", text, flags=re.M):
            log(line)

    for name, count in sorted(counts.items()):
        if count:
            log(f"{name}: {count}")
    total = sum(counts.values())
    log(f"{total} items in {len(counts)} rules")
    if args.bad:
        missed = [rule for rule in ("M2Fil.a1", "M2Fil.b", "M2Fil.c", "metal2_filler_Offgrid") if not counts.get(rule)]
        if missed:
            fail(f"the check passed a bad fill at {', '.join(missed)}")
        log("PASS, the bad input was caught at M2Fil.a1, M2Fil.b, M2Fil.c and metal2_filler_Offgrid")
        return
    if total:
        fail(f"{total} items")
    log("PASS")


if __name__ == "__main__":
    main()

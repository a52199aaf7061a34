#!/usr/bin/env python3
"""Copy the frozen sources and apply the late change's patches to the copy."""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="*")
args = parser.parse_args()

# Build the new copy beside the old one
out = Path(args.out)
work = out.parent / (out.name + ".new")
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

# Copy the tracked sources
tracked = subprocess.run(["git", "ls-files", "rtl", "tb", "doc", "tests", "sdc", "design.json"],
                         check=True, capture_output=True, text=True).stdout.split()
for name in tracked:
    target = work / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(name, target)
print(f"eco_tree: {len(tracked)} files copied into {out}")

# Apply each patch, stopping at the first that does not apply cleanly
if not args.patches:
    sys.exit("eco_tree: no patch given")
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(work), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout.lower() or "fuzz" in result.stdout.lower():
        sys.exit(f"eco_tree: {patch} does not apply cleanly\n{result.stderr}")
    print(f"eco_tree: applied {patch}")

# Point the design description at the copy, since paths count from the project root
design = json.loads((work / "design.json").read_text())
prefix = str(out) + "/"
design["files"] = [prefix + f for f in design["files"]]
design["inc"] = [prefix + f for f in design.get("inc", [])]
bench = design.get("bench", {})
bench["files"] = [prefix + f for f in bench.get("files", [])]
bench["inc"] = [prefix + f for f in bench.get("inc", [])]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = prefix + design[key]
(work / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_tree: {out / 'design.json'} names the changed sources")

# Update the copy in place: a file whose content comes out the same is left
# alone with its date, so that make rebuilds nothing from it and a run that
# reads the copy meanwhile never finds it missing
new = {path.relative_to(work) for path in work.rglob("*") if path.is_file()}
old = {path.relative_to(out) for path in out.rglob("*") if path.is_file()} if out.exists() else set()
written = 0
for name in sorted(new):
    target = out / name
    if name in old and filecmp.cmp(work / name, target, shallow=False):
        continue
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(work / name, target)
    shutil.copymode(work / name, target)
    written += 1
removed = 0
for name in sorted(old - new):
    if name.name == ".stamp":
        continue
    (out / name).unlink()
    removed += 1
shutil.rmtree(work)
print(f"eco_tree: {written} files written, {len(new) - written} unchanged, {removed} removed")

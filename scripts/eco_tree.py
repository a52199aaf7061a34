#!/usr/bin/env python3
"""Copy the frozen sources and apply the late change's patches to the copy."""

import argparse
import hashlib
import os
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="*")
args = parser.parse_args()

# Remember the old copy's dates, so that a file whose content comes out the same
# keeps its date and make rebuilds nothing from it
out = Path(args.out)
previous = {}
if out.exists():
    for path in out.rglob("*"):
        if path.is_file():
            previous[path.relative_to(out)] = (hashlib.sha256(path.read_bytes()).digest(), path.stat().st_mtime_ns)
    shutil.rmtree(out)
out.mkdir(parents=True)

# Copy the tracked sources
tracked = subprocess.run(["git", "ls-files", "rtl", "tb", "doc", "tests", "sdc", "design.json"],
                         check=True, capture_output=True, text=True).stdout.split()
for name in tracked:
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(name, target)
print(f"eco_tree: {len(tracked)} files copied into {out}")

# Apply each patch, stopping at the first that does not apply cleanly
if not args.patches:
    sys.exit("eco_tree: no patch given")
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout.lower() or "fuzz" in result.stdout.lower():
        sys.exit(f"eco_tree: {patch} does not apply cleanly\n{result.stderr}")
    print(f"eco_tree: applied {patch}")

# Point the design description at the copy, since paths count from the project root
design = json.loads((out / "design.json").read_text())
prefix = str(out) + "/"
design["files"] = [prefix + f for f in design["files"]]
design["inc"] = [prefix + f for f in design.get("inc", [])]
bench = design.get("bench", {})
bench["files"] = [prefix + f for f in bench.get("files", [])]
bench["inc"] = [prefix + f for f in bench.get("inc", [])]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = prefix + design[key]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_tree: {out / 'design.json'} names the changed sources")

# Give unchanged files their old dates back
kept = 0
for path in out.rglob("*"):
    name = path.relative_to(out)
    if path.is_file() and name in previous:
        digest, mtime = previous[name]
        if hashlib.sha256(path.read_bytes()).digest() == digest:
            os.utime(path, ns=(mtime, mtime))
            kept += 1
print(f"eco_tree: {kept} files unchanged since the last copy keep their dates")


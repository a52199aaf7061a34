#!/usr/bin/env python3
"""Bad input of the DEF sum check: the released DEFs, one of them with one placed
component moved by one site.

Usage: def_sums_bad.py SUMS ROOT OUT LEVEL. Every DEF that SUMS lists is linked
from ROOT into OUT under the same path, except LEVEL's, which is copied with
the x coordinate of its first PLACED component raised by 480 database units.
"""

import re
import sys
from pathlib import Path

sums, root, out, level = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
moved = False
for line in sums.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    _, name, path = line.split()
    source, target = root / path, out / path
    target.parent.mkdir(parents=True, exist_ok=True)
    if name != level:
        target.symlink_to(source.resolve())
        continue
    text = source.read_text()
    match = re.search(r"(\+ PLACED \( )(\d+)( \d+ \))", text)
    if not match:
        sys.exit(f"def_sums_bad: no placed component in {source}")
    x = int(match.group(2)) + 480
    text = text[:match.start()] + f"{match.group(1)}{x}{match.group(3)}" + text[match.end():]
    target.write_text(text)
    moved = True
    print(f"def_sums_bad: {level}: first placed component moved from x {match.group(2)} to {x} in {target}")
if not moved:
    sys.exit(f"def_sums_bad: {level} is not in {sums}")

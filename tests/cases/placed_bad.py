#!/usr/bin/env python3
"""Placed layout with an overlapping bank and an open supply"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Move bank 1 onto bank 0
place = re.compile(r"(- u_core\.u_bank_port_(\d)\.u_sram\.u_macro RM_\w+ \+ (?:FIXED|FIRM|PLACED) )\( (\d+) (\d+) \) (\w+)")
spots = {match.group(2): match for match in place.finditer(text)}
if "0" not in spots or "1" not in spots:
    sys.exit(f"placed_bad: banks 0 and 1 not found in {source}")
bank_0 = spots["0"]
text = text.replace(spots["1"].group(0), f"{spots['1'].group(1)}( {bank_0.group(3)} {bank_0.group(4)} ) {bank_0.group(5)}")

# Leave every array supply pin of the SRAMs unconnected
if "( * VDDARRAY! )" not in text:
    sys.exit(f"placed_bad: no VDDARRAY! connection in {source}")
text = text.replace("( * VDDARRAY! )", "")

open(target, "w").write(text)
print(f"placed_bad: bank 1 moved onto bank 0 and VDDARRAY! left open in {target}")

#!/usr/bin/env python3
"""Scan chain cut"""

import re
import sys

netlist, chains, output, chain = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

# Pick the flop in the middle of the chain
flops = [line.split()[3] for line in open(chains).read().splitlines()[1:]
         if line.split()[0] == chain and line.split()[2] == "flop"]
if not flops:
    sys.exit(f"cut_scan_chain: chain {chain} has no flops in {chains}")
victim = flops[len(flops) // 2].replace("\\", "")

# Tie its scan input low
text = open(netlist).read()
pattern = re.compile(r"(\\" + re.escape(victim) + r" \s*\(.*?\.SCD\()([^)]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"cut_scan_chain: {victim} not found in {netlist}")
open(output, "w").write(text)
print(f"cut_scan_chain: chain {chain} cut at {victim}, position {len(flops) // 2}, written to {output}")

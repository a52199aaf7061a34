#!/usr/bin/env python3
"""Routed netlist without its physical-only cells"""

import re
import sys

PHYSICAL = r"bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+|sg13g2_fill_\d+|sg13g2_decap_\d+"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"^\s*(" + PHYSICAL + r")\s+[^;]*;\s*\n", re.M)
logic, removed = instance.subn("", text)
if "module godavari_chip" not in logic:
    sys.exit(f"logic_netlist: FAIL, no module godavari_chip in {source}")
open(target, "w").write(logic)
print(f"logic_netlist: {removed} physical-only cells left out of {source}, written to {target}")

"""Replace input pads of a flat netlist by their function, p2c = pad."""

import re
import sys

path, *pads = sys.argv[1:]
text = open(path).read()

for pad in pads:
    # find the pad instance and its two nets
    pattern = re.compile(rf"^\s*sg13g2_IOPadIn\s+{re.escape(pad)}\s*\((.*?)\);\n", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"pass_pads: no input pad {pad} in {path}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\?[^\s()]+)\s*\)", match.group(1)))
    if "p2c" not in pins or "pad" not in pins:
        sys.exit(f"pass_pads: {pad} in {path} lacks p2c or pad")
    text = text[:match.start()] + f"  assign {pins['p2c']} = {pins['pad']};\n" + text[match.end():]
    print(f"pass_pads: {pad} in {path} passes {pins['pad']} to {pins['p2c']}")

open(path, "w").write(text)

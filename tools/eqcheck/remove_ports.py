"""Turn output ports of a flat gate netlist into plain wires."""

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    # drop it from the port list
    text, count = re.subn(rf"(\bmodule\s+\w+\s*\([^;]*?)\b{re.escape(port)}\b\s*,?\s*", r"\1", text, count=1, flags=re.S)
    if not count:
        sys.exit(f"remove_ports: {port} is not in the port list of {source}")

    # declare it as a wire
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"remove_ports: {port} has no output declaration in {source}")
    # drop the pads that only this port needs
    pad = re.compile(rf"^\s*\w+\s+\\?[\w.$\[\]]+\s*\((?:(?!\);).)*?\(\s*{re.escape(port)}\b(?:\[\d+\])?\s*\)(?:(?!\);).)*\);\n", re.M | re.S)
    text, pads = pad.subn("", text)
    print(f"remove_ports: {port} is now a wire, without its {pads} pads")

text = re.sub(r",(\s*\))", r"\1", text, count=1)
open(target, "w").write(text)

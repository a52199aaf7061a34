"""Cell models for netlist simulation"""

import re
import subprocess
from pathlib import Path

# Cells that Liberty gives no function for
HAND_MODELS = """\
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadInOut16mA (input c2p, input c2p_en, output p2c, inout pad);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module bondpad_70x70 (input pad);
endmodule
"""

EMPTY_CELLS = re.compile(r"^sg13g2_(Corner|Filler\d+|IOPad(IO)?V(dd|ss))$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "always"}


class ModelError(Exception):
    pass


def netlist_masters(text):
    """Count the instances of each master in a flat netlist"""
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def module_names(text):
    return set(re.findall(r"^module\s+(\w+)", text, re.M))


def keep_modules(text, keep):
    kept = []
    for block in re.split(r"(?=^module\s)", text, flags=re.M):
        match = re.match(r"module\s+(\w+)", block)
        if match is None or match.group(1) in keep:
            kept.append(block)
    return "".join(kept)


def write_models(netlist, liberty, folder, other_models=()):
    """Write Liberty models and hand models for every master of the netlist

    Returns the files to compile. Masters that other_models define are left
    to them; any master still without a model raises ModelError.
    """
    folder = Path(folder)
    cells = folder / "cells.v"
    log = folder / "cells.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    if result.returncode != 0:
        raise ModelError(f"yosys could not model {liberty}, log in {log}")

    masters = netlist_masters(Path(netlist).read_text())
    others = set()
    for path in other_models:
        others |= module_names(Path(path).read_text())
    hand = module_names(HAND_MODELS)
    from_liberty = module_names(cells.read_text()) - hand - others
    cells.write_text(keep_modules(cells.read_text(), from_liberty))
    empty = sorted(master for master in masters
                   if master not in from_liberty | hand | others and EMPTY_CELLS.match(master))
    hand_file = folder / "hand_models.v"
    hand_file.write_text(HAND_MODELS + "".join(f"\nmodule {master} ();\nendmodule\n" for master in empty))

    unknown = sorted(master for master in masters if master not in from_liberty | hand | others | set(empty))
    if unknown:
        raise ModelError(f"no model for {', '.join(unknown)}")
    return [cells, hand_file], masters

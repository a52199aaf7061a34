#!/usr/bin/env python3
"""Power breakdown of a signed-off level by clock domain, tree level, unit and register group."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("signoff_dir", help="sign-off folder of one level, with layout/, activity/ and power/")
parser.add_argument("--groups", type=int, default=40, help="register groups to list")
parser.add_argument("--candidates", type=int, default=30, help="candidate gate groups to list")
parser.add_argument("--gates", action="store_true", help="list every clock gate with its flops and enable duty")
parser.add_argument("--before", help="another sign-off folder of the same function, for the power of each gate's "
                    "registers before and now, summed over the instances of each gate")
parser.add_argument("--json", help="write the tables as JSON too")
args = parser.parse_args()

base = Path(args.signoff_dir)
paths = {
    "netlist": base / "layout" / "final.v",
    "activity": base / "activity" / "activity.tcl",
    "instances": base / "power" / "instances.tsv",
    "report": base / "report.json",
}
for name, path in paths.items():
    if name == "report" and not path.is_file():
        continue
    if not path.is_file():
        sys.exit(f"power_breakdown: FAIL, {name} file {path} is missing")

CORE_RATE = 2 * 117.5e6
REF_RATE = 2 * 50.0e6
RATE = {"core": CORE_RATE, "ref": REF_RATE}
REGISTER = re.compile(r"sg13g2_(sdf|df|dll)")
GATE = re.compile(r"sg13g2_slgcp")

# Read the final netlist
print(f"power_breakdown: reading {paths['netlist']}", file=sys.stderr)
text = paths["netlist"].read_text()
cells = {}
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name.lstrip("\\")] = (cell, pins)
if not cells:
    sys.exit("power_breakdown: FAIL, no cell read from the netlist")

# Read the workload's activity and each instance's power
activity = {}
for match in re.finditer(r'set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}', paths["activity"].read_text()):
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
power = {}
with paths["instances"].open() as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit(f"power_breakdown: FAIL, unexpected header in {paths['instances']}: {header}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        power[fields[0]] = (fields[1], float(fields[-1]))
figures = json.loads(paths["report"].read_text())["figures"] if paths["report"].is_file() else {}
net_caps = {}
if (base / "power" / "nets.tsv").is_file():
    with (base / "power" / "nets.tsv").open() as table:
        table.readline()
        for line in table:
            name, wire, pin = line.rstrip("\n").split("\t")
            net_caps[name] = (float(wire), float(pin))
print(f"power_breakdown: {len(cells)} cells, {len(activity)} pins with activity, {len(power)} instances with power",
      file=sys.stderr)

# Connect drivers and loads
loads = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin not in ("X", "Y", "Q", "GCLK", "Q_N", "p2c"):
            loads[net].append((name, pin))


def output_net(cell, pins, pin):
    """Net that a clock passes to through this cell, or None at a sink."""
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell) and pin == "A":
        return pins.get("Y") if "inv" in cell else pins.get("X")
    if GATE.match(cell) and pin == "CLK":
        return pins.get("GCLK")
    if "mux2" in cell and pin in ("A0", "A1"):
        select = activity.get(name_in_walk[0] + ".S", (0.0, 0.0))[1]
        return pins.get("X") if (pin == "A1") == (select > 0.5) else None
    return None


# Walk each clock tree from its pad, through buffers, muxes on their selected input and gates
tree = {}
sinks = {}
name_in_walk = [""]
roots = {}
for name, (cell, pins) in cells.items():
    if "IOPad" in cell and pins.get("pad") in ("core_clk", "ref_clk"):
        roots[pins["pad"].split("_")[0]] = pins["p2c"]
if set(roots) != {"core", "ref"}:
    sys.exit(f"power_breakdown: FAIL, clock pads not found ({roots})")
for domain, root in roots.items():
    stack = [(root, 0, 0, "")]
    while stack:
        net, level, depth, gate = stack.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            name_in_walk[0] = name
            onward = output_net(cell, pins, pin)
            if onward is None:
                if "mux2" in cell and pin in ("A0", "A1"):
                    continue
                if "IOPad" not in cell:
                    sinks.setdefault(name, (domain, level, depth, gate, net))
                continue
            if name in tree:
                continue
            tree[name] = (domain, level, depth, gate)
            stack.append((onward, level + 1, depth + (1 if GATE.match(cell) else 0), name if GATE.match(cell) else gate))

unclocked = [name for name, (cell, _) in cells.items() if REGISTER.match(cell) and name not in sinks]
registers = {name: sink for name, sink in sinks.items() if REGISTER.match(cells[name][0])}
print(f"power_breakdown: {len(tree)} tree cells, {len(registers)} registers reached, "
      f"{len(unclocked)} registers off both trees", file=sys.stderr)


def watts(name):
    return power.get(name, ("", 0.0))[1]


def clocked(name, domain):
    return activity.get(name + ".CLK", (0.0, 0.0))[0] / RATE[domain]


def unit_of(name):
    parts = name.split("$")[0].split(".")
    unit = ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0]
    return re.sub(r"_\d+$", "_N", unit)


def group_of(name):
    group = re.sub(r"\[\d+\]", "", name.split("$")[0])
    group = re.sub(r"_\d+\.", "_N.", group)
    group = re.sub(r"\.(read|write)_(binary|gray)$", r".\1_pointer", group)
    return re.sub(r"^u_core\.", "", group)


# Share of each leaf cell's power that its register loads take
leaf_share = {}
for name, (domain, level, depth, gate) in tree.items():
    cell, pins = cells[name]
    net = pins.get("GCLK") or pins.get("X") or pins.get("Y")
    fanout = loads.get(net, [])
    registers_here = [load for load, _ in fanout if load in registers]
    if GATE.match(cell) or not registers_here:
        continue
    for load in registers_here:
        leaf_share[load] = watts(name) / len(fanout)

# Parts of the total
parts = collections.OrderedDict()


def add(key, name):
    entry = parts.setdefault(key, [0, 0.0])
    entry[0] += 1
    entry[1] += watts(name)


for name, (domain, level, depth, gate) in sorted(tree.items()):
    kind = "clock gates" if GATE.match(cells[name][0]) else "tree cells"
    where = "free" if depth == 0 else ("behind one gate" if depth == 1 else "behind two or more gates")
    add((domain, kind, where), name)
for name, (domain, level, depth, gate, net) in sorted(registers.items()):
    add((domain, "registers", unit_of(name)), name)
for name, (cell, _) in cells.items():
    if name in tree or name in registers:
        continue
    if cell.startswith("RM_"):
        add(("-", "SRAM", ""), name)
    elif "IOPad" in cell:
        add(("-", "pads", ""), name)
    elif REGISTER.match(cell):
        add(("-", "registers off the trees", ""), name)
    else:
        add(("-", "combinational and other", ""), name)
filler = sum(w for name, (cell, w) in power.items() if name not in cells)
parts[("-", "fill, tap and antenna cells", "")] = [sum(1 for n in power if n not in cells), filler]
total = sum(w for _, w in parts.values())

# Tree by level and fanout
levels = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
for name, (domain, level, depth, gate) in tree.items():
    cell, pins = cells[name]
    net = pins.get("GCLK") or pins.get("X") or pins.get("Y")
    row = levels[(domain, depth, "gate" if GATE.match(cell) else "cell")]
    row[0] += 1
    row[1] += 1 if len(loads.get(net, [])) == 1 else 0
    row[2] += watts(name)
    row[3] += activity.get(name + (".CLK" if GATE.match(cell) else ".A"), (0.0, 0.0))[0] / RATE[domain]
    wire, pin = net_caps.get(net, (0.0, 0.0))
    row[4] += wire
    row[5] += pin

# Register groups
groups = collections.defaultdict(lambda: {"flops": 0, "clocked": 0.0, "toggles": [], "watts": 0.0, "tree": 0.0,
                                           "domain": "", "gate": set(), "instances": set()})
for name, (domain, level, depth, gate, net) in registers.items():
    entry = groups[group_of(name)]
    entry["flops"] += 1
    entry["domain"] = domain
    entry["clocked"] += clocked(name, domain)
    entry["toggles"].append(activity.get(name + ".Q", (0.0, 0.0))[0] / RATE[domain] * 2)
    entry["watts"] += watts(name)
    entry["tree"] += leaf_share.get(name, 0.0)
    entry["gate"].add(gate.split(".")[-2] if gate else "none")
    entry["instances"].add(re.sub(r"\.[^.]*$", "", name.split("$")[0].replace("[", "(")))

# Cost of a new gate: the mean power of the gates that run at least 90% of the time, per unit of clock
busy_gates = [watts(name) / max(activity.get(name + ".CLK", (0, 0))[0] / RATE[domain], 1e-9)
              for name, (domain, level, depth, gate) in tree.items()
              if GATE.match(cells[name][0]) and domain == "core"
              and activity.get(name + ".CLK", (0, 0))[0] / RATE[domain] > 0.9]
gate_watts = sum(busy_gates) / len(busy_gates) if busy_gates else 3e-6


def fmt_mw(value):
    return f"{value * 1e3:.3f}"


def table(headers, rows):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in rows)) if rows else len(str(h)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    out.append(rule)
    return "\n".join(out)


signed = f"{figures['power_mw']:.3f} mW by the sign-off, " if "power_mw" in figures else ""
print(f"Power on the workload: {signed}{total * 1e3:.3f} mW summed over instances here\n")

rows = []
WHERE_ORDER = {"free": 0, "behind one gate": 1, "behind two or more gates": 2}
for (domain, kind, where), (count, w) in sorted(parts.items(), key=lambda kv: (kv[0][0] == "-", kv[0][0], kv[0][1],
                                                                            WHERE_ORDER.get(kv[0][2], 3))):
    if kind == "registers":
        continue
    rows.append([domain, kind, where or "-", count, fmt_mw(w)])
register_units = sorted(((k, v) for k, v in parts.items() if k[1] == "registers"), key=lambda kv: -kv[1][1])
small = collections.defaultdict(lambda: [0, 0.0])
for (domain, kind, where), (count, w) in register_units:
    if w < 5e-6:
        small[domain][0] += count
        small[domain][1] += w
        continue
    rows.append([domain, kind, where, count, fmt_mw(w)])
for domain, (count, w) in sorted(small.items()):
    rows.append([domain, kind, "units under 5 uW each", count, fmt_mw(w)])
print("Power by part\n")
print(table(["Clock", "Part", "Where", "Instances", "mW"], rows))

rows = []
for (domain, depth, kind), (count, single, w, rate, wire, pin) in sorted(levels.items()):
    caps = [f"{wire * 1e12:.1f}", f"{pin * 1e12:.1f}"] if net_caps else ["-", "-"]
    rows.append([domain, depth, kind, count, single, f"{100 * rate / max(count, 1):.1f}", *caps, fmt_mw(w)])
print("\nClock tree by gate depth (0 is free running; fanout-1 cells are repeaters and delay cells)\n")
print(table(["Clock", "Gates above", "Kind", "Cells", "Fanout 1", "Clocked %", "Wire pF", "Pin pF", "mW"], rows))

rows = []
for group, entry in sorted(groups.items(), key=lambda kv: -kv[1]["watts"])[:args.groups]:
    flops = entry["flops"]
    rows.append([entry["domain"], group, flops, f"{100 * entry['clocked'] / flops:.1f}",
                 f"{100 * max(entry['toggles']):.2f}", fmt_mw(entry["watts"]), fmt_mw(entry["tree"]),
                 ",".join(sorted(entry["gate"]))])
print("\nRegister groups by power (clocked: share of clock edges at the clock pin; Q toggles: "
      "most toggles of one bit per edge, a lower bound of the load duty)\n")
print(table(["Clock", "Group", "Flops", "Clocked %", "Q toggles %", "Registers mW", "Leaf tree mW", "Gate now"], rows))

# Candidate gate groups: eight flops or more in each instance, clocked far more often than they can load.
# Synchronizers, SRAM capture registers and the RMII port registers keep their clocks.
KEPT = re.compile(r"(_sync\.|\.capture$|u_branch_port_N\.|u_trunk_port\.|^spare_|^scan_lockup)")
candidates = []
for group, entry in groups.items():
    flops = entry["flops"]
    if KEPT.search(group) or flops < 8 * len(entry["instances"]):
        continue
    clocked_share = entry["clocked"] / flops
    duty = min(1.0, max(max(entry["toggles"]), 2 * sum(entry["toggles"]) / flops))
    if flops < 8 or clocked_share <= duty:
        continue
    waste = (entry["watts"] + entry["tree"]) * (1 - duty / clocked_share)
    cost = gate_watts * clocked_share * len(entry["instances"]) * (1 if entry["domain"] == "core" else REF_RATE / CORE_RATE)
    candidates.append((waste - cost, group, entry, clocked_share, duty, waste, cost))
candidates.sort(key=lambda c: -c[0])
rows = []
running = 0.0
for net, group, entry, clocked_share, duty, waste, cost in candidates[:args.candidates]:
    running += net
    rows.append([entry["domain"], group, entry["flops"], len(entry["instances"]), f"{100 * clocked_share:.1f}", f"{100 * duty:.1f}",
                 fmt_mw(waste), fmt_mw(cost), fmt_mw(net), fmt_mw(running)])
print(f"\nCandidate gate groups (load duty estimated as the larger of the busiest bit's toggles and twice the mean; "
      f"a new gate costs {gate_watts * 1e6:.2f} uW at full clock, from the busy gates of this layout)\n")
print(table(["Clock", "Group", "Flops", "Gates", "Clocked %", "Load duty %", "Saved mW", "Gate mW", "Net mW", "Sum mW"], rows))

# Clock gates: registers right behind each, the parent's clocked share and the enable's duty
def register_key(name):
    """Register name without the cell suffix, the DC fraction bytes as bits of the fraction."""
    name = name.split("$")[0]
    match = re.match(r"(.*)\.g_fraction_byte\[(\d)\]\.fraction_byte\[(\d)\]$", name)
    if match:
        return f"{match.group(1)}.local_fraction[{8 * int(match.group(2)) + int(match.group(3))}]"
    for pattern, replacement in ((r"\.g_length\[(\d)\]\.buffer_length\[", r".length[\1]["),
                                 (r"\.g_length\[(\d)\]\.buffer_ethercat$", r".ethercat[\1]"),
                                 (r"\.g_local_addr\[(\d)\]\.addr\[", r".local_addr[\1]["),
                                 (r"\.g_tx_fifo\[(\d)\]\.word\[", r".tx_fifo[\1][")):
        name = re.sub(pattern, replacement, name)
    return name


if args.gates:
    before = {}
    before_instances = set()
    if args.before:
        before_file = Path(args.before) / "power" / "instances.tsv"
        if not before_file.is_file():
            sys.exit(f"power_breakdown: FAIL, {before_file} is missing")
        with before_file.open() as table_file:
            table_file.readline()
            for line in table_file:
                fields = line.rstrip("\n").split("\t")
                before[register_key(fields[0])] = float(fields[-1])
                before_instances.add(fields[0].replace("\\", ""))
    behind = collections.defaultdict(list)
    for name, (domain, level, depth, gate, net) in registers.items():
        behind[gate].append(name)
    kinds = collections.OrderedDict()
    for name, (domain, level, depth, gate) in sorted(tree.items()):
        if not GATE.match(cells[name][0]):
            continue
        kind = re.sub(r"_\d+\.", "_N.", re.sub(r"\[\d+\]", "[k]", name.replace("u_core.", "").replace(".u_cell", "")))
        entry = kinds.setdefault(kind, {"domain": domain, "gates": 0, "flops": 0, "parent": 0.0, "enable": 0.0,
                                        "before": 0.0, "now": 0.0, "gate_w": 0.0, "missing": 0, "new": 0})
        entry["new"] += 1 if args.before and name not in before_instances else 0
        entry["gates"] += 1
        entry["flops"] += len(behind[name])
        entry["parent"] += activity.get(name + ".CLK", (0.0, 0.0))[0] / RATE[domain]
        entry["enable"] += activity.get(name + ".GATE", (0.0, 0.0))[1]
        entry["gate_w"] += watts(name)
        for register in behind[name]:
            entry["now"] += watts(register)
            if args.before:
                if register_key(register) in before:
                    entry["before"] += before[register_key(register)]
                else:
                    entry["missing"] += 1
    rows = []
    for kind, entry in kinds.items():
        count = entry["gates"]
        row = [entry["domain"], kind, count, entry["flops"], f"{100 * entry['parent'] / count:.1f}",
               f"{100 * entry['enable'] / count:.2f}", fmt_mw(entry["gate_w"]), fmt_mw(entry["now"])]
        if args.before:
            row += ["new" if entry["new"] == count else ("some new" if entry["new"] else "kept"),
                    fmt_mw(entry["before"]), entry["missing"]]
        rows.append(row)
    headers = ["Clock", "Gate", "Gates", "Flops", "Parent %", "Enable %", "Gate mW", "Registers now mW"]
    if args.before:
        headers += ["Gate before", "Registers before mW", "Unmatched"]
    print("\nClock gates, summed over the instances of each (flops right behind the gates; parent: share of clocked "
          "edges at the gate's clock pin; enable: share of time the enable is high; registers: their own power "
          "now and, where another folder is given, in that one)\n")
    print(table(headers, rows))

if args.json:
    Path(args.json).write_text(json.dumps({
        "power_mw": figures.get("power_mw"),
        "parts": [[*k, v[0], v[1] * 1e3] for k, v in parts.items()],
        "levels": [[*k, *v[:2], v[2] * 1e3, v[4], v[5]] for k, v in sorted(levels.items())],
        "groups": {g: {"flops": e["flops"], "domain": e["domain"], "clocked": e["clocked"] / e["flops"],
                       "mw": e["watts"] * 1e3, "tree_mw": e["tree"] * 1e3} for g, e in groups.items()},
    }, indent=1))
print("power_breakdown: done", file=sys.stderr)

#!/usr/bin/env python3
"""Read-back check of the hand-off views"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ITEMS = ["gds", "netlist", "lef", "liberty", "spef", "sdc"]
MODES = ["func", "shift", "bist"]

# Seal ring and fill layers that the finished GDS must hold, as layer/datatype
SEAL_RING = (39, 0)
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22

NETLIST_SCRIPT = """\
# Netlist link

foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
puts "netlist: cells [llength [get_cells *]] nets [llength [get_nets *]] ports [llength [get_ports *]]"
foreach port [get_ports *] {{
  puts "netlist: port [get_full_name $port] [get_property $port direction]"
}}
"""

LEF_SCRIPT = """\
# Abstract read

read_lef {tech_lef}
read_lef {lef}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  puts "lef: no macro {top}"
  exit 1
}}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "lef: macro [$master getName] [$master getType] [expr {{double([$master getWidth]) / $dbu}}] [expr {{double([$master getHeight]) / $dbu}}]"
foreach mterm [$master getMTerms] {{
  set layers {{}}
  set shapes 0
  foreach mpin [$mterm getMPins] {{
    incr shapes
    foreach box [$mpin getGeometry] {{
      lappend layers [[$box getTechLayer] getName]
    }}
  }}
  puts "lef: pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes [lsort -unique $layers]"
}}
puts "lef: obstructions [llength [$master getObstructions]]"
"""

LIBERTY_SCRIPT = """\
# Timing model read

read_liberty {model}
set cell [lindex [get_lib_cells */{top}] 0]
puts "liberty: cell [get_full_name $cell]"
foreach pin [get_lib_pins -of_objects $cell] {{
  puts "liberty: pin [get_name $pin] [get_property $pin direction]"
}}

# List the arcs and keep the first of each kind
set first {{}}
foreach arc_set [$cell timing_arc_sets] {{
  set from_port [$arc_set from]
  set from [expr {{$from_port eq "NULL" ? "-" : [get_name $from_port]}}]
  set to [get_name [$arc_set to]]
  set role [$arc_set role]
  puts "liberty: arc $from -> $to $role"
  if {{![dict exists $first $role]}} {{
    dict set first $role [list $from $to]
  }}
}}

# Time the first arcs of each kind through an instance of the model
read_verilog {wrapper}
link_design views_top
set_load {load} [all_outputs]
set pairs {{}}
foreach role {{"Reg Clk to Q" setup hold}} {{
  if {{[dict exists $first $role]}} {{
    lappend pairs [dict get $first $role]
  }}
}}
foreach pair [lsort -unique $pairs] {{
  lassign $pair from to
  puts "liberty: edges"
  report_edges -from [get_pins "chip/$from"] -to [get_pins "chip/$to"]
}}
"""

SPEF_SCRIPT = """\
# Parasitics read

foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_spef {spef}
puts "spef: read done"

# Count the loads of each unannotated driver
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set kind ""
foreach line [split $annotation "\\n"] {{
  if {{[regexp {{^Found ([0-9]+) (.*) drivers}} $line -> count kind]}} {{
    puts "spef: found $count $kind drivers"
    continue
  }}
  set name [string trim $line]
  if {{$name eq ""}} {{
    continue
  }}
  set driver [get_pins -quiet $name]
  if {{$driver eq ""}} {{
    set driver [get_ports -quiet $name]
  }}
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {{$net ne "" && $net ne "NULL"}} {{
    set loads [expr {{[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}}]
  }}
  puts "spef: $kind $name loads $loads"
}}
"""

SDC_SCRIPT = """\
# Constraints read

foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
puts "sdc: read done"
foreach clock [all_clocks] {{
  set period [expr {{[get_property $clock is_generated] ? "generated" : [get_property $clock period]}}]
  puts "sdc: clock [get_name $clock] period $period propagated [get_property $clock is_propagated]"
}}
"""

parser = argparse.ArgumentParser()
parser.add_argument("--views", type=Path, required=True, help="folder of the views")
parser.add_argument("--name", required=True, help="name at the start of each view's file name")
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the layout, for the die")
parser.add_argument("--layout-sdc", type=Path, help="SDC that the layout was finished with, for the func mode")
parser.add_argument("--tech-lef", type=Path, required=True, help="technology LEF")
parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                    help="cell library of a corner, once a file; the corners are taken in this order")
parser.add_argument("--bond-pad", default="bondpad_70x70", help="bond pad cell, one per pad, with no Liberty view")
parser.add_argument("--only", default=",".join(ITEMS), help=f"comma list of items out of {','.join(ITEMS)}")
parser.add_argument("--max-unannotated", type=int, default=5, help="unannotated drivers with loads that may stand")
parser.add_argument("--load", type=float, default=10.0, help="output load in pF when the model's arcs are timed")
parser.add_argument("--out", type=Path, required=True, help="folder for scripts and logs")
parser.add_argument("--timeout", type=int, default=900, help="seconds for one tool session")
args = parser.parse_args()
args.views = args.views.resolve()
args.out = args.out.resolve()

args.out.mkdir(parents=True, exist_ok=True)
log = open(args.out / "check.log", "w")
started = time.time()
results = []


def say(message):
    line = f"check_views: {message}"
    print(line, flush=True)
    log.write(line + "\n")
    log.flush()


def record(item, passed, message):
    results.append(passed)
    say(f"{'PASS' if passed else 'FAIL'} {item}: {message}")


def run(tool, script, name):
    """Run a Tcl script in sta or openroad; return its exit status and output."""
    path = args.out / f"{name}.tcl"
    path.write_text(script)
    if shutil.which(tool) is None:
        return None, f"{tool} is not on PATH"
    command = [tool, "-no_init", "-exit", str(path)]
    say(f"running {tool} on {name} ({time.time() - started:.0f} s)")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout, cwd=args.out)
    except subprocess.TimeoutExpired:
        return None, f"{tool} ran past {args.timeout} s"
    (args.out / f"{name}.log").write_text(result.stdout)
    return result.returncode, result.stdout


def lines_of(text, prefix):
    return [line[len(prefix):].strip() for line in text.splitlines() if line.startswith(prefix)]


def warnings_of(text):
    return re.findall(r"^Warning (\d+): (.*)$", text, re.M)


def first_error(text):
    for line in text.splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            return line.strip()
    return "no error line"


def netlist_header(path):
    """Top module and ports of a written netlist, from its module header."""
    top = None
    ports = {}
    buses = []
    with open(path) as handle:
        for line in handle:
            if top is None:
                match = re.match(r"module\s+(\S+)\s*\(", line)
                if match:
                    top = match.group(1)
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, msb, lsb, port = match.groups()
                if msb is None:
                    ports[port] = direction
                else:
                    buses.append((direction, int(msb), int(lsb), port))
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{port}[{index}]"] = direction
            elif re.match(r"\s*wire\b|\s*\w+\s+\S+\s*\(", line):
                break
    return top, ports, buses


def count_cells(path, cell):
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s")
    with open(path) as handle:
        return sum(1 for line in handle if pattern.match(line))


def die_of(path):
    """Die size in um from the DEF header."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    return None


def directions(lines):
    """Port directions as the netlist writes them, from the timer's names."""
    pairs = (line.rsplit(" ", 1) for line in lines)
    return {name: {"bidirect": "inout"}.get(direction, direction) for name, direction in pairs}


def pg_pins_of(libraries):
    names = set()
    for library in libraries:
        names.update(re.findall(r'pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', Path(library).read_text(errors="replace")))
    return names


def constraint_lines(path):
    """Constraint lines of a written SDC, continuations joined, with library names left out."""
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    lines = [re.sub(r"-library \S+ ", "", line.strip()) for line in text.splitlines()]
    return [line for line in lines if line and not line.startswith("#")]


def view(suffix):
    return args.views / f"{args.name}{suffix}"


# Gather the corners and their libraries, in the order given
corners = {}
for entry in args.liberty:
    corner, _, library = entry.partition("=")
    corners.setdefault(corner, []).append(str(Path(library).resolve()))
items = [item for item in args.only.split(",") if item]
for item in items:
    if item not in ITEMS:
        sys.exit(f"check_views: unknown item {item}")
if set(items) & {"netlist", "liberty", "spef", "sdc"} and not corners:
    sys.exit("check_views: give the cell libraries with --liberty CORNER=FILE")
link_corner = "typical" if "typical" in corners else next(iter(corners), None)

plain_netlist = view(".v")
pg_netlist = view("_pg.v")
if not plain_netlist.is_file():
    record("netlist", False, f"{plain_netlist} is missing")
    say(f"0 passed, {len(results)} failed")
    sys.exit(1)
top, ports, buses = netlist_header(plain_netlist)
pg_ports = netlist_header(pg_netlist)[1] if pg_netlist.is_file() else {}
supplies = {port: direction for port, direction in pg_ports.items() if port not in ports}
bond_pads = count_cells(plain_netlist, args.bond_pad)
die = die_of(args.def_file) if args.def_file.is_file() else None
if die is None:
    record("def", False, f"no die area in {args.def_file}")
    die = (0.0, 0.0)
say(f"{args.views} for {top}: {len(ports)} ports and {len(supplies)} supplies in the netlist, "
    f"{bond_pads} bond pads, die {die[0]:.2f} x {die[1]:.2f} um")

# Check the GDS for seal ring and fill
if "gds" in items:
    gds = view(".gds")
    try:
        import klayout.db as db
    except ImportError:
        db = None
    if not gds.is_file():
        record("gds", False, f"{gds} is missing")
    elif db is None:
        record("gds", False, "the klayout module is missing, so the GDS was not read")
    else:
        say(f"reading {gds.name} ({time.time() - started:.0f} s)")
        layout = db.Layout()
        layout.read(str(gds))
        tops = layout.top_cells()
        faults = []
        if len(tops) != 1 or tops[0].name != top:
            faults.append(f"top cells {[cell.name for cell in tops]} where {top} was expected")
        else:
            box = tops[0].dbbox()
            if abs(box.width() - die[0]) > 0.01 or abs(box.height() - die[1]) > 0.01:
                faults.append(f"extent {box.width():.2f} x {box.height():.2f} um against the die {die[0]:.2f} x {die[1]:.2f} um")

            def shapes(layer, datatype):
                index = layout.find_layer(layer, datatype)
                return index is not None and not tops[0].begin_shapes_rec(index).at_end()

            if not shapes(*SEAL_RING):
                faults.append(f"no seal ring shapes on {SEAL_RING[0]}/{SEAL_RING[1]}")
            unfilled = [name for name, layer in FILL_LAYERS.items() if not shapes(layer, FILL_DATATYPE)]
            if unfilled:
                faults.append(f"no fill (datatype {FILL_DATATYPE}) on {', '.join(unfilled)}")
        if faults:
            record("gds", False, "; ".join(faults))
        else:
            record("gds", True, f"top {top}, {gds.stat().st_size / 1e6:.1f} MB, seal ring and fill on "
                                f"{len(FILL_LAYERS)} layers, extent equal to the die")

# Link the netlists at one corner
if "netlist" in items:
    libraries = corners[link_corner]
    pg_names = pg_pins_of(libraries)
    counts = {}
    for netlist in (plain_netlist, pg_netlist):
        if not netlist.is_file():
            record("netlist", False, f"{netlist} is missing")
            continue
        script = NETLIST_SCRIPT.format(liberty=" ".join(libraries), netlist=netlist, top=top)
        status, text = run("sta", script, f"netlist_{netlist.stem}")
        if status != 0:
            record("netlist", False, f"{netlist.name} did not link: {text if status is None else first_error(text)}")
            continue
        faults = []
        pg_links = {}
        for code, message in warnings_of(text):
            missing_port = re.search(r"port (\S+) not found", message)
            if code == "198" and f"module {args.bond_pad} not found" in message:
                continue
            if code == "201" and netlist == pg_netlist and missing_port and missing_port.group(1).rstrip("!") in pg_names:
                pg_links[missing_port.group(1)] = pg_links.get(missing_port.group(1), 0) + 1
                continue
            faults.append(f"Warning {code}: {message}")
        linked = directions(lines_of(text, "netlist: port "))
        expected = pg_ports if netlist == pg_netlist else ports
        if linked != expected:
            faults.append(f"linked ports differ from the header: {sorted(set(linked.items()) ^ set(expected.items()))[:6]}")
        cells = int(re.search(r"netlist: cells (\d+)", text).group(1))
        counts[netlist.name] = cells
        summary = lines_of(text, "netlist: cells")[0]
        if faults:
            record("netlist", False, f"{netlist.name}: {len(faults)} faults, first {faults[:3]}")
        else:
            note = f", {sum(pg_links.values())} supply connections to pg_pin" if pg_links else ""
            record("netlist", True, f"{netlist.name} linked at {link_corner}: cells {summary}, {args.bond_pad} as a black box{note}")
            renamed = sorted(pin for pin in pg_links if pin.endswith("!"))
            if renamed:
                say(f"NOTE {netlist.name} names the supply pins {', '.join(renamed)} as the cells' LEF does; "
                    f"their Liberty calls them {', '.join(pin.rstrip('!') for pin in renamed)} "
                    f"({sum(pg_links[pin] for pin in renamed)} connections)")
    if len(counts) == 2 and len(set(counts.values())) != 1:
        record("netlist", False, f"the two netlists hold different cell counts: {counts}")

# Check the abstract against the netlist's ports and bond pads
if "lef" in items:
    lef = view(".lef")
    script = LEF_SCRIPT.format(tech_lef=args.tech_lef, lef=lef, top=top)
    status, text = run("openroad", script, "lef")
    if status != 0:
        reason = text if status is None else next((line.strip() for line in text.splitlines()
                                                    if "LEFPARS" in line or "ERROR" in line), first_error(text))
        record("lef", False, f"the LEF did not read: {reason}")
    else:
        faults = []
        macro = lines_of(text, "lef: macro")[0].split()
        name, kind, width, height = macro[0], macro[1], float(macro[2]), float(macro[3])
        if kind != "BLOCK":
            faults.append(f"class {kind}, not BLOCK")
        if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
            faults.append(f"size {width} x {height} um against the die {die[0]} x {die[1]} um")
        pins = {}
        for line in lines_of(text, "lef: pin"):
            pin, io_type, sig_type, shapes, *layers = line.split()
            pins[pin] = (io_type, sig_type, int(shapes), layers)
        for port, direction in ports.items():
            if port not in pins:
                faults.append(f"netlist port {port} has no pin")
            elif pins[port][0] != direction.upper() or pins[port][1] != "SIGNAL":
                faults.append(f"pin {port} is {pins[port][0]} {pins[port][1]}, the netlist has {direction}")
        for supply in supplies:
            if supply not in pins:
                faults.append(f"supply {supply} has no pin")
            elif pins[supply][1] not in ("POWER", "GROUND"):
                faults.append(f"supply {supply} is {pins[supply][1]}")
        extra = sorted(set(pins) - set(ports) - set(supplies))
        if extra:
            faults.append(f"pins that the netlist lacks: {extra}")
        shapes = sum(entry[2] for entry in pins.values())
        if shapes != bond_pads:
            faults.append(f"{shapes} pin shapes for {bond_pads} bond pads")
        obstructions = int(lines_of(text, "lef: obstructions")[0])
        if obstructions == 0:
            faults.append("no obstructions")
        layers = sorted({layer for entry in pins.values() for layer in entry[3]})
        if faults:
            record("lef", False, "; ".join(faults[:10]))
        else:
            record("lef", True, f"{name} {width} x {height} um, {len(ports)} signal and {len(supplies)} supply pins "
                                f"on {shapes} shapes ({', '.join(layers)}), one for each bond pad, {obstructions} obstructions")

# Read the timing models, one session a corner
if "liberty" in items:
    wrapper = args.out / "views_top.v"
    names = [port for port in ports if "[" not in port] + [bus[3] for bus in buses]
    declarations = [f"  {direction} {port};" for port, direction in ports.items() if "[" not in port]
    declarations += [f"  {direction} [{msb}:{lsb}] {port};" for direction, msb, lsb, port in buses]
    connections = ",\n    ".join(f".{port}({port})" for port in names)
    wrapper.write_text(f"module views_top ({', '.join(names)});\n" + "\n".join(declarations)
                       + f"\n  {top} chip (\n    {connections});\nendmodule\n")
    clock_to_output = {}
    for corner in corners:
        model = view(f"_{corner}.lib")
        if not model.is_file():
            record("liberty", False, f"{model} is missing")
            continue
        script = LIBERTY_SCRIPT.format(model=model, top=top, wrapper=wrapper, load=args.load)
        status, text = run("sta", script, f"liberty_{corner}")
        if status != 0:
            record("liberty", False, f"{model.name} did not read: {text if status is None else first_error(text)}")
            continue
        faults = [f"Warning {code}: {message}" for code, message in warnings_of(text)]
        lib_pins = directions(lines_of(text, "liberty: pin "))
        bits = {pin: direction for pin, direction in lib_pins.items()
                if not any(other.startswith(pin + "[") for other in lib_pins)}
        if bits != ports:
            faults.append(f"pins differ from the netlist's ports: {sorted(set(bits.items()) ^ set(ports.items()))[:6]}")
        pg = sorted(pg_pins_of([model]))
        if pg != sorted(supplies):
            faults.append(f"supply pins {pg} against {sorted(supplies)}")
        arcs = lines_of(text, "liberty: arc ")
        roles = {}
        for arc in arcs:
            role = arc.split(" ", 3)[3]
            roles[role] = roles.get(role, 0) + 1
        if not arcs:
            faults.append("no timing arcs")
        edges = {}
        role = None
        timed = text.split("liberty: edges", 1)[1] if "liberty: edges" in text else ""
        for line in timed.splitlines():
            match = re.match(r"^(\S+) -> (\S+) (.+)$", line)
            if match:
                role = match.group(3)
                edges.setdefault(role, (match.group(1), match.group(2), []))
            elif role and re.match(r"^\s+[\^v] -> [\^v] ", line):
                edges[role][2].extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line.split()[-1]))
        for role, (source, sink, values) in edges.items():
            if values and role in ("Reg Clk to Q", "setup", "hold"):
                say(f"  {corner} arc {source} -> {sink} {role}: {min(values):.3f} to {max(values):.3f} ns")
        if "Reg Clk to Q" in edges and edges["Reg Clk to Q"][2]:
            clock_to_output[corner] = (edges["Reg Clk to Q"][:2], max(edges["Reg Clk to Q"][2]))
        else:
            faults.append("no clock-to-output arc could be timed")
        if faults:
            record("liberty", False, f"{model.name}: {'; '.join(faults[:4])}")
        else:
            record("liberty", True, f"{model.name}: {len(bits)} pins and {len(pg)} supply pins as in the netlist, {len(arcs)} arcs ("
                                    + ", ".join(f"{count} {role}" for role, count in sorted(roles.items())) + ")")

    # Expect the clock-to-output delay to fall from the slow to the fast corner
    ordered = [corner for corner in ("slow", "typical", "fast") if corner in clock_to_output]
    if len(ordered) > 1:
        arcs = {tuple(clock_to_output[corner][0]) for corner in ordered}
        delays = [clock_to_output[corner][1] for corner in ordered]
        table = ", ".join(f"{corner} {delay:.3f} ns" for corner, delay in zip(ordered, delays))
        if len(arcs) != 1:
            record("liberty", False, f"the corners' first clock-to-output arcs differ: {sorted(arcs)}")
        elif all(earlier > later for earlier, later in zip(delays, delays[1:])):
            record("liberty", True, f"clock to output {' -> '.join(next(iter(arcs)))} falls from corner to corner: {table}")
        else:
            record("liberty", False, f"clock to output {' -> '.join(next(iter(arcs)))} does not fall from slow to fast: {table}")

# Read the parasitics onto the netlist at their own corner
if "spef" in items:
    net_caps = {}
    for corner, libraries in corners.items():
        spef = view(f"_{corner}.spef")
        if not spef.is_file():
            record("spef", False, f"{spef} is missing")
            continue
        script = SPEF_SCRIPT.format(liberty=" ".join(libraries), netlist=plain_netlist, top=top, spef=spef)
        status, text = run("sta", script, f"spef_{corner}")
        if status != 0 or "spef: read done" not in text:
            record("spef", False, f"{spef.name} did not read: {text if status is None else first_error(text)}")
            continue
        faults = [f"Warning {code}: {message}" for code, message in warnings_of(text)
                  if not (code == "198" and f"module {args.bond_pad} not found" in message)]
        found = dict((kind, int(count)) for count, kind in re.findall(r"^spef: found (\d+) (.*) drivers$", text, re.M))
        drivers = re.findall(r"^spef: (unannotated|partially unannotated) (\S+) loads (\d+)$", text, re.M)
        loaded = [(kind, name, int(loads)) for kind, name, loads in drivers if int(loads) > 0 or kind != "unannotated"]
        unloaded = [name for kind, name, loads in drivers if kind == "unannotated" and int(loads) == 0]
        for kind, name, loads in loaded[:20]:
            say(f"  {corner} {kind} driver {name} with {loads} loads")
        if unloaded:
            say(f"  {corner} {len(unloaded)} unannotated drivers have no load (such as {', '.join(unloaded[:3])}), "
                "so no wire is there to annotate")
        if len(loaded) > args.max_unannotated:
            faults.append(f"{len(loaded)} drivers with loads are unannotated, more than {args.max_unannotated}")

        # Keep each net's capacitance for the comparison of the corners
        capacitance = {}
        with open(spef, "rb") as handle:
            for line in handle:
                if line.startswith(b"*D_NET"):
                    _, net, value = line.split()[:3]
                    capacitance[net] = float(value)
        nets = len(capacitance)
        total = sum(capacitance.values())
        net_caps[corner] = capacitance
        summary = (f"{spef.name}: {nets} nets, {total:.1f} pF in all, {found.get('unannotated', 0)} unannotated drivers "
                   f"({len(loaded)} with loads), {found.get('partially unannotated', 0)} partially unannotated")
        if faults:
            record("spef", False, f"{summary}; {'; '.join(faults[:4])}")
        else:
            record("spef", True, summary)

    # Say how the corners' parasitics differ
    if len(net_caps) > 1:
        first, *others = net_caps
        largest = 0.0
        for other in others:
            if net_caps[other].keys() != net_caps[first].keys():
                largest = float("inf")
                break
            for net, value in net_caps[first].items():
                largest = max(largest, abs(net_caps[other][net] - value) / max(value, 1e-6))
        totals = ", ".join(f"{corner} {sum(caps.values()):.3f} pF" for corner, caps in net_caps.items())
        if largest < 1e-4:
            say(f"NOTE the SPEF files of {', '.join(net_caps)} carry the same nets and capacitance ({totals}; "
                f"no net differs by more than {largest * 100:.4f} %): the corners differ in their cell libraries only")
        else:
            say(f"NOTE the corners' SPEF files differ ({totals}; largest difference of a net {largest * 100:.2f} %)")

# Read the mode constraints onto the netlist
if "sdc" in items:
    libraries = corners[link_corner]
    for mode in MODES:
        sdc = view(f"_{mode}.sdc")
        if not sdc.is_file():
            record("sdc", False, f"{sdc} is missing")
            continue
        script = SDC_SCRIPT.format(liberty=" ".join(libraries), netlist=plain_netlist, top=top, sdc=sdc)
        status, text = run("sta", script, f"sdc_{mode}")
        if status != 0 or "sdc: read done" not in text:
            record("sdc", False, f"{sdc.name} did not read: {text if status is None else first_error(text)}")
            continue
        faults = [f"Warning {code}: {message}" for code, message in warnings_of(text)
                  if not (code == "198" and f"module {args.bond_pad} not found" in message)]
        clocks = re.findall(r"^sdc: clock (\S+) period (\S+) propagated (\S+)$", text, re.M)
        if not clocks:
            faults.append("no clocks")
        ideal = [name for name, _, propagated in clocks if propagated not in ("1", "true")]
        if ideal:
            faults.append(f"clocks not propagated: {ideal}")
        listing = ", ".join(f"{name} {period}" if period == "generated" else f"{name} {float(period):g} ns"
                            for name, period, _ in clocks)
        if faults:
            record("sdc", False, f"{sdc.name}: {'; '.join(faults[:4])}")
        else:
            record("sdc", True, f"{sdc.name} read without a warning, propagated clocks {listing}")

        # Compare the functional mode with the layout's own constraints
        if mode == "func" and args.layout_sdc:
            written = constraint_lines(sdc)
            finished = constraint_lines(args.layout_sdc)
            if written == finished:
                record("sdc", True, f"{sdc.name} holds the {len(written)} constraint lines of {args.layout_sdc.name}, "
                                    "library names aside")
            else:
                missing = [line for line in finished if line not in set(written)]
                added = [line for line in written if line not in set(finished)]
                record("sdc", False, f"{sdc.name} differs from {args.layout_sdc.name}: {len(missing)} lines missing "
                                     f"(first {missing[:2]}), {len(added)} added (first {added[:2]})")

passed = sum(results)
failed = len(results) - passed
if not results:
    failed = 1
    say("FAIL nothing was checked")
say(f"done after {time.time() - started:.0f} s")
say(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)

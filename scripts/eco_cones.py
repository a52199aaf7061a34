#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist.

Compares the frozen layout's netlist with the netlist synthesized from the
changed RTL, finds every register, clock gate, macro and pad input whose
function changed, and copies the changed fan-in cones into the layout as a Tcl
script of database edits. A cone stops at any net of the layout that computes
the same function, so only the new logic is built. New gates take a spare cell
of their kind nearby where one is free, and new registers take a spare flop on
the same clock. Logic of the layout that is left without loads is removed.

Functions are compared by bit-parallel simulation over random register, port
and macro outputs, and every match that the patch relies on is then proved
with z3. The patched netlist must still pass the equivalence check against the
changed RTL.
"""

import argparse
import hashlib
import math
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

WIDTH = 131072
MASK = (1 << WIDTH) - 1
SKIP_PINS = {"SCD", "SCE"}


def log(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty functions

def braced(text, start):
    """End of the group whose opening brace lies before start."""
    depth = 1
    pos = start
    while depth:
        open_at = text.find("{", pos)
        close_at = text.find("}", pos)
        if close_at == -1:
            raise SystemExit("eco_cones: unbalanced braces in a Liberty file")
        if open_at != -1 and open_at < close_at:
            depth += 1
            pos = open_at + 1
        else:
            depth -= 1
            pos = close_at + 1
    return pos


def groups(body, kind):
    pattern = re.compile(r'(?:^|\n)\s*' + kind + r'\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    pos = 0
    while True:
        match = pattern.search(body, pos)
        if not match:
            return
        end = braced(body, match.end())
        yield match.group(1), body[match.end():end]
        pos = end


def own_attributes(group):
    """The group's text without its subgroups."""
    out = []
    depth = 0
    for line in group.split("\n"):
        if depth == 0:
            out.append(line)
        depth += line.count("{") - line.count("}")
    return "\n".join(out)


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in groups(text, "cell"):
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) \
                or "clock_gating_integrated_cell" in body
            inputs, outputs, output_buses = [], {}, set()
            for pin, chunk in groups(body, "pin"):
                attributes = own_attributes(chunk)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', attributes)
                if not direction:
                    continue
                function = re.search(r'function\s*:\s*"([^"]*)"', attributes)
                if direction.group(1) == "input":
                    inputs.append(pin)
                elif direction.group(1) == "output":
                    outputs[pin] = function.group(1) if function else None
            for bus, chunk in groups(body, "bus"):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', own_attributes(chunk))
                if direction and direction.group(1) == "output":
                    output_buses.add(bus)
            if "sg13g2_IOPad" in name or not name.startswith("sg13g2_") or sequential:
                kind = "boundary"
            else:
                kind = "comb"
            cells[name] = {"inputs": inputs, "outputs": outputs, "buses": output_buses, "kind": kind}
    for name, cell in cells.items():
        if cell["kind"] != "comb":
            continue
        cell["compiled"] = {}
        for pin, function in cell["outputs"].items():
            if function is None:
                cell["kind"] = "boundary"
                break
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)
            if expression.strip() == "1":
                expression = "-1"
            cell["compiled"][pin] = compile(expression, f"{name}.{pin}", "eval")
    return cells


def is_output(info, pin):
    if pin in info["outputs"]:
        return True
    base = pin.split("[")[0]
    return base in info["buses"]


# Flat Verilog netlists

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ]+|\d+|[().,;:\[\]{}=]")


def clean(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def parse_verilog(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = [t for t in TOKEN.findall(text)]
    instances = {}
    ports = {}
    assigns = []
    i = 0
    n = len(tokens)
    keywords = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "supply0", "supply1"}
    while i < n:
        t = tokens[i]
        if t in ("input", "output", "inout"):
            direction = t
            i += 1
            width = None
            if tokens[i] == "[":
                msb, lsb = int(tokens[i + 1]), int(tokens[i + 3])
                width = (msb, lsb)
                i += 5
            while tokens[i] != ";":
                if tokens[i] != ",":
                    name = clean(tokens[i])
                    if width:
                        lo, hi = min(width), max(width)
                        for b in range(lo, hi + 1):
                            ports[f"{name}[{b}]"] = direction
                    else:
                        ports[name] = direction
                i += 1
            i += 1
            continue
        if t in ("wire", "supply0", "supply1"):
            while tokens[i] != ";":
                i += 1
            i += 1
            continue
        if t == "assign":
            left = clean(tokens[i + 1])
            right = clean(tokens[i + 3])
            assigns.append((left, right))
            while tokens[i] != ";":
                i += 1
            i += 1
            continue
        if t in ("module",):
            while tokens[i] != ";":
                i += 1
            i += 1
            continue
        if t == "endmodule":
            i += 1
            continue
        # an instance: CELL NAME ( .PIN(NET), ... );
        cell = clean(t)
        name = clean(tokens[i + 1])
        if tokens[i + 2] != "(":
            raise SystemExit(f"eco_cones: cannot read {path} near '{cell} {name}'")
        i += 3
        pins = {}
        while tokens[i] != ";":
            if tokens[i] == ".":
                pin = clean(tokens[i + 1])
                j = i + 3
                if tokens[j] == ")":
                    pins[pin] = None
                    i = j + 1
                elif tokens[j] == "{":
                    bits = []
                    j += 1
                    while tokens[j] != "}":
                        if tokens[j] != ",":
                            bit = clean(tokens[j])
                            if tokens[j + 1] == "[":
                                bit = f"{bit}[{tokens[j + 2]}]"
                                j += 3
                            bits.append(bit)
                        j += 1
                    for k, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
                    i = j + 2
                else:
                    net = clean(tokens[j])
                    if j + 1 < n and tokens[j + 1] == "[":
                        net = f"{net}[{tokens[j + 2]}]"
                        j += 3
                    pins[pin] = net
                    i = j + 2
            else:
                i += 1
        i += 1
        instances[name] = (cell, pins)
    return instances, ports, assigns


class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        self.instances, self.ports, assigns = parse_verilog(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = dict(assigns)
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                unknown.add(cell)
                continue
            info = cells[cell]
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(info, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        physical = {c for c in unknown if re.match(r"sg13g2_(fill|decap|antenna|tap)|bondpad|sealring", c)}
        missing = unknown - physical
        if missing:
            raise SystemExit(f"eco_cones: {label} uses cells without a library view: {sorted(missing)[:8]}")
        self.values = {}
        self.terms = {}
        log(f"{label}: {len(self.instances)} instances, {len(self.driver)} driven nets")

    def kind(self, inst):
        return self.cells[self.instances[inst][0]]["kind"]


def boundary_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    rng = random.Random(seed)
    quarter = WIDTH // 4
    uniform = rng.getrandbits(2 * quarter)
    high = rng.getrandbits(quarter) | rng.getrandbits(quarter) | rng.getrandbits(quarter)
    low = rng.getrandbits(quarter) & rng.getrandbits(quarter) & rng.getrandbits(quarter)
    return uniform | (high << (2 * quarter)) | (low << (3 * quarter))


def evaluate(netlist, net, rename=None):
    """Value of a net, with boundary outputs keyed by instance and pin."""
    values = netlist.values
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current is None:
            values[current] = 0
            stack.pop()
            continue
        constant = re.fullmatch(r"\d+'b([01])", current)
        if constant:
            values[current] = MASK if constant.group(1) == "1" else 0
            stack.pop()
            continue
        if current in netlist.alias:
            source = netlist.alias[current]
            if source in values:
                values[current] = values[source]
                stack.pop()
            else:
                stack.append(source)
            continue
        if current not in netlist.driver:
            if netlist.ports.get(current) == "input":
                values[current] = boundary_value("port:" + current)
            else:
                values[current] = 0
            stack.pop()
            continue
        inst, pin = netlist.driver[current]
        cell, pins = netlist.instances[inst]
        info = netlist.cells[cell]
        if info["kind"] == "boundary":
            key = (rename or {}).get(inst, inst)
            values[current] = boundary_value(f"{key}/{pin}")
            stack.pop()
            continue
        pending = [pins.get(p) for p in info["inputs"] if pins.get(p) not in values]
        if pending:
            stack.extend(pending)
            continue
        env = {p: values[pins.get(p)] for p in info["inputs"]}
        values[current] = eval(info["compiled"][pin], {}, env) & MASK
        stack.pop()
    return values[net]


# Exact comparison

class Term:
    """SMT-LIB text of a function, built by the compiled Liberty expressions."""

    __slots__ = ("text",)

    def __init__(self, text):
        self.text = text

    def __invert__(self):
        if self.text in ("true", "false"):
            return Term("false" if self.text == "true" else "true")
        if self.text.startswith("(not "):
            return Term(self.text[5:-1])
        return Term(f"(not {self.text})")

    def __and__(self, other):
        other = lift(other)
        if "false" in (self.text, other.text):
            return Term("false")
        if self.text == "true":
            return other
        if other.text == "true":
            return self
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        other = lift(other)
        if "true" in (self.text, other.text):
            return Term("true")
        if self.text == "false":
            return other
        if other.text == "false":
            return self
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        other = lift(other)
        if self.text == "false":
            return other
        if other.text == "false":
            return self
        if self.text == "true":
            return ~other
        if other.text == "true":
            return ~self
        return Term(f"(xor {self.text} {other.text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def lift(value):
    if isinstance(value, Term):
        return value
    return Term("true" if value else "false")


class Prover:
    """One z3 process; nets become define-funs and every check runs between push and pop."""

    def __init__(self, timeout, rlimit):
        try:
            self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise SystemExit(f"eco_cones: cannot start z3: {error}")
        self.lines = [f"(set-option :timeout {int(timeout * 1000)})", f"(set-option :rlimit {rlimit})"]
        self.variables = {}
        self.defined = 0
        self.results = {}
        self.counts = defaultdict(lambda: defaultdict(int))
        self.seconds = 0.0

    def variable(self, key):
        symbol = self.variables.get(key)
        if symbol is None:
            symbol = f"v{len(self.variables)}"
            self.variables[key] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def term(self, netlist, net, rename=None):
        """Symbol or constant of a net, keyed at the boundary exactly as evaluate keys it."""
        terms = netlist.terms
        stack = [net]
        while stack:
            current = stack[-1]
            if current in terms:
                stack.pop()
                continue
            if current is None:
                terms[current] = "false"
                stack.pop()
                continue
            constant = re.fullmatch(r"\d+'b([01])", current)
            if constant:
                terms[current] = "true" if constant.group(1) == "1" else "false"
                stack.pop()
                continue
            if current in netlist.alias:
                source = netlist.alias[current]
                if source in terms:
                    terms[current] = terms[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in netlist.driver:
                if netlist.ports.get(current) == "input":
                    terms[current] = self.variable("port:" + current)
                else:
                    terms[current] = "false"
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            cell, pins = netlist.instances[inst]
            info = netlist.cells[cell]
            if info["kind"] == "boundary":
                key = (rename or {}).get(inst, inst)
                terms[current] = self.variable(f"{key}/{pin}")
                stack.pop()
                continue
            pending = [pins.get(p) for p in info["inputs"] if pins.get(p) not in terms]
            if pending:
                stack.extend(pending)
                continue
            env = {p: Term(terms[pins.get(p)]) for p in info["inputs"]}
            # A buffer's net takes its input's symbol, so copies of a net
            # compare as one and share a cached answer.
            text = lift(eval(info["compiled"][pin], {}, env)).text
            if text.startswith("("):
                text = self.define(text)
            terms[current] = text
            stack.pop()
        return terms[net]

    def define(self, text):
        symbol = f"d{self.defined}"
        self.defined += 1
        self.lines.append(f"(define-fun {symbol} () Bool {text})")
        return symbol

    def equal(self, left, right, kind):
        """True when proved equal, False when refuted, None when z3 gives no answer."""
        counts = self.counts[kind]
        counts["checks"] += 1
        if left == right:
            counts["proved"] += 1
            return True
        key = (left, right) if left < right else (right, left)
        if key not in self.results:
            started = time.monotonic()
            self.lines.append(f"(push)\n(assert (distinct {left} {right}))\n(check-sat)\n(pop)\n(echo \"done\")\n")
            try:
                self.process.stdin.write("\n".join(self.lines))
                self.process.stdin.flush()
            except BrokenPipeError:
                raise SystemExit("eco_cones: z3 stopped")
            self.lines = []
            answers = []
            while True:
                line = self.process.stdout.readline()
                if not line:
                    raise SystemExit("eco_cones: z3 stopped")
                line = line.strip()
                if line == "done":
                    break
                answers.append(line)
            if len(answers) != 1 or answers[0] not in ("sat", "unsat", "unknown"):
                raise SystemExit(f"eco_cones: z3 answered {' '.join(answers)[:300]}")
            self.results[key] = {"unsat": True, "sat": False}.get(answers[0])
            self.seconds += time.monotonic() - started
        result = self.results[key]
        counts[{True: "proved", False: "refuted", None: "undecided"}[result]] += 1
        return result

    def self_check(self):
        # A decode of 40 outputs is 0 on every random pattern, so it must be refuted against 0.
        value = MASK
        decode = Term("true")
        for number in range(40):
            key = f"self_check/Q{number}"
            if number % 2:
                value &= ~boundary_value(key) & MASK
                decode = decode & ~Term(self.variable(key))
            else:
                value &= boundary_value(key)
                decode = decode & Term(self.variable(key))
        a, b = Term(self.variable("self_check/A")), Term(self.variable("self_check/B"))
        if value != 0:
            raise SystemExit("eco_cones: the self-check decode is not rare on the random patterns")
        if self.equal(decode.text, "false", "self-check") is not False:
            raise SystemExit("eco_cones: z3 did not refute a decode that differs from 0")
        if self.equal((~(a & b)).text, (~a | ~b).text, "self-check") is not True:
            raise SystemExit("eco_cones: z3 did not prove De Morgan's law")
        log("z3 self-check: a 40-input decode that simulation sees as 0 is refuted, De Morgan's law is proved")

    def summary(self):
        for kind, counts in self.counts.items():
            log(f"z3 {kind}: {counts['checks']} checks, {counts['proved']} proved, "
                f"{counts['refuted']} refuted, {counts['undecided']} undecided")
        total = sum(counts["checks"] for counts in self.counts.values())
        log(f"z3: {total} checks, {len(self.results)} solver calls, {self.seconds:.1f} s in the solver, "
            f"{len(self.variables)} variables, {self.defined} nets defined")

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def support(netlist, net, bits, memo):
    """Boundary outputs that a net reads, as a bit set over the keys of boundary_value."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current is None or re.fullmatch(r"\d+'b[01]", current):
            memo[current] = 0
            stack.pop()
            continue
        if current in netlist.alias:
            source = netlist.alias[current]
            if source in memo:
                memo[current] = memo[source]
                stack.pop()
            else:
                stack.append(source)
            continue
        if current not in netlist.driver:
            key = "port:" + current if netlist.ports.get(current) == "input" else None
            memo[current] = 1 << bits.setdefault(key, len(bits)) if key else 0
            stack.pop()
            continue
        inst, pin = netlist.driver[current]
        cell, pins = netlist.instances[inst]
        info = netlist.cells[cell]
        if info["kind"] == "boundary":
            memo[current] = 1 << bits.setdefault(f"{inst}/{pin}", len(bits))
            stack.pop()
            continue
        pending = [pins.get(p) for p in info["inputs"] if pins.get(p) not in memo]
        if pending:
            stack.extend(pending)
            continue
        found = 0
        for p in info["inputs"]:
            found |= memo[pins.get(p)]
        memo[current] = found
        stack.pop()
    return memo[net]


def endpoints(netlist):
    """Inputs of registers, clock gates, macros and pads, by instance and pin."""
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        info = netlist.cells.get(cell)
        if not info or info["kind"] != "boundary":
            continue
        for pin, net in pins.items():
            if pin in SKIP_PINS or is_output(info, pin) or pin == "pad":
                continue
            found[(name, pin)] = net
    return found


def read_def_places(path):
    places = {}
    units = 1000.0
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(name):
    return "{" + odb_name(name) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--frozen-def", required=True, help="DEF of the frozen layout, for places")
    parser.add_argument("--frozen-synth", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-radius", type=float, default=150.0, help="um")
    parser.add_argument("--max-cells", type=int, default=2000)
    parser.add_argument("--sweep", action="store_true",
                        help="remove the logic left without loads; by default it stays in place, unloaded")
    parser.add_argument("--prover-timeout", type=float, default=60.0, help="s for one z3 check")
    parser.add_argument("--prover-rlimit", type=int, default=20000000,
                        help="z3 resource limit for one check, which unlike the timeout gives the same answer on every run")
    args = parser.parse_args()

    prover = Prover(args.prover_timeout, args.prover_rlimit)
    prover.self_check()

    cells = parse_liberty(args.liberty)
    frozen = Netlist(args.frozen, cells, "frozen layout")
    changed = Netlist(args.changed, cells, "changed synthesis")
    before = Netlist(args.frozen_synth, cells, "frozen synthesis")
    places = read_def_places(args.frozen_def)
    log(f"{len(places)} placed components in the frozen DEF")

    # spares of the frozen layout
    spares = {}
    for name, (cell, pins) in frozen.instances.items():
        if name.startswith("spare_") and "_tie" not in name:
            spares[name] = cell
    spare_nets = set()
    for name in spares:
        for net in frozen.instances[name][1].values():
            if net:
                spare_nets.add(net)
    log(f"{len(spares)} spare cells in the frozen layout")

    # compare every endpoint of the two syntheses, which scan and repair have not touched
    frozen_ends = endpoints(before)
    changed_ends = endpoints(changed)
    new_instances = {inst for inst, _ in changed_ends if inst not in before.instances}
    bits = {}
    for inst in sorted(new_instances):
        cell, pins = changed.instances[inst]
        for pin in cells[cell]["outputs"]:
            bits.setdefault(f"{inst}/{pin}", len(bits))
    new_outputs = (1 << len(bits)) - 1
    changed_support, frozen_support = {}, {}
    differ = []
    new_registers = []
    exact = defaultdict(int)
    for key, net in sorted(changed_ends.items()):
        inst, pin = key
        if inst not in before.instances:
            if inst not in new_registers:
                new_registers.append(inst)
            differ.append(key)
            continue
        if key not in frozen_ends:
            differ.append(key)
            continue
        if evaluate(changed, net) != evaluate(before, frozen_ends[key]):
            differ.append(key)
            continue

        # Simulation misses rare events such as one term of a wide OR, so an
        # endpoint whose support changed (every reader of a new register among
        # them) is proved or refuted by z3, and only a proof keeps it unchanged.
        reads = support(changed, net, bits, changed_support)
        if reads == support(before, frozen_ends[key], bits, frozen_support):
            continue
        exact["support"] += 1
        if reads & new_outputs:
            exact["new registers"] += 1
        same = prover.equal(prover.term(changed, net), prover.term(before, frozen_ends[key]), "endpoint")
        if same is not True:
            differ.append(key)
            exact["refuted" if same is False else "undecided"] += 1
            log(f"  {inst}/{pin} equal in simulation but {'refuted' if same is False else 'not proved'} by z3")
    log(f"{exact['support']} endpoints equal in simulation with a changed support, {exact['new registers']} of them "
        f"reading new registers, checked by z3: {exact['refuted']} refuted, {exact['undecided']} undecided")
    del changed_support, frozen_support
    gone = sorted({i for i, _ in frozen_ends} - {i for i, _ in changed_ends})
    if gone:
        raise SystemExit(f"eco_cones: {len(gone)} registers or macros of the layout are gone in the change, such as {gone[:5]}")
    log(f"{len(differ)} endpoints changed, {len(new_registers)} new registers")
    for key in differ:
        if key[0] not in new_registers:
            log(f"  changed {key[0]}/{key[1]}")
        if key[0] not in new_registers and key[0] not in frozen.instances:
            raise SystemExit(f"eco_cones: {key[0]} is not in the frozen layout")

    # index the layout's nets by value, leaving out spares, clocks and constants
    # clock nets: everything behind a register's, clock gate's or macro's clock pin
    clock_pins = {"CLK", "GCLK", "A_CLK", "GATE_N"}
    clock_nets = set()
    queue = [pins.get(p) for _, (cell, pins) in frozen.instances.items()
             for p in ("CLK", "A_CLK") if cells.get(cell, {}).get("kind") == "boundary" and pins.get(p)]
    while queue:
        net = queue.pop()
        if net in clock_nets or net not in frozen.driver:
            continue
        clock_nets.add(net)
        inst, pin = frozen.driver[net]
        cell, pins = frozen.instances[inst]
        if cells[cell]["kind"] == "comb":
            queue.extend(pins.get(p) for p in cells[cell]["inputs"] if pins.get(p))
        elif pin == "GCLK":
            queue.append(pins.get("CLK"))
    log(f"{len(clock_nets)} clock nets left out of matching")
    index = defaultdict(list)
    for net, (inst, pin) in frozen.driver.items():
        if net in spare_nets or net in clock_nets or pin in clock_pins or inst.startswith("spare_"):
            continue
        cell = frozen.instances[inst][0]
        if re.match(r"sg13g2_(tie|IOPad)", cell) and pin != "p2c":
            continue
        if any(p in clock_pins for _, p in frozen.loads.get(net, [])):
            continue
        value = evaluate(frozen, net)
        if value in (0, MASK):
            continue
        index[value].append(net)
    log(f"{len(index)} distinct functions among the layout's nets")

    # new registers take spare flops on the same clock
    spare_flops = defaultdict(list)
    for name, cell in spares.items():
        if cells[cell]["kind"] == "boundary":
            clock = frozen.instances[name][1].get("CLK")
            spare_flops[(cell, evaluate(frozen, clock))].append(name)
    register_map = {}
    for inst in new_registers:
        cell, pins = changed.instances[inst]
        if cells[cell]["kind"] != "boundary" or "CLK" not in pins:
            raise SystemExit(f"eco_cones: new instance {inst} ({cell}) is not a register")
        clock = evaluate(changed, pins["CLK"])
        choices = spare_flops.get((cell, clock), [])
        clock_term = prover.term(changed, pins["CLK"])
        for spare in choices:
            if prover.equal(clock_term, prover.term(frozen, frozen.instances[spare][1].get("CLK")), "clock") is True:
                break
        else:
            raise SystemExit(f"eco_cones: no spare {cell} left on the clock of {inst}")
        choices.remove(spare)
        register_map[inst] = spare
    for inst, spare in register_map.items():
        log(f"  register {inst} takes {spare}")
        if spare in places:
            places[inst] = places[spare]

    def place_of(inst):
        if inst in places:
            return places[inst]
        return None

    # build the changed cones
    built = {}
    new_gates = []
    new_nets = []
    counter = [0]

    def new_net(hint):
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        new_nets.append(name)
        return name

    serving = [None]

    def build(net, near):
        if net in built:
            return built[net]
        value = evaluate(changed, net)
        if value in (0, MASK):
            constant = "true" if value else "false"
            if prover.equal(prover.term(changed, net), constant, "constant") is True:
                out = new_net("tie")
                cell = "sg13g2_tiehi" if value else "sg13g2_tielo"
                pin = "L_HI" if value else "L_LO"
                new_gates.append({"cell": cell, "pins": {pin: out}, "output": pin, "near": near, "source": "constant"})
                built[net] = ("new", out)
                return built[net]
            log(f"  {serving[0]}: {net} is {constant} on every pattern but not proved constant")

        # take the nearest net of the layout that z3 proves equal
        if value in index:
            wanted = prover.term(changed, net)
            candidates = sorted(index[value], key=lambda n: distance(frozen.driver[n][0], near))
            for candidate in candidates:
                same = prover.equal(wanted, prover.term(frozen, candidate), "tap")
                if same is True:
                    built[net] = ("tap", candidate)
                    return built[net]
                log(f"  {serving[0]}: tap {candidate} for {net} {'refuted' if same is False else 'not proved'}")
        if net not in changed.driver:
            raise SystemExit(f"eco_cones: net {net} of the change has no driver and no match in the layout")
        inst, pin = changed.driver[net]
        cell, pins = changed.instances[inst]
        info = cells[cell]
        if info["kind"] == "boundary":
            if inst in register_map:
                built[net] = ("register", inst, pin)
                return built[net]
            raise SystemExit(f"eco_cones: {inst}/{pin} drives a changed cone but matches no net of the layout")
        if len(new_gates) > args.max_cells:
            raise SystemExit(f"eco_cones: more than {args.max_cells} new cells; the change is not a small patch")
        gate = {"cell": cell, "pins": {}, "output": pin, "near": near, "source": inst}
        out = new_net(inst)
        built[net] = ("new", out)
        gate["pins"][pin] = out
        new_gates.append(gate)
        for input_pin in info["inputs"]:
            source = build(pins.get(input_pin), near)
            gate["pins"][input_pin] = source
        return built[net]

    def distance(inst, near):
        place = place_of(inst)
        if place is None or near is None:
            return 0.0
        return abs(place[0] - near[0]) + abs(place[1] - near[1])

    # cost of a cone in new gates, without building it
    def cost(net, seen):
        if net in seen or net in built:
            return 0
        seen.add(net)
        value = evaluate(changed, net)
        if value in (0, MASK) or value in index or net not in changed.driver:
            return 0
        inst, pin = changed.driver[net]
        cell, pins = changed.instances[inst]
        if cells[cell]["kind"] == "boundary":
            return 0
        return 1 + sum(cost(pins.get(p), seen) for p in cells[cell]["inputs"])

    def cone(net, limit=400):
        found, stack = [], [net]
        seen = set()
        while stack and len(found) < limit:
            current = stack.pop()
            if current in seen or current not in changed.driver:
                continue
            seen.add(current)
            found.append(current)
            inst, pin = changed.driver[current]
            cell, pins = changed.instances[inst]
            if cells[cell]["kind"] == "comb":
                stack.extend(pins.get(p) for p in cells[cell]["inputs"])
        return found

    # Try the endpoint's old net with one or two nets of the new cone before
    # rebuilding the cone: a change that adds a term to a register's input then
    # costs one gate beside the terms.
    forms = [
        ("sg13g2_or2_1", ("A", "B"), lambda g, a, b: g | a, 1),
        ("sg13g2_and2_1", ("A", "B"), lambda g, a, b: g & a, 1),
        ("sg13g2_xor2_1", ("A", "B"), lambda g, a, b: g ^ a, 1),
        ("sg13g2_a21o_1", ("B1", "A1", "A2"), lambda g, a, b: g | (a & b), 2),
    ]

    def resubstitute(inst, pin, net, near):
        old_net = frozen.instances[inst][1].get(pin)
        if old_net is None:
            return None
        g = evaluate(frozen, old_net)
        f = evaluate(changed, net)
        nets = [n for n in cone(net) if evaluate(changed, n) not in (0, MASK)]
        matches = []
        for cell, gate_pins, form, width in forms:
            if width == 1:
                pairs = [(a, None) for a in nets]
            else:
                pairs = [(a, b) for i, a in enumerate(nets) for b in nets[i + 1:]]
            for a, b in pairs:
                va = evaluate(changed, a)
                vb = evaluate(changed, b) if b else 0
                if form(g, va, vb) != f:
                    continue
                total = 1 + cost(a, set()) + (cost(b, set()) if b else 0)
                matches.append((total, len(matches), cell, gate_pins, form, a, b))

        # take the cheapest form that z3 proves equal to the changed input
        best = None
        wanted = prover.term(changed, net)
        old_term = Term(prover.term(frozen, old_net))
        for total, _, cell, gate_pins, form, a, b in sorted(matches):
            a_term = Term(prover.term(changed, a))
            b_term = Term(prover.term(changed, b)) if b else Term("false")
            same = prover.equal(lift(form(old_term, a_term, b_term)).text, wanted, "form")
            if same is True:
                best = (total, cell, gate_pins, a, b)
                break
            log(f"  {inst}/{pin}: {cell} of the old input with {a}{' and ' + b if b else ''} "
                f"{'refuted' if same is False else 'not proved'}")
        if best is None:
            return None
        total, cell, gate_pins, a, b = best
        out = new_net("resub")
        gate = {"cell": cell, "pins": {}, "output": "X", "near": near, "source": "resubstitution"}
        gate["pins"]["X"] = out
        gate["pins"][gate_pins[0]] = ("tap", old_net)
        gate["pins"][gate_pins[1]] = build(a, near)
        if b:
            gate["pins"][gate_pins[2]] = build(b, near)
        new_gates.append(gate)
        log(f"  {inst}/{pin}: old input joined by {cell} with {total - 1} new gates behind it")
        return ("new", out)

    connections = []
    for inst, pin in differ:
        target = inst
        near = place_of(target)
        net = changed.instances[inst][1][pin]
        if inst in register_map and pin == "CLK":
            continue
        serving[0] = f"{inst}/{pin}"
        source = None
        if inst not in register_map and cost(net, set()) > 3:
            source = resubstitute(inst, pin, net, near)
        if source is None:
            source = build(net, near)
        connections.append((target, pin, source))

    # prove every rebuilt input against the changed synthesis
    gate_of = {gate["pins"][gate["output"]]: gate for gate in new_gates}
    patched = {}

    def patched_term(source):
        if source[0] == "tap":
            return prover.term(frozen, source[1])
        if source[0] == "register":
            return prover.variable(f"{source[1]}/{source[2]}")
        stack = [source[1]]
        while stack:
            out = stack[-1]
            if out in patched:
                stack.pop()
                continue
            gate = gate_of[out]
            inputs = {p: v for p, v in gate["pins"].items() if p != gate["output"]}
            pending = [v[1] for v in inputs.values() if v[0] == "new" and v[1] not in patched]
            if pending:
                stack.extend(pending)
                continue
            env = {p: Term(patched[v[1]] if v[0] == "new" else patched_term(v)) for p, v in inputs.items()}
            text = lift(eval(cells[gate["cell"]]["compiled"][gate["output"]], {}, env)).text
            if text.startswith("("):
                text = prover.define(text)
            patched[out] = text
            stack.pop()
        return patched[source[1]]

    for target, pin, source in connections:
        wanted = prover.term(changed, changed.instances[target][1][pin])
        if prover.equal(patched_term(source), wanted, "patch") is not True:
            raise SystemExit(f"eco_cones: the patched {target}/{pin} is not proved equal to the changed synthesis")
    log(f"{len(connections)} patched inputs proved equal to the changed synthesis")
    prover.summary()
    prover.close()

    # register outputs: their nets in the layout carry the change's names
    register_nets = {}
    for inst, spare in register_map.items():
        pins = changed.instances[inst][1]
        for pin in cells[changed.instances[inst][0]]["outputs"]:
            if pins.get(pin):
                register_nets[(inst, pin)] = pins[pin]

    def resolve(source):
        if source[0] == "tap":
            return ("old", source[1])
        if source[0] == "register":
            return ("new", register_nets[(source[1], source[2])])
        return ("new", source[1])

    # places for new gates: near the pins that they join, in two passes
    net_pins = defaultdict(list)
    for index_gate, gate in enumerate(new_gates):
        for pin, source in gate["pins"].items():
            if isinstance(source, tuple):
                net_pins[resolve(source)].append(("gate", index_gate))
            else:
                net_pins[("new", source)].append(("gate", index_gate))
    for target, pin, source in connections:
        net_pins[resolve(source)].append(("inst", target))
    for (inst, pin), net in register_nets.items():
        net_pins[("new", net)].append(("inst", inst))
    for gate in new_gates:
        gate["place"] = gate["near"]
    for _ in range(4):
        for index_gate, gate in enumerate(new_gates):
            points = []
            for pin, source in gate["pins"].items():
                key = resolve(source) if isinstance(source, tuple) else ("new", source)
                if key[0] == "old" and key[1] in frozen.driver:
                    driver = place_of(frozen.driver[key[1]][0])
                    if driver:
                        points.append(driver)
                for kind, other in net_pins[key]:
                    if kind == "gate" and other != index_gate and new_gates[other]["place"]:
                        points.append(new_gates[other]["place"])
                    elif kind == "inst" and place_of(other):
                        points.append(place_of(other))
            # the endpoint that the cone serves counts three times
            if gate["near"]:
                points.extend([gate["near"]] * 3)
            if points:
                gate["place"] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # spare gates of the same kind nearby
    free_spares = defaultdict(list)
    for name, cell in spares.items():
        if cells[cell]["kind"] == "comb" and place_of(name):
            free_spares[cell].append(name)
    used_spares = 0
    for gate in new_gates:
        gate["spare"] = None
        if gate["cell"] not in free_spares or not gate["place"]:
            continue
        options = free_spares[gate["cell"]]
        if not options:
            continue
        best = min(options, key=lambda s: abs(places[s][0] - gate["place"][0]) + abs(places[s][1] - gate["place"][1]))
        gap = abs(places[best][0] - gate["place"][0]) + abs(places[best][1] - gate["place"][1])
        if gap <= args.spare_radius:
            gate["spare"] = best
            options.remove(best)
            used_spares += 1

    # logic of the layout that the change leaves without loads
    removed = set()
    old_loads = {net: list(loads) for net, loads in frozen.loads.items()}
    queue = []
    for target, pin, source in connections:
        pins = frozen.instances[target][1] if target in frozen.instances else {}
        old = pins.get(pin)
        if old is not None and (target, pin) in old_loads.get(old, []):
            old_loads[old].remove((target, pin))
            queue.append(old)
    tapped = set()
    for gate in new_gates:
        for source in gate["pins"].values():
            if isinstance(source, tuple) and source[0] == "tap":
                tapped.add(source[1])
    for _, _, source in connections:
        if source[0] == "tap":
            tapped.add(source[1])
    while queue:
        net = queue.pop()
        if old_loads.get(net) or net in tapped or net in frozen.ports or net not in frozen.driver:
            continue
        inst, pin = frozen.driver[net]
        cell, pins = frozen.instances[inst]
        info = cells[cell]
        if info["kind"] != "comb" or inst.startswith("spare_") or inst in removed:
            continue
        outputs = [pins.get(p) for p in info["outputs"] if pins.get(p)]
        if any(old_loads.get(o) for o in outputs):
            continue
        removed.add(inst)
        for input_pin in info["inputs"]:
            source = pins.get(input_pin)
            if source in old_loads and (inst, input_pin) in old_loads[source]:
                old_loads[source].remove((inst, input_pin))
                queue.append(source)

    # write the database edits
    with open(args.tcl, "w") as out:
        out.write("# Database edits of the functional ECO, written by scripts/eco_cones.py\n\n")
        out.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n")
        out.write("proc eco_inst {name} {\n  set inst [$::eco_block findInst $name]\n"
                  "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }\n  return $inst\n}\n")
        out.write("proc eco_old_net {name} {\n  set net [$::eco_block findNet $name]\n"
                  "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }\n  return $net\n}\n")
        out.write("proc eco_new_net {name} {\n  set net [$::eco_block findNet $name]\n"
                  "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $::eco_block $name] }\n  return $net\n}\n")
        out.write("proc eco_connect {inst pin net} {\n  set iterm [$inst findITerm $pin]\n"
                  "  if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on [$inst getName]\" }\n"
                  "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }\n  $iterm connect $net\n"
                  "  lappend ::eco_touched_nets [$net getName]\n}\n")
        out.write("set ::eco_touched_nets {}\nset ::eco_new_insts {}\n\n")

        def net_word(source):
            kind, name = resolve(source) if isinstance(source, tuple) else ("new", source)
            if kind == "old":
                return f"[eco_old_net {tcl_word(name)}]"
            return f"[eco_new_net {tcl_word(name)}]"

        out.write("# new registers on spare flops\n")
        for inst, spare in register_map.items():
            out.write(f"set inst [eco_inst {tcl_word(spare)}]\n")
            out.write("foreach iterm [$inst getITerms] {\n  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne \"CLK\" && [$iterm getNet] ne \"NULL\"} {\n"
                      "    lappend ::eco_touched_nets [[$iterm getNet] getName]\n    $iterm disconnect\n  }\n}\n")
            out.write(f"$inst rename {tcl_word(inst)}\n")
            for (reg, pin), net in register_nets.items():
                if reg == inst:
                    out.write(f"eco_connect $inst {pin} [eco_new_net {tcl_word(net)}]\n")
        out.write("\n# new gates, on spare cells where one is near\n")
        for number, gate in enumerate(new_gates):
            name = f"eco_cell_{number}"
            if gate["spare"]:
                out.write(f"set inst [eco_inst {tcl_word(gate['spare'])}]\n$inst setDoNotTouch 0\n")
                out.write("foreach iterm [$inst getITerms] {\n  if {[$iterm isInputSignal] && [$iterm getNet] ne \"NULL\"} {\n"
                          "    lappend ::eco_touched_nets [[$iterm getNet] getName]\n    $iterm disconnect\n  }\n}\n")
            else:
                x, y = gate["place"] if gate["place"] else (0.0, 0.0)
                out.write(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {gate['cell']}] {name}]\n")
                out.write(f"$inst setLocation [expr {{round({x:.3f} * [$eco_block getDbUnitsPerMicron])}}] "
                          f"[expr {{round({y:.3f} * [$eco_block getDbUnitsPerMicron])}}]\n")
                out.write("$inst setPlacementStatus PLACED\nlappend ::eco_new_insts $inst\n")
            for pin, source in gate["pins"].items():
                out.write(f"eco_connect $inst {pin} {net_word(source)}\n")
        out.write("\n# changed endpoints\n")
        for target, pin, source in connections:
            out.write(f"eco_connect [eco_inst {tcl_word(target)}] {pin} {net_word(source)}\n")
        out.write("\n# logic left without loads\n")
        for inst in sorted(removed) if args.sweep else []:
            out.write(f"set inst [eco_inst {tcl_word(inst)}]\n")
            out.write("foreach iterm [$inst getITerms] {\n  if {[$iterm getNet] ne \"NULL\"} { lappend ::eco_touched_nets [[$iterm getNet] getName] }\n}\n")
            out.write("odb::dbInst_destroy $inst\n")
        out.write(f"\nputs \"eco: {len(register_map)} registers on spare flops, {used_spares} gates on spares, "
                  f"{len(new_gates) - used_spares} new cells, {len(removed)} cells left without loads, "
                  f"{'removed' if args.sweep else 'kept in place'}\"\n")

    by_cell = defaultdict(int)
    for gate in new_gates:
        by_cell[gate["cell"]] += 1
    with open(args.report, "w") as report:
        report.write("# Functional ECO plan, written by scripts/eco_cones.py\n")
        report.write(f"changed_endpoints {len(differ)}\nnew_registers {len(register_map)}\n")
        report.write(f"new_gates {len(new_gates)}\ngates_on_spares {used_spares}\n")
        report.write(f"new_cells {len(new_gates) - used_spares}\n")
        report.write(f"cells_without_loads {len(removed)} ({'removed' if args.sweep else 'kept in place'})\n")
        for inst, pin in differ:
            report.write(f"endpoint {inst}/{pin}\n")
        for inst, spare in register_map.items():
            report.write(f"register {inst} on {spare}\n")
        for cell, count in sorted(by_cell.items()):
            report.write(f"gate {cell} {count}\n")
        for inst in sorted(removed):
            report.write(f"without_loads {inst}\n")
    log(f"{len(new_gates)} gates ({used_spares} on spares), {len(register_map)} registers on spare flops, "
        f"{len(removed)} cells left without loads; edits in {args.tcl}")


if __name__ == "__main__":
    main()

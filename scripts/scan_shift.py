#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Keep compiled copies of the shared module out of the source tree
sys.dont_write_bytecode = True
from cell_models import ModelError, netlist_masters, write_models

SCAN_IN = ["branch2_rxd[0]", "branch2_rxd[1]", "branch3_rxd[0]", "branch3_rxd[1]"]
SCAN_OUT = ["branch2_txd[0]", "branch2_txd[1]", "branch3_txd[0]", "branch3_txd[1]"]
EXTRA_BITS = 64
PERIOD_NS = 40

def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, log in {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"  {line}")
        fail(f"{command[0]} exited {result.returncode}, log in {log}")
    return time.time() - start


def read_chains(path):
    if not path.exists():
        fail(f"no chain order at {path}")
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "kind", "instance", "clock_root"]:
        fail(f"{path} does not start with the expected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("flop", "lockup"):
            fail(f"{path}:{number} does not parse: {line}")
        chain, position, kind, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        cells = chains.setdefault(chain, [])
        if position != len(cells):
            fail(f"{path}:{number}: chain {chain} jumps to position {position} after {len(cells)} cells")
        cells.append((kind, instance))
    if sorted(chains) != list(range(len(SCAN_IN))):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {len(SCAN_IN) - 1}")
    return chains


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--liberty", required=True, type=Path, help="standard-cell Liberty for the cell models")
    parser.add_argument("--sram-liberty", required=True, type=Path, help="SRAM Liberty for its port list")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for path in (args.netlist, args.liberty, args.sram_liberty):
        if not path.exists():
            fail(f"missing input {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    args.out.mkdir(parents=True, exist_ok=True)

    # Read the chain order
    chains = read_chains(args.chains)
    lengths = []
    for chain in range(len(SCAN_IN)):
        flops = sum(1 for kind, _ in chains[chain] if kind == "flop")
        lockups = len(chains[chain]) - flops
        lengths.append(flops)
        say(f"chain {chain}: {flops} flops and {lockups} lockup latches, {SCAN_IN[chain]} to {SCAN_OUT[chain]}")

    # Match the chains against the netlist
    text = args.netlist.read_text()
    if not re.search(r"^module godavari_chip\b", text, re.M):
        fail(f"{args.netlist} holds no module godavari_chip")
    masters = netlist_masters(text)
    scan_flops = sum(count for master, count in masters.items() if master.startswith("sg13g2_sdfrbpq_"))
    chained = {unescape(instance) for chain in chains.values() for _, instance in chain}
    instances = {unescape(name) for name in re.findall(r"^\s*sg13g2_(?:sdfrbpq_\d+|dllrq_1)\s+(\\\S+|\w+)", text, re.M)}
    missing = sorted(chained - instances)
    if missing:
        fail(f"{len(missing)} chained cells are not in the netlist, first {missing[0]}")
    if scan_flops != sum(lengths):
        fail(f"the netlist holds {scan_flops} scan flops and the chains {sum(lengths)}")
    say(f"netlist {args.netlist}: {sum(masters.values())} instances, {scan_flops} scan flops, all on the chains")

    # Generate the cell models, with the SRAMs as empty shells, since shifting never reads them
    sram = args.out / "sram_shell.v"
    run(["yosys", "-q", "-p", f"read_liberty -lib {args.sram_liberty}; write_verilog -noattr -blackboxes {sram}"],
        args.out / "sram_shell.log", 300)
    try:
        models, _ = write_models(args.netlist, args.liberty, args.out, [sram])
    except ModelError as error:
        fail(str(error))
    say("cell models from Liberty, with hand models of the clock gates and pads")

    # Generate the testbench
    draw = random.Random(args.seed)
    cycles = 2 * max(lengths) + EXTRA_BITS
    patterns = ["".join(draw.choice("01") for _ in range(cycles)) for _ in SCAN_IN]
    bench = args.out / "scan_shift_tb.sv"
    bench.write_text(testbench(cycles, patterns))
    say(f"testbench {bench}: {cycles} shift cycles at {PERIOD_NS} ns, seed {args.seed}")

    # Build the simulation
    build = args.out / "obj"
    seconds = run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb",
                   "-Mdir", str(build), "-o", "scan_shift_tb",
                   str(bench), *[str(model) for model in models], str(sram), str(args.netlist)],
                  args.out / "build.log", args.timeout)
    say(f"simulation built in {seconds:.0f} s")

    # Run the shift
    log = args.out / "simulation.log"
    seconds = run([str(build / "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                  log, args.timeout)
    say(f"shift simulated in {seconds:.1f} s")

    # Compare each chain's output with its input, delayed by the chain length
    observed = {}
    for line in log.read_text().splitlines():
        match = re.match(r"^OUT (\d) ([01xz]+)$", line)
        if match:
            observed[int(match.group(1))] = match.group(2)
    if sorted(observed) != list(range(len(SCAN_IN))) or any(len(stream) != cycles for stream in observed.values()):
        fail(f"the simulation printed no full output stream for every chain, log in {log}")
    broken = []
    for chain, length in enumerate(lengths):
        expected = patterns[chain][:cycles - length]
        seen = observed[chain][length:]
        errors = sum(1 for want, got in zip(expected, seen) if want != got)
        if errors == 0:
            say(f"chain {chain}: PASS, {len(expected)} bits came out after {length} cycles")
            continue
        first = next(index for index, (want, got) in enumerate(zip(expected, seen)) if want != got)
        lag = find_lag(patterns[chain], observed[chain], length)
        found = f"the stream matches with a lag of {lag} cycles" if lag is not None else "no lag up to twice its length matches"
        say(f"chain {chain}: FAIL, {errors} of {len(expected)} bits wrong, first at output cycle {length + first}; {found}")
        broken.append(chain)
    if broken:
        fail(f"broken chains: {', '.join(str(chain) for chain in broken)}")
    say("PASS, all four chains shift")


def find_lag(pattern, seen, length):
    window = len(pattern) - 2 * length
    for lag in range(0, 2 * length):
        if lag + window > len(seen):
            break
        if all(pattern[index] == seen[lag + index] for index in range(window)):
            return lag
    return None


def testbench(cycles, patterns):
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        "",
    ]
    for chain, pattern in enumerate(patterns):
        lines.append(f"  localparam bit [0:CYCLES-1] PATTERN_{chain} = {cycles}'b{pattern};")
    lines += [
        "",
        "  logic core_clk = 0;",
        "  logic ref_clk = 0;",
        "  logic reset_n = 1;",
        "  logic test_mode = 1;",
        "  logic scan_en = 1;",
        "  logic [1:0] branch0_rxd = 0, branch1_rxd = 0, branch2_rxd = 0, branch3_rxd = 0, trunk_rxd = 0;",
        "  logic branch0_crs_dv = 0, branch1_crs_dv = 0, branch2_crs_dv = 0, branch3_crs_dv = 0, trunk_crs_dv = 0;",
        "  logic branch0_rx_er = 0, branch1_rx_er = 0, branch2_rx_er = 0, branch3_rx_er = 0, trunk_rx_er = 0;",
        "  wire [1:0] branch0_txd, branch1_txd, branch2_txd, branch3_txd, trunk_txd;",
        "  wire branch0_tx_en, branch1_tx_en, branch2_tx_en, branch3_tx_en, trunk_tx_en;",
        "  wire [3:0] sync, led_link;",
        "  wire mdc, mdio, bist_done, bist_fail;",
        "  logic [CYCLES-1:0] out_0, out_1, out_2, out_3;",
        "",
        "  godavari_chip dut (.*);",
        "",
        f"  always #{PERIOD_NS // 2} core_clk = ~core_clk;",
        "  always #10 ref_clk = ~ref_clk;",
        "",
        "  // Drive each bit after the falling edge and read the outputs there",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge core_clk);",
        "      branch2_rxd[0] = PATTERN_0[cycle];",
        "      branch2_rxd[1] = PATTERN_1[cycle];",
        "      branch3_rxd[0] = PATTERN_2[cycle];",
        "      branch3_rxd[1] = PATTERN_3[cycle];",
        "      out_0[CYCLES-1-cycle] = branch2_txd[0];",
        "      out_1[CYCLES-1-cycle] = branch2_txd[1];",
        "      out_2[CYCLES-1-cycle] = branch3_txd[0];",
        "      out_3[CYCLES-1-cycle] = branch3_txd[1];",
        "      if (cycle % 1000 == 0) $display(\"cycle %0d\", cycle);",
        "    end",
        "    $display(\"OUT 0 %b\", out_0);",
        "    $display(\"OUT 1 %b\", out_1);",
        "    $display(\"OUT 2 %b\", out_2);",
        "    $display(\"OUT 3 %b\", out_3);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Idle power ratio"""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

FIGURES = ["full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock"]

DUMP_MODULE = """\
// Activity dump of one window

`timescale 1ns/1ps

module activity_dump;

  // Dump the design from the window's start and end the run at its close
  initial begin
    string file;
    realtime start_ns;
    realtime end_ns;
    if ($value$plusargs("activity_file=%s", file)) begin
      if (!$value$plusargs("activity_start_ns=%f", start_ns) || !$value$plusargs("activity_end_ns=%f", end_ns)) begin
        $fatal(1, "activity_dump: the window needs activity_start_ns and activity_end_ns");
      end
      $dumpfile(file);
      #(start_ns);
      $dumpvars(0, @SCOPE@);
      #(end_ns - start_ns);
      $dumpflush;
      $display("activity_dump: %s holds %0.1f to %0.1f ns", file, start_ns, end_ns);
      $finish;
    end
  end

endmodule
"""

POWER_SCRIPT = """\
# Power of one window

foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {design}
read_sdc {sdc}
{parasitics}read_vcd -scope {scope} {vcd}
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells *] -digits 6 > {instances}
puts "idle_power: report done"
"""


def say(message):
    print(f"idle_power: {message}", flush=True)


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
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        for line in text.splitlines()[-12:]:
            print(f"  {line}")
        fail(f"{command[0]} exited {result.returncode}, log in {log}")
    return text, time.time() - start


def unit_of(instance):
    """The unit of a flat instance name, such as u_core.u_dc_unit_1 or u_core.g_branch[0].u_branch_engine"""
    parts = instance.replace("\\", "").split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0] if len(parts) > 1 else "top level"
    depth = 3 if parts[1].startswith("g_") else 2
    return ".".join(parts[:depth])


def unit_power(path):
    """Standard-cell power of each unit, from the instance report"""
    units = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[4].startswith("u_pad_") or words[4].endswith("u_macro"):
            continue
        try:
            total = float(words[3])
        except ValueError:
            continue
        unit = unit_of(words[4])
        units[unit] = units.get(unit, 0.0) + total
    return units


def simulate(args, files, plusargs, log):
    command = args.simulate.format(files=files, top=args.top, dump_top="activity_dump", plusargs=" ".join(plusargs))
    return run(shlex.split(command), log, args.timeout)


def window_power(args, name, vcd):
    script = args.out / f"power_{name}.tcl"
    script.write_text(POWER_SCRIPT.format(liberty=" ".join(str(lib) for lib in args.liberty), netlist=args.netlist,
                                          design=args.design, sdc=args.sdc, vcd=vcd,
                                          scope=f"{args.top}/{args.instance}",
                                          instances=args.out / f"power_{name}_instances.txt",
                                          parasitics=f"read_spef {args.spef}\n" if args.spef else ""))
    text, seconds = run(["sta", "-no_init", "-exit", str(script)], args.out / f"power_{name}.log", args.timeout)
    if "idle_power: report done" not in text:
        fail(f"the power report of the {name} window did not finish")

    # Require activity on nearly every pin, as a dump of the wrong scope annotates none
    from_dump = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not from_dump or not unannotated:
        fail(f"the {name} window's annotation report does not parse, log in {args.out / f'power_{name}.log'}")
    annotated = int(from_dump.group(1))
    share = 100.0 * annotated / max(1, annotated + int(unannotated.group(1)))
    say(f"{name}: {annotated} pins annotated from the dump, {unannotated.group(1)} not")
    if share < 95.0:
        fail(f"only {share:.1f}% of the pins of the {name} window have activity from the dump")

    powers = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in GROUPS + ["Total"]:
            try:
                powers[words[0]] = float(words[4])
            except (IndexError, ValueError):
                fail(f"the power report line does not parse: {line}")
    missing = [group for group in GROUPS + ["Total"] if group not in powers]
    if missing:
        fail(f"the power report of the {name} window lacks {', '.join(missing)}, log in {args.out / f'power_{name}.log'}")
    return powers, seconds


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power in idle as a share of full load")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--design", default="godavari_chip")
    parser.add_argument("--files", required=True, nargs="+", type=Path, help="cell models and bench sources")
    parser.add_argument("--incdir", nargs="*", default=[], type=Path, help="include folders of the bench")
    parser.add_argument("--top", required=True, help="the bench's top module")
    parser.add_argument("--instance", default="dut", help="the design's instance in the bench")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--period-ns", type=float,
                        help="core clock period of the level, given to the bench as +period_ns and checked in its log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {dump_top} and {plusargs}")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="Liberty for the power report")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--spef", type=Path, help="parasitics of a routed netlist")
    parser.add_argument("--limit", type=float, default=16.0)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, args.sdc] + args.files + args.liberty + args.incdir + ([args.spef] if args.spef else []):
        if not path.exists():
            fail(f"missing input {path}")
    if shutil.which("sta") is None:
        fail("sta is not on PATH")
    args.out.mkdir(parents=True, exist_ok=True)
    plusargs = shlex.split(args.plusargs)
    if args.period_ns is not None:
        if args.period_ns <= 0:
            fail(f"the core clock period {args.period_ns:g} ns is not positive")
        if any(arg.startswith("+period_ns=") for arg in plusargs):
            fail("the period is given twice, in --period-ns and in --plusargs")
        plusargs.append(f"+period_ns={args.period_ns:g}")

    # List the sources, with the dump module as a second top
    dump = args.out / "activity_dump.sv"
    dump.write_text(DUMP_MODULE.replace("@SCOPE@", f"{args.top}.{args.instance}"))
    files = args.out / "files.f"
    files.write_text("".join(f"+incdir+{folder}\n" for folder in args.incdir) +
                     "\n".join(str(path) for path in args.files + [args.netlist, dump]) + "\n")
    say(f"netlist {args.netlist}, bench {args.top} with {' '.join(plusargs)}")

    # Run the workload once for its windows
    text, seconds = simulate(args, files, plusargs, args.out / "workload.log")
    figures = {}
    for line in text.splitlines():
        match = re.match(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"the workload run printed no {', '.join(missing)}, log in {args.out / 'workload.log'}")
    if not any(line.strip() == "BENCH PASS" for line in text.splitlines()):
        fail(f"the workload run on the netlist did not pass, log in {args.out / 'workload.log'}")

    # Require the bench to have run at the level's period, as both benches print it
    if args.period_ns is not None:
        periods = {float(value) for value in re.findall(r"core_clk period (\d+(?:\.\d+)?) ns", text)}
        if not periods:
            fail(f"the workload run printed no core_clk period, log in {args.out / 'workload.log'}")
        if any(abs(period - args.period_ns) > 1e-4 for period in periods):
            fail(f"the workload ran at {', '.join(f'{period:g}' for period in sorted(periods))} ns, "
                 f"not {args.period_ns:g} ns, log in {args.out / 'workload.log'}")
        say(f"core_clk period {args.period_ns:g} ns")
    windows = {"full": (figures["full_start_ns"], figures["full_end_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    for name, (start, end) in windows.items():
        if not 0 <= start < end:
            fail(f"the {name} window {start:.0f} to {end:.0f} ns is empty")
    say(f"workload run in {seconds:.1f} s: full load {windows['full'][0]:.0f} to {windows['full'][1]:.0f} ns, "
        f"idle {windows['idle'][0]:.0f} to {windows['idle'][1]:.0f} ns")

    # Dump each window and take its power
    powers = {}
    for name, (start, end) in windows.items():
        vcd = args.out / f"{name}.vcd"
        vcd.unlink(missing_ok=True)
        window = [f"+activity_file={vcd}", f"+activity_start_ns={start:.3f}", f"+activity_end_ns={end:.3f}"]
        text, seconds = simulate(args, files, plusargs + window, args.out / f"dump_{name}.log")
        if f"activity_dump: {vcd} holds" not in text:
            fail(f"the run ended before the {name} window closed, so the bench or its windows changed "
                 f"since the first run; log in {args.out / f'dump_{name}.log'}")
        if not vcd.exists() or vcd.stat().st_size == 0:
            fail(f"the {name} window left no activity in {vcd}")
        say(f"{name} window dumped in {seconds:.1f} s, {vcd.stat().st_size / 1e6:.0f} MB")
        powers[name], seconds = window_power(args, name, vcd)

        # Drop the dump, which runs to gigabytes for the full-load window
        vcd.unlink()
        cells = sum(powers[name][group] for group in STANDARD_CELL_GROUPS)
        say(f"{name}: standard cells {cells * 1e3:.3f} mW (" +
            ", ".join(f"{group.lower()} {powers[name][group] * 1e3:.3f}" for group in GROUPS) +
            f" mW), total {powers[name]['Total'] * 1e3:.3f} mW, in {seconds:.0f} s")

    # Show where the idle power goes, against each unit's full-load power
    full_units = unit_power(args.out / "power_full_instances.txt")
    idle_units = unit_power(args.out / "power_idle_instances.txt")
    if not idle_units:
        fail("the instance power report of the idle window does not parse")
    say("units by standard-cell power in idle, with full load beside:")
    for unit, watts in sorted(idle_units.items(), key=lambda item: -item[1])[:12]:
        say(f"  {unit:<45} idle {watts * 1e3:7.3f} mW, full {full_units.get(unit, 0.0) * 1e3:7.3f} mW")

    # Compare the standard-cell power of the two windows
    full = sum(powers["full"][group] for group in STANDARD_CELL_GROUPS)
    idle = sum(powers["idle"][group] for group in STANDARD_CELL_GROUPS)
    if full <= 0:
        fail("the full-load window shows no standard-cell power")
    share = 100.0 * idle / full
    print(f"FIGURE idle_power_pct {share:.2f}")
    if share > args.limit:
        fail(f"standard-cell power in idle is {share:.1f}% of full load, over {args.limit:g}%")
    say(f"PASS, standard-cell power in idle is {share:.1f}% of full load, within {args.limit:g}%")


if __name__ == "__main__":
    main()

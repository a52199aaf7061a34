# Godavari-BRC

Godavari-BRC is a four-branch industrial Ethernet controller with a
double-buffered process image, built as a complete IHP SG13G2 chip in a 72-pin
QFN at 117.5 MHz. It sits between a PLC trunk and four device rings, all on
100 Mbit/s RMII. Trunk frames are stored whole, checked, served from the shadow
half of the image through a table of 16 address windows, and sent back. Each
branch runs its own cyclic frame from the working half, and the halves swap at
the end of every clean cycle. Four distributed-clock units keep 64-bit system
time and drive the SYNC pins. Ten 512x32 SRAMs hold the image and the trunk
frame buffers.

![Layout](doc/layout.png)

The chip is **not signed off**: the last full sign-off (run 06, on the frozen
netlist) ended in SIGNOFF OPEN, with every miss in `signoff/pending`. Its RTL check
missed 46 registers for a naming fault, which commit 522f0ef cured: the RTL
check alone then passed on the same layout (run 06). RTL
freeze is declared in the specification, and the die is fixed at 2,570.40 um.

## Targets and results

Each figure names the run in `runs/` that made it and the commit of the
design or configuration that it comes from. Run 06 signed off the netlist of
commit 7520f32 from commit 44d09e1.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Cells, first synthesis (24 windows) | about 32,000 | 59,644 | 01, 0a757cd | open: 86% over |
| Cells with `WINDOWS` set (16) | about 32,000 | 55,333; 55,244 at freeze | 01, 99a2935; 06, 7520f32 | open: 73% over, see below |
| Placed setup WNS and TNS, slow corner, `func` | at least -0.43 ns | +0.678 ns, TNS 0 | CI placement, ac82f31 | closed |
| `bench_trunk_process_cycles` | at most 800 | 547 | 06, 44d09e1 | closed |
| Setup WNS, slow corner, `func` / `shift` / `bist` | at least 0 | +0.476 / +8.449 / +0.476 ns, TNS 0 | 06, 44d09e1 | closed |
| Hold WNS, slow corner, every mode | at least 0 | +0.127 ns | 06, 44d09e1 | closed |
| Hold WNS, fast corner, every mode | at least 0 | +0.061 ns | 06, 44d09e1 | closed |
| Port skew, `ref_clk` RMII and SYNC registers | at most 0.6 ns | 0.193 ns | 06, 44d09e1 | closed |
| Static IR drop | at most 3% | 0.11% (1.33 mV, VSS) | 06, 44d09e1 | closed |
| Power on the workload, typical corner | none | 13.7 mW | 06, 44d09e1 | figure |
| Idle standard-cell power against full load | at most 16% | 8.4% on the synthesized netlist (run 02); 12.9% on the routed netlist of run 06 with its parasitics (`make idle-power-routed`) | 02, 251c093; 06, f23f2c7 | closed |
| DC current density | within the technology LEF | worst 8% of the Metal1 limit (VSS) | 05, 33614ac | closed |
| Utilization as the plan counts it | 53% | 53.1% (die 2,570.40 um, 6.607 mm2) | 06, 7520f32 | closed |
| DRC | 0 | 0 (the kit's extra rules not run) | 06, 44d09e1 | closed |
| LVS | clean | 24 of 24 items | 06, 44d09e1 | closed |
| RTL check of the routed netlist | every register | 13,648 registers, after commit 522f0ef | 06, 522f0ef | closed |
| Line and branch coverage | at least 90% | 99.4% lines, 98.2% branches | 06, 44d09e1 | closed |
| Mutants | 26 of 30 and 14 of 20 | 24 of 30 and 14 of 20 | 06, 44d09e1 | open |
| Bench run time in Verilator | under 40 s | 29.5 s | bench, f23f2c7 | closed |
| CI time | at most 180 min, aim 20 | 8 min on a clean clone, with an empty HOME | CI trial, 512dd9f | closed |

The cell count is 73% over the plan's 32,000 with `WINDOWS` at its floor of
16. The overrun is in the DC units (about 12,500 cells, against 6,000 planned),
the FIFOs and MACs of the five ports (10,600 against 4,500), the register file
(6,900) and the trunk engine (8,000). Nothing was padded or cut to meet the
plan. Run 01 gives the breakdown.

Open items, each in `signoff/pending` with its figure:

- `mutants`: 24 of 30 random mutants caught against 26. The twelve survivors
  need directed tests.
- `electrical`: the `mdio` pad carries 10.29 pF against the 10 pF that the
  kit's bidirectional pads are characterised to, since the pad's own 0.27 pF
  adds to the specification's board load.
- `routing`: the sign-off counts the bond pad openings of the 52 signal pads,
  drawn on TopMetal2 by the kit, as routing (tool). `make top-layer` stands in
  for it: no signal wire is on TopMetal2.

Checks that were left out: the kit's extra DRC rules (`extra_rules = false`,
since they alone take over an hour on this die), and antenna values of the pad
and bond pad inputs, which their LEF files lack. The testbench changes of
commit f23f2c7 came after run 06, so its figures in `runs/signoff.csv` are
from the bench before them.

The chip is one flat level, so flat timing across a hierarchy does not apply
(`levels` is N/A in sign-off).

## Using the repository

The documents in `doc/` describe the design: *Godavari-BRC specification*
(the plan, with clocking, budgets and floorplan), *Godavari-BRC interface*
(pins and registers, enough to verify from), *Godavari-BRC unit interfaces*,
*Godavari-BRC floorplan*, *Godavari-BRC protocol models* and the review table
in *Godavari-BRC design review*. `runs/` keeps the table of runs and a record
of each run that decided something.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of the sign-off on the RTL and the testbench
(lock, design, bench, coverage and mutants), synthesis, the constraint check,
the layout flow through placement, the equivalence proof of the placed netlist
with its scan chains, the early sign-off of the placed layout, the placed
design check (constraints, macros, supplies and setup slack) and the floorplan
check with its bad inputs, and closes with a count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make units` | every unit testbench |
| `make synth`, `make place` | synthesis, then the layout through detailed placement |
| `make cts`, `make grt`, `make route`, `make finish` | the layout from the clock tree to the GDS with seal ring and fill |
| `make project-checks` | the project's own checks, each with its bad input |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | the whole flow from a clean checkout to GDS, the sign-off with its record, and the project's own checks (outside CI) |

`build/` holds every result and may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the chip off. It also needs the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
OpenSTA, Verilator, Yosys, KLayout and Python 3. Synthesis, place and route,
simulation and equivalence run on the team's own tools; `tools/README.rst`
names them with their versions and says which runs each step.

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

This is release 1.2, described below the pictures. Release 1.1 added `SWAP_HOLD`, a bit per branch that holds the
bank swap, to the chip after the late change, as a metal-only ECO on that
layout's routed database: `godavari_eco2`. One clean `make signoff` built
and signed off all three levels (run 12, commit a1a44e0), and each ended in
SIGNOFF OPEN on the tool row `routing:top_layer` alone, so none is signed off
in the strict sense. The row stands in `tb/pending` with its
reason, and the project's own check stands in for it. All three GDS files
pass the kit's complete DRC deck, its extra rules and its fill and density
rules included.

The frozen chip is `godavari`, and the chip after the late change is
`godavari_eco`. The late change, an 8-bit cycle-age count per branch, was
added as an ECO on the frozen routed database with the spare cells that it
holds. It keeps the die, pads and SRAMs and moves no cell of the frozen
database. The swap hold, `godavari_eco2`, is built on the late change's
routed database from the same run: it reconnects 25 spare cells and a spare
buffer and adds, removes, moves and resizes no cell, so only metal and vias
change, and its base layers equal the late change's in the GDS. Run 12 took
160 minutes from an empty `build/` to the last project check, and gave the
same figures as runs 10 and 11.

![Layout after the ECO](doc/layout_eco.png)

![Layout with the swap hold](doc/layout_eco2.png)

Release 1.2 adds a second speed grade, `godavari_125`: the core at
125 MHz (8.0 ns) in the same package, on the same die with the same pad ring
and pad order, as a full-mask layout of its own with release 1.1's function.
`CYCLE_AGE` and `SWAP_HOLD` are ordinary RTL in it and every register is on
the scan chains. MDC divides the core clock by 52 (416 ns), since a divider of
48 would give 384 ns, under the 400 ns minimum of IEEE 802.3 clause 22. The
grade met 8.0 ns with the frozen chip's floorplan and settings and no other
RTL change (run 14). In the release run, one clean `make signoff` of all four levels (run 17,
commit 90c172c, 197 minutes on an idle machine), it ends SIGNOFF OPEN: every
timing, layout and deck check passes at 8.0 ns, and the open items are the
top-layer tool row and two runs of the locked bench that fail at exactly
8.0 ns, with the gate simulation, coverage and mutant checks that need them.
The three released levels gave their release 1.1 verdicts and figures in the
same run, with final DEF files equal to their committed sums, and the project
checks of both grades passed (24 of 24 and 15 of 15). *Godavari-BRC 125 MHz
grade* describes it.

![Layout of the 125 MHz grade](doc/layout_125.png)

## Targets and results

Each figure names the run in `runs/` that made it. Run 12 is one clean
`make signoff` of commit a1a44e0 for all three levels. Its figures equal
those of run 10 (commit 4ea0848, the frozen chip and the late change) and run
11 (commit cf3d10b, the swap hold on run 10's late-change layout).

| Target | Specification | `godavari` (run 12) | `godavari_eco` (run 12) | `godavari_eco2` (run 12) | State |
|---|---|---|---|---|---|
| Cells after synthesis | about 55,000 (corrected from 32,000 after the first synthesis) | 55,228 | 55,558 | 55,435 (the layout keeps the late change's 69,723 placed cells) | corrected estimate, see below |
| `bench_trunk_process_cycles` | at most 800 | 547 | 547 | 547 | closed |
| Setup WNS, slow corner, `func` / `shift` / `bist` | at least 0 | +0.695 / +8.743 / +0.695 ns, TNS 0 | +0.301 / +8.736 / +0.301 ns, TNS 0 | +0.270 / +8.736 / +0.270 ns, TNS 0 | closed |
| Hold WNS, slow / fast corner, every mode | at least 0 | +0.204 / +0.070 ns | +0.209 / +0.077 ns | +0.209 / +0.077 ns | closed |
| Port skew, `ref_clk` RMII and SYNC registers | at most 0.6 ns | 0.254 ns | 0.255 ns | 0.256 ns | closed |
| Static IR drop | at most 3% | 0.10% (1.26 mV) | 0.10% (1.26 mV) | 0.10% (1.26 mV) | closed |
| Power on the workload, typical corner | none | 13.3 mW | 13.3 mW | 13.3 mW | figure |
| Idle standard-cell power against full load, synthesized / routed | at most 16% | 8.4% / 13.1% (`make idle-power`, `make idle-power-routed`) | | | closed |
| Die area (`die_area_um2`) | at most 6,607,000 | 6,606,956 | 6,606,956 | 6,606,956 | closed |
| Utilization as the plan counts it | 53% | 53.1% at freeze | | | closed |
| DRC with the kit's extra rules, LVS | 0, clean | 0 in 863 rules and density, 24 of 24 | 0 in 863 rules and density, 24 of 24 | 0 in 863 rules and density, 24 of 24 | closed |
| DC current density in the grid | within the technology LEF | worst 8% of the Metal1 limit (VDD) | | | closed |
| Antennas, kit deck made strict, on the GDS | none | 0 items in 31 rules (run 12; fill is tied to no gate) | 0 items in 31 rules (run 12) | 0 items in 31 rules (run 12) | closed |
| Equivalence and RTL check of the routed netlist | every register | 13,642 registers | 13,674 registers; the team checker also proves it (`make eco-equivalence`, exit 0 in 11 s) | 13,678 registers; the team checker also proves it (`make eco2-equivalence`, exit 0 in 13 s) | closed |
| Line and branch coverage | at least 90% | 99.4%, 98.2% | 99.4%, 98.2% | 99.4%, 98.2% | closed |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | closed |
| Instances changed by the ECO | late change: no frozen cell moved; swap hold: no cell added, removed, moved or resized | | 302 added, 32 spare flops renamed, 0 resized, 0 moved, 878 nets rerouted | 0 added, 0 removed, 0 moved, 0 resized, 76 nets rerouted; base layers kept | closed |
| Sign-off verdict | SIGNOFF PASS | OPEN on the tool row `routing:top_layer` | OPEN on the same tool row | OPEN on the same tool row | open (tool) |

The 125 MHz grade, `godavari_125`, signed off alone twice on the layout of
run 14 (run 15 at commit efb3977, run 16 at commit 6b093c7 with the list of
open items in place), then in the four-level release run 17 (commit 90c172c)
with the same figures and a byte-equal final DEF, every figure at 8.0 ns:

| Target | Specification | `godavari_125` | Run | State |
|---|---|---|---|---|
| Core clock, MDC | 8.0 ns; MDC at least 400 ns | 8.0 ns; `core_clk` / 52, 416.0 ns | 14 | closed |
| Cells after synthesis | about 56,000 | 55,683 (52,023 logic cells); 13,678 registers, all on the scan chains | 15 | closed |
| `bench_trunk_process_cycles` | at most 800 | 548 | 15 | closed |
| Setup WNS, slow corner, `func` / `shift` / `bist` | at least 0 | +0.173 / +8.370 / +0.173 ns | 15 | closed |
| Hold WNS, slow / fast corner, every mode | at least 0 | +0.187 / +0.070 ns | 15 | closed |
| Port skew, `ref_clk` RMII and SYNC registers | at most 0.6 ns | 0.325 ns | 15 | closed |
| Static IR drop | at most 3% | 0.12% (1.39 mV) | 15 | closed |
| Power on the workload, typical corner | about 14.2 mW | 14.17 mW | 15 | figure |
| Die area (`die_area_um2`) | at most 6,607,000 | 6,606,956 | 15 | closed |
| Utilization | rises only by the new cells and the faster clock's repair | 56.5% of the free core placed, against 56.3% for the frozen chip by the same count; 65.2% of the core routed | 15, 16 | closed |
| Idle standard-cell power against full load, synthesized / routed | at most 16% | 8.1% / 13.0% (`make project-checks-125`) | 16 | closed |
| DRC with the kit's extra rules, LVS | 0, clean | 0 with density, 24 of 24 | 15 | closed |
| Antennas, kit deck made strict, on the GDS; fill rules alone | none; 0 | 0 items in 31 rules; 0 items in 69 rules (`make strict-antenna-125`, `make fill-rules-125`) | 16 | closed |
| Scan | every register on four chains of equal length | 13,678 flops on chains of 3,419, 3,420, 3,419 and 3,420; shifted through every chain | 14, 16 | closed |
| Equivalence and RTL check of the routed netlist | every register | passed (`equiv` 6 of 6, `rtl` 6 of 6) | 15 | closed |
| Bench at 8.0 ns | every run passes | 14 of 16 items; `test=mdio` and `test=swap` fail in the locked bench | 15 | open, in `tb/pending` |
| Coverage, mutants | at least 90%; 26 of 30 and 14 of 20 | not measured: both need every bench run to pass | 15 | open, in `tb/pending` |
| Gate simulation | every run on both netlists | 20 of 24; the same two runs fail on both netlists | 15 | open, in `tb/pending` |
| Sign-off verdict | SIGNOFF PASS | OPEN on the tool row and the bench rows of `tb/pending` | 16, 17 | open |

Two runs of the locked bench fail at exactly 8.0 ns for reasons in the bench,
which the grade's bench patch may not change: the MDIO PHY model counts an
interval of exactly 26 core cycles as 27, and the late change's cycle-age
checks set a `TIMEOUT` in core cycles that leaves the ring model no room for
its return at 8.0 ns. *Godavari-BRC 125 MHz grade*, "Bench at 8.0 ns", gives
both causes.

Figures of earlier runs that no later run repeats:

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Cells, first synthesis (24 windows) | about 32,000 as first planned | 59,644 | 01, 0a757cd | led to 16 windows and the corrected size |
| CI time | at most 180 min, aim 20 | 17 min on a clean clone with an empty HOME, 18 of 18 steps passed | CI trial, 56fe5f3 | closed |

The plan's size of 32,000 cells was an estimate. The first synthesis counted
about 530 cells a window where 330 were planned, so `WINDOWS` went to its
floor of 16, and the planned size was corrected to about 55,000, with nothing
padded or cut. *Godavari-BRC specification*, "Size", gives each part's
measured cells beside the plan (run 01).

Closed in release 1.0.1: the metal fill against the kit's extra DRC rules.
The fill script cut the open area and opened each piece by sizing, which left
necks and notches. It now splits each piece into rectangles of legal width
and space, and both levels' sign-offs run the kit's complete deck (run 10).

Open items:

- `routing`, top layer (tool), in `tb/pending` for all four levels: the
  sign-off counts the terminals of the 52 signal pads' bond pads, drawn on
  TopMetal2 by the kit, as routing above TopMetal1. It was tried again with
  signoff 1.6d in the clean run 12, with the same result on all three
  levels. `make top-layer` stands in for it on the three DEF files: it names
  the bond pad under each of the 52 ports and finds no signal wire on
  TopMetal2. Runs 07 and 12 give the report lines.
- The 125 MHz grade's bench at 8.0 ns, in `tb/pending`: the locked MDIO PHY
  model counts an interval of exactly 26 core cycles as 27, and the late
  change's cycle-age checks leave the ring model no room for its return before
  a `TIMEOUT` that is counted in core cycles. Both are lines of the locked
  bench, which the grade's bench patch may not change, so `test=mdio` and
  `test=swap` fail in the bench and in gate simulation, and coverage and
  mutants give no figure for the grade. A probe outside the repository with
  both lines mended passed all twelve runs (run 14).
- Two sign-offs side by side need about 42 GB of memory. On a 47 GB machine
  the first ECO sign-off of run 10 was killed for memory while other work
  ran. `make signoff` runs two at a time only with 44 GB available, else one
  after the other. Run 12 (three levels) ran two at a time and took 160 minutes, and run 17
  (four levels, nothing beside it) 197 minutes; one at a time, its sign-off times
  add up to about an hour more.

On the released levels the 32 registers of the late change and the 4 hold
registers of the swap hold sit on spare flops outside the scan chains. The
125 MHz grade has them on the chains.
Five mutants survive the bench, each with the reason in run 07: four are
equivalent at the pins and one shows only with a core period over 20 ns.

The chip is one flat level, so flat timing across a hierarchy does not apply
(`levels` is N/A in sign-off).

## Using the repository

The documents in `doc/` describe the design: *Godavari-BRC specification*
(the plan, with clocking, budgets and floorplan), *Godavari-BRC interface*
(pins and registers, enough to verify from), *Godavari-BRC unit interfaces*,
*Godavari-BRC floorplan*, *Godavari-BRC pad list*, *Godavari-BRC integration
notes* (package, board, test and hand-off views), *Godavari-BRC protocol
models*, the review table in *Godavari-BRC design review* and *Godavari-BRC
release notes*. The late change stands in `eco/` as patches, and its
documents are the patched copies in `build/eco/src/doc`. The swap hold's
patches in `eco2/` apply after those, and its documents are the copies in
`build/eco2/src/doc`. The 125 MHz grade's patches in `grade_125/` apply after
both, its sources and documents are the copies in `build/godavari_125/src`,
and *Godavari-BRC 125 MHz grade* describes it. `runs/` keeps the table of runs
and a record of each run that decided something.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of the sign-off on the RTL and the testbench
(lock, design, bench, coverage and mutants), synthesis, the constraint check,
the layout flow through placement, the equivalence proof of the placed netlist
with its scan chains, the early sign-off of the placed layout, the placed
design check (constraints, macros, supplies and setup slack) and the floorplan
check with its bad inputs. For the ECO levels it applies their patches
(`make eco-src`, `make eco2-src`), so that a hunk that no longer applies
exactly fails at once. For the 125 MHz grade it runs the lock, design and
bench checks of the sign-off at 8.0 ns, the bad input of the MDIO divider
assertion, synthesis and the constraint check,
the layout through placement, the equivalence proof of the placed netlist and
the early sign-off. It closes with a count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make units` | every unit testbench |
| `make synth`, `make place` | synthesis, then the layout through detailed placement |
| `make cts`, `make grt`, `make route`, `make finish` | the layout from the clock tree to the GDS with seal ring and fill |
| `make project-checks` | the project's own checks, each with its bad input |
| `make model` | the Murphi protocol models (outside CI) |
| `make eco-src`, `make eco-synth`, `make eco-layout` | the late change: the patched copy of the sources, its synthesis, and the ECO on the frozen routed database to GDS |
| `make eco-equivalence` | the ECO layout's netlist against the changed RTL |
| `make eco2-src`, `make eco2-synth`, `make spare-budget`, `make eco2-layout` | the swap hold: the patched copy of the sources, its synthesis, the spare cells it takes, and the metal-only ECO on the late change's routed database to GDS |
| `make eco2-equivalence` | the metal-only ECO's netlist against the swap hold's RTL |
| `make views` | hand-off views of the four layouts (`make views-eco2` and `make views-125` for one alone): GDS, LEF, Liberty at three corners, netlists, SPEF and SDC (never committed) |
| `make g125-src`, `make g125-synth`, `make g125-place`, `make g125-layout` | the 125 MHz grade: the patched copy of the sources, its synthesis at 8.0 ns, and its own layout through placement or to GDS |
| `make g125-mdio-assertion-bad` | the `mdio_master` divider assertion, which the MDIO multicycle paths rest on, seen to fail on a master whose `mdc` falls one count late (also in CI) |
| `make g125-paths PATH_STAGE=3_place` | the worst setup path of each class of the grade's budget on a stage's database |
| `make signoff-125`, `make project-checks-125` | the grade's sign-off alone, and the project's own checks at 8.0 ns on its sources and layout, each with its bad input |
| `make def-sums`, `make def-sums-bad` | the released levels' final DEF files against the sums of release 1.1 in `runs/released_def_sums.txt` |
| `make strict-antenna` | the kit's antenna deck made strict, on the final GDS (about an hour, outside CI), with `make strict-antenna-bad` |
| `make fill-rules` | the kit's fill and density rules alone, on a final GDS (about 35 minutes, outside CI), with `make fill-rules-bad` |
| `make pad-list`, `make pad-list-check` | *Godavari-BRC pad list* from the pad table, and its check |
| `make signoff` | the whole flow from a clean checkout: the frozen layout and the grade's layout side by side to GDS, both ECO layouts, the sign-off of the four levels with their records and the kit's complete deck, two at a time where memory allows, and the project's own checks of every level (outside CI) |

`build/` holds every result and may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the chip off. It also needs the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
OpenSTA, Verilator, Yosys, KLayout and Python 3. Synthesis, place and route,
simulation and equivalence run on the team's own tools; `tools/README.rst`
names them with their versions and says which runs each step.

# Godavari-BRC

Godavari-BRC is a four-branch industrial Ethernet controller with a
double-buffered process image, built as a complete IHP SG13G2 chip in a 72-pin
QFN. It sits between a PLC trunk and four device rings, all on 100 Mbit/s
RMII. Trunk frames are stored whole, checked, served from the shadow half of
the image through a table of 16 address windows, and sent back. Each branch
runs its own cyclic frame from the working half, and the halves swap at the
end of every clean cycle. Four distributed-clock units keep 64-bit system time
and drive the SYNC pins. Ten 512x32 SRAMs hold the image and the trunk frame
buffers.

This is release 1.2.1. It has four levels on the same 2,570.40 um die, pad
ring and SRAM sites:

| Level | What it is |
|---|---|
| `godavari` | the frozen chip, core at 117.5 MHz (8.5106 ns) |
| `godavari_eco` | the late change (`CYCLE_AGE`), an ECO on the frozen routed database with its spare cells |
| `godavari_eco2` | the swap hold (`SWAP_HOLD`), a metal-only ECO on the late change's routed database |
| `godavari_125` | the 125 MHz grade (8.0 ns), a full-mask layout of its own with both changes as ordinary RTL and every register on scan |

<img src="doc/layout.png" alt="Layout of the frozen chip" width="360">

## Targets and results

Every figure comes from run 19, one clean `make signoff` of all four levels
(`runs/19_release_1_2_1.rst`), unless the cell names another run in `runs/`.

| Target | Specification | `godavari` | `godavari_eco` | `godavari_eco2` | `godavari_125` |
|---|---|---|---|---|---|
| Core clock; MDC | 8.5106 ns, 8.0 ns for the grade; MDC at least 400 ns | 8.5106 ns; 408.51 ns | 8.5106 ns; 408.51 ns | 8.5106 ns; 408.51 ns | 8.0 ns; 416.0 ns |
| Cells after synthesis | about 55,000, 56,000 for the grade | 55,228 | 55,558 | 55,435 | 55,683 |
| Trunk processing | at most 800 core cycles | 547 | 547 | 547 | 548 |
| Setup WNS, slow corner, `func` / `shift` / `bist` | at least 0 | +0.695 / +8.743 / +0.695 ns | +0.301 / +8.736 / +0.301 ns | +0.270 / +8.736 / +0.270 ns | +0.173 / +8.370 / +0.173 ns |
| Hold WNS, slow / fast corner | at least 0 | +0.204 / +0.070 ns | +0.209 / +0.077 ns | +0.209 / +0.077 ns | +0.187 / +0.070 ns |
| Port skew, `ref_clk` RMII and SYNC registers | at most 0.6 ns | 0.254 ns | 0.255 ns | 0.256 ns | 0.325 ns |
| Static IR drop | at most 3% | 0.10% | 0.10% | 0.10% | 0.12% |
| Power on the workload, typical corner | a figure; about 14.2 mW for the grade | 13.30 mW | 13.30 mW | 13.31 mW | 14.17 mW |
| Idle standard-cell power against full load, synthesized / routed | at most 16% | 8.4% / 13.1% | | | 8.1% / 13.0% |
| Die area | at most 6,607,000 um2 | 6,606,956 um2 | 6,606,956 um2 | 6,606,956 um2 | 6,606,956 um2 |
| DRC with the kit's extra rules and density; LVS | 0; clean | 0; 24 of 24 | 0; 24 of 24 | 0; 24 of 24 | 0; 24 of 24 |
| Antennas with the kit's deck made strict | none | 0 in 31 rules (run 12) | 0 (run 12) | 0 (run 12) | 0 (run 17) |
| Equivalence and RTL check of the routed netlist | every register | 13,642 registers | 13,674 | 13,678 | 13,678 |
| Bench; gate simulation of both netlists | every run passes | 11 of 11; every run | 11 of 11; every run | 12 of 12; every run | 12 of 12 at 8.0 ns; every run |
| Line / branch coverage | at least 90% | 99.4 / 98.2% | 99.4 / 98.2% | 99.4 / 98.2% | 99.4 / 98.2% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 17 | 28 / 17 | 28 / 17 | 28 / 17 |
| ECO changes | late change: no frozen cell moved; swap hold: no cell added, removed, moved or resized | | 302 added, 32 spare flops renamed, 0 moved, 0 resized | 0 added, removed, moved or resized | |
| Final DEF, SHA-256 | equal to release 1.1 (`runs/released_def_sums.txt`); the grade equal to release 1.2 | 27b88847... | 5a32551a... | ad21612e... | 6352b54d... |
| Sign-off verdict | SIGNOFF PASS | OPEN on `routing:top_layer` alone | OPEN on the same row alone | OPEN on the same row alone | OPEN on the same row alone |
| CI | at most 180 min, aim 20 | 15 min on a clean clone with an empty HOME, 18 of 18 steps passed (CI trial at d94c0c7, whose code the later commits keep) | | | |

The plan's first size of 32,000 cells was an estimate; the first synthesis
(run 01) counted about 530 cells a window where 330 were planned, so the
windows went to their floor of 16 and the size was corrected to about 55,000.
*Godavari-BRC specification*, "Size", gives each part's cells.

## Open items

- **`routing:top_layer` (tool), all four levels.** The sign-off counts the
  terminals of the 52 signal pads' bond pads, which the kit draws on
  TopMetal2, as routing above TopMetal1. The row stands in `tb/pending` with
  its reason and was tried again with signoff 1.6d in run 19, with the same
  item. `make top-layer` stands in for it: it names the bond pad under each
  of the 52 ports and finds no signal wire on TopMetal2. No level is therefore
  SIGNOFF PASS.
- **Five mutant survivors** on every level, the same five; run 07 gives the
  reasons. Four are equivalent at the pins, and one shows only with a core
  period over 20 ns.
- **Scan on the released levels.** The 32 `CYCLE_AGE` registers and the 4
  hold registers of `godavari_eco` and `godavari_eco2` sit on spare flops
  outside the scan chains. The grade has them on the chains.
- **Memory.** Two sign-offs side by side need about 42 GB. `make signoff`
  runs two at a time only with 44 GB available, else one after the other,
  which adds about an hour to run 19's 228 minutes.

The chip is one flat level, so the sign-off's `levels` check does not apply.

## Documents

*Godavari-BRC release notes* give the history of releases 1.0 to 1.2.1 with
the pictures of the ECO layouts and the figures of earlier runs.
*Godavari-BRC 125 MHz grade* describes the grade, its picture, budgets and
bench at 8.0 ns. The other documents in `doc/` are the *specification*,
*interface* (pins and registers), *unit interfaces*, *floorplan*, *pad
list*, *integration notes* (package, board, test and hand-off views),
*protocol models* and *design review*. The late change, the swap hold and the
grade are patches in `eco/`, `eco2/` and `grade_125/`; their sources and
documents are the patched copies under `build/`. `runs/` keeps the table of
runs and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's function checks (lock, design, bench, coverage,
mutants) on the frozen RTL, synthesis, the constraint check, the layout
through placement, the equivalence proof of the placed netlist with its scan
chains, the early sign-off and the placed and floorplan checks with their bad
inputs. It applies the ECO patches, so that a hunk that no longer applies
exactly fails at once, and for the grade it runs the bench at 8.0 ns, the bad
input of the MDIO divider assertion, synthesis, the constraint check,
placement, the placed equivalence proof and the early sign-off. It ends with a
count of passed and failed steps.

`make signoff` rebuilds every result from a clean checkout (outside CI):
the frozen and the grade's layouts side by side to GDS, both ECO layouts,
the four sign-offs with the kit's complete deck, two at a time where memory
allows, and the project's own checks of both grades.

| Target | What it does |
|---|---|
| `make units` | every unit testbench |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the frozen layout in stages, to GDS with seal ring and fill |
| `make eco-layout`, `make eco2-layout` | the late change and the swap hold as ECOs, to GDS |
| `make eco-equivalence`, `make eco2-equivalence` | each ECO layout's netlist against its RTL |
| `make g125-layout`, `make signoff-125` | the grade's layout to GDS, and its sign-off alone |
| `make project-checks`, `make project-checks-125` | the project's own checks of each grade, each with its bad input |
| `make def-sums` | the released levels' final DEF files against their committed sums |
| `make strict-antenna`, `make fill-rules` | the kit's antenna deck made strict, and its fill rules alone, on a final GDS (outside CI) |
| `make views` | hand-off views of the four layouts (never committed) |
| `make model` | the protocol models (outside CI) |

`build/` holds every result and may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the chip off. It also needs the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
OpenSTA, Verilator, Yosys, KLayout and Python 3. Synthesis, place and route,
simulation and equivalence run on the team's own tools; `tools/README.rst`
names them with their versions and says which runs each step.

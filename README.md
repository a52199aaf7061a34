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

This is release 1.2.1 with the low-power revision of release 1.3, which is
signed off on its own and waits for the release run of all five levels. The
levels share the 2,570.40 um die, pad ring and SRAM sites:

| Level | What it is |
|---|---|---|
| `godavari` | the frozen chip, core at 117.5 MHz (8.5106 ns) |
| `godavari_eco` | the late change (`CYCLE_AGE`), an ECO on the frozen routed database with its spare cells |
| `godavari_eco2` | the swap hold (`SWAP_HOLD`), a metal-only ECO on the late change's routed database |
| `godavari_125` | the 125 MHz grade (8.0 ns), a full-mask layout of its own with both changes as ordinary RTL and every register on scan |
| `godavari_lp` | the low-power revision at 117.5 MHz, a full-mask layout of release 1.1's function with 129 more clock gates and a leaner clock tree |

<img src="doc/layout.png" alt="Layout of the frozen chip" width="360">

## Targets and results

Every figure of the first four levels comes from run 19, one clean `make
signoff` of those four (`runs/19_release_1_2_1.rst`), and every figure of
`godavari_lp` from run 23, its own sign-off (`runs/23_low_power_signoff.rst`),
unless the cell names another run in `runs/`.

| Target | Specification | `godavari` | `godavari_eco` | `godavari_eco2` | `godavari_125` | `godavari_lp` |
|---|---|---|---|---|---|---|
| Core clock; MDC | 8.5106 ns, 8.0 ns for the grade; MDC at least 400 ns | 8.5106 ns; 408.51 ns | 8.5106 ns; 408.51 ns | 8.5106 ns; 408.51 ns | 8.0 ns; 416.0 ns | 8.5106 ns; 408.51 ns |
| Cells after synthesis | about 55,000, 56,000 for the grade | 55,228 | 55,558 | 55,435 | 55,683 | 53,088 |
| Trunk processing | at most 800 core cycles | 547 | 547 | 547 | 548 | 547 |
| Setup WNS, slow corner, `func` / `shift` / `bist` | at least 0 | +0.695 / +8.743 / +0.695 ns | +0.301 / +8.736 / +0.301 ns | +0.270 / +8.736 / +0.270 ns | +0.173 / +8.370 / +0.173 ns | +0.158 / +9.013 / +0.158 ns |
| Hold WNS, slow / fast corner | at least 0 | +0.204 / +0.070 ns | +0.209 / +0.077 ns | +0.209 / +0.077 ns | +0.187 / +0.070 ns | +0.113 / +0.042 ns |
| Port skew, `ref_clk` RMII and SYNC registers | at most 0.6 ns | 0.254 ns | 0.255 ns | 0.256 ns | 0.325 ns | 0.283 ns |
| Static IR drop | at most 3% | 0.10% | 0.10% | 0.10% | 0.12% | 0.09% |
| Power on the workload, typical corner | a figure; about 14.2 mW for the grade; at most 10.6 mW for the revision | 13.30 mW | 13.30 mW | 13.31 mW | 14.17 mW | 9.28 mW |
| Idle standard-cell power against full load, synthesized / routed | at most 16% | 8.4% / 13.1% | | | 8.1% / 13.0% | 11.6% / 15.99% |
| Die area | at most 6,607,000 um2 | 6,606,956 um2 | 6,606,956 um2 | 6,606,956 um2 | 6,606,956 um2 | 6,606,956 um2 |
| DRC with the kit's extra rules and density; LVS | 0; clean | 0; 24 of 24 | 0; 24 of 24 | 0; 24 of 24 | 0; 24 of 24 | 0; 24 of 24 |
| Antennas with the kit's deck made strict | none | 0 in 31 rules (run 12) | 0 (run 12) | 0 (run 12) | 0 (run 17) | not run |
| Equivalence and RTL check of the routed netlist | every register | 13,642 registers | 13,674 | 13,678 | 13,678 | 13,678 |
| Bench; gate simulation of both netlists | every run passes | 11 of 11; every run | 11 of 11; every run | 12 of 12; every run | 12 of 12 at 8.0 ns; every run | 12 of 12; every run |
| Line / branch coverage | at least 90% | 99.4 / 98.2% | 99.4 / 98.2% | 99.4 / 98.2% | 99.4 / 98.2% | 99.4 / 98.3% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 17 | 28 / 17 | 28 / 17 | 28 / 17 | 26 / 17 |
| ECO changes | late change: no frozen cell moved; swap hold: no cell added, removed, moved or resized | | 302 added, 32 spare flops renamed, 0 moved, 0 resized | 0 added, removed, moved or resized | | |
| Final DEF, SHA-256 | equal to release 1.1 (`runs/released_def_sums.txt`); the grade equal to release 1.2 | 27b88847... | 5a32551a... | ad21612e... | 6352b54d... | 663f40ce... |
| Sign-off verdict | SIGNOFF PASS | OPEN on `routing:top_layer` alone | OPEN on the same row alone | OPEN on the same row alone | OPEN on the same row alone | OPEN on the same row alone |
| CI | at most 180 min, aim 20 | 25 min on a clean clone with an empty HOME, 23 of 23 steps passed, beside the end of run 23 (CI trial at 05f1650; the later commits change only the `make signoff` target, a script outside CI and documents) | | | | |

The plan's first size of 32,000 cells was an estimate; the first synthesis
(run 01) counted about 530 cells a window where 330 were planned, so the
windows went to their floor of 16 and the size was corrected to about 55,000.
*Godavari-BRC specification*, "Size", gives each part's cells.

## Open items

- **`routing:top_layer` (tool), all five levels.** The sign-off counts the
  terminals of the 52 signal pads' bond pads, which the kit draws on
  TopMetal2, as routing above TopMetal1. The row stands in `tb/pending` with
  its reason and was tried again with signoff 1.6d in run 19, with the same
  item. `make top-layer` stands in for it: it names the bond pad under each
  of the 52 ports and finds no signal wire on TopMetal2. No level is therefore
  SIGNOFF PASS. `godavari_lp` shows the same item in run 23.
- **Release run of release 1.3.** `godavari_lp` was signed off alone (run
  23). One clean `make signoff` of all five levels, with the released levels'
  and the grade's DEF sums compared, has not run yet; it takes about five
  hours with two sign-offs side by side.
- **Idle margin of `godavari_lp`.** The routed idle share is 15.99% against a
  bar of 16%, so a layout that places the tree differently can fail it. The
  free `ref_clk` tree is balanced against the core tree through the test
  clock mux and carries 68 delay cells that run in idle; two ways of building
  it on its own failed at the clock tree stage (run 22).
- **Gates that no bench catches held open.** Eight of the revision's new
  gates pass every bench with their enable tied high, seven of them because
  their registers are read only after a load of their own; *Godavari-BRC
  low-power revision*, "Test", lists them. The revision has two mutant
  survivors more than the released levels (run 23 gives the reasons).
- **Not run on `godavari_lp`:** the strict antenna deck, the fill rules alone
  and the hand-off views.
- **Five mutant survivors** on every level, the same five; run 07 gives the
  reasons. `godavari_lp` has seven. Four are equivalent at the pins, and one shows only with a core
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
bench at 8.0 ns. *Godavari-BRC low-power revision* describes `godavari_lp`:
the power breakdown before and after, the gate groups, the clock tree, idle,
budgets, its picture and its review findings. The other documents in `doc/` are the *specification*,
*interface* (pins and registers), *unit interfaces*, *floorplan*, *pad
list*, *integration notes* (package, board, test and hand-off views),
*protocol models* and *design review*. The late change, the swap hold, the
grade and the revision are patches in `eco/`, `eco2/`, `grade_125/` and
`lowpower/`; their sources and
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
placement, the placed equivalence proof and the early sign-off. For the
low-power revision it runs the bench on its own RTL, synthesis, the
constraint check, placement, the placed equivalence proof and the early
sign-off. It ends with a count of passed and failed steps.

`make signoff` rebuilds every result from a clean checkout (outside CI):
the frozen, the grade's and the revision's layouts two at a time to GDS, both
ECO layouts, the five sign-offs with the kit's complete deck, two at a time
where memory allows, and the project's own checks of every level.

| Target | What it does | `godavari_lp` |
|---|---|---|
| `make units` | every unit testbench |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the frozen layout in stages, to GDS with seal ring and fill |
| `make eco-layout`, `make eco2-layout` | the late change and the swap hold as ECOs, to GDS |
| `make eco-equivalence`, `make eco2-equivalence` | each ECO layout's netlist against its RTL |
| `make g125-layout`, `make signoff-125` | the grade's layout to GDS, and its sign-off alone |
| `make lp-layout`, `make signoff-lp` | the low-power revision's layout to GDS, and its sign-off alone |
| `make lp-clock-power`, `make lp-gate-enables` | the revision's clock tree and power at a stage, and its worst clock gate enable paths |
| `make project-checks`, `make project-checks-125`, `make project-checks-lp` | the project's own checks of each level, each with its bad input |
| `make def-sums` | the released levels' final DEF files against their committed sums |
| `make strict-antenna`, `make fill-rules` | the kit's antenna deck made strict, and its fill rules alone, on a final GDS (outside CI) |
| `make views` | hand-off views of the four released and grade layouts (never committed) |
| `make model` | the protocol models (outside CI) |

`build/` holds every result and may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the chip off. It also needs the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
OpenSTA, Verilator, Yosys, KLayout and Python 3. Synthesis, place and route,
simulation and equivalence run on the team's own tools; `tools/README.rst`
names them with their versions and says which runs each step.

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

This is release 1.3. It mends four faults of the RTL that were found at the
pins of every level (a one-byte runt that kept a frame buffer, a frame that
caught up with the transmitter's reads, a software reset that cancelled a
counted swap, a logical address torn during the header), adds the
low-power revision, and lays out every level again. Each level signs off on
the mended RTL with one tool row open (see Open items). The levels share the
2,570.40 um die, pad ring and SRAM sites:

| Level | What it is |
|---|---|
| `godavari` | the frozen chip, core at 117.5 MHz (8.5106 ns) |
| `godavari_eco` | the late change (`CYCLE_AGE`), an ECO on the frozen routed database with its spare cells |
| `godavari_eco2` | the swap hold (`SWAP_HOLD`) with the late change, one ECO on the frozen routed database with its spare cells |
| `godavari_125` | the 125 MHz grade (8.0 ns), a full-mask layout of its own with both changes as ordinary RTL and every register on scan |
| `godavari_lp` | the low-power revision at 117.5 MHz, a full-mask layout of the swap hold's function with 129 more clock gates and a leaner clock tree |

The swap hold was a metal-only ECO on the late change's routed database in
releases 1.1 to 1.2.1. That ECO names nets of the release 1.1 database, so
its scripts (`scripts/spare_budget.tcl`, `flow/eco2.tcl`) stay in the tree
outside the build and run at commit eedeada.

<img src="doc/layout.png" alt="Layout of the frozen chip" width="360">

## Targets and results

The frozen chip's and the grade's figures come from run 24
(`runs/24_release_1_3.rst`), and those of the late change, the swap hold and
the revision from run 25 (`runs/25_routed_repair.rst`), which added a timing
repair on the routed database and proved ECO patches, unless the cell names
another run in `runs/`.

| Target | Specification | `godavari` | `godavari_eco` | `godavari_eco2` | `godavari_125` | `godavari_lp` |
|---|---|---|---|---|---|---|
| Core clock; MDC | 8.5106 ns, 8.0 ns for the grade; MDC at least 400 ns | 8.5106 ns; 408.51 ns | 8.5106 ns; 408.51 ns | 8.5106 ns; 408.51 ns | 8.0 ns; 416.0 ns | 8.5106 ns; 408.51 ns |
| Cells after synthesis | about 55,000, 56,000 for the grade | 55,726 | 55,960 | 56,080 | 56,300 | 53,237 |
| Trunk processing, slowest frame | at most 800 core cycles | 797 | 797 | 797 | 798 | 797 |
| Setup WNS, slow corner, `func` / `shift` / `bist` | at least 0 | +0.464 / +7.264 / +0.464 ns | +0.138 / +7.243 / +0.138 ns | +0.077 / +7.248 / +0.077 ns | +0.147 / +9.046 / +0.147 ns | +0.096 / +9.438 / +0.096 ns |
| Hold WNS, slow / fast corner | at least 0 | +0.210 / +0.074 ns | +0.210 / +0.074 ns | +0.201 / +0.072 ns | +0.033 / +0.059 ns | +0.155 / +0.047 ns |
| Port skew, `ref_clk` RMII and SYNC registers | at most 0.6 ns | 0.408 ns | 0.413 ns | 0.407 ns | 0.334 ns | 0.176 ns |
| Static IR drop | at most 3% | 0.11% | 0.11% | 0.11% | 0.12% | 0.14% |
| Power on the workload, typical corner | a figure; about 14.2 mW for the grade; at most 10.6 mW for the revision | 13.60 mW | 13.61 mW | 13.63 mW | 13.97 mW | 9.05 mW |
| Idle standard-cell power against full load, synthesized / routed | at most 16% | 8.3% / 12.1% | | | 7.9% / 12.6% | 11.6% / 15.95% |
| Die area | at most 6,607,000 um2 | 6,606,956 um2 | 6,606,956 um2 | 6,606,956 um2 | 6,606,956 um2 | 6,606,956 um2 |
| DRC with the kit's extra rules and density; LVS | 0; clean | 0; 24 of 24 | 0; 24 of 24 | 0; 24 of 24 | 0; 24 of 24 | 0; 24 of 24 |
| Antennas with the kit's deck made strict | none | not run on the release 1.3 layout | 0 (run 25) | 0 (run 25) | not run | 0 (run 25) |
| Equivalence and RTL check of the routed netlist | every register | 13,770 registers | 13,812 | 13,816 | 13,806 | 13,806 |
| Bench; gate simulation of both netlists | every run passes | 15 of 15; 22 of 22 | 15 of 15; 22 of 22 | 16 of 16; 24 of 24 | 16 of 16 at 8.0 ns; 24 of 24 | 16 of 16; 24 of 24 |
| Line / branch coverage | at least 90% | 98.9 / 98.0% | 98.9 / 98.0% | 99.0 / 98.0% | 99.0 / 98.0% | 99.0 / 98.1% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 18 | 28 / 18 | 28 / 18 | 28 / 18 | 26 / 18 |
| ECO changes | late change and swap hold: no frozen cell moved | | 32 spare flops, 85 spare gates, 121 new cells; 364 cells added, 0 moved | 36 spare flops, 105 spare gates, 263 new cells; 626 cells added, 0 moved | | |
| Final DEF, SHA-256 | equal to the committed sums (`runs/released_def_sums.txt`) | 2bd9aefe... | f4aae0b5... | 22f0b4cd... | eedfb4c0... | cb9b29a2... |
| Sign-off verdict | SIGNOFF PASS | OPEN on `routing:top_layer` alone | OPEN on `routing:top_layer` alone | OPEN on `routing:top_layer` alone | OPEN on `routing:top_layer` alone | OPEN on `routing:top_layer` alone |
| CI | at most 180 min, aim 20 | 31 min on a clean clone with an empty HOME, 27 of 27 steps passed, on an idle machine (CI trial at 31b20d6; the later commits change the README) | | | | |

The plan's first size of 32,000 cells was an estimate; the first synthesis
(run 01) counted about 530 cells a window where 330 were planned, so the
windows went to their floor of 16 and the size was corrected to about 55,000.
*Godavari-BRC specification*, "Size", gives each part's cells.

## Open items

- **`routing:top_layer` (tool), every level.** The sign-off counts the
  terminals of the 52 signal pads' bond pads, which the kit draws on
  TopMetal2, as routing above TopMetal1. The row stands in `tb/pending` with
  its reason and was tried again with signoff 1.6d in run 19, with the same
  item, which runs 23 to 25 show as well. `make top-layer` stands in for it:
  it names the bond pad under each of the 52 ports and finds no signal wire
  on TopMetal2. No level is therefore SIGNOFF PASS.
- **Release run.** Runs 24 and 25 built and signed off the levels level by
  level, after faults that a clean run would have stopped at. No clean
  `make signoff` has yet repeated the new DEF sums.
- **Flow reading against sign-off.** The sign-off reads the slow corner with
  1.12 times the extracted capacitance, and long wires on small cells read up
  to 10% slower there than in the flow. The routed repair covers this with a
  margin (0.5 ns for the revision) and, on the ECO levels, a late derate of
  1.15 on the ECO's own cells with 0.35 ns kept (`flow/eco.mk`). The margins
  were set from run 25's sign-off trials, not from a model of the extraction.
- **Stages and their hook scripts.** The flow redoes a stage when its inputs'
  dates change, and does not count the hook scripts among its inputs: after
  the scan stitch changed, `make frozen-layout` found every stage up to date,
  and the stages from global placement on were removed by hand (run 24).
- **Idle margin of `godavari_lp`.** The routed idle share is 15.95% against
  a bar of 16% in run 25 (15.99% in run 23). The free
  `ref_clk` tree is balanced against the core tree through the test clock mux
  and carries delay cells that run in idle.
- **Gates that no bench catches held open.** Eight of the revision's new
  gates pass every bench with their enable tied high, seven of them because
  their registers are read only after a load of their own; *Godavari-BRC
  low-power revision*, "Test", lists them.
- **Not run on the new layouts:** the strict antenna deck on the frozen chip
  and the grade, the fill rules alone on the frozen chip, the grade and the
  late change, and the hand-off views. In run 25 the strict deck found 0
  items on the late change, the swap hold and the revision, and the fill
  rules 0 items on the swap hold and the revision.
- **Mutant survivors.** Two of 30 and two of 20 control mutants survive on
  the frozen chip and the grade in run 24. They are four of run 07's five,
  with the reasons that run 07 gives: three are equivalent at the pins and
  one shows only with a core period over 20 ns. The revision's six survivors
  of run 25 are among run 23's seven, with the reasons that run 23 gives.
  Both ECO levels keep the same four of run 07's survivors in run 25.
- **Scan on the released levels.** The 32 `CYCLE_AGE` registers and the 4
  hold registers of `godavari_eco` and `godavari_eco2` sit on spare flops
  outside the scan chains. The grade and the revision have them on the
  chains.
- **Memory.** Two sign-offs side by side left 2 to 7 GB of 47 GB free in
  run 24. A third large job beside them, or the processes of a sign-off that
  was killed, ran the machine out of memory three times in that run. In run
  25 no more than two sign-offs ran at once, and no process was killed.

The chip is one flat level, so the sign-off's `levels` check does not apply.

## Documents

*Godavari-BRC release notes* give the history of releases 1.0 to 1.3 with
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
mutants) on the frozen RTL, the trunk-reset bench and its bad input,
synthesis, the constraint check, the layout
through placement, the equivalence proof of the placed netlist with its scan
chains, the early sign-off and the placed and floorplan checks with their bad
inputs. It applies the ECO patches, so that a hunk that no longer applies
exactly fails at once, and for the grade it runs the bench and the
trunk-reset bench at 8.0 ns, the bad input of the MDIO divider assertion,
synthesis, the constraint check, placement, the placed equivalence proof and
the early sign-off. For the low-power revision it runs the bench and the
trunk-reset bench on its own RTL, synthesis, the constraint check,
placement, the placed equivalence proof and the early sign-off. It ends with
a count of passed and failed steps.

The trunk-reset bench (`tests/trunk_reset_tb.sv`, `make trunk-reset`) drives
the chip's pins alone. It sends pairs of 1,518-byte frames of empty NOP
datagrams at line rate, in which the first is still in processing when the
second arrives, so both frame buffers must be free. It sends a pair after
power-on and after each reset in mid-traffic: `reset_n` while a frame is
received, while one is processed and while one is returned with the next
waiting, and the BIST hold while a frame is received. Both frames must come
back unchanged, and no frame may leave the chip between a reset and the next
pair. Its bad input (`make trunk-reset-bad`) removes the reset of the buffer
owners, `tests/cases/trunk_owner_no_reset.patch`. The owner that a reset
leaves taken then drops the second frame of the next pair. The signed-off
bench is locked, so this bench runs beside it and the sign-off's mutant
draws do not see it.

`make signoff` rebuilds every result from a clean checkout (outside CI):
the frozen, the grade's and the revision's layouts two at a time to GDS, both
ECO layouts, the five sign-offs with the kit's complete deck, two at a time
where memory allows, and the project's own checks of every level.

| Target | What it does |
|---|---|
| `make units` | every unit testbench |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the frozen layout in stages, to GDS with seal ring and fill |
| `make eco-layout`, `make eco2-layout` | the late change and the swap hold as ECOs, to GDS |
| `make eco-equivalence`, `make eco2-equivalence` | each ECO layout's netlist against its RTL |
| `make g125-layout`, `make signoff-125` | the grade's layout to GDS, and its sign-off alone |
| `make lp-layout`, `make signoff-lp` | the low-power revision's layout to GDS, and its sign-off alone |
| `make lp-clock-power`, `make lp-gate-enables` | the revision's clock tree and power at a stage, and its worst clock gate enable paths |
| `make project-checks`, `make project-checks-125`, `make project-checks-lp` | the project's own checks of each level, each with its bad input |
| `make trunk-reset`, `make g125-trunk-reset`, `make lp-trunk-reset` | the trunk-reset bench on the frozen RTL, the grade's and the revision's |
| `make def-sums` | the released levels' final DEF files against their committed sums |
| `make strict-antenna`, `make fill-rules` | the kit's antenna deck made strict, and its fill rules alone, on a final GDS (outside CI) |
| `make views` | hand-off views of the four released and grade layouts (never committed) |
| `make model` | the protocol models (outside CI) |

`build/` holds every result and may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the chip off. It also needs the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
OpenSTA, Verilator, Yosys, KLayout, Python 3 and the Z3 solver (`z3`, which
proves the ECO patches' cones). Synthesis, place and route,
simulation and equivalence run on the team's own tools; `tools/README.rst`
names them with their versions and says which runs each step.

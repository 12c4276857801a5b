# Beluga-CFR

Beluga-CFR is the code-domain-constrained crest factor reduction block of a
multicarrier WCDMA/LTE transmit front end. Two identical stages in series,
each built for two carriers, clip the composite against a magnitude threshold,
split the clipping error per carrier, transform each SF16 symbol of it onto
the 16 spreading codes, limit each code's error, and subtract the rebuilt
error from the delayed input. Each stage has three single-port SRAMs, and an
AHB-Lite slave sets the threshold, NCO words, scrambling codes and per-code
limits. The block is implemented flat in IHP SG13G2 at 138.24 MHz, to be
taken to 144 MHz by a timing ECO on the routed database.

![Routed layout](doc/images/beluga_cfr_routed.png)

Routed GDS of the 144 MHz ECO database (`make routed-picture CHECKED=eco`,
`flow/gds_picture.py`), which carries the signed-off base's cells and
placement: Metal1 rails, Metal2 to Metal5 signal routing and the TopMetal1
supply straps in the kit's layer colours. The six SRAMs are the blocks on the
north and south edges (coefficient and chip buffers) and the two upright delay
lines. The placed picture of the same database, coloured by unit, is
[doc/images/beluga_cfr_placed.png](doc/images/beluga_cfr_placed.png)
(`PICTURE_ODB=.../eco/6_final.odb PICTURE_PNG=doc/images/beluga_cfr_placed.png
openroad -python -no_init -exit flow/layout_picture.py`). Both pictures are
of the 1.1 databases of a61ee75.

## Status

**Head of main (1.1): both databases signed off, SIGNOFF PASS; the signed-off
commit is 1282fb6.** The databases were built by the flow of a61ee75, whose
RTL, flow, constraints and sign-off configurations equal 1282fb6's (`git diff
a61ee75 1282fb6` touches only the model, the bench, its cases, documents,
pictures and runs/). The sign-off runs ran in a checkout of be32322, so they
judged its bench and cases; 1282fb6 adds to be32322 only records, pictures
and runs/signoff.csv, which the base's run and the ECO's figure run wrote
there and the ECO's release run compared with.
Release 1.0 remains the last release made by `make signoff` from a clean
clone; that run has not been made for 1.1 (it needs over five hours).
Release 1.1 corrects the two RTL faults that the 1.0 records list, the late
first strobe and the realignment, in the frozen 1.0 floorplan and under the
same limits, and repairs four faults that 1.0 carries too. The head carries:

- the specification, model and bench of 1.1 (doc/plan.rst, Chips, Scrambling
  code, Chip buffer schedule and Sequencer sections): z counts as zero before
  each stage's first strobe after a reset, the code chip follows the chip
  index in the frame across a cut, a cut symbol gets no window and adds no
  correction, and the outputs that a grid move leaves undefined are named in
  whole symbols. Two bench runs, `late_strobe` and `realign`, compare the
  output with the model output by output; both fail on the 1.0 RTL, first at
  y(4) and y(405) (runs/strobe_alignment.rst);
- the 1.1 RTL (sequencer, lanes, stage): the filter starts at the first
  strobe, the chip-buffer bank flips only after a whole symbol, and both code
  generators catch up after a cut;
- four repairs of faults that 1.0 carries too (runs/rtl_repairs.rst): the
  carrier holders keep each frame's own set for frame strobes closer than a
  stage's pipeline (a set is taken at most once in 252 samples, and the
  up-mix NCO repeats the down-mix phase without a start phase), the clip
  error is saturated to 16 bits at THRESHOLD 1 and 2, and the AHB slave's
  state and acknowledge synchronizers clear only while both resets are
  asserted, so a transfer in the first cycle after hresetn gets ERROR with no
  effect while the sample domain is in reset. Bench runs `short_frames` and
  `clip_edge` and a reset-order part of `reset_hclk` fail on the RTL before
  the repairs and pass after them; fault 4 (the acknowledge synchronizer's
  clear) has no failing test, since the crossing check judges structure only;
- the post-route repair, the last step that can add buffers, working to
  6.9444 ns plus 0.05 ns like the earlier repairs (`POST_ROUTE_SETUP_MARGIN`
  0.34 ns in flow/config.mk, commit a61ee75); two trial bases of the 1.1 RTL
  whose post-route repair worked only to 7.2338 ns had lost setup at
  6.9444 ns (-0.010 and -0.083 ns, runs/area_recovery.rst);
- tie cells shared by up to 8 nearby pins of one constant after global
  placement (flow/tie_share.tcl), which takes about 64,000 um2 of standard
  cells out at placement with slack within 4 ps (runs/area_recovery.rst).

How the databases were made, in a clean clone with its own empty build
folder:

- base: `make finish NUM_CORES=8` on a61ee75 (4 h 01 min); the project's
  scripts `make floorplan-check scan-check four-state utilization-check
  clock-tree-check timing-report` on it, all pass;
- 144 MHz ECO: `make eco NUM_CORES=8` on a61ee75 (rounds 0 to 2), finished by
  `make -o .../eco/round2.rpt eco NUM_CORES=8` on be32322 (its slew pass,
  final report and GDS); no round changed a cell, and each round's database
  passed equiv 6 of 6 and frozen 8 of 8 in a run of its own (`signoff run
  signoff/beluga_cfr_eco.toml -D stage=roundN --only equiv,frozen`,
  runs/eco_rounds.rst); then
  `make eco-changes` and `make CHECKED=eco scan-check utilization-check
  clock-tree-check timing-report`, all pass;
- base sign-off: `signoff run signoff/beluga_cfr.toml -j 3 --record` on
  be32322 (build/signoff/full, 2 h 22 min), a plain run with the kit's
  extra DRC rules: **SIGNOFF PASS beluga_cfr: 30 passed**; not applicable:
  frozen, rebuilt, levels, record (figures written to runs/signoff.csv);
- ECO sign-off: `signoff run signoff/beluga_cfr_eco.toml -j 4 --release` on
  be32322 with the recorded runs/signoff.csv of 1282fb6 (build/signoff/eco,
  56 min): **SIGNOFF PASS beluga_cfr_eco: 32 passed**; not applicable:
  rebuilt, levels; record 17 of 17. A first release run failed only record,
  on two figures still recorded from 1.0, until the ECO's figure checks were
  recorded with `--record --only` (runs/signoff_1_1.rst).

| Item | Base, 138.24 MHz | 144 MHz ECO database | Run |
|---|---|---|---|
| Bench on RTL | 12 of 12 runs, 16 of 16 items; 4 cycles a sample, latency 512 samples | the same | sign-off, bench |
| Gate-level simulation, synthesized and final netlists | 24 of 24 (12 runs each, from three random starts and all ones), the new runs included | 24 of 24, the same runs | sign-off, gatesim |
| Coverage, at least 90% | 99.84% of lines (1,838 of 1,841), 99.48% of branches (949 of 954) | the same | sign-off, coverage |
| Mutants, at least 85% of 30 and 70% of 20 | 28 of 30 (93.3%), 20 of 20 (100%); survivors 13 and 15 (runs/mutants.rst) | the same (28 of 30, 20 of 20) | sign-off, mutants |
| Final netlist against synthesized and RTL | equiv 6 of 6 (19,107 registers); rtl 7 of 7 (20,150 of 20,238 register next states proved, 88 compare points on 20,000 random cycles in 64 runs, 0 differences) | equiv 6 of 6; frozen 8 of 8; rtl 7 of 7 (19,157 of 19,248 register next states proved, 91 compare points on random cycles, 0 differences) | sign-off, equiv, rtl, frozen |
| Carriers per stage: planned 3, accepted 2 to 3 | built 2 (`CARRIERS`) | the same | sign-off, bench |
| Cell count: about 146,000 logic cells (check at most 438,000) | 166,873 logic cells (179,275 synthesized cells) | the same netlist | sign-off, size |
| Utilization at most 54% | 52.63% (2,937,949 um2 of cells in 196,298 instances, 341,655 um2 of SRAMs) | 52.63%; 0 of 196,298 cells changed (limit 4%) | `make utilization-check`, `make eco-changes` |
| Die area at most 6,350,000 um2 | 3550.08 x 1787.94 um, 6,347,330 um2 | the same | sign-off, goals |
| Setup and hold, func and shift, slow, typical and fast | at 7.2338 ns: setup +0.346 ns (slow), hold +0.049 ns (fast), +0.127 ns (slow); shift setup +5.41 ns; 36 of 36 items | at 6.9444 ns: setup +0.057 ns (slow), hold +0.049 ns (fast), +0.127 ns (slow); shift setup +5.41 ns; 36 of 36 items | sign-off, slack |
| Slew at most 0.64 ns, capacitance, fanout 8 | 0 pins over at every corner; worst slew 0.607 ns (slow); fanout at most 8 | the same: 0 pins over, worst slew 0.607 ns (slow) | sign-off, electrical |
| Clock trees | 16 of 16 items; sample_clk port skew 0.105 ns, clock slew 121 ps (typ); `make clock-tree-check`: sample_clk skew 0.376 ns, SRAM lead 0.572 ns (slow) | 16 of 16 items; sample_clk port skew 0.106 ns; `make CHECKED=eco clock-tree-check`: the same as the base | sign-off, clocks |
| Routing and antennas | 0 opens of 195,370 nets, 0 shorts, 0 rule violations, 0 antenna violations | the same: 0 opens, 0 shorts, 0 rule violations, 0 antenna violations | sign-off, routing and antenna |
| DRC | 862 rules with the kit's extra rules, no marker | 590 rules, no marker; the extra rules were not run on it (release run) | sign-off, drc |
| LVS | 12 of 12 items | 12 of 12 items | sign-off, lvs |
| IR drop at most 3% | 0.161% VDD, 0.155% VSS (static, ideal supplies at the 141 TopMetal1 pin shapes of each rail) | 0.168% VDD, 0.161% VSS | sign-off, ir |
| Power on the workload | 270.2 mW at 7.2338 ns (typical corner) | 281.1 mW at 6.9444 ns | sign-off, power |
| Scan: 8 chains, shift through every chain | 8 chains, 19,107 flops, pass | the same | `make scan-check`, `make CHECKED=eco scan-check` |
| No unknown control output after reset | passes | the same netlist | `make four-state` |

Not run for 1.1: the release `make signoff` from a clean clone, the
hand-off views (`make handoff`) of the new databases, and the kit's extra
DRC rules on the ECO database, whose sign-off was a release run (its cells,
placement and routing are the base's: 0 cells changed). Both 1.0 databases
carry the four faults repaired above (doc/integration.rst, open items).

**Release 1.0: both databases signed off, SIGNOFF PASS.** Release 1.0 is
the `make signoff NUM_CORES=8` run on commit 37f890d, recorded in commit
e4c5570; the repository carries no tag for it. That run, from a clean clone
of 37f890d with an empty build folder, rebuilt the base from synthesis to GDS,
took it to 144 MHz by the ECO rounds, ran the project's scripts on both
databases and both whole sign-off runs as `--release` runs, in 4 h 52 min
with exit 0 (runs/release.rst, which gives every stage's time). A second run
of the same command on a clean checkout of e4c5570 with an empty build folder
exited 0 after 5 h 20 min, its largest process at 18.5 GB, with the same
verdicts and figures. The time varies with the machine's load, and 5 h 20 min
leaves little of a six-hour window.

- base, 138.24 MHz: `signoff run signoff/beluga_cfr.toml -j 3 --release`
  (build/signoff/full of that run, 56 min): **SIGNOFF PASS beluga_cfr: 31
  passed**; not applicable: frozen, rebuilt, levels; record 17 of 17;
- 144 MHz ECO database: `signoff run signoff/beluga_cfr_eco.toml -j 3
  --release` (build/signoff/eco of that run, 51 min): **SIGNOFF PASS
  beluga_cfr_eco: 32 passed**; not applicable: rebuilt, levels; 0 of 204,078
  cells changed (limit 4%).

The figures in the table below come from that run unless the row names
another. The run rebuilt the earlier signed-off base byte for byte (netlists
and DEF). Commit e4c5570 adds this record to 37f890d, with the hand-off
scripts' derate fold and scan_en report (commit 9f48d73) and documents; none
of them is read by `make signoff`'s flow or sign-off runs (`git diff 37f890d
e4c5570` touches only `flow/handoff*`, `README.md`, `doc/` and `runs/`).
`make handoff HANDOFF_JOBS=4` built every hand-off view of both databases on
the release build with the scripts of e4c5570 (15 min).

### Release note, 1.0

Contains: the RTL and its testbench, the reference model, the constraints by
mode, the flow from synthesis to GDS with its post-route and slew repairs,
the 144 MHz ECO rounds, the sign-off configurations of both databases, the
project's own scripts, the hand-off views (`make handoff`) and the
integration notes (doc/integration.rst). Signed off as above. Still open:

- The kit's extra DRC rules, which a release run of this size leaves out,
  ran with no marker on the release's base (`signoff run
  signoff/beluga_cfr.toml --only drc -j 3` on the release build, 1 h 55 min,
  862 rules, build/signoff/base_drc3 of that build) and on the 144 MHz ECO
  database (whole run, build/signoff/eco_full), runs/drc_runtime.rst.
- runs/signoff.csv holds the last plain runs' figures, since the command
  does not record in a release run; both release runs matched it.
- The ECO database meets 144 MHz with +0.020 ns of setup slack, the least
  margin in either database; the ECO changed no cell. Its rounds could size
  cells and swap pins, but every attempt at a round that buffers or moves
  cells on the routed database stopped in the resizer: `repair_timing` with
  the saved global routes loaded stopped with RSZ-0074 ("Failed to build tree
  from global routes"), and without them with Signal 11 in
  `GlobalRouter::getPinGridPositions` or `GlobalRouter::addDirtyNet`
  (runs/eco_rounds.rst, Round 1).
- `make timing-report CHECKED=eco` in release 1.0 timed the ECO database at
  the base period of 7.2338 ns; the sign-off run timed it at 6.9444 ns. Since
  release 1.0 the target times it at 6.9444 ns: its commands on the release
  build's ECO database give setup +0.020 ns and hold +0.080 ns at the slow
  corner and hold +0.028 ns at the fast corner, as the sign-off run does.
- **Realignment**: after a misplaced `in_symbol` or `in_frame`, the RTL
  differs from the reference model outside the region that the specification
  leaves undefined, until the next `in_frame` (the code generators step per
  chip written, the chip-buffer bank follows the symbol parity, and the
  matched filter cannot form chips across a moved chip grid). A first fix
  with its specification and bench run passed the function group in an
  earlier build but added 16,529 um2 of synthesis area, against 0.10% of
  headroom under the 54% utilization ceiling (53.90%) and a frozen outline,
  so it was not taken into 1.0 (runs/mutants.rst, section Realignment: a
  fault of 1.0, fixed in 1.1).
- **Late first strobe**: after a sample-domain reset, the matched filter's
  chip grid runs from the reset, and a first `in_frame` that is not 7 modulo
  8 samples after it moves the grid, so up to about 150 outputs from that
  strobe differ from the specification where the input clipped just before
  it (probe: up to 9,276 LSB). The RTL is at fault; the fix needs the
  specification, the model and a bench case, and is not made
  (runs/mutants.rst, section A late first strobe: a fault of 1.0, fixed in
  1.1).
- **Mutant survivors** 13, 15 and 107 change nothing that the specification
  promises, so no bench test catches them (runs/mutants.rst).
- **rtl**: 78 of 19,740 register next states rest on 20,000 random cycles in
  64 runs rather than on a proof (the check passes with that note).
- The Liberty models carry the block's 5% derate on their setup and hold
  arcs as one figure an arc, measured on flat timing with and without the
  derate (doc/integration.rst, Hand-off views); scan_en is timed by a
  hand-off report, not by sign-off (doc/integration.rst, Test modes and
  scan).

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput, one sample every 4 cycles | 4 cycles a sample | `make signoff` release run, base, build/signoff/full, bench |
| Latency 512 samples | 512 samples | `make signoff` release run, base, build/signoff/full, bench |
| Bench runs on RTL | 8 of 8 runs, 12 of 12 items | `make signoff` release run, base, build/signoff/full, bench |
| Coverage at least 90% of lines and branches | 99.83% of lines (1,811 of 1,814), 99.46% of branches (925 of 930) | `make signoff` release run, base, build/signoff/full, coverage |
| Mutants at least 85% of 30 and 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors 13, 15, 107 (runs/mutants.rst) | `make signoff` release run, base, build/signoff/full, mutants |
| Gate-level simulation of the synthesized and final netlists | 16 of 16, from three random starts and all ones | `make signoff` release run, base, build/signoff/full, gatesim |
| Netlist against RTL, and final against synthesized netlist | rtl 7 of 7 (19,662 of 19,740 register next states proved, 78 on 20,000 random cycles in 64 runs); equiv 6 of 6 (19,319 registers) | `make signoff` release run, base, build/signoff/full, rtl and equiv |
| Carriers per stage: planned 3, accepted 2 to 3 | built 2 (`CARRIERS`), CONFIG reads 0x00000022 | `make signoff` release run, base, build/signoff/full, bench (reads CONFIG after each reset) |
| Cell count: about 146,000 logic cells (setting 292,000, check at most 438,000) | 165,653 logic cells, buffers and ties aside | `make signoff` release run, base, build/signoff/full, size |
| Utilization at most 54% | 53.90% (3,016,747 um2 of cells in 204,078 instances, 341,655 um2 of SRAMs) | `make utilization-check` in the `make signoff` release run |
| Die area at most 6,350,000 um2 | 3550.08 x 1787.94 um, 6,347,330 um2 | `make signoff` release run, base, build/signoff/full, goals |
| Setup and hold at 7.2338 ns, func and shift, slow, typical and fast | func setup +0.309 ns (slow), hold +0.028 ns (fast); shift setup +5.30 ns, hold +0.028 ns; 36 of 36 items | `make signoff` release run, base, build/signoff/full, slack |
| 144 MHz (6.9444 ns) | ECO database: setup +0.020 ns (slow), hold +0.028 ns (fast), 36 of 36 slack items; 0 of 204,078 cells changed (limit 4%); power 282.9 mW on the workload at 6.944 ns; drop 0.137% | `make signoff` release run, ECO, build/signoff/eco; `make eco-changes` in the same run |
| Slew at most 0.64 ns data, SRAM pins at their Liberty limits; capacitance; fanout 8 | 0 pins over at every mode and corner; worst slew 0.607 ns (slow); worst SRAM output load 18.3 fF of 64; fanout at most 8 | `make signoff` release run, base, build/signoff/full, electrical |
| Clock tree: fanout at most 8, slew, port skew | 16 of 16 items; sample_clk skew 0.405 ns, SRAM lead 0.582 ns at the slow corner | `make signoff` release run, base, build/signoff/full, clocks; `make clock-tree-check` |
| Routing: no overflow, no violation, no antenna | 0 opens of 203,164 nets, 0 shorts, 0 rule violations, 0 antenna nets | `make signoff` release run, base, build/signoff/full, routing and antenna |
| DRC, the kit's deck with its extra rules | 590 rules, no marker (extra rules left out by the release run); with the extra rules, 862 rules and no marker on the release's base and on the ECO database | `make signoff` release run, base, build/signoff/full, drc; `signoff run ... --only drc -j 3` on the release build (build/signoff/base_drc3); build/signoff/eco_full |
| LVS | 12 of 12 items (496,523 instances, 203,732 nets, 180 ports compared) | `make signoff` release run, base, build/signoff/full, lvs |
| IR drop at most 3% | 0.131% VDD, 0.132% VSS (static, ideal supplies at the 141 TopMetal1 pin shapes of each rail) | `make signoff` release run, base, build/signoff/full, ir |
| Power on the workload at 7.2338 ns | 271.8 mW at the typical corner | `make signoff` release run, base, build/signoff/full, power |
| Scan: 8 chains, 7 on sample_clk within one flop | 7 x 2,745 or 2,746 sample_clk flops and 103 hclk flops; shift through every chain passes | `make floorplan-check`, `make scan-check` in the `make signoff` release run |
| No unknown control output after reset | passes | `make four-state` in the `make signoff` release run |
| Hand-off views of both databases | every view of both; each Liberty model against flat timing with the derate: setup and hold 0.000 ns, clock-to-output within 0.002 ns, at every corner; scan_en may change from +1.76 to +25.66 ns after the shift clocks' edges (slow) | `make handoff HANDOFF_JOBS=4` on the release build, doc/integration.rst |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-checks, the `signoff` function group (bench,
coverage, mutants), the flow through global placement, the floorplan and scan
check and `signoff --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make model-check` | bit-exact model self-checks (`model/test_model.py`) |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make function` | `signoff run signoff/beluga_cfr.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/flow/` |
| `make place-gate` | placement timing repair, then the gate's timing at 7.2338 and 6.9444 ns |
| `make cts`, `make route`, `make finish` | clock trees, global and detailed routing, fill, extraction and GDS |
| `make eco` | the 144 MHz ECO rounds on a copy of the base's routed database, in the flow variant `eco` (`flow/eco.tcl`) |
| `make eco-changes` | the ECO database's changes against the base: at most 4% of standard cells, no SRAM moved, the Metal5 grid unchanged |
| `make handoff`, `make handoff-base`, `make handoff-eco` | hand-off views of both databases or one into `build/handoff/` (`flow/handoff.mk`) |
| `make drc-extra` | the kit's extra active rules in tiles (`tests/drc_extra_active.sh`) |
| `make floorplan-check` | utilization, keep-outs, pin sides, SRAM orientation, routing layers, supplies, scan chains |
| `make scan-check` | shift simulation through every scan chain (Icarus) |
| `make four-state` | four-state reset simulation (Icarus), no unknown control output |
| `make utilization-check` | utilization of the routed database against the 54% ceiling |
| `make clock-tree-check` | insertion delay and skew of both clocks at the slow, typical and fast corners, routed |
| `make timing-report` | setup and hold at both corners, the ECO's size estimate, hold buffers |
| `make signoff` | every stage from synthesis to GDS of both databases, the project's own scripts, then both whole `signoff run`s with `--release` (`SIGNOFF_ARGS=` for plain runs, which include the kit's extra DRC rules) |
| `make signoff-record` | the whole `signoff run` with `--record` on the built results |

`NUM_CORES` sets the flow's threads (placement runs repeat exactly at a fixed
count; the databases of the figures above were built at 8), and
`SIGNOFF_CORES` the sign-off's parallel checks.

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
Python 3 with NumPy, and the IHP SG13G2 kit under `PDK_ROOT`. `build/` holds
every generated result and is not committed.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, case generator, self-checks, sine-table generator, code-domain measurement of the output |
| `tests/cases/` | generated test vectors (written by `model/gen_cases.py`) |
| `tests/` | the project's own checks: floorplan and scan, scan shift, four-state, utilization, clock trees |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | flow settings and the block's Tcl: outline, floorplan, pins, grid, scan, clock tree, repair, ECO, pictures |
| `signoff/` | sign-off configuration, locked limits, pending list, recorded run |
| `doc/` | specification (`plan.rst`), interface, floorplan, design review |
| `runs/` | run table, run records, the project's own checks and their failing inputs |

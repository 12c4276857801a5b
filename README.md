# Beluga-CFR

Beluga-CFR is the code-domain-constrained crest factor reduction block of a
multicarrier WCDMA/LTE transmit front end. Two identical stages in series clip
the composite of the carriers against a magnitude threshold, split the
clipping error per carrier, transform each SF16 symbol of it onto the 16
spreading codes, limit each code's error, and subtract the rebuilt error from
the delayed input. Each stage has three single-port SRAMs, and an AHB-Lite
slave sets the threshold, NCO words, scrambling codes and per-code limits. The
block is implemented flat in IHP SG13G2 at 138.24 MHz, to be taken to 144 MHz
by a timing ECO on the routed database.

![Routed layout](doc/images/beluga_cfr_routed.png)

Routed GDS of the 144 MHz ECO database (`make routed-picture CHECKED=eco`,
`flow/gds_picture.py`), which carries the signed-off base's cells and
placement: Metal1 rails, Metal2 to Metal5 signal routing and the TopMetal1
supply straps in the kit's layer colours. The six SRAMs are the blocks on the
north and south edges (coefficient and chip buffers) and the two upright delay
lines. The placed picture of the same design, coloured by unit, is
[doc/images/beluga_cfr_placed.png](doc/images/beluga_cfr_placed.png).

## Status

**The 138.24 MHz base is signed off: SIGNOFF PASS.** `signoff run
signoff/beluga_cfr.toml -j 3 --release` on commit 527daf5 (output
build/signoff/base_release, 58 minutes) passed 31 checks with an empty
pending list; frozen, rebuilt and levels had nothing to judge, and its record
check found all 17 figures within 2% of runs/signoff.csv. The database is the
fourth rebuild from an empty build folder (`make finish NUM_CORES=8`, RTL and
flow of commit 0a6a316) taken through the base flow's new last stage, the
slew repair on extracted parasitics (`flow/slew_repair.tcl`, commit 7eb4990,
runs/slew_repair.rst), and the stock final report and GDS. That stage cleared
the one class the whole sign-off of the fourth rebuild had left open (21 pins
at up to 0.704 ns of slew against 0.64 ns): one pass resized 17 drivers and
added 18 buffers, and the next found no net within 5% of its limit. The
project's own scripts passed on the same database (runs/slew_repair.rst,
section The repaired base).

Not measured in that run, or open:
- The release run leaves out the kit's extra DRC rules at this size (its
  note: "the kit's extra rules were not run: this is a release of over 10,000
  cells"). They ran to the end with 0 markers on the fourth rebuild
  (runs/drc_runtime.rst) and run in the ECO database's whole sign-off (below),
  whose wires differ from the base's on about 58 nets. A drc-only run with
  them on the repaired base was started and stopped after 10 minutes, because
  beside the ECO's sign-off it risked running the machine out of memory; it
  has not been run.
- **144 MHz ECO database: SIGNOFF PASS** in its whole sign-off, `signoff run
  signoff/beluga_cfr_eco.toml -j 3 --record` on commit a2fcd6e (output
  build/signoff/eco_full, 2 h 37 min, figures recorded in runs/signoff.csv):
  31 checks passed, drc with the kit's extra rules among them, and rebuilt,
  levels and record had nothing to judge. The base already meets 6.9444 ns
  (setup +0.020 ns at the slow corner), so the ECO rounds changed no cell
  (`make eco-changes`: 0 of 204,078, limit 4%); its equiv and frozen checks
  passed against the base (runs/eco_rounds.rst). Its release run,
  `signoff run signoff/beluga_cfr_eco.toml -j 3 --release` on commit 37497ae
  (build/signoff/eco_release, 72 minutes), also gave SIGNOFF PASS: 32 checks,
  record 17 of 17 within 2% of the whole run's figures, rebuilt and levels
  with nothing to judge.
- `make signoff` has not been run from an empty build folder as one command
  with the slew repair in it; the flow build took 158 minutes (fourth rebuild)
  and the slew repair adds about 21 minutes (runs/closure.rst, section Slew repair and the release sign-off), and a release sign-off of
  the base 58 minutes.
- **No release 1.0 yet.** A release is `make signoff` from an empty build
  folder on its final commit, with both whole runs as `--release` runs (now
  the default of `make signoff`); that run, about 3 hours of flow and ECO and
  then the two sign-offs side by side, has not been made, so no release tag
  exists.
- **Realignment**: after a misplaced `in_symbol` or `in_frame`, the RTL
  differs from the reference model outside the region that the specification
  leaves undefined, until the next `in_frame` (the code generators step per
  chip written, the chip-buffer bank follows the symbol parity, and the
  matched filter cannot form chips across a moved chip grid). A fix with its
  specification and bench run passes on the branch `realign-fix` but adds
  16,529 um2 of synthesis area, against 0.10% of headroom under the 54%
  utilization ceiling (53.90%) and a frozen outline (runs/mutants.rst,
  section Open: realignment).
- **Late first strobe**: after a sample-domain reset, the matched filter's
  chip grid runs from the reset, and a first `in_frame` that is not 7 modulo
  8 samples after it moves the grid, so up to about 150 outputs from that
  strobe differ from the specification where the input clipped just before
  it (probe: up to 9,276 LSB). The RTL is at fault; the fix needs the
  specification, the model and a bench case, and is not made
  (runs/mutants.rst, section Open: a late first strobe).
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
| Throughput, one sample every 4 cycles | 4 cycles a sample | release sign-off, build/signoff/base_release, bench |
| Latency 512 samples | 512 samples | release sign-off, build/signoff/base_release, bench |
| Bench runs on RTL | 8 of 8 runs, 12 of 12 items | release sign-off, build/signoff/base_release, bench |
| Coverage at least 90% of lines and branches | 99.83% of lines (1,811 of 1,814), 99.46% of branches (925 of 930) | release sign-off, build/signoff/base_release, coverage |
| Mutants at least 85% of 30 and 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors 13, 15, 107 (runs/mutants.rst) | release sign-off, build/signoff/base_release, mutants |
| Gate-level simulation of the synthesized and final netlists | 16 of 16, from three random starts and all ones | release sign-off, build/signoff/base_release, gatesim |
| Netlist against RTL, and final against synthesized netlist | rtl 7 of 7 (19,662 of 19,740 register next states proved, 78 on 20,000 random cycles in 64 runs); equiv 6 of 6 (19,319 registers) | release sign-off, build/signoff/base_release, rtl and equiv |
| Cell count: about 146,000 logic cells (setting 292,000, check at most 438,000) | 165,650 logic cells, buffers and ties aside | release sign-off, build/signoff/base_release, size |
| Utilization at most 54% | 53.90% (3,016,747 um2 of cells in 204,078 instances, 341,655 um2 of SRAMs) | `make utilization-check`, runs/slew_repair.rst |
| Die area at most 6,350,000 um2 | 3550.08 x 1787.94 um, 6,347,330 um2 | release sign-off, build/signoff/base_release, goals |
| Setup and hold at 7.2338 ns, func and shift, slow, typical and fast | func setup +0.309 ns (slow), hold +0.028 ns (fast); shift setup +5.30 ns, hold +0.028 ns; 36 of 36 items | release sign-off, build/signoff/base_release, slack |
| 144 MHz (6.9444 ns) | ECO database: setup +0.020 ns (slow), hold +0.028 ns (fast), 36 of 36 slack items; 0 of 204,078 cells changed (limit 4%); power 282.9 mW on the workload at 6.944 ns; drop 0.136% / 0.137% | whole ECO sign-off, build/signoff/eco_full; `make eco-changes` |
| Slew at most 0.64 ns data, SRAM pins at their Liberty limits; capacitance; fanout 8 | 0 pins over at every mode and corner; worst slew 0.607 ns (slow); worst SRAM output load 18.3 fF of 64; fanout at most 8 | release sign-off, build/signoff/base_release, electrical |
| Clock tree: fanout at most 8, slew, port skew | 16 of 16 items; sample_clk skew 0.405 ns, SRAM lead 0.582 ns at the slow corner | release sign-off, build/signoff/base_release, clocks; `make clock-tree-check` |
| Routing: no overflow, no violation, no antenna | 0 opens of 203,164 nets, 0 shorts, 0 rule violations, 0 antenna nets | release sign-off, build/signoff/base_release, routing and antenna |
| DRC, the kit's deck with its extra rules | 590 rules, no marker (extra rules left out by the release run); extra rules not run on this database (see Status) | release sign-off, build/signoff/base_release, drc; build/signoff/base_drc |
| LVS | 12 of 12 items (496,523 instances, 203,732 nets, 180 ports compared) | release sign-off, build/signoff/base_release, lvs |
| IR drop at most 3% | 0.131% VDD, 0.132% VSS (static, ideal supplies at the 141 TopMetal1 pin shapes of each rail) | release sign-off, build/signoff/base_release, ir |
| Power on the workload at 7.2338 ns | 271.8 mW at the typical corner | release sign-off, build/signoff/base_release, power |
| Scan: 8 chains, 7 on sample_clk within one flop | 7 x 2,745 or 2,746 sample_clk flops and 103 hclk flops; shift through every chain passes | `make floorplan-check`, `make scan-check`, runs/slew_repair.rst |
| No unknown control output after reset | passes | `make four-state`, runs/slew_repair.rst |
| Hand-off views of both databases | every view of both; each Liberty model against flat timing with the derate: setup and hold 0.000 ns, clock-to-output within 0.002 ns, at every corner; scan_en may change from +1.76 to +25.66 ns after the shift clocks' edges (slow) | `make handoff HANDOFF_JOBS=2` on the repaired base and its ECO database, doc/integration.rst |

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
| `model/` | bit-exact reference model, case generator, self-checks, sine-table generator |
| `tests/cases/` | generated test vectors (written by `model/gen_cases.py`) |
| `tests/` | the project's own checks: floorplan and scan, scan shift, four-state, utilization, clock trees |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | flow settings and the block's Tcl: outline, floorplan, pins, grid, scan, clock tree, repair, ECO, pictures |
| `signoff/` | sign-off configuration, locked limits, pending list, recorded run |
| `doc/` | specification (`plan.rst`), interface, floorplan, design review |
| `runs/` | run table, run records, the project's own checks and their failing inputs |

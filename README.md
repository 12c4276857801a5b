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

Routed GDS of the rebuilt base (`make routed-picture`, `flow/gds_picture.py`):
Metal1 rails, Metal2 to Metal5 signal routing and the TopMetal1 supply straps
in the kit's layer colours. The six SRAMs are the blocks on the north and south
edges (coefficient and chip buffers) and the two upright delay lines. The placed
picture of the same design, coloured by unit, is
[doc/images/beluga_cfr_placed.png](doc/images/beluga_cfr_placed.png).

## Status

**Not signed off.** The figures below come from the base rebuilt from an
empty build folder (`make finish NUM_CORES=8`, 158 minutes, RTL and flow of
commit 0a6a316, the same design and base flow as commit 81f36d3) and from the
whole sign-off of that database, `signoff run signoff/beluga_cfr.toml -j 3
--record` on commit 81f36d3 with the pending list of this commit (output
build/signoff/full, recorded in runs/signoff.csv). Its verdict was
**SIGNOFF OPEN**: 29 checks passed, electrical is open on its pending row,
and frozen, rebuilt, levels and record had nothing to judge. The project's own
scripts passed on the same database (runs/closure.rst, section Fourth rebuild
and its whole sign-off).

What stands open:
- **electrical, slew**: 21 pins in stage 0, lane 1 at up to 0.704 ns against
  the SDC's 0.64 ns at the slow corner. The repairs after routing resize the
  driver against placement estimates of the net, which read its 180 um of
  routed wire short (runs/eco_rounds.rst).
- **144 MHz ECO**: the base already meets 6.9444 ns by the flow's corner
  extraction (setup +0.021 ns, hold +0.080 / +0.028 ns at the slow / fast
  corner), and two ECO rounds changed 2 cells. The installed OpenROAD's
  `repair_timing` cannot move cells for timing on this routed database (it
  times edited nets by global routes, which the saved database keeps stale
  and which crash it when absent), so a round now repairs by sizing only where
  timing fails. `make eco-changes` reads 2 of 204,060 standard cells changed
  (limit 4%). A partial sign-off of the ECO database passed slack at
  6.9444 ns (36 of 36 items, setup +0.021 ns, hold +0.028 ns) and frozen
  (8 of 8), with electrical open on 8 slew pins of the same net. The rounds
  were not proved equivalent, and the rest of its sign-off has not been run
  (runs/eco_rounds.rst).
- **Realignment**: after a misplaced `in_symbol` or `in_frame`, the frozen RTL
  differs from the reference model outside the region that the specification
  leaves undefined, until the next `in_frame` (the code generators step per
  chip written, the chip-buffer bank follows the symbol parity, and the
  matched filter cannot form chips across a moved chip grid). A fix with its
  specification and bench run passes on the branch `realign-fix` but adds
  16,529 um2, against 0.11% of headroom under the 54% utilization ceiling
  (runs/mutants.rst, section Open: realignment).
- **Mutant survivors** 13, 15 and 107 change nothing that the specification
  promises, so no bench test catches them (runs/mutants.rst).
- The Liberty models read setup and hold up to 0.26 ns smaller than flat
  timing at the slow corner, since they do not carry the block's 5% derate
  (doc/integration.rst, Hand-off views).

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput, one sample every 4 cycles | 4 cycles a sample | whole sign-off, build/signoff/full, bench |
| Latency 512 samples | 512 samples | whole sign-off, build/signoff/full, bench |
| Bench runs on RTL | 8 of 8 runs, 12 of 12 items | whole sign-off, build/signoff/full, bench |
| Coverage at least 90% of lines and branches | 99.83% of lines (1,811 of 1,814), 99.46% of branches (925 of 930) | whole sign-off, build/signoff/full, coverage |
| Mutants at least 85% of 30 and 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors 13, 15, 107 (runs/mutants.rst) | whole sign-off, build/signoff/full, mutants |
| Gate-level simulation of the synthesized and final netlists | 16 of 16, from three random starts and all ones | whole sign-off, build/signoff/full, gatesim |
| Netlist against RTL, and final against synthesized netlist | rtl 7 of 7 (20,443 of 20,452 register next states proved, 9 on 20,000 random cycles); equiv 6 of 6 | whole sign-off, build/signoff/full, rtl and equiv |
| Cell count: about 146,000 logic cells (setting 292,000, check at most 438,000) | 165,653 logic cells, 178,023 cells, 19,423 registers | whole sign-off, build/signoff/full, size |
| Utilization at most 54% | 53.89% (3,016,435 um2 of cells in 204,060 instances, 341,655 um2 of SRAMs) | `make utilization-check`, runs/closure.rst |
| Die area at most 6,350,000 um2 | 3550.08 x 1787.94 um, 6,347,330 um2 | whole sign-off, build/signoff/full, goals |
| Setup and hold at 7.2338 ns, func and shift, slow, typical and fast | func setup +0.311 ns (slow), hold +0.028 ns (fast); shift setup +5.30 ns, hold +0.028 ns; 36 of 36 items | whole sign-off, build/signoff/full, slack |
| 144 MHz (6.9444 ns) | ECO database: setup +0.021 ns (slow), hold +0.028 ns (fast), 36 of 36 slack items; 2 cells resized (0.00% of 204,060, limit 4%) | partial ECO sign-off, build/signoff/eco_quick; `make eco-changes` |
| Slew at most 0.64 ns data, SRAM pins at their Liberty limits | 21 pins at up to 0.704 ns in stage 0, lane 1 (open); every SRAM pin within its limit; capacitance and fanout met | whole sign-off, build/signoff/full, electrical |
| Clock tree: fanout at most 8, slew, port skew | 16 of 16 items; sample_clk skew 0.406 ns, SRAM lead 0.582 ns at the slow corner | whole sign-off, build/signoff/full, clocks; `make clock-tree-check` |
| Routing: no overflow, no violation, no antenna | 0 overflow, 0 route violations, 0 opens and shorts, 0 antenna nets | flow logs; whole sign-off, build/signoff/full, routing and antenna |
| DRC, the kit's deck with its extra rules | 862 rules, 0 markers (extra0 105 min) | whole sign-off, build/signoff/full, drc; runs/drc_runtime.rst |
| LVS | 12 of 12 items | whole sign-off, build/signoff/full, lvs |
| IR drop at most 3% | 0.131% VDD, 0.135% VSS (static, ideal supplies at the 141 TopMetal1 pin shapes of each rail) | whole sign-off, build/signoff/full, ir |
| Power on the workload at 7.2338 ns | 271.8 mW at the typical corner (internal 204.0, switching 67.8, leakage 0.04) | whole sign-off, build/signoff/full, power |
| Scan: 8 chains, 7 on sample_clk within one flop | 7 x 2,745 or 2,746 sample_clk flops and 103 hclk flops; shift through every chain passes | `make floorplan-check`, `make scan-check` |
| No unknown control output after reset | passes | `make four-state` |
| Hand-off views of both databases | every view of both; each Liberty model against flat timing within 0.002 ns on clock-to-output, up to 0.26 ns optimistic on setup and hold at the slow corner (the block's derate) | `make handoff-base`, `make handoff-eco`, doc/integration.rst |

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
| `make signoff` | every stage from synthesis to GDS, the project's own scripts, then the whole `signoff run` |
| `make signoff-record` | the whole `signoff run` with `--record` on the built results |

`NUM_CORES` sets the flow's threads (placement runs repeat exactly at a fixed
count; the figures below come from 8 threads to placement and 12 after), and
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

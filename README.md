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

Routed GDS of the ECO database (``make routed-picture``, `flow/gds_picture.py`):
Metal1 rails, Metal2 to Metal5 signal routing and the TopMetal1 supply straps
in the kit's layer colours; the six SRAMs are the blocks on the north and south
edges (coefficient and chip buffers) and the two upright delay lines. The placed
picture of the same design, coloured by unit, is
[doc/images/beluga_cfr_placed.png](doc/images/beluga_cfr_placed.png).

## Status

**Not signed off.** The base has been rebuilt from an empty build folder with
every closure fix (corner parasitics in a post-route repair stage, slew limits
in both SDCs, SRAM pin registers and drivers at the pins, scan port buffers,
register names kept by synthesis, wide fill cells first, the frozen outline):
`make finish NUM_CORES=8` took 165.8 minutes to GDS (runs/closure.rst, third
rebuild), and the rtl check passes on its placement (runs/rtl_names.rst). The
whole sign-off of that database has not been run yet, so the figures in the
table below still come from the earlier routed and ECO databases of commit
32640ae, and the pending rows for electrical and drc stay until a run judges
them. The closure of each class and the runs that judged it are in
runs/closure.rst. The 144 MHz ECO is scripted as rounds (`make eco`,
`make eco-changes`, `signoff/beluga_cfr_eco.toml`) but not yet run, and the
hand-off views are not built.

Earlier results, on the databases of commit 32640ae:

The full sign-off (`signoff run signoff/beluga_cfr.toml -j 4 --record` on the
ECO database, 3 h 10 min) wrote runs/signoff.csv. Its misses were entered in
`signoff/pending` after it had started, so it printed FAIL rather than OPEN;
every miss of that run now has a row there.

Open:
- **Setup at the slow corner, -0.321 ns on one endpoint** (stage 0, lane 0,
  up-mix `product_q[14]`): sign-off scales the extracted capacitance by 1.12
  at its slow corner, and the path has two 1x-driven nets of 90 and 125 fF;
  the flow's extraction read +0.110 ns. The next ECO round reads sign-off's
  own parasitics (`parasitics/CORNER.spef`) before it repairs.
- **rtl**: 6,553 of 18,937 registers and 18 SRAM inputs differ from the RTL,
  with 998 RTL and 602 netlist registers left without a partner, mostly
  elements of unpacked register arrays; the same on the synthesized netlist
  alone, while the bench on the RTL, gate-level simulation of both netlists
  and the netlist equivalence pass. The cause is not found.
- **electrical**: SRAM pin limits, not repaired by the flow: stage 0's
  delay-line address pins at 0.80 ns of slew (limit 0.595 ns), stage 1's
  delay-line data outputs at 96.6 fF (limit 64 fF); seven scan ports meet
  logic with no port buffer, since the chains are stitched after the flow's
  port buffering.
- **drc**: two parts of the kit's deck (NW rules; latch-up and Metal1 rules)
  ran flat on one thread past the 180 min time-out on the 6.35 mm2 die; the
  other parts found no marker, and the GDS equals the database.
- **size**: 163,220 logic cells against the size check's 93,000 (the
  estimate was about 31,000; runs/first_synthesis.rst).
- The SRAM clock lead is 0.44 to 0.56 ns after the tree against the planned
  0.6 ns; the sample_clk skew over all registers is 0.387 ns at the slow
  corner.
- Mutant survivors 13 (chip-buffer SRAM read capture after a write), 15
  (clock of one code-limiter clock gate inverted) and 107 (sequencer
  `symbol_windowed` stuck at 1) have no better bench test yet.
- The 144 MHz ECO database is not built; on the base, 4 endpoints lie within
  the 0.29 ns that it removes (runs/routed_first.rst).
- **Shift-mode timing from sample_rst_n into the hclk domain**: recovery
  -8.55 ns and setup -7.77 ns at the slow corner. test_mode bypasses the reset
  synchronizers, so the port reaches hclk flops directly, and the crossing's
  6.9 ns bound meets the port's 10 ns shift budget. A trial false path clears
  the slack check but leaves the crossing unbounded, which the constrained
  check fails; the fix is open.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput, one sample every 4 cycles | 4.0 cycles a sample (4.5 at 30.72 MSPS) | full sign-off, bench FIGURE cycles_per_sample |
| Latency 512 samples | 512 | full sign-off, bench FIGURE latency_samples |
| Bench runs on RTL | 12 of 12 items pass | full sign-off, bench |
| Coverage 90% lines and branches | 99.8% of lines (1,811 of 1,814), 99.5% of branches (925 of 930) | `make function` in a clean clone of 32640ae |
| Mutants 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%); survivors 13, 15, 107 have no better test yet | same run |
| Gate-level simulation, synthesized and final netlists | 16 of 16 | full sign-off, gatesim |
| Cell count, about 31,000 (size check at most 93,000) | 163,220 logic cells at CARRIERS = 2 (open) | full sign-off, size; runs/first_synthesis.rst |
| Utilization 54% ceiling, 53.5% planned | base 52.87%, ECO 52.87% (197,783 instances, +196 um2) | `make utilization-check` (`CHECKED=base` and the ECO) |
| Outline 2:1, long side west to east | core 3529.92 x 1765.26 um, die 3550.08 x 1787.94 um | `flow/outline.tcl`, `make floorplan-check` |
| Placed slack at 7.2338 ns within 5% (-0.36 ns) | +0.168 ns, TNS 0.0 | `make place-gate`, runs/placement_gate.rst |
| Placed slack at 6.9444 ns within 5% (-0.35 ns) | -0.121 ns, TNS -0.2 ns | `make place-gate`, runs/placement_gate.rst |
| Routed slack at 7.2338 ns, flow's extraction (nominal RC) | base -0.020 ns setup, -0.023 ns hold (slow corner); ECO +0.110 ns setup, +0.060 / +0.039 ns hold (slow / fast) | `make timing-report CHECKED=base`, `make timing-report`, runs/routed_first.rst |
| Sign-off timing, func and shift at slow, typical and fast | func setup -0.321 ns at the slow corner on 1 of 38,841 endpoints (open); shift recovery -8.55 ns and setup -7.77 ns from sample_rst_n into the hclk domain (open); 35 of 42 items | full sign-off, slack |
| ECO size: endpoints under 0.29 ns, at most 4% of cells | 4 endpoints against 7,910 | `make timing-report` on the base |
| SRAM clock lead about 0.6 ns | 0.44 to 0.56 ns at the tree (placement parasitics), 0.567 ns mean routed, slow corner | `flow/cts.tcl` log, `make clock-tree-check` |
| Clock fanout at most 8 | clusters of 8; sign-off clocks 16 of 16 items | full sign-off, clocks |
| Routing: no overflow, no DRC | global route 0 overflow; detailed route 0 violations (base and ECO); sign-off routing 6 of 6 items; drc not finished: two deck parts hit the 180 min time-out, the other parts found 0 markers, the GDS equals the database (open) | flow logs, full sign-off |
| LVS | 12 of 12 items | full sign-off, lvs |
| IR drop at most 3% | 0.15% VDD, 0.14% VSS, with ideal supplies at the 141 TopMetal1 pin shapes of each rail (the chip's feed points are not known to the block) | full sign-off, ir |
| Power on the workload at 7.2338 ns | 268.8 mW: clock 111.9, sequential 111.8, combinational 38.6, SRAMs 6.5; leakage 0.04 | full sign-off, power |
| Scan: 8 chains, 7 on sample_clk within one flop | 5 x 2,730 and 2 x 2,731 sample_clk flops, 103 hclk flops; shift through every chain passes | `make floorplan-check`, `make scan-check` |
| No unknown control output after reset | passes | `make four-state` |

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
| `make eco` | the timing ECO on the routed database, in the flow variant `eco` (`flow/eco.tcl`) |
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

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

![Placed layout](doc/images/beluga_cfr_placed.png)

Placed database after timing repair (`make place-gate`): stage 0 west in
green, stage 1 east in blue, the AHB-Lite slave and register bank in orange,
the six SRAMs dark grey, TopMetal1 supply straps red and blue.

## Status

The RTL, the testbench, the constraints and the flow through placement are in
place; the design is **not signed off**. Routing, the clock trees on the full
design, GDS and the full sign-off run have not been done yet, and the RTL is
not frozen. Two targets are open: the cell count (the function needs far more
than the estimate) and the placement timing gate at both periods. The
figures below come from commit f3bf9de and the runs named.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput, one sample every 4 cycles | 4.0 cycles a sample (4.5 at 30.72 MSPS) | `signoff --only bench`, FIGURE cycles_per_sample |
| Latency 512 samples | 512 | `signoff --only bench`, FIGURE latency_samples |
| Bench runs on RTL | 8 of 8 pass (12 of 12 items) | `make function` |
| Coverage 90% lines and branches | 99.8% of lines, 99.4% of branches | `make function` (CI run of f53aed5) |
| Mutants 26 of 30, control 14 of 20 | 28 of 30, 19 of 20 | `make function` (CI run of f53aed5) |
| Cell count, about 31,000 (size check 93,000) | 159,679 logic cells at CARRIERS = 2, 18,808 of them sequential | `make synth`, `runs/first_synthesis.rst` (open) |
| Utilization 54% ceiling, 53.5% planned | 53.46% planned; 47.53% on the global placement, before tree and repair | `flow/outline.tcl`, `make floorplan-check` |
| Outline 2:1, long side west to east | core 3491.52 x 1746.36 um, die 3511.68 x 1769.04 um | `flow/outline.tcl` |
| Placed slack at 7.2338 ns within 5% (-0.36 ns) | -1.116 ns, TNS -823 ns (open) | `make place-gate`, `runs/placement_gate.rst` |
| Placed slack at 6.9444 ns within 5% (-0.35 ns) | -1.406 ns, TNS -1,570 ns (open) | `make place-gate`, `runs/placement_gate.rst` |
| Scan: 8 chains, 7 on sample_clk within one flop | 7 x 2,650 or 2,651 sample_clk flops, 103 hclk flops; shift through every chain passes | `make scan-check` |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-checks, the `signoff` function group (bench,
coverage, mutants), the flow through global placement, the floorplan check
and `signoff --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make model-check` | bit-exact model self-checks (`model/test_model.py`) |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make function` | `signoff run signoff/beluga_cfr.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/flow/` |
| `make floorplan-check` | utilization, keep-outs, pin sides, SRAM orientation, routing layers, supplies |
| `make scan-check` | shift simulation through every scan chain (Icarus) |
| `tests/four_state.sh` | four-state reset simulation (Icarus), no unknown control output |

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, and the IHP SG13G2 kit under
`PDK_ROOT`. `build/` holds every generated result and is not committed.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, case generator, self-checks, sine-table generator |
| `tests/cases/` | generated test vectors (written by `model/gen_cases.py`) |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | flow settings and the block's Tcl: outline, floorplan, pins, grid, scan, clock tree |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification (`plan.rst`), interface, floorplan, design review |
| `runs/` | run table and run records |

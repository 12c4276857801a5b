Sign-off of the 1.1 databases
=============================

The databases of a61ee75 (runs/eco_rounds.rst), built in a clean clone with
its own empty build folder, judged by ``signoff`` 1.6d on be32322, whose RTL,
flow, constraints and sign-off configurations equal a61ee75's. Each run's
folder is under that clone's build/signoff; the lines below are copied from
the runs' output.

Base, 138.24 MHz
----------------

``signoff run signoff/beluga_cfr.toml -j 3 --record --out build/signoff/full``
(plain whole run, so drc ran the kit's extra rules; 2 h 22 min)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  crossings    9 of 9 items passed, 345 s
    PASS  bench        16 of 16 items passed, 378 s
    PASS  antenna      1 of 1 items passed, 668 s
    PASS  lvs          12 of 12 items passed, 2086 s
    PASS  placement    3 of 3 items passed, 3690 s
    PASS  coverage     3 of 3 items passed, 3758 s
    PASS  grid         7 of 7 items passed, 3806 s
    PASS  power        4 of 4 items passed, 4005 s
    PASS  electrical   19 of 19 items passed, 5364 s
    PASS  parasitics   3 of 3 items passed, 5366 s
    PASS  slack        36 of 36 items passed, 5372 s
    PASS  corners      12 of 12 items passed, 5372 s
    PASS  exceptions   3 of 3 items passed, 6470 s
    PASS  constrained  19 of 19 items passed, 6470 s
    PASS  clocks       16 of 16 items passed, 6470 s
    PASS  sdc          23 of 23 items passed, 6470 s
    PASS  ir           2 of 2 items passed, 7239 s
    PASS  macros       15 of 15 items passed, 7248 s
    PASS  routing      6 of 6 items passed, 7636 s
    PASS  gatesim      24 of 24 items passed, 8071 s
    PASS  drc          3 of 3 items passed, 8175 s
    PASS  rtl          7 of 7 items passed, 8400 s
    PASS  mutants      2 of 2 items passed, 8529 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 79 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beluga_cfr: 30 passed; not applicable: frozen, rebuilt, levels, record

From its report: drc "ran 862 KLayout rules" with 0 markers; setup +0.346 ns
(func, slow) and hold +0.049 ns (func, fast) at 7.2338 ns, shift setup
+5.405 ns; worst slew 0.6073 ns of 0.64; drop 0.161% (VDD) and 0.155% (VSS);
power 270.2 mW on the workload (typical corner); coverage 99.837% of lines and
99.476% of branches; mutants 28 of 30 and 20 of 20 (survivors 13 and 15);
gatesim 24 of 24, every bench run (short_frames, early_frame and clip_edge
among them) on the synthesized and the final netlist from three random
starts and all ones; rtl 7 of 7, with 88 of 61,967 compare points on 20,000
random cycles in 64 runs (0 differences) rather than proved.

144 MHz ECO database
--------------------

A first whole run with ``--record`` was started beside the base's and
stopped by the kernel's out-of-memory killer within ten minutes, while
the ECO's project scripts and the layout pictures ran beside both sign-off
runs. It gave no verdict.

A release run, ``signoff run signoff/beluga_cfr_eco.toml -j 3 --release
--out build/signoff/eco`` (about 70 minutes), passed 31 checks and failed record:
"SIGNOFF FAIL beluga_cfr_eco (not signed off): 31 passed; failed: record".
runs/signoff.csv still held the 1.0 ECO database's figures, and two of 17
differed by more than 2%: cell_area_um2 2.9379e+06 against 3.0168e+06, and
excepted_endpoints 322 against 320. Its other checks, among them: frozen 8 of
8 (0 changes), equiv 6 of 6, drc 590 rules with no marker (the extra rules
are left out by a release run), lvs 12 of 12, setup +0.057 ns (slow) and hold
+0.049 ns (fast) at 6.9444 ns, power 281.1 mW, drop 0.168% (VDD), gatesim
24 of 24, rtl 7 of 7 (91 compare points on random cycles, 0 differences).

The ECO database's figures were then recorded by ``signoff run
signoff/beluga_cfr_eco.toml -j 2 --record --only
size,bench,placement,routing,power,slack,exceptions,constrained --out
build/signoff/eco_record``, which
renewed those checks' figures (its last lines)::

    PASS  exceptions   3 of 3 items passed, 2200 s
    PASS  constrained  19 of 19 items passed, 2200 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_sample=4 bench_latency_samples=512 synth_cells=1.7928e+05 die_area_um2=6.3473e+06 core_area_um2=6.2312e+06 cell_area_um2=2.9379e+06 wire_length_um=7.6749e+06 power_mw=281.12 period_ns=6.9444 setup_slack_ns=0.056801 hold_slack_ns=0.048764 timed_endpoints=84973 exceptions=13 excepted_endpoints=322 max_delays_ns=6.9
    SIGNOFF PARTIAL beluga_cfr_eco (not signed off): 8 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, rebuilt, levels, goals, faults

The release run was then repeated with those figures in runs/signoff.csv,
``signoff run signoff/beluga_cfr_eco.toml -j 4 --release --out
build/signoff/eco`` (56 min)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 128 s
    PASS  bench        16 of 16 items passed, 196 s
    PASS  antenna      1 of 1 items passed, 222 s
    PASS  placement    3 of 3 items passed, 229 s
    PASS  crossings    9 of 9 items passed, 330 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  grid         7 of 7 items passed, 414 s
    PASS  frozen       8 of 8 items passed, 825 s
    PASS  parasitics   3 of 3 items passed, 912 s
    PASS  electrical   19 of 19 items passed, 915 s
    PASS  slack        36 of 36 items passed, 931 s
    PASS  corners      12 of 12 items passed, 945 s
    PASS  exceptions   3 of 3 items passed, 1202 s
    PASS  constrained  19 of 19 items passed, 1202 s
    PASS  clocks       16 of 16 items passed, 1202 s
    PASS  sdc          23 of 23 items passed, 1202 s
    PASS  macros       15 of 15 items passed, 1410 s
    PASS  power        4 of 4 items passed, 2005 s
    PASS  lvs          12 of 12 items passed, 2290 s
    PASS  ir           2 of 2 items passed, 2729 s
    PASS  drc          3 of 3 items passed, 2792 s
    PASS  routing      6 of 6 items passed, 2976 s
    PASS  gatesim      24 of 24 items passed, 3015 s
    PASS  rtl          7 of 7 items passed, 3229 s
    PASS  mutants      2 of 2 items passed, 3272 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 95 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beluga_cfr_eco: 32 passed; not applicable: rebuilt, levels

Its figures equal the first release run's: setup +0.057 ns and hold
+0.049 ns at 6.9444 ns, power 281.1 mW, drop 0.168%, 2,937,949 um2 of cells.

Not run on the 1.1 databases: the kit's extra DRC rules on the ECO database
(a release run leaves them out at this size; its cells, placement and
routing are the base's, whose whole run ran them with no marker), the
hand-off views, and the clean release ``make signoff``.

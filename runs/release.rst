Release 1.0: make signoff from an empty build folder
=====================================================

The run
-------

A fresh clone of commit 37f890d, with ``build/`` linked to a new, empty
folder, ran ``make signoff NUM_CORES=8`` as one command under ``/usr/bin/time -v``,
its log kept outside the checkout. It started at 07:05:28 UTC and ended at 11:57:53 UTC,
4 h 52 min of wall time, with exit 0 and the line ``base sign-off exit 0, ECO
sign-off exit 0``. Its largest process held 16.8 GB. Release 1.0 is this run
of 37f890d, recorded in commit e4c5570; no tag marks it.

A second run of the same command on a clean checkout of e4c5570 with an empty
build folder exited 0 after 5 h 20 min, its largest process at 18.5 GB, with
the same verdicts and figures. The wall time varies with the machine's load,
so a release run must be started with more than five and a half hours of the
window left. Both whole sign-off runs
were ``--release`` runs (the default ``SIGNOFF_ARGS`` of the Makefile), at
``-j 3``, and neither was repeated.

For the first three hours a ``signoff run --only drc -j 2`` of the older
build and, for 25 minutes, the hand-off views of the older build ran beside
it, and for 25 minutes a CI run (``.ci/run`` on a clean clone of 27efe91,
empty environment: ``CI EXIT 0 after 1515 s``).

.. list-table:: Stage times (flow logs and file times)
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 2.8 min
   * - floorplan, macros, taps, grid
     - 1.7 min
   * - global placement
     - 14.9 min
   * - resizing
     - 13.0 min
   * - detailed placement
     - 3.5 min
   * - placement timing repair
     - 5.5 min
   * - clock trees
     - 9.0 min
   * - global route with its repair
     - 20.4 min
   * - detailed route
     - 54.7 min
   * - fill, corner extraction, post-route repair
     - about 20 min (102 cells added, 35 resized, 307 nets touched)
   * - slew repair, pass 1 and its extraction
     - about 18 min (17 drivers resized, 18 buffers added, 95 nets touched)
   * - slew repair, counting pass and its extraction
     - about 3 min (no net within 5% of its limit)
   * - final report and GDS
     - 9.6 min
   * - **base flow, synthesis to GDS**
     - **177 min** (07:05 to 10:02)
   * - base: project scripts (floorplan, scan shift, four-state,
       utilization, clock trees, timing report)
     - 12 min, beside the ECO
   * - base: ``signoff run signoff/beluga_cfr.toml --out build/signoff/full
       -j 3 --release``
     - 56 min (10:14 to 11:10), beside the ECO and its sign-off
   * - ECO: rounds 0 to 2, slew pass, final report and GDS (``make eco``)
     - 55 min (10:02 to 10:57)
   * - ECO: ``make eco-changes`` and the project scripts
     - 9 min
   * - ECO: ``signoff run signoff/beluga_cfr_eco.toml --out build/signoff/eco
       -j 3 --release``
     - 51 min (11:06 to 11:57)

Results
-------

* Base: **SIGNOFF PASS beluga_cfr: 31 passed; not applicable: frozen,
  rebuilt, levels**. Setup +0.309 ns (slow), hold +0.028 ns (fast), shift
  setup +5.301 ns; power 271.8 mW; drop 0.132%; utilization 53.90%
  (3,016,746.6 um2 of cells in 204,078 instances); 165,653 logic cells;
  coverage 99.83% of lines and 99.46% of branches; mutants 93.3% and 95.0%;
  record 17 of 17 within 2% of runs/signoff.csv.
* 144 MHz ECO database: **SIGNOFF PASS beluga_cfr_eco: 32 passed; not
  applicable: rebuilt, levels**. Setup +0.020 ns at 6.9444 ns (slow), hold
  +0.028 ns (fast), shift setup +5.301 ns; power 282.9 mW; drop 0.137%;
  frozen 8 of 8 and equiv 6 of 6 against the base; record 17 of 17.
* ``make eco-changes``: "ECO CHANGES PASS: 0 of 204078 standard cells
  changed (0.00 %, limit 4 %)". Round 0 met 6.9444 ns (setup +0.020 ns, hold
  +0.080 / +0.028 ns); rounds 1 and 2 and the slew pass changed no cell.
* Project scripts: floorplan check all passed; scan shift 8 chains, 19,319
  flops, on both databases; four-state passed; utilization 53.90% against
  54% on both; clock trees measured at all three corners on both; timing
  report setup +0.309 ns and hold +0.080 ns at the slow corner, hold +0.028
  ns at the fast corner (base).

The run rebuilt the signed-off base exactly: its synthesized netlist
(``1_2_yosys.v``), final netlist (``6_final.v``) and final DEF are
byte-identical to those of the earlier build signed off in
build/signoff/base_release, and its slow-corner SPEF differs only in the
``*DATE`` line. The two GDS files differ in 1,926 bytes, which were not
examined.

runs/signoff.csv is not rewritten by this run: the command refuses
``--record`` with ``--release`` ("CI and releases compare figures with the
record; write it in a run of your own"). It holds the figures of the last
plain runs, the fourth rebuild's whole run for ``beluga_cfr`` and the ECO
database's whole run (build/signoff/eco_full) for ``beluga_cfr_eco``, and
both release runs found their 17 figures within 2% of it.

Not part of this run: the kit's extra DRC rules, which a release run of over
10,000 cells leaves out (runs/drc_runtime.rst), and the hand-off views,
which ``make handoff HANDOFF_JOBS=4`` built afterwards on the same build with
the hand-off scripts of commit e4c5570.

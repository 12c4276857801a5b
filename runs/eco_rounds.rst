144 MHz ECO rounds
==================

Rounds on the base with the holder, clip and slave repairs
----------------------------------------------------------

The base of a61ee75 (``make finish NUM_CORES=8`` from an empty build folder)
has the RTL with the four repairs of runs/rtl_repairs.rst and the post-route
repair working to 6.9444 ns plus 0.05 ns (``POST_ROUTE_SETUP_MARGIN`` 0.34).
That repair found the routed database at +0.199 ns at 7.2338 ns by
extraction, that is -0.090 ns at 6.9444 ns, and added 77 cells and resized 48
(338 nets routed again). The slew repair then took three passes (40, 2 and 0
nets within 5% of a limit). Round 0 is that base, extracted at each corner
and timed at 6.9444 ns (``make eco NUM_CORES=8`` on a61ee75, round0.rpt):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, slow (ns)
     - Hold slow / fast (ns)
     - Cells changed in the round / in all
     - Equivalence
     - Commit and command
   * - 0 (the base)
     - +0.057 / 0.000
     - +0.127 / +0.049
     - 0 / 0
     - the base's own (equiv 6 of 6 in its sign-off run)
     - a61ee75, ``make eco NUM_CORES=8``
   * - 1
     - +0.057 / 0.000
     - +0.128 / +0.049
     - 0 / 0 (no setup or hold miss to repair, no slew violation)
     - the round changed no cell
     - a61ee75, the same command
   * - 2
     - +0.057 / 0.000
     - +0.127 / +0.049
     - 0 / 0 (0 nets touched: no setup or hold miss to repair, no slew
       violation)
     - the round changed no cell
     - a61ee75, the same command; its report, slew pass, final report and
       GDS with ``make -o .../eco/round2.rpt eco NUM_CORES=8`` on be32322
       (the same flow; 10 min)

The ECO's slew pass on round 2, extracted at each corner, found 0 nets over
95% of their limits and edited nothing, so round 2 became the ECO's final
database. On it (be32322, the same build):

- ``make eco-changes``: "ECO CHANGES PASS: 0 of 196298 standard cells
  changed (0.00 %, limit 4 %): 0 added, 0 removed, 0 resized (0 clock), 0
  moved; 6 SRAMs; 64083 Metal5 grid shapes";
- ``make CHECKED=eco timing-report``, at 6.9444 ns: setup +0.057 ns, TNS 0,
  hold +0.127 ns (slow); hold +0.049 ns (fast); 188 endpoints under 0.29 ns
  of setup slack, none failing;
- ``make CHECKED=eco scan-check``: 8 chains, 19,107 flops, pass;
  ``utilization-check``: 52.63%; ``clock-tree-check``: sample_clk skew
  0.376 ns and SRAM lead 0.572 ns at the slow corner, pass at every corner.

Since no round changed a cell, each round's database has the base's cells,
connections and placement, and the equivalence of the ECO database with
the synthesized netlist is the ECO sign-off run's equiv check (runs/signoff_1_1.rst).
Each round's database was also proved by a run of its own, ``signoff run
signoff/beluga_cfr_eco.toml -D stage=roundN --only equiv,frozen -j 2`` on
be32322 (build/signoff/eco_round1 and eco_round2): round 1 equiv 6 of 6 and
frozen 8 of 8, round 2 equiv 6 of 6 and frozen 8 of 8 (SIGNOFF PARTIAL, as
``--only`` gives).

So the base keeps its margin toward 144 MHz: +0.057 ns against +0.020 ns for
1.0's base and -0.010 and -0.083 ns for the two trial bases of the 1.1 RTL
whose post-route repair worked only to 7.2338 ns.

Rounds on the slew-repaired base
--------------------------------

The rounds ran again on the base after its slew repair on extracted
parasitics (runs/slew_repair.rst; base flow of commit 7eb4990), with ``make eco
-o .../base/6_final.odb NUM_CORES=8`` on commit 395c7fc (the ECO's last step
now runs the same slew repair; log build/eco.log, 54 min with a whole sign-off beside it). Round 0 is the base
itself, extracted at each corner and timed at 6.9444 ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, slow (ns)
     - Hold slow / fast (ns)
     - Cells changed in the round / in all
     - Equivalence
     - Commit and command
   * - 0 (the base)
     - +0.020 / 0.000
     - +0.080 / +0.028
     - 0 / 0
     - the base's own (equiv in its release sign-off, build/signoff/base_release)
     - 395c7fc, ``make eco NUM_CORES=8``
   * - 1
     - +0.020 / 0.000
     - +0.080 / +0.028
     - 0 / 0 (no setup or hold miss to repair, no slew violation)
     - the round changed no cell; the ECO database's equiv passed, 6 of 6 (build/signoff/eco_full)
     - 395c7fc, the same command
   * - 2
     - +0.020 / 0.000
     - +0.080 / +0.028
     - 0 / 0
     - as round 1
     - 395c7fc, the same command
   * - slew repair, pass 1 (count only)
     - n/a
     - n/a
     - 0 nets within 5% of a slew limit
     - n/a
     - 395c7fc, the same command

``make eco-changes`` read 0 of 204,078 standard cells changed against the
base (0.00%, limit 4%), the 6 SRAMs in place and the 64,083 Metal5 grid
shapes unchanged. The 144 MHz database is therefore the base's own netlist
and placement, timed at 6.9444 ns; each round routed again only the nets it
touched, which were none. The wires are not quite the base's: the DEF files
of the two databases differ in 97 places, on the wires of about 58 nets
(clock nets behind the code limiter's clock gates among them), mostly in
TAPER marks and short segments that the rounds' detailed routing rewrote with
no net destroyed (``diff`` of base/6_final.def and eco/6_final.def with
dates left out). The base reaches 144 MHz because its repairs work
with a 0.29 ns setup margin before routing and 0.05 ns after it
(SETUP_SLACK_MARGIN and POST_ROUTE_SETUP_MARGIN in flow/config.mk), and the slew repair moved the slow corner's
setup at 6.9444 ns from +0.021 to +0.020 ns.

The ECO database's whole sign-off, ``signoff run signoff/beluga_cfr_eco.toml
-j 3 --record`` on commit a2fcd6e (build/signoff/eco_full, 2 h 37 min beside
other runs), gave **SIGNOFF PASS**: 31 checks passed, and rebuilt, levels and
record had nothing to judge (its 15 figures were written to
runs/signoff.csv). Slack 36 of 36 at 6.9444 ns in func (setup +0.020 ns at the
slow corner, on u_stage1/u_delay_line.u_sram.read_data[19] to
u_stage1/u_combine.out_i[14]; hold +0.028 ns at the fast corner), equiv 6 of 6
against the base's synthesized netlist (19,319 registers), rtl 7 of 7 (9 of
19,460 next states on random cycles), frozen 8 of 8 against the base, drc 862
rules with the kit's extra rules and no marker, electrical with no pin over a
limit (worst slew 0.607 ns), power 282.9 mW on the workload, drop 0.136% /
0.137%.

Its release run, ``signoff run signoff/beluga_cfr_eco.toml -j 3 --release`` on
commit 37497ae (build/signoff/eco_release, 72 min), also gave **SIGNOFF PASS**:
32 checks passed, among them record (17 of 17 figures within 2% of the whole
run's), and rebuilt and levels had nothing to judge. A release run of this
size leaves out the kit's extra DRC rules, which the whole run above ran.

The project's scripts on the ECO database (``make CHECKED=eco scan-check
utilization-check clock-tree-check timing-report NUM_CORES=2``, log
build/project_checks_eco.log) passed: scan shift through all 8 chains (19,319
flops), utilization 53.90%, clock trees at all three corners (sample_clk skew
0.408 ns and SRAM lead 0.582 ns at the slow corner). Its timing report runs at
the base period, 7.2338 ns, since that target does not take the ECO's period
(setup +0.310 ns, hold +0.080 / +0.028 ns); the 6.9444 ns figures are the
rounds' reports and the sign-off's above.

Rounds on the fourth rebuild, before the slew repair
----------------------------------------------------

The rounds run on a copy of the rebuilt base's final database (commit
81f36d3, built by ``make finish NUM_CORES=8`` from an empty build folder),
with ``make eco NUM_CORES=8`` and the flow scripts of the commit named in each
row. Round 0 is the base itself, extracted at each corner and timed at
6.9444 ns.

Round table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, slow (ns)
     - Hold slow / fast (ns)
     - Cells changed in the round / in all
     - Equivalence
     - Commit and command
   * - 0 (the base)
     - +0.021 / 0.000
     - +0.080 / +0.028
     - 0 / 0
     - the base's own (equiv passed in its whole sign-off)
     - 81f36d3, ``make eco NUM_CORES=8``
   * - 1
     - +0.021 / 0.000
     - +0.080 / +0.028
     - 2 resized / 2
     - not run
     - a8d0bcd, the same command
   * - 2
     - +0.021 / 0.000
     - +0.080 / +0.028
     - 0 / 2
     - not run
     - a8d0bcd, the same command

The final report and GDS of the ECO database followed with the fix of commit
4bf5c52. ``make eco-changes`` then read 2 of 204,060 standard cells changed
against the base (0.00%, limit 4%; fill and taps left out): 2 resized, none
added, removed or moved, no clock cell, the 6 SRAMs in place and the 64,083
Metal5 grid shapes unchanged. On the fault ``tests/faults/eco_moved_sram.tcl``
(one SRAM moved 4.8 um east) the same script printed ``ECO CHANGES FAIL``
and exited 1. No round was proved equivalent to the frozen netlist: the proof
(``signoff run signoff/beluga_cfr_eco.toml --only equiv``) was not run in this
session.

A partial sign-off of the ECO database (``signoff run
signoff/beluga_cfr_eco.toml --only lock,slack,electrical,frozen -j 3``,
build/signoff/eco_quick) passed slack at 6.9444 ns in both modes at all three
corners, 36 of 36 items (setup +0.021 ns at the slow corner, hold +0.028 ns
at the fast corner), and frozen, 8 of 8 items, against the base. Electrical
stayed open on 8 slew pins of the same net group at up to 0.704 ns (21 on the
base). The rest of the ECO database's sign-off was not run. The two resized drivers are those of the slew residue in stage 0,
lane 1, and the extraction after the round still reads 0.69 to 0.70 ns on
that net, since the repair judged the resized driver against a placement
estimate of its net.

Setup is given at the slow corner, hold at the slow and fast corners, all
with the flow's corner extraction of that round (``flow/eco_report.tcl``).
Changed instances are counted by the round against its input, over the
standard cells without fill and taps (``flow/eco.tcl``).

Round 1: the resizer on a routed database
-----------------------------------------

Round 0 already meets 144 MHz by the flow's extraction: the base's repairs
work to the 144 MHz period with a 0.29 ns setup margin before routing and
0.05 ns after it. The first attempts at round 1 stopped in the resizer, each on the same
input:

.. list-table::
   :header-rows: 1

   * - Attempt (commit of flow/eco.tcl)
     - Script
     - Stop
   * - 81f36d3 and 84bd2fe
     - repair on placement estimates with the extraction read over them and
       the kept global routes loaded (``global_route -start_incremental``);
       84bd2fe ran a full global route first
     - ``RSZ-0074 Failed to build tree from global routes for pin
       'u_stage1/u_delay_line.u_sram.read_data[19]$_DFFE_PP_/Q' ... found
       route to 1 pins, expected 2``, in setup repair (2 endpoints under the
       0.05 ns margin); the full global route routed no net
   * - ad7f584
     - as above, setup without new buffers
     - RSZ-0074 on ``u_stage1/_02818_`` in hold repair, after a pin swap in
       setup repair left one hold endpoint under the margin
   * - e9bc19e
     - no global routes loaded; a global route after the repair routes only
       the nets whose wires were destroyed
     - Signal 11 in ``GlobalRouter::getPinGridPositions`` from the rebuffer
       move
   * - 73382ed and 155c0e8
     - no buffering, then no buffer removal either
     - Signal 11 in ``GlobalRouter::getPinGridPositions`` from the buffer
       removal move's slew estimate, then in ``GlobalRouter::addDirtyNet``
       from a resize
   * - c96d2ba
     - setup only where it fails, with no margin: no setup violation
     - Signal 11 in ``GlobalRouter::getPinGridPositions`` from the second
       ``repair_design`` after the timing repair

The cause is in the installed OpenROAD's ``repair_timing``: on a routed
database it sets the resizer's parasitics source to detailed routing, which
makes every move re-time its nets through the global router. That needs the
global routes of every net it touches. The routes saved in the base's final
database miss pins of some nets (a probe counted 26,803 of 203,129 nets with a
pin outside their guides, by a bounding-box test that may count more than the
router's own grid test), and without loaded routes the router is not there to
ask. A full ``global_route`` of the routed database does not renew them,
since it routes only the nets without wires (1 net in a probe, 5 s).

Since the commit after c96d2ba the round repairs setup only where it fails,
with no margin, hold only where a corner misses it, and slew once, before the
timing repair. On this input setup and hold are met, so the round
keeps the slew repair (two resized cells) and no timing move. A round that
must move cells for timing needs the routes renewed first: an open item.

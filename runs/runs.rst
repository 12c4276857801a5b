Runs
====

One line per flow run that decided something. Slack in ns at the slow corner
with ideal clocks, 5% OCV and 0.217 ns setup uncertainty, at 7.2338 ns unless
marked; hold with ideal clocks at the fast corner where the flow reported it.
The routed rows have propagated clocks and extracted parasitics.
Area is standard cells and SRAMs as the flow reports it after the stage
reached. Before routing, the overflow column gives the global placer's
congestion estimate; the routed rows give global-route overflow and the
detailed router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, CARRIERS 2 and 3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 145,557 / 188,707 logic cells
     - first_synthesis.rst
   * - place 1, flat
     - 3_5 detailed placement
     - -12.548
     - -29,098.9
     - -0.371
     - 3.3% of tiles (estimate)
     - not routed
     - 2,613,308 planned cells
     - placement_first.rst
   * - place 2, flat, timing restructure
     - 3_5 detailed placement
     - -16.823
     - -28,681.5
     - -0.707
     - 3.9% of tiles (estimate)
     - not routed
     - 2,907,046
     - placement_gate.rst
   * - place 3, flat, parallel digit selects
     - 3_6 placement timing repair
     - -2.167 (repair's own)
     - -6,771
     - met after 286 buffers
     - 3.9% of tiles (estimate)
     - not routed
     - 2,907,046
     - placement_gate.rst
   * - place 4, hierarchical synthesis
     - 3_6 placement timing repair
     - -1.962
     - -1,485.2
     - +0.004 after 233 buffers
     - 3.6% of tiles (estimate)
     - not routed
     - 2,963,405
     - placement_gate.rst
   * - place 4 with repair chains removed
     - 3_6 plus chain removal
     - -1.078 (-1.367 at 6.9444)
     - -1,486.4 (-2,661.1)
     - +0.004
     - 3.6% of tiles (estimate)
     - not routed
     - 2,963,405
     - placement_gate.rst
   * - place 5, operands registered a cycle ahead (f3bf9de)
     - 3_6 with chain removal
     - -1.116 (-1.406 at 6.9444)
     - -823.1 (-1,569.6)
     - +0.003 after 251 buffers
     - not routed
     - not routed
     - see placement_gate.rst
     - placement_gate.rst
   * - tree and global-route trial on the f3bf9de placement (stock 3_5 copy, no route repair)
     - 5_1 global route
     - -1.090 after the tree's repair
     - -4,351.2
     - met after 195 buffers
     - 0 (Metal2 51%, Metal3 51%, Metal4 13%, Metal5 13%)
     - not routed
     - 3,211,272 after the tree
     - clock_route_trial.rst
   * - place 6, RTL 26ae3cd, timing-driven placement, stock repair
     - 3_6
     - -0.077 (-0.367 at 6.9444)
     - -0.1 (-17.2)
     - +0.002
     - not routed
     - not routed
     - 3,086,977
     - placement_gate.rst
   * - place 6 with the second repair pass at 0.29 ns margin
     - 3_6 (``make place-gate``)
     - +0.259 (-0.031 at 6.9444)
     - 0.0 (-0.0)
     - +0.002
     - not routed
     - not routed
     - 3,086,977
     - placement_gate.rst
   * - place 7, RTL 0d7bb86, flow 518b793 (chains removed after every repair)
     - 3_6 (``make place-gate``)
     - +0.168 (-0.121 at 6.9444)
     - 0.0 (-0.2)
     - -0.696 ideal, placement hold buffers removed by design
     - not routed
     - not routed
     - 2,739,468 cells, 49.45%
     - placement_gate.rst
   * - routed base, RTL 0d7bb86 (``make cts``, ``make finish``)
     - 6_final with GDS
     - -0.020 (extracted, nominal RC)
     - -0.020
     - -0.023 slow, +0.020 fast
     - 0 (Metal2 49.3%, Metal3 50.1%)
     - 0
     - 2,952,713 cells, 52.87%
     - routed_first.rst
   * - repair of the routed base at 7.2338 ns, in the variant then named eco
       (the base's post-route repair stage has since taken its place)
     - eco/6_final with GDS
     - +0.110 (flow); -0.321 (sign-off, slow corner, max RC)
     - 0.000; -0.321
     - +0.060 slow, +0.039 fast (flow); +0.023 (sign-off)
     - 26 nets routed again
     - 0
     - 2,952,909 cells, 52.87%
     - routed_first.rst
   * - post-route repair trial on the routed base, corner parasitics and
       slew limits (flow/post_route_repair.tcl, 8 threads)
     - base/6_final with GDS
     - +0.051 (flow and sign-off, slow corner)
     - 0.000
     - +0.075 slow, +0.028 fast (flow); +0.028 (sign-off)
     - 5,073 nets routed again
     - 0
     - 1,780 buffers and 824 resized cells added to the routed base
     - post_route_parasitics.rst
   * - fourth rebuild from an empty build folder, RTL and flow of 0a6a316
       (``make finish NUM_CORES=8``, 158 min)
     - base/6_final with GDS
     - +0.311 (flow and sign-off, slow corner)
     - 0.000
     - +0.080 slow, +0.028 fast (flow and sign-off)
     - 0 overflow
     - 0; sign-off drc 0 markers
     - 3,016,435 cells in 204,060 instances, 53.89%
     - closure.rst, drc_runtime.rst
   * - 144 MHz ECO rounds 1 and 2 on the fourth rebuild (``make eco``, a8d0bcd)
     - eco/6_final with GDS
     - +0.021 at 6.9444 (flow, slow corner)
     - 0.000
     - +0.080 slow, +0.028 fast (flow)
     - 4 nets routed again
     - 0
     - 2 cells resized
     - eco_rounds.rst
   * - slew repair on extracted parasitics on the fourth rebuild's repaired
       database (``flow/slew_repair.tcl``, 7eb4990, 8 threads), then final
       report and GDS
     - base/6_final with GDS
     - +0.309 (flow); +0.309 (release sign-off, build/signoff/base_release)
     - 0.000
     - +0.080 slow, +0.028 fast (flow and sign-off)
     - 95 nets routed again
     - 0; sign-off drc no marker (extra rules: see README)
     - 3,016,747 cells in 204,078 instances, 53.90%; 17 resized, 18 buffers
       added
     - slew_repair.rst
   * - 144 MHz ECO rounds 1 and 2 on the slew-repaired base (``make eco``,
       395c7fc)
     - eco/6_final with GDS
     - +0.020 at 6.9444 (flow, slow corner)
     - 0.000
     - +0.080 slow, +0.028 fast (flow)
     - 0 nets routed again
     - 0
     - 0 cells changed
     - eco_rounds.rst
   * - release 1.0: ``make signoff NUM_CORES=8`` from an empty build folder
       (37f890d), base flow, ECO rounds, project scripts and both
       ``--release`` sign-offs, 4 h 52 min
     - base/6_final and eco/6_final with GDS; SIGNOFF PASS for both
     - +0.309 (base), +0.020 at 6.9444 (ECO); sign-off, slow corner
     - 0.000
     - +0.080 slow, +0.028 fast (sign-off, both)
     - 0 overflow
     - 0; sign-off drc no marker (extra rules left out by the release runs)
     - 3,016,747 cells in 204,078 instances, 53.90%; ECO 0 cells changed
     - release.rst
   * - 1.1 first version (b872c19) with 1.0 settings, ``make synth floorplan
       place place-gate NUM_CORES=4``
     - 3_6 placement timing repair
     - +0.300; +0.010 at 6.9444
     - 0.0; 0.0 at 6.9444
     - -0.700 (stock hold cells removed before the tree)
     - 3.56% of tiles (estimate)
     - not routed
     - 2,816,009 cells in 198,897 instances, 50.67%
     - area_recovery.rst
   * - same with shared tie cells (4bdf9d6), ``make place-gate NUM_CORES=4``
       from the baseline's global placement
     - 3_6 placement timing repair
     - +0.296; +0.006 at 6.9444
     - 0.0; 0.0 at 6.9444
     - -0.700 (as above)
     - 3.56% of tiles (same global placement)
     - not routed
     - 2,752,113 cells in 190,093 instances, 49.65%; 8,804 of 12,477 tie
       cells removed
     - area_recovery.rst
   * - 1.1 RTL of 62d527c with 1.0 settings, ``make finish NUM_CORES=8``
       from an empty build folder (4 h 03 min on a loaded machine)
     - 6_final
     - +0.279; -0.010 at 6.9444 (``flow/timing_report.tcl``, slow)
     - 0.0; -0.010 at 6.9444
     - +0.099 slow, +0.029 fast
     - 0 overflow
     - 0
     - 3,013,107 cells in 204,465 instances, 53.84%
     - area_recovery.rst
   * - 1.1 RTL of 62d527c with shared tie cells (4bdf9d6), ``make finish
       NUM_CORES=8`` from an empty build folder (3 h 28 min)
     - 6_final
     - +0.206; -0.083 at 6.9444 (``flow/timing_report.tcl``, slow)
     - 0.0; -0.369 at 6.9444
     - +0.102 slow, +0.036 fast
     - 0 overflow
     - 0; antenna 0 nets
     - 2,947,605 cells in 195,542 instances, 52.79%
     - area_recovery.rst
   * - RTL with the holder, clip and slave repairs, post-route margin 0.34
       (a61ee75), ``make finish NUM_CORES=8`` from an empty build folder
       (4 h 01 min, with CI and simulations beside it)
     - 6_final
     - +0.345 (``make timing-report``, slow); +0.057 at 6.9444 (ECO round 0)
     - 0.0; 0.0 at 6.9444
     - +0.127 slow, +0.049 fast
     - 0 overflow
     - 0; antenna 0 nets
     - 2,937,949 cells in 196,298 instances, 52.63%
     - eco_rounds.rst
   * - 144 MHz ECO of that base, rounds 1 and 2 and the slew pass
       (``make eco NUM_CORES=8``; finished on be32322)
     - eco 6_final
     - +0.057 at 6.9444 (``make CHECKED=eco timing-report``, slow)
     - 0.0 at 6.9444
     - +0.127 slow, +0.049 fast
     - 0 violations (sign-off routing)
     - 0; antenna 0 nets
     - 2,937,949 cells in 196,298 instances, 52.63%; 0 cells changed
     - eco_rounds.rst, signoff_1_1.rst

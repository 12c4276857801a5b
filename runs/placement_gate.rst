Placement timing gate
=====================

The gate asks for placed slack at the slow corner, with scan flops, clock
gates, 5% OCV and the 0.217 ns setup uncertainty, within 5% of the period at
7.2338 ns (-0.36 ns or better) and, on the same placement, at 6.9444 ns
(-0.35 ns or better). It is **met** on the placement of the RTL of commit
0d7bb86 with the flow of commit 518b793 (build/flow, eight threads, the
database the clock tree and routing start from): worst slack **+0.168 ns** at
7.2338 ns (TNS 0.0 ns) and **-0.121 ns** at 6.9444 ns (TNS -0.2 ns, three
endpoints, all in stage 0's transform engine). The runs that led there are
below; the last two sections keep the analysis of the placements that missed.

Gate met (RTL 26ae3cd, then 0d7bb86)
------------------------------------

Three changes, each from a cause read in the paths of the f3bf9de placement:

* **Control fanout, in the RTL (26ae3cd).** Most failing paths started at a
  control register with hundreds of loads (``slot_cycle[0]``: 527 in stage 1;
  the transform engine's ``advance``: 1,545; the limit core's stage count:
  139), which the flow buffers with trees of 1x buffers under the kit's
  fanout limit of 8, at 1.5 to 2 ns a path. Each consumer now has its own
  kept copy, loaded from the same next-state logic. The stage-wide correction
  gate moved from the output cycle into each lane's up-mix register.
* **Timing-driven global placement.** The worst paths also ended on flops
  placed up to 1 ns of wire from their logic (0.07 to 0.26 pF driven by a 1x
  gate). ``GPL_TIMING_DRIVEN = 1`` weights those nets.
* **A second repair pass with the ECO margin.** The stock placement repair
  stops at the base period. ``flow/remove_chains.tcl`` now repairs setup once
  more, with a margin of 0.29 ns (7.2338 - 6.9444 ns); the tree and
  global-route repairs use the same margin (``SETUP_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Run (RTL 26ae3cd, 8 threads)
     - WNS 7.2338 ns
     - TNS 7.2338 ns
     - WNS 6.9444 ns
     - TNS 6.9444 ns
     - Hold (ideal clocks)
   * - RTL 26ae3cd, timing-driven placement, stock repair only
     - -0.077
     - -0.1
     - -0.367
     - -17.2
     - +0.002
   * - same placement, second repair pass without margin
     - +0.065
     - 0.0
     - -0.224
     - -15.4
     - +0.002
   * - same placement, second repair pass with 0.29 ns margin (``make place-gate``)
     - **+0.259**
     - **0.0**
     - **-0.031**
     - **-0.0**
     - +0.002

The RTL of commit 0d7bb86 changed the stitch (chain ends gated by scan_en)
and the form of one select, and was placed again. Two faults of the flow
showed on that placement and were fixed before the run that stands:

* The flow leaves the test pins free, so the new AND gates gave it a path from
  scan_en (timed on sample_clk) to scan_out[7] (hclk budget) under the 6.9 ns
  crossing bound: -4.1 ns that no repair can fix. The flow SDC now cuts
  scan_en to scan_out while the test pins are free; the sign-off's func mode
  holds scan_en at 0, where the path does not exist. The gate, which holds
  scan_en at 0 too, did not move with the cut.
* The margin pass strung 30 and more rebuffer cells in series on a transform
  engine path (3 ns). Chains are now removed after every setup repair
  (``flow/repair_chains.tcl``): 72 cells on that placement.

.. list-table::
   :header-rows: 1

   * - Run (RTL 0d7bb86)
     - WNS 7.2338 ns
     - TNS 7.2338 ns
     - WNS 6.9444 ns
     - TNS 6.9444 ns
   * - margin pass with the scan_en path in the flow's view
     - -0.225
     - -0.3
     - -0.514
     - -1.2
   * - same with the scan_en path cut
     - -0.225
     - -0.2
     - -0.514
     - -1.1
   * - chains also removed after the margin pass (commit 518b793, ``make place-gate``)
     - **+0.168**
     - **0.0**
     - **-0.121**
     - **-0.2**

Hold with ideal clocks reads -0.696 ns on that placement: the stock repair's
215 delay cells on SRAM data inputs are taken out again
(``flow/remove_chains.tcl``), since they pad for the SRAMs' hold time with
ideal clocks, and the tree's SRAM clock lead covers it; hold is repaired after
the tree. The placement has 191,302 standard-cell instances (2,739,468 um2)
and the six SRAMs in a core of 3529.92 x 1765.26 um, 49.45% by
``tests/utilization.tcl``.

On the RTL of 26ae3cd the margin pass resized 17 cells and added 7 buffers
(13 s). The worst
endpoint at 6.9444 ns is still the down-mix's ``digits_sine[6]`` in stage 0,
lane 0, whose path starts at the lane's ``phase[3]`` register, now upsized,
with 0.12 pF of load (0.61 ns): a long wire rather than logic. The placement has 192,337 standard-cell instances
(2,745,322 um2) and the six SRAMs (341,655 um2) in a core of 3531.84 x
1769.04 um, 49.41% by ``tests/utilization.tcl``. Synthesis of 26ae3cd gives
164,078 logic cells (``signoff --only size``), 4,399 more than f3bf9de, for
the register copies.

Earlier runs
------------

All runs below are of the RTL at the commit that introduced hierarchical
synthesis, or of its flat predecessor, with CARRIERS = 2, at eight or six
threads. Slack is from ``flow/timing_gate.tcl`` on the database named, ideal
clocks, the committed func SDC (test pins held at 0), placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - WNS 7.2338 ns
     - TNS 7.2338 ns
     - WNS 6.9444 ns
     - TNS 6.9444 ns
   * - first placement, flat (runs/placement_first.rst)
     - 3_5 before repair
     - -12.548
     - -29,098.9
     - -12.838
     - -31,972.0
   * - after the first RTL timing pass, flat
     - 3_5 before repair
     - -16.823
     - -28,681.5
     - -17.113
     - -31,178.0
   * - flat, parallel tap-digit selects
     - 3_6 after the flow's timing repair
     - -2.167 (flow's own figure)
     - -6,771
     - not timed
     - not timed
   * - hierarchical synthesis
     - 3_5 before repair
     - -8.517
     - -13,872.3
     - not timed
     - not timed
   * - hierarchical synthesis
     - 3_6 after the flow's timing repair
     - -1.962
     - -1,485.2
     - -2.251
     - -2,657.1
   * - hierarchical, repair chains removed (``flow/remove_chains.tcl``)
     - 3_6 plus chain removal
     - -1.078
     - -1,486.4
     - -1.367
     - -2,661.1
   * - operands and digits registered a cycle ahead (commit f3bf9de)
     - 3_6 with chain removal (``make place-gate``)
     - **-1.116**
     - **-823.1**
     - **-1.406**
     - **-1,569.6**

Hold with ideal clocks is met on the last database (+0.004 ns, 233 hold
buffers from the flow's repair, mostly on SRAM data inputs, which the planned
0.6 ns SRAM clock lead will make unnecessary after the tree).

What the runs showed
--------------------

* **Cross-lane register merging.** Flat synthesis merged equal control
  registers of the two lanes of a stage, so one phase register drove the
  operand selects of both lanes across the stage::

      Startpoint: u_stage1.gen_lane[0].u_lane.u_interpolator.phase[2]
      Endpoint:   u_stage1.gen_lane[1].u_lane.u_interpolator.product_a[56]   -16.823 (VIOLATED)

  Keeping lanes, stages and limit cores as modules (``SYNTH_HIERARCHICAL``)
  stopped it: the worst slack before repair went from -16.8 to -8.5 ns.
* **Priority chain of tap digits.** The Booth digits of the filter taps were
  chosen by a loop of eight ``if`` statements, which synthesis kept as a
  chain of eight multiplexers ahead of each multiplier. One ``case`` gives a
  parallel select.
* **Repair chains.** The flow's timing repair strung 30 and more
  single-fanout ``rebuffer`` cells in series on some paths (3 ns on the worst
  one) and then stopped on them::

      rebuffer28331/X (sg13g2_buf_1) ... rebuffer28284/X (sg13g2_buf_1)   7.918
      u_stage0/gen_lane[1].u_lane/u_decimator.ring_c[1]/D                 -1.962 (VIOLATED)

  ``flow/remove_chains.tcl`` takes every such cell out again after the
  repair (308 cells), and the worst slack went to -1.078 ns with the TNS
  unchanged.

What limits it now
------------------

Before the last RTL change, 3,466 endpoints failed at 7.2338 ns, 2,009 of them
by more than 0.36 ns, led by the matched filter's partial-sum adders (-1.08)
and the interpolator's operand and digit selects ahead of its Booth arrays
(-1.07). The lanes now take every multiplier operand and digit set from
registers loaded a cycle earlier (the sequencer gives the next slot's offsets
from phase 2), and the partial sums keep their low-half carry. On the placement
of commit f3bf9de 2,037 endpoints fail, 1,030 of them by more than 0.36 ns,
and no group stands out any more:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
   * - lane up-mix holder valid
     - output register (correction gating, carrier sum, saturation)
     - 58
     - -1.12
   * - clip core
     - clip core
     - 225
     - -1.07
   * - code limiter core
     - code limiter core
     - 274
     - -1.01
   * - transform engine
     - code limiter
     - 26
     - -1.00
   * - sequencer
     - matched filter
     - 63
     - -0.97
   * - interpolator
     - interpolator
     - 25
     - -0.96
   * - matched filter
     - matched filter
     - 92
     - -0.96

The worst path starts at a lane's ``up_valid`` register, fans out through
about 0.85 ns of buffering to the correction gate of all 32 output bits, and
then runs through the two-carrier sum, the subtraction and the saturation in
one cycle. The fixes that remain are in the RTL: register the gated rebuilt
error before the sum, move the limit cores' shift selection and bound a cycle
earlier, and split the transform engine's butterfly adders. The rest of the
paths sit within 1 ns and need the same kind of work, one group at a time.

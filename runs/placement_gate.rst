Placement timing gate
=====================

The gate asks for placed slack at the slow corner, with scan flops, clock
gates, 5% OCV and the 0.217 ns setup uncertainty, within 5% of the period at
7.2338 ns (-0.36 ns or better) and, on the same placement, at 6.9444 ns
(-0.35 ns or better). It is **not met**. The best placement so far misses it
by about 0.7 ns at the base period and 1.0 ns at the ECO period.

Runs
----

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
     - **-1.078**
     - **-1,486.4**
     - **-1.367**
     - **-2,661.1**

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

3,466 endpoints fail at 7.2338 ns, 2,009 of them by more than 0.36 ns. The
worst groups:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
   * - matched filter
     - matched filter partial sums (``ring_*``)
     - 479
     - -1.08
   * - interpolator
     - interpolator products and sums
     - 645
     - -1.07
   * - descrambler
     - chip write data
     - 25
     - -0.98
   * - code limiter
     - code limiter core
     - 242
     - -0.97
   * - down-mix
     - down-mix products
     - 124
     - -0.93
   * - transform engine pipeline
     - transform engine
     - 344
     - -0.92
   * - clip core
     - clip core
     - 285
     - -0.89

The worst path runs from the matched filter's registered control
(``product_shift``) through a fanout tree and one select into the 34-bit
accumulate adder of a partial sum, which the area script maps as a carry
chain of about 40 gates (5.4 ns of the 7.75 ns). The interpolator's worst
path is its operand and digit selects ahead of the Booth array. The fixes
that remain are in the RTL: accumulate the partial sums in carry-save form
and close them once per chip, take every multiplier operand and digit set
from a register loaded in the previous cycle (the sequencer has to give the
next slot's offset a cycle ahead), and split the transform engine's
butterfly adders.

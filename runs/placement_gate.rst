Placement timing gate
=====================

The gate asks for placed slack at the slow corner, with scan flops, clock
gates, 5% OCV and the 0.217 ns setup uncertainty, within 5% of the period at
7.2338 ns (-0.36 ns or better) and, on the same placement, at 6.9444 ns
(-0.35 ns or better). It is **not met**. The last placement (commit
f3bf9de, ``make place-gate``) misses it by about 0.76 ns at the base period
and 1.06 ns at the ECO period, with half the failing endpoints of the run
before it.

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

Carrier holder, clip and slave repairs
======================================

Four faults of the RTL against the specification were repaired after the 1.1
strobe alignment change. The first holds on that RTL only in its present
form, but 1.0 has the same holder chain, and the files of the other three are
unchanged since 1.0, so both released databases carry all four. Each has a
bench test that fails on the RTL of 28d8789 (the 1.1 RTL before the repairs)
and passes on the repaired RTL. The design review lists them as rows 30 to 33.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Repair
   * - Frame strobes closer than a stage's pipeline
     - Each later holder (descrambler, rescrambler, up-mix) copied from the
       holder before it at its own strobe, which comes after the earlier
       holder may already have taken the next frame's set and start phase.
     - The up-mix NCO is never loaded: it steps from the reset phase with the
       up-mix holder's word, which changes at the same sample as the down-mix
       holder's, so it repeats the down-mix phase. Each later holder copies
       only at a frame that took a set. A set is taken only at a frame strobe
       at least 252 samples after the previous take and 6 samples after the
       frame strobe before it, so one set travels at a time and stage 1 takes
       it at the same frame. An assertion in the sequencer checks it.
   * - Clip error at THRESHOLD 1 or 2
     - The core may answer a full-scale input with a point across the origin,
       and x - g then needs 17 bits. The clip kept 16 and wrapped.
     - The error is saturated to 16 bits in the specification (Clip), the
       model and the RTL. The assertion bounds the difference to -32,770 to
       32,768, and a copy with -32,769 fired on the -32,770 input.
   * - A transfer in the first hclk cycle after hresetn, sample domain in
       reset
     - The slave's sample-state synchronizer was reset by hresetn to
       "running", so the transfer was captured and its request rose.
     - The state synchronizer clears to "in reset", and only while both
       resets are asserted. The request rises only while the slave sees the
       sample domain running.
   * - The sample reset cleared the acknowledge synchronizer asynchronously
     - hclk registers that sample its output (hreadyout, started, request,
       draining, the hrdata load) were not cleared with it.
     - The acknowledge synchronizer clears only while both resets are
       asserted, and its output is read only together with the synchronized
       sample state. The sample reset must stay low for two hclk cycles
       (interface, Resets).

Tests before and after
----------------------

The same bench (tb/, model/ and tests/cases of e22a675) was run on both RTLs
with ``signoff run signoff/beluga_cfr.toml --only lock,design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - RTL of 28d8789 (build/signoff/bench_before)
     - Repaired RTL, e22a675 (build/signoff/func)
   * - ``test=short_frames``, case short_frames (one-symbol frames, 1,536
       outputs)
     - first difference y(0): i -4734 for -3478, q -3504 for -4632; every
       output differs, by up to 19,766 LSB
     - pass
   * - ``test=short_frames``, case early_frame (8,255 outputs)
     - first difference y(1491); outputs 1491 to 4255 differ by up to 9,392
       LSB and 5527 to 8254 by up to 4,474 LSB; three COMMIT_PENDING reads
       wrong (that RTL has no take rule)
     - pass
   * - ``test=clip_edge``
     - the clip's assertion stops the run on sample 1, x = (-32768, 19120) at
       THRESHOLD 1
     - pass
   * - ``test=reset_hclk``, reset order part
     - a write 0 cycles after hresetn rose, sample_rst_n 6 and 12 cycles
       later: ERROR after 2 wait states, and NCO_FREQ(0) then reads
       0xE55C2B8B
     - pass: ERROR, and the register reads 0
   * - crossing check (fourth fault)
     - 11 of 11 on the synthesized netlist
     - 11 of 11 on the synthesized netlist

The crossing check judges structure only, so it passes on the faulty slave as
well. The fourth fault has no test that fails before the repair. Zero-delay
simulation cannot show it, and its evidence is the reasons in the sign-off
configuration, each now true of every register involved.

On the way the early_frame case first failed on the repaired RTL by 1 to 2
LSB from y(1640). The bench writes an event with the stream paused before its
sample, and the RTL took a commit written one sample after a frame strobe at
that strobe, as the interface's "Where requests meet" says (a set pending
before x(n_f + 4) is taken at n_f). The model had compared the commit with the
strobe's own sample. The model now takes the set at slot n_f + 4, and
test_take_rule checks that point, the 252-sample and 6-sample rules and
stage 1's take, each seen to fail on a wrong value.

Function group
--------------

``signoff run signoff/beluga_cfr.toml --only
lock,design,bench,coverage,mutants -j 4`` on e22a675 (build/signoff/func):

* bench 16 of 16 items, 12 of 12 runs, about 21 s of RTL simulation;
* coverage 99.84% of lines (1,838 of 1,841) and 99.48% of branches (949 of
  954);
* mutants 28 of 30 and 20 of 20; survivors 13 and 15 as before
  (runs/mutants.rst).

Gate-level simulation of the synthesized netlist with the new runs,
``signoff run signoff/beluga_cfr.toml --only lock,design,gatesim -D
stage=1_synth -j 4`` on 2a9af24 (the same RTL and bench): 24 of 24, each run
from three random starts and all ones. No placed or routed netlist was
simulated in that run.

Synthesis (``make synth``, in the base build of a61ee75) gives 2,728,902 um2,
against 2,736,985 um2 before the repairs and 2,729,134 um2 for 1.0. The holder
repair removes the start phase, its start cosine and sine and the load ports,
69 flops a lane, and the clip saturation adds about 500 um2 a stage.

Weaknesses
----------

* The rescrambler's early restart for a frame symbol cut within 8 samples
  is reached by early_frame, and a wrong take on it fails the run, but the
  restart forced off passes every run. Its effect lies only in return chips
  that the specification's Realignment section leaves undefined, or that are
  zero.
* A set can now wait for a later frame strobe (COMMIT_PENDING stays high)
  where strobes come closer than 252 samples after a take.
* The 6-sample rule is run only where stage 0 passes its input.
* The reset order part of reset_hclk writes only NCO_FREQ(0), with sample
  releases 6 and 12 cycles after the address phase.

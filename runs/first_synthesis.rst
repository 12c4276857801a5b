First synthesis and the sizing parameter
========================================

The full RTL of commit 738f7f7 was synthesized twice, once for each accepted
value of ``CARRIERS``, with the flow's own steps (``read_slang``, ``synth
-flatten``, Kogge-Stone adder map, ``dfflibmap`` and ``abc`` with the area
script against the slow Liberty at 6.944 ns). Cells are counted as the
sign-off size check counts them: logic cells without buffers and ties. The
script is ``build/count/synth.sh``, not committed; the same figures come from
``make synth`` for the chosen value.

.. list-table::
   :header-rows: 1

   * - CARRIERS
     - Logic cells
     - Flip-flops
   * - 2
     - 145,557
     - 16,585
   * - 3
     - 188,707
     - 21,289

Both counts lie far above the estimate of about 31,000 cells, and 2 is the
nearer, so ``CARRIERS`` is 2.

Where the cells go
------------------

Unit counts from the same script, per instance:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
   * - one carrier lane (``cfr_lane``: two NCOs, two mixers, matched filter,
       two scramblers, interpolator, settings holders)
     - 19,591
   * - of which matched filter / interpolator
     - 5,146 / 5,506
   * - magnitude limit core (clip, and again in the code limiter)
     - 6,318
   * - transform engine
     - about 6,300

The function needs about 36 real products a sample for each carrier (four
each in the mixers, fourteen each in the matched filter and the
interpolator). At four cycles a sample this is nine multipliers a lane, about
900 cells each as radix-4 Booth arrays in this library, which has no full-adder
cell. The plan's estimate of about 6,400 flip-flops at three carriers also
proved low: a lane holds about 2,070 (filter partial sums, chip history,
phase accumulators and the four carrier-settings holders), and the transform
engine about 1,380.

The first lane design, with 16-bit NCO words and 15-bit taps, came to about
35,000 cells a lane. The arithmetic was narrowed (12-bit NCO words and taps, a
20-bit interpolator input, a limiter core normalised to 16 bits), and one
sine table is shared between the two NCOs of a lane. The unlimited output then stays
within 4 LSB of a floating-point projection, against 2.2 LSB before.

The sign-off size check allows 1.5 times the planned 62,000 cells, 93,000.
The design misses that by 56% and the miss is listed in ``signoff/pending``.
No function was cut to approach it.

Later counts
------------

The flow's own synthesis (``make synth``, logic cells without buffers and
ties) counted 143,016 at the first flat placement, and 159,679 (18,808
sequential) at commit f3bf9de, after the timing restructure and with the
lanes, stages and limit cores kept as modules.

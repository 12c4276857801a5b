First placement of the full design
==================================

The first flow run of the full RTL (CARRIERS = 2, commit 738f7f7 with the
limit clock gates of the following commit) went through synthesis,
floorplan, grid and global and detailed placement in ``build/flow`` with
``make place`` at eight threads. Scan flops were swapped in; the chains were
not stitched yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis (flow, area script)
     - 143,016 logic cells without buffers and ties, 16,645 of them sequential; 1.97 mm2
   * - Outline (flow/outline.tcl, 53.5%)
     - core 3324.48 x 1663.20 um, die 3344.64 x 1685.88 um
   * - Global placement
     - 4 minutes; routability mode, no overflow stop
   * - signoff --early on the placed database
     - PASS lock, sdc, constrained, exceptions (33,162 scan pins without a driver, allowed before stitching)

Timing at the slow corner on the detailed placement, with ideal clocks, 5%
OCV and the 0.217 ns setup uncertainty (``flow/timing_gate.tcl``), before any
timing repair::

    7.2338 ns   worst slack max -12.548   tns max -29098.9
    6.9444 ns   worst slack max -12.838   tns max -31972.0

The 9,482 failing endpoints grouped by start and end:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
   * - stage sequencer (slot phase)
     - transform engine pipeline and counters
     - 186
     - -12.55
   * - stage sequencer (slot phase)
     - matched filter and interpolator products
     - about 1,600
     - -11.12
   * - stage sequencer
     - chip buffer SRAM inputs
     - 123
     - -10.15
   * - interpolator
     - interpolator
     - 284
     - -9.60
   * - coefficient buffer SRAM
     - code limiter
     - 50
     - -6.55
   * - magnitude limit core
     - itself
     - about 740
     - -5.08
   * - AHB payload (hclk)
     - register bank (crossing bound 6.9 ns)
     - 214
     - -5.06

Cause: the slot-phase register of each stage's sequencer fans out to every
phase-controlled operand multiplexer, to the lanes' chip-buffer requests and,
through the chip buffer's combinational grant, to the engine's advance enable
of about 1,400 flops. Every one of these paths carries a buffer tree of
several nanoseconds. Inside the lanes, operand selection, Booth array and a
wide sum tree share single cycles.

A trial ``repair_timing -setup`` on the same placement (not kept) brought the
worst slack to -2.59 ns in a few minutes and then stalled on the
interpolator's accumulator and the matched filter's output register, which
the RTL has to fix.

Fixes that followed: the register bank captures the bus payload in its own
domain before decoding it (the crossing now ends on one flop); the lanes take
their slot phase from local registers and register every multiplier operand;
the chip buffer's arbitration and the engine's advance are registered; the
magnitude limit core's last cycle is split. ``runs/placement_gate.rst``
records the placement that follows them.

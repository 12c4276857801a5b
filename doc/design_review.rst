Design review
=============

The plan's design review, made before design work from the requirements and
the plan alone, reported the eleven faults of rows 1 to 11. Rows 12 to 14 are
further faults of the plan found by the project. Every fault of rows 1 to 14
was fixed in the specification before the RTL was written. Rows 15 to 18 come
from a review of the closure's changes to the test-mode resets, the slew
limits and the SRAM pin placement, made with the specification and the
changes alone. Rows 19 to 23 are the review of the release 1.1 plan (strobe
alignment after reset and after a misplaced strobe), each with the run that
covers it. Rows 24 to 29 come from a review of the 1.1 RTL change, made with
the specification and the change to the sequencer, lanes and stage alone,
with scratch simulations of the sequencer that are not part of the project.
Rows 30 to 33 are faults of the RTL against the specification found after the
1.1 change, three of them present since release 1.0.

Figures that the review recomputed and found to hold: macro area 341,655 um2,
the latency table (256 a stage), about 160 chip-buffer accesses against the
transform window, ping-pong banks never rewritten while in use, the SRAM read
path at 144 MHz with the capture register at the pins, the pins per edge (west
35, east 35, north 87, south 21), and the handshake under a reset of either
side with the request or the acknowledge up.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The freeze gate accepted -0.36 ns at 7.2338 ns, which is -0.64 ns at
       6.9444 ns, while the ECO may add no flop and change at most 4% of the
       instances.
     - serious
     - The placed design is also timed at 6.9444 ns and must come within 5%
       of that period before freeze. After the base route, the endpoints under
       0.29 ns of slack estimate the ECO's changes.
     - ``make place-gate`` (runs/placement_gate.rst) at both periods; the ECO
       estimate from ``flow/timing_report.tcl`` on the routed base
       (runs/routed_first.rst)
   * - 2
     - After a sample-domain reset in mid-frame the Gold generators are not
       frame-aligned until the next in_frame, while out_valid is already high,
       so the limiter works in the wrong code basis.
     - serious
     - The rebuilt error is held at zero until the stage has taken carrier
       settings at an in_frame since the reset and that frame has reached its
       up-mix. Status bit CORRECTING.
     - bench run ``test=reset_sample`` (case reset_tail)
   * - 3
     - A commit landing between stage 0's and stage 1's frame strobes reaches
       stage 1 one data frame early, and an up-mix reading the shared register
       breaks the phase repeat.
     - serious
     - The set travels with the data. Each later holder copies, at the frame
       that took it, the set taken there, and at most one set travels through
       a stage at a time.
     - bench run ``test=frames`` (case frames)
   * - 4
     - A base core at exactly 54% puts the ECO database, which keeps the
       outline and adds area, at 54.3 to 54.6%.
     - serious
     - 54% is a ceiling for both databases and the base outline is sized for
       53.5%.
     - ``tests/utilization.tcl`` (``make utilization-check``) on the routed
       base (runs/routed_first.rst); the ECO database is not built yet
   * - 5
     - 48 limit writes take longer than a symbol, and an NCO word and its code
       number are two writes.
     - minor
     - Carrier settings go through a commit register. Each limit applies from
       the first window after its write, and the split is stated in the
       interface notes.
     - bench run ``test=registers`` (case limits)
   * - 6
     - Three or four cycles per stage put y(n) after x(n+513), so the latency
       reads as 513 or 514.
     - minor
     - y(n) leaves a fixed c = 3 cycles after x(n+512) enters, with the delay
       line read ahead in the slot.
     - FIGURE latency_samples in ``test=workload`` and ``test=rate``
   * - 7
     - The ports section gave the output strobes the per-stage latency.
     - minor
     - 512 slots, 256 a stage; the strobes repeat those of the same sample.
     - the bench's strobe checks in every data run
   * - 8
     - A stopped sample clock leaves hreadyout low and stalls the AHB fabric.
     - minor
     - ERROR after 32 hclk cycles, ERROR until the acknowledge rises, and a
       timed-out write may take effect.
     - bench run ``test=clock_stop``
   * - 9
     - Stage 1's delay line centred at the east edge blocks the output pins
       with its halo.
     - minor
     - It stands at least 60 um off the edge, leaving a column for the output
       registers and pins.
     - the floorplan check in CI; output paths in the placement report
   * - 10
     - About 6,400 storage flops at N = 3 give 0.75 to 0.8 mm2 of standard
       cells, not 0.67.
     - minor
     - The estimate is restated and the first synthesis sets the figure.
     - the first synthesis record in runs/
   * - 11
     - The slow Liberty asks 0.85 to 0.9 ns of hold on the SRAM address and
       data, and balanced clocks leave each input 0.55 ns short (about 350
       hold buffers).
     - minor
     - Every SRAM clock pin leads its neighbouring registers by about 0.6 ns
       by design.
     - ``flow/timing_report.tcl`` (``make timing-report``) at both corners on the
       routed base, with the count of hold buffers on SRAM inputs
       (runs/routed_first.rst); the lead itself from ``flow/cts.tcl`` and
       ``tests/clock_tree.tcl``
   * - 12
     - The plan indexed limits by "code" without a numbering. A 16-point
       transform gives Hadamard rows, which are the bit-reversed OVSF numbers,
       so a limit written for code 1 would act on code 8.
     - serious
     - Limits and coefficients are indexed by the 3GPP OVSF number k of
       C(16, k), mapped to Hadamard row rev4(k). The model measures code
       energy with OVSF codes from the recursion, not with the transform.
     - ``model/test_model.py``; bench run ``test=registers`` (case limits,
       with limits on codes 1 and 8)
   * - 13
     - After an AHB timeout, a request caught in the synchronizer could be
       performed when the sample clock restarts, while the slave already
       loads the next transfer's payload, giving a write of mixed address and
       data or a read ended by a stale acknowledge.
     - serious
     - After a timeout the slave holds the request and payload and answers
       ERROR until the acknowledge has risen, then drops the request, and
       takes a new transfer only after the acknowledge has fallen.
     - bench run ``test=clock_stop``
   * - 14
     - A commit landing in the 24 samples between stage 0's down-mix frame
       strobe and its descrambler's gave one frame the old NCO words and the
       new scrambling codes.
     - serious
     - Only the down-mix holder reads the pending set. The descrambler copies
       its code from the set taken at the same frame.
     - bench run ``test=frames`` (commit just after a frame strobe)
   * - 15
     - Holding the resets high only through shift left capture open: a tester
       that pulses a reset in capture reaches the hclk flops directly, and a
       reset between capture and unload clears the captured response.
     - minor
     - Both resets are held high for the whole test and asserted only before
       the first load or after the last unload; the interface tells the chip
       to drive them from the tester or force them high in test mode.
     - specification, Scan test; interface, Resets in test mode; the shift
       constraints' case analysis; ``make scan-check``
   * - 16
     - The SRAM timing section said the early SRAM clock costs the read path
       0.6 ns; it gains it, and the address and write-data paths lose it.
     - minor
     - Corrected, with hold repair named for the input hold that the lead
       does not cover.
     - specification, SRAM timing; sign-off slack at every corner
   * - 17
     - Moving the read-data registers and input drivers to the SRAM pins
       lengthens the registers' outputs and the drivers' inputs, and removes
       wire that helped input hold, with no timing figure given.
     - serious
     - The moved placement is timed like any other: the placement gate at
       both periods, and hold at the SRAM inputs after the tree and after
       routing, with hold repair where the lead does not cover it.
     - ``make place-gate`` and ``make timing-report`` on the rebuilt base
       (runs/closure.rst)
   * - 18
     - The floorplan check bounded each cell's distance from the pin, so a
       path zig-zagging between gates could pass; the allowed gates were not
       in the specification; cells set at the spot's corner fell back into
       the halo on the west and south edges.
     - minor
     - The check bounds the whole path from pin to register at 60 um; the
       specification names the enable multiplexer and the valid gate; cells
       are set beside the spot on their own width or height.
     - ``make floorplan-check`` (fails 159 of 272 read-data pins on the
       earlier placement)
   * - 19
     - The matched filter keeps partial sums on one grid, so a grid started
       at a first strobe at t = 300 never sees z(276..299), which chip 0
       spans; with a limit binding the transform carries three wrong chips
       into all 16 return chips (outputs 300 to about 444).
     - serious
     - The specification and the model count z as zero before each stage's
       first strobe after a reset, and the sequencer starts the filter's step
       and grid at that strobe.
     - bench run ``test=late_strobe`` (first ``in_frame`` at 4, 15 and 300
       samples, first ``in_symbol`` at 23, clipping before it, limits
       binding); fails on the 1.0 RTL at y(4), y(15) and y(300)
       (runs/strobe_alignment.rst). Gate-level runs of the 1.1 netlists: not
       yet run
   * - 20
     - A strobe off the chip grid leaves chips of the symbol before it whose
       span crosses the strobe, and the transform spreads each over all 16
       return chips, so undefined outputs reach whole symbols, wider than 24
       samples around each chip.
     - serious
     - The specification names as undefined every whole symbol with a window
       whose transform holds such a chip, from 24 samples before its first
       sample to 24 after its last chip, in each stage and through stage 1.
     - bench run ``test=realign`` (off-grid cuts at 4, 12 and 60 samples,
       limits binding), whose own derivation of the undefined outputs must
       equal the model's; model self-check ``test_realign_undefined``
   * - 21
     - A cut 6 modulo 8 samples in puts the new symbol's chip writes in the
       slots of the previous symbol's return reads; the write keeps the port
       and the reads give zero, where the model had no port rule.
     - serious
     - The model applies the specification's port rule: the return read of
       chip c meets a write exactly when the chip centred at c + 198 is
       written, and reads zero.
     - bench run ``test=realign`` (cuts at 6 and 70 samples); model
       self-check ``test_port_collisions``
   * - 22
     - Area found by a smaller repair margin leaves 144 MHz to ECO rounds that
       could not buffer on the routed database.
     - serious
     - The base keeps its 0.29 ns setup margin toward 144 MHz. The area comes
       from the change in its cheapest form (+6,000 um2 synthesized, against
       +16,529 for the first version) and from tie cells shared by up to 8
       nearby pins (about 64,000 um2 at placement, runs/area_recovery.rst);
       the routed trials lost setup toward 144 MHz because the post-route
       repair worked only to 7.2338 ns; it now works to 6.9444 ns plus
       0.05 ns (``POST_ROUTE_SETUP_MARGIN`` 0.34 ns).
     - on the 1.1 databases of a61ee75: ``make utilization-check`` 52.63%,
       ``make CHECKED=eco timing-report`` +0.057 ns at 6.9444 ns, ``make
       eco-changes`` 0 of 196,298 cells (runs/eco_rounds.rst)
   * - 23
     - The release runs compare 17 figures with runs/signoff.csv, which a
       rebuilt database misses, and the command refuses to record in a
       release run; build, plain runs and a release run take about 11.5
       hours.
     - minor
     - Plain recorded runs (with the kit's extra DRC rules, at three or more
       jobs) in one session, the clean release ``make signoff`` in the next,
       then a commit naming the release commit.
     - base: plain recorded run, SIGNOFF PASS (2 h 22 min); ECO: a release
       run failed record on two of 17 figures recorded from 1.0, the ECO's
       figure checks were recorded, and the release run was repeated
       (runs/signoff_1_1.rst). The clean release ``make signoff`` of 1.1
       has not been run
   * - 24
     - A frame restart by count (2,400 symbols without ``in_frame``) cleared
       the descrambler catch-up owed by a strobe 1 to 6 samples after it, so
       the rest of the frame was descrambled 15 chips behind.
     - serious
     - The catch-up count starts again at every code restart, with 15 for
       each strobe of the seven samples after it; the specification states
       that a restart by count restarts i and drops what is owed.
     - scratch sequencer check (5 frame-end patterns, 355 to 359 wrong chips
       before the fix, none after). No bench run: a frame of 2,400 symbols
       is beyond the bench's time
   * - 25
     - The rescrambler's catch-up (16 shifts, three a slot) is too slow after
       a symbol cut less than 6 samples in, so the next symbol's first return
       chips take a code short by up to 13 chips where the specification
       defines them.
     - minor
     - The rescramblers step at every return read and make up the skipped
       shifts from the descramblers' count, taken at strobe age 220, also in
       phase 0 of slots without a read, and restart early for a frame symbol
       cut within 8 samples. The specification, written before this fix,
       still names those return chips undefined unless zero; narrowing it
       again is open.
     - scratch probes, not part of the project (52 strobe patterns: 17
       differed before the fix, none after; 20 frame patterns: 8 before,
       none after); bench run ``test=realign``
   * - 26
     - The 6-bit catch-up counters peaked at 55 of 63 in the review's worst
       pattern, with nothing checking the bound.
     - note
     - Assertions in the sequencer on both counts.
     - every bench run (with the bound set to 15 the assertion fires in four
       runs)
   * - 27
     - The specification described reset-cleared bank valid flags and a bank
       change at a symbol start; the change gates reads by a per-symbol
       window flag and flips the bank when a window opens.
     - note
     - The specification describes the design as built; no change of
       function.
     - specification, Chip buffer schedule
   * - 28
     - The two code-step signals reach about 110 generator enables a stage
       and toggle outside phase 0, on paths that the placement gate has not
       timed.
     - note
     - Timed like any other path in the rebuilt base.
     - placement and routed timing of the 1.1 base; sign-off slack 36 of 36
       on both 1.1 databases (runs/signoff_1_1.rst)
   * - 29
     - Left unclear: whether a restart by count cancels the catch-up, whether
       the strobe checks follow a dropped fifth strobe, and the code index
       before the first ``in_frame``.
     - note
     - Stated in the specification's Sequencer and Scrambling code sections.
     - specification; model self-checks
   * - 30
     - Frame strobes closer than a stage's pipeline (one-symbol frames, or an
       in_frame a multiple of 8 samples into a frame's first symbol): the
       later carrier holders copied the next frame's start phase, frequency
       word and code, so the rebuilt error was rotated.
     - serious
     - The up-mix NCO repeats the down-mix phase without a start phase. Each
       later holder copies only at a frame that took a set. A set is taken
       only at a frame strobe at least 252 samples after the previous take and
       6 samples after the frame strobe before it.
     - bench run ``test=short_frames`` (cases short_frames and early_frame)
   * - 31
     - THRESHOLD 1 or 2 with a full-scale input: the core may answer with a
       point across the origin, and the clip error needed 17 bits and wrapped.
     - serious
     - The clip error is saturated to 16 bits in the specification, model and
       RTL.
     - bench run ``test=clip_edge``; model check test_clip_error
   * - 32
     - A transfer in the first hclk cycle after hresetn, with the sample
       domain still in reset, ended with ERROR and still took effect.
     - serious
     - The slave's sample-state synchronizer clears to "in reset" only while
       both resets are asserted, and the request rises only while the slave
       sees the sample domain running.
     - bench run ``test=reset_hclk`` (reset order part)
   * - 33
     - The sample reset cleared the acknowledge synchronizer asynchronously
       under hclk registers that sample its output.
     - serious
     - The acknowledge synchronizer clears only while both resets are
       asserted, and its output is read only with the synchronized sample
       state. The sample reset must be held low for two hclk cycles.
     - sign-off's crossing check with the reasons of every register involved
       (the check judges structure only and passes on the faulty RTL too)

Surviving mutants
=================

On the 1.1 RTL the sign-off's mutants check passes with 28 of 30 mutants
caught and 20 of 20 control mutants (``signoff run signoff/beluga_cfr.toml
--only lock,design,bench,coverage,mutants --out build/signoff/h107 -j 3``,
mutants 574 s; coverage 99.62% of lines and 99.26% of branches in the same
run). Two mutants survive it, 13 and 15, the same as in release 1.0. Mutant
107, which survived 1.0, is caught by the realign run. Each survivor was
examined again for a behaviour that the specification or a protocol it cites
promises and the mutant breaks. None was found, so no bench test was added
for them, and both stay listed here as survivors.

Release 1.0 had 28 of 30 and 19 of 20 (build/signoff/mut_h1, 491 s, and
build/signoff/mut_h2, 455 s), with 13, 15 and 107 surviving.

How they were examined
----------------------

For release 1.0, the eight bench runs were rebuilt on the check's own mutated
netlist (``build/signoff/mut_h1/mutants``) with a copy of the bench that
prints every output port at each edge of sample_clk and hclk. Each survivor
was selected with ``+signoff_mutant=N`` and its trace compared with the trace
of the netlist with no mutant, at the check's seed. All 24 traces were
identical. Probe runs were then added to that copy of the bench, and their
outputs compared with the unmutated netlist and with the reference model.
The copy and its probes are not part of the project.

For release 1.1, 13 and 15 were read again against the 1.1 RTL and the
specification's new rules for realignment (below). Neither was simulated
again.

Mutant 13: chip-buffer read capture after a write
-------------------------------------------------

The register behind the chip-buffer SRAM (``cfr_sram_256x48``,
``read_pending``) also loads in the cycle after a write. The wrapper holds the
read enable low while it writes, and the kit's model of the macro then keeps
its output, so the register loads the value of the last read, which it
already holds. The only difference is between power-up and the first read,
when the register takes the macro's power-up output instead of its own. Every
user of the read data takes it only in the cycle that a read returns.

These were checked against the documents and found not to differ in anything
that they promise: the macro's power-up output (unspecified), the register's
reset value (it has none, and nothing reads it before a read returns), a read
right after a write (the same data in both), and scan (the RTL has no chains,
and in the netlist the value that a test leaves in the register is used only
once a read has returned). In 1.1 a cut symbol's return reads make no
chip-buffer access at all, and the lane's ``return_word`` still loads only
when a read returns, so the cut symbols give the mutant no new way out.

Mutant 15: one code-limiter clock gate's clock inverted
-------------------------------------------------------

The limit word LIMIT(1, 0, 13) is written on the falling edge inside the write
cycle instead of the rising edge at its end. Its input is the register bank's
held write data, which stays stable for the whole handshake, so the stored
value is the same and only the half cycle before the rising edge differs. A bus
read cannot see it, since read data is captured only in a read.

The timing of HWDATA on the bus cannot reach this gate. The slave registers
HWDATA on hclk, and the register bank registers it again on sample_clk before
the write. The bench's AHB master already drives the write data after the
falling edge inside the first data-phase cycle, with another value before it,
and the registers run reads every LIMIT word back.

The mutant shows only when stage 1's limiter looks up carrier 0, code 13 in
the very cycle in which the write is performed. A probe on 1.0 wrote
LIMIT(1, 0, 13) into 78 of stage 1's windows at offsets of 0 to 77 samples,
each offset also delayed by 0 to 3 cycles, with stage 1 clipping. The outputs
differed in one window only (outputs 2920 to 3088, the symbol at 2944). The
interface notes leave open whether a window that is running when the write
takes effect uses the old or the new limit, so no run can tell the mutant
without a rule that the specification does not make. 1.1 changes neither the
limiter nor the register bank.

Mutant 107: sequencer ``symbol_windowed`` stuck at 1 (caught in 1.1)
--------------------------------------------------------------------

The mutant holds stage 1's ``symbol_windowed`` at 1
(``rtl/cfr_stage_sequencer.sv:486``, ``u_stage1.u_sequencer``; the draw keeps
the number 107 on the 1.1 RTL). The flag is 0 only for a symbol whose
transform window never ran: before the first strobe after reset, and for a
symbol cut short by a realignment. In 1.0 the specification left every chip
of a cut symbol undefined with the outputs that it reaches, so no comparison
with the model could tell the mutant.

The 1.1 specification defines a cut symbol: it gets no window, each of its
return chips is read as zero, and the outputs that its chips reach are
defined (Realignment section). With the flag held at 1, the lane takes a cut
symbol's return chips as valid, so they carry the lane's last return word or
the bank's data of the symbol before, and the rescramblers step for the cut
symbol's reads instead of catching up by 16. In the check's run the realign
run fails (``mutants/runs/107.log``: BENCH FAIL, 2,637 checks, first
differing output y(405)). Its ranges include the cut symbols' own outputs of
the ``in_frame`` cuts, where the frame restart cancels any rescrambler offset,
so those differ by the cut symbol's reads alone. A scratch build with the
flag held at 1 in stage 1 only, and a copy of the bench that reports every
differing output, gave the same 2,637 and these ranges, each output in them
differing:

.. list-table::
   :header-rows: 1

   * - Cut
     - Cut symbol
     - Outputs that differ with the mutant
   * - ``in_frame`` 32 samples in
     - 3020
     - 2996 to 3027
   * - ``in_frame`` 60 samples in
     - 3880
     - 3856 to 3915
   * - ``in_frame`` 18 samples in
     - 5632
     - 5608 to 5625

After each cut by ``in_symbol`` the outputs differ up to the next
``in_frame`` as well, through the rescramblers' missing catch-up. That effect
alone would have caught the mutant with the realign case and bench of the
first 1.1 pass too: a scratch build with the flag held at 1 in both stages,
run with that case and bench, failed realign with 1,824 outputs differing,
every one after a cut by ``in_symbol``.

Stage 0 is the same module, and the check draws stage 1's instance. A scratch
build with the flag held at 1 in both stages (``--no-assert``, since the
check simulates without assertions and the chip buffer's schedule assertion
fires on this mutant) also differs in part C of realign, where stage 1 passes
its input, at outputs 9009 to 9048 around stage 0's ``in_frame`` cut 40
samples into the symbol at 9033. In the probe of every cut (q = 1 to 120 by
both kinds, runs/strobe_alignment.rst) that build differed in the cut
symbol's own outputs for 93 of the 106 cuts of each kind and stage whose
outputs there are defined. The other 13 are the cuts 6 modulo 8 samples in
(22 to 118), whose reads all meet chip writes and read zero by the port rule
anyway.

Realignment: a fault of 1.0, fixed in 1.1
-----------------------------------------

Release 1.0 had three faults after a misplaced ``in_symbol`` or
``in_frame``, found by probes against the reference model and traced in the
RTL. Release 1.1 corrects the first two in the RTL and makes the
specification define or name the rest:

- The scrambling code generators stepped once a chip written, so after a cut
  by ``in_symbol`` the later symbols of the frame met a code offset from the
  Scrambling code section's chip index until the next ``in_frame`` (a 1.0
  probe: a cut 32 samples into the symbol at 1280, with every LIMIT of stage
  1 at 512, left outputs 1500 to 1687 up to 2,356 LSB off the model). In 1.1
  the descramblers and rescramblers catch up by the chips that a cut skipped.
- The chip-buffer bank was the parity of the symbol counter, so the symbol
  after a cut one could take the bank of the whole symbol before it while
  that symbol's window or return reads still used it. In 1.1 the bank flips
  only after a symbol counted whole.
- The matched filter keeps its partial sums on one chip grid, so the chips
  whose span crosses a strobe that moves the grid cannot be formed exactly.
  The specification names the symbols that hold them as undefined, and the
  24 outputs before such a strobe, which the interpolator forms across the
  same move.

The realign run shows both RTL faults on 1.0 and passes on 1.1, with the
1.1 bench (runs/strobe_alignment.rst): on the 1.0 RTL it fails with
2,438 differing outputs, first y(405), after every cut by ``in_symbol`` (the
code offset) and at five cuts before the cut symbol (the bank: outputs 2972
to 3027, 3832 to 3896, 5200 to 5223, 5584 to 5625 and 6411 to 6475, up to
1,194 LSB); on 1.1 it passes (build/signoff/h107).

Two exact cases of 1.1 still differ from the rule that a cut symbol reads
zero and adds nothing, and the specification leaves them undefined:
the last chip of a cut 1 modulo 8 samples in, which the lane loads with the
next read's zero flag and code (an RTL fault against that rule, output t - 25
up to 103 LSB in the probes), and outputs t - 24 to t - 1 of a grid move,
where the interpolator still uses the old grid (up to 1,668 LSB where the
symbol at t is cut too). runs/strobe_alignment.rst gives the probes and the
causes.

A late first strobe: a fault of 1.0, fixed in 1.1
-------------------------------------------------

In 1.0 the matched filter's chip grid took its origin from the release of the
sample-domain reset, not from the first strobe (``cfr_stage_sequencer``
stepped ``filter_step_load`` and ``filter_position_load`` from reset, before
any strobe), and the filter summed the samples before the first strobe into
the first chips. A first ``in_frame`` at t samples after the reset moved the
grid unless t was 7 modulo 8, and the first symbol's outputs differed from
the specification where the input clipped before the strobe (a 1.0 probe: up
to 9,276 LSB at t = 8).

The 1.1 specification counts z as zero before each stage's first strobe after
a reset, and the 1.1 sequencer starts the filter's step and position at that
strobe. The late_strobe run shows the fault on 1.0 and passes on 1.1: on
the 1.0 RTL it fails with 696 differing outputs (late_strobe_4 from y(4),
late_strobe_15 from y(15), late_strobe_300 from y(300), and late_symbol_23,
whose first strobe is an ``in_symbol``, from y(31), up to 6,426 LSB); on b872c19,
which has the realignment fixes but not this one, it fails the same way; on
1.1 it passes (build/signoff/h107). At 15 and 23 samples the grid of 1.0 is
already aligned, so those cases fail on the input before the strobe alone.

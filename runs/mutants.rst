Surviving mutants
=================

The sign-off's mutants check passes with 28 of 30 mutants caught and 19 of 20
control mutants (``signoff run signoff/beluga_cfr.toml --only mutants --out
build/signoff/mut_h1 -j 3``, 491 s, and the same figures in
``build/signoff/mut_h2`` after the interface notes below were changed, 455 s).
Three mutants survive it: 13, 15 and 107, the same three as in the run
before. Each was examined again for a behaviour that the specification or a
protocol it cites promises and the mutant breaks. None was found, so no bench
test was added for them, and the three stay listed here as survivors.

How they were examined
----------------------

The eight bench runs were rebuilt on the check's own mutated netlist
(``build/signoff/mut_h1/mutants``) with a copy of the bench that prints every
output port at each edge of sample_clk and hclk. Each survivor was selected
with ``+signoff_mutant=N`` and its trace compared with the trace of the
netlist with no mutant, at the check's seed. All 24 traces were identical.

Probe runs were then added to that copy of the bench, and their outputs
compared with the unmutated netlist and with the reference model. The copy and
its probes are not part of the project.

Mutant 13: chip-buffer read capture after a write
-------------------------------------------------

The register behind the chip-buffer SRAM also loads in the cycle after a
write. The wrapper holds the read enable low while it writes, and the kit's
model of the macro then keeps its output, so the register loads the value of
the last read, which it already holds. The only difference is between
power-up and the first read, when the register takes the macro's power-up
output instead of its own. Every user of the read data takes it only in the
cycle that a read returns.

These were checked against the documents and found not to differ in anything
that they promise: the macro's power-up output (unspecified), the register's
reset value (it has none, and nothing reads it before a read returns), a read
right after a write (the same data in both), and scan (the RTL has no chains,
and in the netlist the value that a test leaves in the register is used only
once a read has returned).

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
the very cycle in which the write is performed. A probe wrote LIMIT(1, 0, 13)
into 78 of stage 1's windows at offsets of 0 to 77 samples, each offset also
delayed by 0 to 3 cycles, with stage 1 clipping. The outputs differed in one
window only (outputs 2920 to 3088, the symbol at 2944). The interface notes
leave open whether a window that is running when the write takes effect uses
the old or the new limit, and now say so.

Mutant 107: sequencer ``symbol_windowed`` stuck at 1
-------------------------------------------------------

The flag is 0 only for a symbol whose transform window never ran: before the
first strobe after reset, where no chip-buffer bank is valid and the read gives
zero anyway, and for a symbol cut short by a realignment. Probes with stage 1
clipping cut a symbol 1 to 120 samples in, by ``in_symbol`` and by
``in_frame``. The outputs differed from 24 samples before the cut symbol's
first sample to 24 samples after its last chip, for example outputs 616 to 716
for a frame strobe 60 samples into the symbol at 640, and 1256 to 1300 for a
symbol strobe 4 samples into the symbol at 1280.

The Sequencer section of the specification leaves the chips of a cut symbol
undefined, and the output that they reach, which is all of that range. The
interface notes left out the 24 outputs before the cut symbol, and now agree
with the specification. A comparison with the reference model cannot be the
test either, because the unmutated RTL differs from the model over the same
outputs: the model treats a cut symbol as a whole one. The design's own
assertion in the chip buffer fires on this mutant in the strobes run, but the
mutants check simulates without assertions.

Open: realignment
-----------------

The realignment probes found outputs outside the undefined region that differ
from the reference model on the frozen RTL. No bench run on main covers a
realignment against the model. The causes were traced in the RTL:

- The scrambling code generators step once a chip written
  (``cfr_lane``, descrambler and rescrambler ``advance``), so after a cut by
  ``in_symbol`` the later symbols of the frame meet a code offset from the
  Scrambling code section's chip index until the next ``in_frame``. A cut 32
  samples into the symbol at 1280, with every LIMIT of stage 1 at 512, left
  outputs 1500 to 1687 of the probe up to 2356 LSB off the model.
- The chip-buffer bank is the parity of the symbol counter, which advances at
  a cut, so the symbol after a cut symbol takes the bank of the whole symbol
  before it and can overwrite it while that symbol's window and return reads
  still use it (a cut 4 samples in changed outputs from 48 samples before the
  cut symbol).
- The matched filter keeps its partial sums on one chip grid. A strobe that is
  not a multiple of 8 samples into the symbol moves the grid, and the three
  chips on each grid whose 49-tap span crosses the strobe cannot be formed
  exactly (a frame strobe 4 samples into the symbol at 1280 changed outputs
  from 1128 on by up to 184 LSB).

A fix of the first two in ``cfr_stage_sequencer`` and ``cfr_lane`` (the bank
flips only after a symbol counted whole, and the generators catch up by the
chips that a cut skipped, one shift a spare cycle), a specification of the
chips that a grid move leaves undefined, the fifth-strobe drop in the model
and a bench run ``test=realign`` with four cuts were written and pass together:
bench 13 of 13, coverage 99.84% of lines and 99.47% of branches, mutants 28 of
30 and 19 of 20 (``signoff run ... --only lock,design,bench,coverage,mutants``,
build/signoff/realign_h3). They were kept out of release 1.0, on a side
branch that was not delivered, because the fix adds 78 registers and 16,529 um2 of
synthesized area (``make synth``, against 2,729,134 um2 of the frozen RTL),
and the rebuilt base stands at 53.89% utilization against the 54% ceiling, so
the fix needs area found elsewhere before it can be built. A realignment is an
error case that sets ``SYMBOL_ERR`` or ``FRAME_ERR``; until the fix lands, the
output after one is not as the specification defines it up to the next
``in_frame``.

Open: a late first strobe
-------------------------

A probe had found that with the first strobe after a sample-domain reset at
sample 4, 5, 8 or 300 instead of 0, the first aligned symbol's outputs differ
from the model (up to 451 LSB; that probe's stimulus was not kept). Its cause
is the matched filter's chip grid again, with its origin set by reset. The
sequencer steps ``filter_step_load`` and ``filter_position_load`` from reset,
before any strobe (``cfr_stage_sequencer``, where both count from slot
``FILTER_LAG``), and ``filter_aligned`` gates only the completion flag
``filter_chip``, so the decimator sums chips centred at samples 7, 15, 23 and
on before the first strobe. A first ``in_frame`` at sample t sets
``filter_position`` to 0 and moves that grid unless t is 7 modulo 8, and the
chips at t, t + 8 and t + 16 keep the samples before t with the old grid's
taps. The Chips and Sequencer sections of the specification define those
chips (chip k of a symbol starting at S is centred at S + 8k over the samples
24 either side, and a first strobe after reset is no realignment), so the RTL
is at fault and not the model.

Probe cases, each the workload case with two carriers and the first
``in_frame`` at sample t, ``in_symbol`` every 128 samples after it, on
Verilator RTL with the sign-off bench's build flags, compared with the
reference model output by output (a scratch copy of the bench and case
generator, not part of the project):

.. list-table::
   :header-rows: 1

   * - First strobe
     - Outputs that differ from the model
   * - t = 0, 7, 15; 4, 5, 8 with no clipping before t
     - none
   * - t = 300
     - 300 to 340, up to 88 LSB
   * - t = 4, 5, 8, 300 with the 24 samples before t scaled by 3 (clipping
       forced before the strobe)
     - from t to at most t + 156, up to 9,276 LSB (t = 8)
   * - first ``in_symbol`` at 4 or 300 and ``in_frame`` one symbol later
     - none (the first symbol is not corrected)

A model of the RTL's two grids reproduced its chips bit for bit for t = 4 and
300. The realignment fix above gives the same outputs, since it changes
neither grid. A remedy that gates ``filter_step_load`` until alignment also
changes what the specification says of the samples before the first strobe,
so it needs the specification, the model and a bench case with it; it was
tried only on a scratch copy (the 8 committed bench runs and every probe case
passed) and is not on main. Until it lands, the outputs of the first symbols
after the first ``in_frame`` that follows a sample-domain reset, up to about
150 samples, are not as the specification defines them unless that strobe
falls at 7 modulo 8 samples after the reset's release. No bench run covers
it: every committed case starts its strobes at sample 0.

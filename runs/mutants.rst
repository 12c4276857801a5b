Surviving mutants
=================

The sign-off's mutants check passes (28 of 30 caught, 19 of 20 control
mutants; ``signoff run signoff/beluga_cfr.toml --only mutants``, 473 s), and
three mutants survive it: 13, 15 and 107. Each was examined for a behaviour
that the specification promises and the mutant breaks. None was found, so no
bench test was added, and the three stay listed here as survivors.

The examination simulated the eight bench runs and two probe runs on copies of
the RTL with each mutant applied by hand to ``u_stage1``, as the check applies
it, and compared every output port cycle by cycle with the unchanged RTL.
Those copies and the probe bench are not part of the project.

Mutant 13: chip-buffer read capture after a write
-------------------------------------------------

The register behind the chip-buffer SRAM also loads in the cycle after a
write. The wrapper holds the read enable low while it writes, so the SRAM
output keeps its last read value and the register takes back what it already
holds. The only difference is before the first read after power-up, when the
register takes the SRAM's power-up output instead of its own, and nothing
reads it before a read has returned. The port traces were identical in all ten
runs.

Mutant 15: one code-limiter clock gate's clock inverted
-------------------------------------------------------

The limit word LIMIT(1, 0, 13) is written on the falling edge inside the write
cycle instead of the rising edge at its end. A bus read cannot see it, since
read data is captured only in a read. Stage 1's limiter sees it only when it
looks up carrier 0, code 13 in the very cycle of the write; it then uses the
new limit in that window, where the RTL uses it from the next. The interface
notes let a LIMIT write apply from the first window that starts after the
write, and the frozen RTL itself applies a write made during a window to that
window whenever the write comes before that code's lookup (61 of 91 windows
in a swept probe). The mutant differs only inside that case, which the
specification leaves open.

Mutant 107: sequencer ``symbol_windowed`` stuck at 1
-------------------------------------------------------

The flag is 0 only for a symbol whose transform window never ran: before the
first strobe after reset, where no chip-buffer bank is valid and the read gives
zero anyway, and for a symbol cut short by a realignment. For a cut symbol the
specification's Sequencer section leaves its chips, and the output that they
reach, undefined. A probe with both stages correcting and clipping, with
symbols cut 4 and 60 samples in, showed output differences only inside the
two windows that those chips reach. The design's own assertion in the chip
buffer fires on this mutant in the strobes run, but the mutants check
simulates without assertions.

Open
----

- The interface notes call the output of a cut symbol undefined until the
  next aligned symbol has passed, and do not cover the 24 outputs before the
  cut that the plan's wording does. If those outputs were to be defined, a
  realignment test with stage 1 clipping would catch mutant 107.
- The interface notes could state that a LIMIT write during a window may
  apply to that window, which is what the RTL does.
- The reference model treats a cut symbol as a whole one, a third answer in
  the undefined region; the bench stops comparing 24 samples before a cut.

Register names through synthesis
================================

The rtl check of the full sign-off (runs/signoff.csv, RTL 0d7bb86) failed with
6,553 of 18,937 registers and 18 of 1,300 SRAM inputs differing from the RTL,
and 998 RTL and 602 netlist registers without a partner. The same figures came
from the synthesized netlist alone, while the bench, gate-level simulation and
the equivalence of the two netlists passed. The check pairs registers by name,
so the netlist had registers that the RTL does not have.

Causes
------

The check reads the RTL with ``proc -norom``, ``memory_collect`` and
``memory_map``, so every element of a register array becomes one word with its
own name. The flow's synthesis ran its memory passes first, and they widened
the words and shared write ports across arrays before mapping them to flops.
In the limit cores the RTL's ``stage_y[0..3][0..19]`` came out as
``stage_y[0][0..39]`` and ``stage_y[1][0..39]``, ``stage_bound[1..3][0..18]``
as ``stage_bound[0][0..56]``, and the clip's ``held_q`` alike.

Synthesis also merged registers that share a next state, an original into
its kept copy too. The sequencer's ``slot_cycle[1]`` became the flop
``preparing_down`` and ``slot_cycle[0]`` merged into ``clip_start``; the limit
cores' ``stage_count`` and ``stage_valid`` merged into ``group_count`` and
``group_valid``; bits of the interpolator's digit and edge registers merged
with their copies. A merged flop carries one name, so the other register had
no partner, and every register fed by it differed. The copies are in the RTL
to split the fanout of wide control registers, so the merge also undid that.

Fix
---

``flow/synth_names.tcl`` runs in the flow's canonicalize step
(``SYNTH_CANONICALIZE_TCL``). It maps every array within
``SYNTH_MEMORY_MAX_BITS`` to flops, one word per element, before any memory
pass, and puts the keep attribute on every flop, which stops the merging.
Enables, resets and constant flops are optimized as before.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - rtl check
     - Registers differing
     - SRAM inputs differing
     - Unpaired (RTL / netlist)
   * - before
     - FAIL, 4 of 6 items
     - 6,553 of 18,937
     - 18 of 1,300
     - 998 / 602
   * - arrays mapped first
     - FAIL, 4 of 6 items
     - 6,831 of 19,179
     - 18 of 1,300
     - 572 / 366
   * - arrays mapped first, no merging
     - PASS, 7 of 7 items
     - 0 (19,453 of 19,462 proved)
     - 0
     - none

Each row is ``make synth`` into a work folder of its own, then ``signoff run``
with ``--only rtl`` on a configuration whose ``files`` name that synthesis.
Nine register bits (bits 5, 7 and 9 of the slave's access and request
addresses and of the bank's held address) are not proved and rest on the
check's 64 random runs of 20,000 cycles, in which no difference was seen. The
equivalence check of that netlist with a scan-stitched global placement of it
passed (6 of 6 items, 19,319 registers).

The cost is 165,672 logic cells against 163,225 (+1.5%), 128 more flops and
0.6% more cell area; the memory mapping alone changed the count by +0.6%,
which is the spread of the mapper from run to run.

On the placement of the rebuilt base (the whole flow from an empty build
folder at commit f4a6b66 with 8 threads, ``signoff run signoff/beluga_cfr.toml
--only rtl -D stage=3_6_place_repair_timing``, out folder
``build/signoff/rtl_place``) the check passed every item but the two pending
rows, which it reported as having nothing under them: 7 of 9 items, 358 s.
It compared with scan_en and test_mode at 0, left the eight scan outputs out,
and 70 of 59,891 compare points (up-mix output bits of the stage 0 lanes
among them) rest on 20,000 random cycles rather than a proof. The pending
rows ``rtl:registers`` and ``rtl:macros`` were removed.

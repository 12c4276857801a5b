Run time of the kit's extra rules
=================================

In the full sign-off (runs/signoff.csv) two parts of the kit's KLayout deck,
the one with the NW and active rules (extra0) and the one with the latch-up
rules LU.c and LU.c1 (extra4), ran flat on one thread past the command's
180-minute time-out; every other part found 0 markers. Each part was run again
alone with the command's own switches (``-rd thr=1 -rd threads=1
-rd run_mode=flat``) on the streamed GDS and on cut-down copies of it, with
the deck's profiler on.

Cause
-----

The fill cells. Each ``sg13g2_fill_1`` and ``sg13g2_fill_2`` holds an N+
active that touches the row's substrate-tie rail. Flat, each rail and its fill
actives merge into one polygon about 3,530 um long with 16,000 to 21,400
vertices, and a rule that checks nearby shapes against it slows with the
square of the fill cells in the row. The GDS held 800,329 fill cells, 80% of
its 998,113 cells. In extra4 the slow statement is
``NAct.ext_interacting(Abut_PWell_Tie)``; in extra0 it is Act.c, whose
``Activ.ext_not(SRAM)`` merges all of Activ wherever the SRAM marker layer
(the macros' 12 marker shapes) is present.

Ruled out by measurement: hierarchy (the GDS keeps it, and the parts run
flat anyway), deep mode (188.8 s against 181.7 s on the same strip), memory
(8.9 GB peak, no swapping), and the SRAMs' inside, of which the checked GDS
keeps only metal and the marker.

.. list-table::
   :header-rows: 1

   * - Part, layout
     - Wall time
   * - extra4, 400 x 400 um window
     - 61.5 s (slow statement 29.8 s)
   * - extra4, same window without fill
     - 22.6 s (statement 0.14 s)
   * - extra4, full-width strip 3,550 x 100 um
     - 1,096 s (statement 990 s)
   * - extra4, full die, original fill
     - about 4.9 h (18 strips at 990 s; not run)
   * - extra4, full die, refilled with sg13g2_fill_8 and _4 first
     - 3,137 s, 0 markers, 5.6 GB
   * - extra0, full die, original fill
     - killed after 26 min in Act.c
   * - extra0, full die, refilled
     - killed after 40 min in Act.c
   * - Act.c alone, full die: original / refilled / marker removed
     - over 40 min / over 40 min / 53.6 s

Fix
---

The flow places the wide fill cells first (``FILL_CELLS``: sg13g2_fill_8,
_4, _2, _1, plain fill without decaps). That cut the fill cells from 800,329
to 294,632 and the largest rail polygon from 16,080 to 6,564 vertices, and
extra4 finished on the whole die in 52 minutes.

Open
----

extra0 does not finish on this die with either fill: Act.c alone runs past
40 minutes, and takes 54 s with the kit's SRAM marker removed, which is no
fix, since the marker belongs to the macros. The command runs the part flat,
in one piece, on one thread, and no setting of it changes that except leaving
all extra rules out. It stays open in ``signoff/pending`` as a fault of the
command, with these times.

Own check in its place
----------------------

``tests/drc_extra_active.sh`` (``make drc-extra``) cuts the kit's deck at run
time to the 179 rules of that part, the same text as the command's part, and
runs it in the kit's deep mode with every rule that checks its layers
directly run flat in 200 um tiles (10 um border), so that Activ never merges
into die-long polygons. About 25 rules with the kit's own corner and edge
handling stay deep, because tiled they report false markers on the tile
lines (64 for pSD.d on a strip).

.. list-table::
   :header-rows: 1

   * - Input (routed GDS of the last sign-off, cut)
     - Run
     - Time
     - Markers away from the cut edges
   * - window 400 x 400 um
     - kit part, flat, 1 thread
     - 203 s
     - 0
   * - same window
     - own check
     - 198 s
     - 0, Act.c shapes identical
   * - strip 3,550 x 100 um across both delay-line SRAMs
     - kit part, flat, 1 thread
     - 1,105 s
     - 0
   * - same strip
     - own check, 1 thread
     - 226 s
     - 0, every tiled rule identical to flat
   * - whole die
     - own check, 4 threads
     - stopped after 36 minutes, still in pSD.d (deep), 7.9 GB
     - none

On the fault of ``tests/faults/act_enclosure.py`` (an NMOS whose active
reaches 0.02 um past its gate, beside an SRAM marker, and one inside the
marker that must not be flagged) it prints ``DRC-EXTRA FAIL 179 rules, 1
markers (Act.c=1)`` and exits 1. On the whole die it does not yet finish,
so it does not yet stand in for the part: the deep rules that remain
(pSD.d, pSD.d1, pSD.e, pSD.f took about 7 s each flat on the strip) are the
next to move.

Whole sign-off of the rebuilt base
----------------------------------

In the whole sign-off of the rebuilt base (build/signoff/full, ``-j 3``, the
flow's wide fill cells first) every part of the kit's deck ran to the end,
extra0 with Act.c included:

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Markers
   * - extra0 (NW, active, poly, implants, contacts, devices)
     - 6,326 s (105 min, 7.9 GB)
     - 0
   * - extra1
     - 884 s
     - 0
   * - extra2
     - 1,764 s
     - 0
   * - extra3
     - 1,731 s
     - 0
   * - extra4 (latch-up)
     - 3,620 s
     - 0
   * - extra5
     - 1,038 s
     - 0
   * - wells
     - 671 s
     - 0
   * - back end
     - 801 s
     - 0

The earlier runs of extra0 were stopped by hand at 26 and 40 minutes, so
the conclusion that it cannot finish was not measured: it needs about 105
minutes on this die, within the command's time-out. The drc row of
``signoff/pending`` is removed. The own check ``make drc-extra`` no longer
stands in for the part. It stays in the Makefile, and it has still not been
run to the end on the whole die.

Drc alone on the slew-repaired base, at two cores
-------------------------------------------------

``signoff run signoff/beluga_cfr.toml --only drc --out build/signoff/base_drc
-j 2`` on the slew-repaired base (started 07:05, ended 10:12 UTC) gave
SIGNOFF FAIL on drc with one item in error: "klayout had not finished after
180 minutes (patience = 3 triples every time-out)". The deck's front end
(41 rule categories), wells (9) and back end (540) ran to the end with no
marker, and the GDS matched the database (0 missing shapes, 0 cells
differing). At two cores the command runs the kit's extra rules as one part,
the whole ``sg13g2_maximal.drc`` flat in one thread (``extra.log.cmd``,
13 GB), while at three cores, as in the whole runs above, it cuts them into
the six parts extra0 to extra5, whose times add up to 15,363 s and of which
the longest took 105 minutes. So the time-out is a matter of the run's core
count on this die, not of the layout; the run was not repeated at three
cores, because the release run of ``make signoff`` needed the memory
beside it. The kit's extra rules have therefore still not been run on the
slew-repaired base. They ran with no marker on the fourth rebuild (above) and
on the 144 MHz ECO database, whose cells and placement are the repaired
base's and whose wires differ on about 58 nets (runs/eco_rounds.rst); that
is not a run of the base, and the item stays open.

Drc alone on the release 1.0 base, at three cores
-------------------------------------------------

``signoff run signoff/beluga_cfr.toml --only drc --out build/signoff/base_drc3
-j 3``, from a checkout of 37f890d whose ``build/`` is the release build of
``make signoff`` (runs/release.rst), read that run's final base GDS. It
started at 18:51 and ended at 20:46 UTC (1 h 55 min under ``/usr/bin/time``,
the command's own process at 10.4 GB, the largest klayout part at 8.1 GB),
beside the flow and the function runs of release 1.1:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6871 s
   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 862 KLayout rules; markers in .../signoff/base_drc3/drc

.. list-table:: Parts of the kit's extra rules
   :header-rows: 1

   * - Part
     - Time (klayout's own figure)
   * - extra0
     - 6,469 s
   * - extra1
     - 819 s
   * - extra2
     - 2,030 s
   * - extra3
     - 1,941 s
   * - extra4
     - 3,832 s
   * - extra5
     - 1,051 s

Every part, the front end, wells and back end, ran to the end with no marker.
The kit's extra rules have therefore now run clean on the final base of
release 1.0 as well as on its 144 MHz ECO database. The run's notes: the
SRAMs are black boxes not checked inside, and density was not checked.

Area recovery for release 1.1
=============================

Release 1.1 adds logic to the stage sequencer and the lanes (the plan, section
Release 1.1: strobe alignment after reset and after a misplaced strobe), while
the outline stays frozen and utilization stays under 54% on the routed base and
on the 144 MHz database. The 1.0 base stood at 53.90% (3,016,746.6 um2 of
standard cells, ``make utilization-check``), which leaves 6,460.7 um2 below the
ceiling (3,023,207.3 um2 of standard cells on this core). This record finds
where the repair stages add area, judges each candidate at placement, and keeps
the 0.29 ns setup margin toward 144 MHz.

The result: tie cells shared between nearby tied pins (``flow/tie_share.tcl``)
take 63,896 um2 off the placed design, about a point of utilization, with the
same slack at both periods. No other candidate was adopted.

Where the area comes from
-------------------------

Every stage's database of the 1.0 release build (``make signoff`` of commit
37f890d, runs/release.rst) was read with ``openroad -threads 1`` and each
instance compared by name with the stage before: a new name is an added cell,
a new master on a kept name a resize. Areas are LEF areas, fill left out, SRAMs
left out.

The figure of about 287,600 um2 for what 1.0 added after synthesis is the
routed standard-cell area less Yosys's chip area, and Yosys counts the six SRAMs
(341,655 um2) in that area. The standard cells themselves grew from 2,387,573
um2 in synthesis to 3,016,747 um2 routed, by 629,174 um2 (26%).

.. list-table:: Standard-cell area added by each stage of the 1.0 base
   :header-rows: 1
   :widths: 22 12 66

   * - Stage (database)
     - Net change (um2)
     - What changed
   * - synthesis (1_synth)
     - 2,387,573
     - 178,023 cells, 12,337 of them ABC buffers (111,277 um2)
   * - floorplan (2_1_floorplan)
     - +252,254
     - scan conversion of 19,319 flops from ``dfrbpq_1`` to ``sdfrbpq_1``
       +280,419; 12,485 tie cells from the tie repair +90,611; ABC buffers
       removed -111,277; dead logic removed (104 flops, 231 gates) -7,397
   * - global placement (3_3_place_gp)
     - +133,192
     - the timing-driven placer's repair_design, kept from its first iteration
       at overflow 0.63: 16,172 ``place`` buffers +127,801 (12,935 ``buf_1``)
       and 728 upsized cells +2,972; port and scan port buffers +1,375; SRAM pin
       buffers +1,007
   * - repair_design (3_4_place_resized)
     - +28,263
     - 3,669 buffers +28,112, nearly all the scan_en tree (3,422 buffers,
       25,378 um2 for 19,383 scan enable pins); 69 resized +151
   * - placement timing repair (3_6, with ``flow/remove_chains.tcl``)
     - +169
     - 6 rebuffer cells, 27 resized; the stock step's 338 hold cells are
       removed again by design
   * - clock trees and their repair (4_1_cts)
     - +203,373
     - 4,037 clock buffers, all ``buf_16`` (2,443 leaf, 1,104 inner, 420 in
       the trees behind the 60 code-limiter clock gates, 24 delay buffers)
       +183,118; 566 dummy loads +10,280; 6 SRAM clock taps +87; 142 hold
       cells +2,319; 26 rebuffer cells +428; 883 resized +7,094 (863 of them
       ``place`` buffers upsized by the post-tree setup repair with the 0.29 ns
       margin)
   * - global route and its repair (5_1_grt)
     - +10,360
     - 622 SRAM edge diodes (``flow/macro_antennas.tcl``) +3,386; 104 router
       diodes +566; 397 rebuffer cells +3,095; 58 hold cells +947; 33
       repair_design buffers +619; 489 resized +1,747
   * - detailed route (5_2_route)
     - +60
     - 11 router diodes
   * - post-route repair (6_1_route_repair)
     - +1,192
     - 81 repair_design buffers +766; 21 hold cells +343; 35 resized +84
   * - slew repair (6_1_slew_pass1)
     - +312
     - 18 ``buf_4`` +261; 17 resized +51
   * - **routed base (6_final)**
     - **3,016,747**
     - **+629,174 over synthesis**

.. list-table:: The routed 1.0 base by kind of cell
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - logic from synthesis (clock gates included)
     - 146,018
     - 1,325,994
   * - scan flops (``sdfrbpq_1`` 18,954, ``sdfrbpq_2`` 365)
     - 19,319
     - 1,227,496
   * - clock buffers (``buf_16``)
     - 4,037
     - 183,118
   * - buffers of the placer's repair_design (``place``)
     - 16,172
     - 135,585
   * - tie cells (``tiehi`` 11,827, ``tielo`` 650)
     - 12,477
     - 90,553
   * - buffers of later repair_design passes (``fanout``, ``wire``,
       ``load_slew``, ``max_cap``)
     - 3,788
     - 29,760
   * - clock dummy loads
     - 566
     - 10,280
   * - hold cells (``dlygate4sd3_1``)
     - 221
     - 3,609
   * - rebuffer cells of timing repair
     - 429
     - 3,591
   * - antenna diodes (SRAM edge 622, router 115)
     - 737
     - 4,012
   * - port, scan port, SRAM pin, slew repair buffers and SRAM clock taps
     - 314
     - 2,749

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 20

   * - Candidate
     - Area (um2)
     - Evidence
     - Decision
   * - Shared tie cells
     - 63,896 measured at placement
     - The tie repair of the floorplan gives each tied pin its own cell: the
       ``RESET_B`` of 11,529 scan flops without a reset, 4 flop data pins and
       944 SRAM pins (BIST inputs, delay settings). A tie net carries no timing, and the
       tie cells' Liberty sets no capacitance limit below the library's 0.3 pF
       default, so eight pins a cell keep the fanout limit
     - adopted (``flow/tie_share.tcl``)
   * - Fewer placer buffers
     - about 3,000
     - On the 1.0 global placement, a scratch session removed all 16,172
       ``place`` buffers and ran repair_design on the final placement: it
       inserted 19,105 buffers for 3,451 slew and 2,741 fanout violations,
       ending 3,012 um2 below the stock step, with the worst slack before
       timing repair at -2.830 ns against the stock step's -0.601 ns. The
       floorplan netlist has 2,718 nets over the fanout limit of 8 apart from
       the clock, which need at least 9,512 buffers
     - not adopted: the buffers are needed, and timing loses more than the
       area gains
   * - Minimal scan_en tree
     - at most about 4,700
     - 3,422 buffers against a minimum of 2,769 for 19,383 pins at a fanout
       of 8
     - not adopted: needs its own tree builder, and the area is not needed
   * - Downsizing where slack allows (``repair_timing -recover_power 100
       -setup_margin 0.29``)
     - under 0.05% (below the resizer's report resolution)
     - On the baseline placement, 358 cells resized in 25 minutes at one
       thread; the worst slack at 7.2338 ns fell from +0.300 to +0.153 ns,
       so the pass does not hold the margin. Stopped
     - rejected: gives up the 144 MHz margin
   * - Upsizing beyond final slack
     - 12,201 in all resizes of the flow, 7,094 of them after the tree
     - The routed base has +0.309 ns at 7.2338 ns, 19 ps above the 0.29 ns
       margin; the upsizing after the tree is what carries the margin
     - not adopted
   * - Hold cells beyond the margin
     - 996 (61 cells) or 2,139 (131 cells)
     - On the routed base, one corner a session with its SPEF: all 221 hold
       cells bind at the fast corner, 71 drive SRAM inputs. Taken out one at a
       time, 61 would leave at least 0.05 ns of hold at both corners and 131
       at least 0 ns. Base hold is +0.028 ns at the fast corner
     - not adopted: only after routing, and into the fast corner's hold
   * - repair_design slew and capacitance margins
     - 0
     - ``SLEW_MARGIN`` and ``CAP_MARGIN`` are unset, so repair_design works to
       the limits themselves. Both placement runs below list the same 24
       slew pins over 0.64 ns, by placement estimates
     - nothing to recover
   * - Global-route repair
     - about 4,800 (397 rebuffer cells, 489 resizes)
     - Setup reads worse at global route than after the tree and after
       extraction, so this repair partly works to a pessimistic estimate
     - not judged: a placement run cannot show it
   * - Repair chains left by ``flow/remove_chains.tcl``
     - 0 at placement
     - Neither placement run found a chain; of the 429 rebuffer cells on the
       routed base, 397 come from the global-route repair
     - nothing to recover
   * - Antenna diodes
     - 4,012
     - The SRAM abstracts carry no antenna figures, so the edge diodes cover
       what check_antennas cannot see
     - kept
   * - Post-route and slew repair
     - 1,504
     - each cell mends a limit of the sign-off on routed parasitics
     - kept
   * - Clock buffers and dummy loads
     - up to about 75,000 (leaf buffers as ``buf_4``), 10,280 (dummy loads)
     - Every clock buffer is a ``buf_16`` (45.4 um2), also at leaves that
       drive at most 8 registers within 60 um, and each 16-register gated
       clock gets a tree of seven
     - outside this work: the clock structure is frozen with 1.0 (insertion
       delay, skew, the SRAM clock lead and the ECO's frozen tree all rest on
       it)
   * - Fill cells
     - 0
     - fill is left out of the utilization figure
     - nothing to recover
   * - Cell growth estimate (``BELUGA_CELL_GROWTH``, 18%)
     - 0
     - It sizes the outline only when ``BELUGA_CORE_SIZE`` is unset, and the
       outline is frozen. For 1.0 it was close: 3,018,705 um2 planned against
       3,016,747 routed
     - unchanged

Shared tie cells
----------------

``flow/tie_share.tcl`` runs at the start of the resizer step
(``PRE_RESIZE_TCL``), once the registers are placed and before repair_design
and legalization. Within each constant, and for SRAM pins within each SRAM, it
takes the tied pins in order of position, groups each with up to seven others
within 20 um in x and in y (``BELUGA_TIE_REACH``), keeps the group's tie cell
nearest its middle and removes the others. The floorplan's tie repair stays as
it is, so the global placer still sees one tie cell beside each register and no
tie net pulls registers together.

On the 1.0 global placement the scratch session gave 3,681 tie cells from
12,477 at a reach of 20 um (2,290 at 30 um). On the placement run below, the
tie nets' half-perimeter fell from 196 mm to 140 mm after legalization, since a
shared cell sits among its pins while a per-pin cell was pushed aside by the
legalizer, and the design's half-perimeter after detailed placement fell from
6.549 m to 6.489 m.

Placement runs
--------------

Both runs use the 1.1 RTL, which carries the first version of the
1.1 change (synthesis 2,745,663 um2 by Yosys, 16,529 um2 and 78 registers over
1.0), and four threads.

* Baseline, 1.0 settings (commit b872c19): ``make synth floorplan place
  place-gate NUM_CORES=4 FLOW_WORK=build/baseline``, 57 min 22 s, peak 2.2 GB.
* Shared ties (commit 4bdf9d6): the baseline's results up to global placement
  were copied to build/ties, the three later databases deleted, and ``make
  place-gate NUM_CORES=4 FLOW_WORK=build/ties`` ran the resizer step, detailed
  placement and the timing repair (29 min 25 s). The change starts after
  global placement, so the copied stages are those that the run would have
  made. The resizer step reported "Ties: 8804 pins moved to a shared tie cell,
  8804 of 12477 tie cells removed".

Area by ``tests/utilization.tcl`` on ``3_6_place_repair_timing.odb``; slack by
``flow/timing_gate.tcl`` (slow corner, placement parasitics, ideal clocks);
hold with ideal clocks reads -0.700 ns in both, because the stock repair's hold
cells are removed before the tree by design (runs/placement_gate.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (um2)
     - Instances
     - Utilization
     - WNS / TNS at 7.2338 ns
     - WNS / TNS at 6.9444 ns
     - Endpoints under 0.29 ns at 7.2338 ns
   * - 1.0 release placement (build of 37f890d, 1.0 RTL)
     - 2,801,450
     - 197,961
     - 50.44%
     - not timed here
     - not timed here
     - not timed here
   * - baseline, 1.1 first version, 1.0 settings
     - 2,816,009
     - 198,897
     - 50.67%
     - +0.300 / 0.0
     - +0.010 / 0.0
     - 0
   * - shared ties
     - **2,752,113**
     - 190,093
     - **49.65%**
     - **+0.296 / 0.0**
     - **+0.006 / 0.0**
     - 0

The resizer step inserted the same 3,713 buffers in 319 nets and resized the
same 169 cells in both runs, and the placement timing repair made the same
moves (3 cells resized, 338 hold cells inserted and removed, then 7 buffers and
8 resizes in the margin pass, no repair chain). The worst paths at 6.9444 ns
are the same in both: stage 1's transform engine into its return entries
(+0.010 and +0.006 ns) and stage 0's output register (+0.012 ns in both); the
4 ps is legalization moving cells into the freed space. The placement's slew,
capacitance and fanout report lists the same 24 slew pins in both runs and no
tie net.

What this means for the 1.1 base
--------------------------------

The first version of the change adds 14,559 um2 at placement. The outline
script's estimate of the final cells for it is 3,034,231 um2, 54.18%, close to
1.0's routed area plus the placed difference (3,031,306 um2). With shared ties the
same estimate falls by 63,896 um2, to about 2,970,300 um2 or 53.15%, about
52,900 um2 below the ceiling, which also leaves room for what the ECO rounds
add. No repair margin changes: ``SETUP_SLACK_MARGIN``,
``POST_ROUTE_SETUP_MARGIN``, ``HOLD_SLACK_MARGIN`` and ``SLEW_REPAIR_MARGIN``
stay as in 1.0.

Trial builds of the 1.1 RTL through routing
-------------------------------------------

Two builds of the 1.1 RTL of commit 62d527c (2,734,054 um2 synthesized, the
version before the later catch-up and interpolator fixes, which add about
2,900 um2 more) ran side by side from empty build folders with ``make finish
NUM_CORES=8``, beside the function runs, on a machine loaded to 15 to 17
threads. Utilization is by ``tests/utilization.tcl``, slack by
``flow/timing_report.tcl`` with the database's own SPEF of each corner.

.. list-table::
   :header-rows: 1

   * - Build
     - Stage
     - Standard cells
     - Utilization
     - Setup, slow, 7.2338 / 6.9444 ns
     - Hold, slow / fast
   * - 1.0 release base (for comparison)
     - 6_final
     - 3,016,747 um2
     - 53.90%
     - +0.309 / +0.020
     - +0.080 / +0.028
   * - 1.1 with 1.0 settings
     - 6_final (4 h 03 min)
     - 3,013,107 um2
     - 53.84%
     - +0.279 / -0.010
     - +0.099 / +0.029
   * - 1.1 with shared ties
     - 6_final (3 h 28 min)
     - 2,947,605 um2
     - 52.79% (at 5_route 52.76%, 1.0 there 53.87%)
     - +0.206 / -0.083 (TNS -0.369 ns)
     - +0.102 / +0.036

With 1.0's settings the change fitted: the routed base came out 3,640 um2
below 1.0's, because the placer's and repairs' own moves vary by more than
the change's 4,920 um2 of synthesized area. Both figures are within 0.16 points
of the ceiling, so the final RTL, about 2,900 um2 larger, would leave no
margin worth the name. With shared ties the routed database stood 1.1 points
under 1.0's at the same stage, and detailed routing ended with 0 violations
and 0 antenna nets. Its final database stands at 52.79%, 1.1 points under
1.0's base.

The build with 1.0's settings lost 30 ps of setup against 1.0 at the slow
corner: at 6.9444 ns it misses by 10 ps (TNS -0.010 ns), on the down-mix
sine digits of stage 0, lane 1, not on the sequencer's new logic (the
sequencer's ``window_age`` paths stand at +0.338 ns at 7.2338 ns by the
post-route database). The ECO rounds can size cells there.

The build with shared ties lost more: +0.206 ns at 7.2338 ns and -0.083 ns
at 6.9444 ns (TNS -0.369 ns), its worst endpoints the output register
``out_i`` of stage 0's combine (-0.083 to -0.045 ns on six bits), where the
post-route repair's own report read +0.240 ns at 7.2338 ns (1.0: +0.311,
the build with 1.0's settings: +0.225). Nothing shows yet whether the shared
ties or the placement's variation caused it; the combine's paths carry no
tie net. This is more than a sizing round is known to recover, so the base
with shared ties does not yet keep 1.0's margin toward 144 MHz (design review
finding 20), and the paths must be read and the loss found before the final
base is built.


Not run
-------

* The base with shared ties ran to GDS (above), but its DRC, LVS,
  equivalence and sign-off electrical checks were not run. Up to eight tied pins on one net add a short Metal2
  net where each pin had a cell beside it, so the router's antenna repair and
  the sign-off's electrical and antenna checks must be read on the first
  routed 1.1 base.
* Equivalence is not run; the change moves tied pins between constant nets of
  the same value.
* The other candidates were judged on the 1.0 databases or in scratch
  sessions, as listed, not in flow runs.

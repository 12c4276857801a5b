Slew repair on extracted parasitics
===================================

The whole sign-off of the fourth rebuild (runs/closure.rst, section Fourth
rebuild and its whole sign-off) was open on one class only: electrical, with
21 pins in stage 0, lane 1 over the SDC's data slew limit of 0.64 ns at the
slow corner, in func and shift, worst 0.7039 ns on
``u_stage0/gen_lane[1].u_lane/_35986_/A2``. This record finds the cause and
the fix, and gives the figures before and after.

Diagnosis
---------

Read on the rebuilt base's final database with its slow-corner SPEF (a probe
session with the flow's corner RC, ``report_net`` and
``report_check_types``):

* The worst net, ``u_stage0/gen_lane[1].u_lane/_10763_``, is driven by an
  ``sg13g2_nand2_2`` at x = 1558 um and has three loads, one beside the driver
  and two 180 um away (x = 1736 and 1740 um, same row). Its wire capacitance is
  130 fF by the slow-corner extraction and 36 fF by the placement estimate
  (0.2 fF/um over the Steiner length). The net next to it,
  ``_11063_`` (also an ``nand2_2``, same three sinks), reads 121 fF.
* The post-route repair (``flow/post_route_repair.tcl``) had edited these nets
  in its timing moves, and the resizer judges every net that it edits by its
  placement estimate. By that estimate the ``nand2_2`` met the limit; once
  the edit was routed, the extraction read 0.69 to 0.70 ns. The repair's own
  closing report showed the same 4 pins at 0.70 to 0.71 ns. The ECO round
  (runs/eco_rounds.rst) found the same 4 violations and resized 2 cells
  against the same estimate, which changed nothing once routed.
* The remaining 13 pins over the limit read 0.6400 to 0.6404 ns: nets that the
  repair before routing had brought to the limit by their estimates.
* Estimates and extraction disagree both ways. With the placement estimate
  over every net, the same database lists 261 pins over 0.64 ns that the
  extraction passes. So a design-wide slew margin before routing would buy
  back nets that are sound, at a cost in area that the 54% ceiling does not
  allow (53.89% on the rebuilt base).

The cause is therefore that no step of the base flow judges a net by its
routed wire after the last edit.

Fix
---

``flow/slew_repair.tcl``, a stage of the base flow after the post-route repair
(``flow/flow.mk``): it reads the routed database with each corner's
extraction, lists every pin within ``SLEW_REPAIR_MARGIN`` (5%) of its slew
limit (the tighter of the SDC's and the cell's or macro's Liberty limit), and
for each such net gives the driver the next stronger cell of its family with
the same pins, or, where the family has none, inserts an ``sg13g2_buf_4`` at
the driver that drives all of the net's loads. The edited cells are
legalized with all others locked, the nets on them routed again (global route
of the nets without wires, detailed route, antenna repair), and the result is
extracted again for the next pass. The passes stop when one finds no such
net; after ``SLEW_REPAIR_PASSES`` (3) passes with edits, a last pass only
counts. Clock nets are not edited: the stage stops with an error if one is
listed. The 5% margin keeps a net that the stage edits clear of the limit
once it is routed again, since its own new route is judged only in the
next pass.

The post-route repair no longer runs its second ``repair_design`` (added
after the fourth rebuild and never built): it worked on the same estimates.
The repair's output is now ``6_1_route_repair.odb``, and the slew repair
writes ``6_1_fill.odb``.

Run
---

On the fourth rebuild's post-route repair output (``6_1_fill.odb`` of that
build, made by the same post-route repair script before its output was
renamed, moved to ``6_1_route_repair.odb``), ``make -o .../6_1_route_repair.odb
.../6_1_fill.odb NUM_CORES=8`` (8 threads; log build/slew_repair.log):

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets within 5% of the limit
     - Edits
     - Setup, slow (7.2338 ns)
     - Hold, slow / fast
     - Wall time
   * - 1 (reads the post-route repair's output)
     - 35 (21 pins over 0.64 ns, worst 0.70)
     - 17 drivers resized (5 buf_1 to buf_2, 1 buf_2 to buf_4, 3 a21oi_1 to
       a21oi_2, 2 nand2_1 to nand2_2, 1 nor2_1 to nor2_2, 1 inv_1 to inv_2, 4
       sdfrbpq_1 to sdfrbpq_2), 18 buf_4 added; 95 nets routed again, 0 route
       and antenna violations
     - +0.311 ns (input)
     - +0.080 / +0.028 ns (input)
     - 17 min, 7.6 min of it detailed route
   * - 2 (reads pass 1, extracted)
     - 0
     - none
     - +0.309 ns
     - +0.080 / +0.028 ns
     - 3 min with its extraction

On the database before it the stage lists the same 21 pins over 0.64 ns as the
sign-off's slow-corner func report of the fourth rebuild (max_slew.rpt of
build/signoff/full, compared name by name), and on the database after it, none
within 5% of a limit.

The repaired base
-----------------

The stock final report and GDS then ran on the slew repair's result (``make -o
.../6_1_route_repair.odb .../6_final.odb NUM_CORES=8``, 13 min; log
build/final.log). The project's own scripts on that database (``make
floorplan-check scan-check four-state utilization-check clock-tree-check
timing-report NUM_CORES=2``, log build/project_checks.log) all passed:

* floorplan check: every item, outline 3550.08 x 1787.94 um of die;
* scan shift through all 8 chains, 19,319 flops (7 of 2,745 or 2,746
  sample_clk flops, 103 hclk flops);
* four-state: no unknown control output after reset or in 700 samples of
  traffic;
* utilization 53.90% against the 54% ceiling: 3,016,746.6 um2 of standard
  cells in 204,078 instances (fill left out) and 341,655.1 um2 of SRAMs over
  6,231,226.6 um2 of core; the fourth rebuild had 53.89% with 204,060
  instances;
* clock trees, sample_clk skew and SRAM lead: 0.405 / 0.582 ns (slow), 0.298 /
  0.374 ns (typical), 0.229 / 0.262 ns (fast); hclk skew 0.011 ns at most;
* the flow's timing report at 7.2338 ns: setup +0.309 ns and hold +0.080 ns at
  the slow corner, setup +2.452 ns and hold +0.028 ns at the fast corner; no
  endpoint within 0.29 ns of setup slack; 221 hold buffers, 71 of them on SRAM
  inputs.

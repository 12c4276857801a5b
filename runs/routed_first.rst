First routed run
================

The placement that met the gate (RTL of commit 0d7bb86, flow of commit
518b793, runs/placement_gate.rst) taken through the clock trees, global and
detailed routing, fill, extraction and GDS with ``make cts NUM_CORES=8`` and
``make finish NUM_CORES=12`` (flow of the commit that adds this record; the
stages after placement are those of 518b793 with the GDS step added to
``make finish``). Placement repeated exactly: the gate read +0.168 and -0.121
ns again, at 8 and at 12 threads. Every figure below is from this build
unless another run is named.

Outline and area
----------------

* Core 3529.92 x 1765.26 um (6,231,227 um2), die 3550.08 x 1787.94 um
  (6,347,330 um2), sized by ``flow/outline.tcl`` for 53.5% from the
  synthesized area.
* ``make utilization-check`` (``tests/utilization.tcl``) on ``6_final.odb``:
  **52.87%** against the 54% ceiling: 2,952,713 um2 of standard cells in
  197,771 instances and 341,655 um2 of SRAMs; 800,383 fill cells left out.
* Synthesis: 163,220 logic cells without buffers and ties (``signoff`` size
  check, full sign-off run below), 19,295 registers.

Clock trees
-----------

``flow/cts.tcl`` takes the six SRAM clock pins off the register tree and
hangs each on the tree level whose arrival best gives the planned lead. The
lead that it measured after the tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tap
     - Lead over its read-data registers (ns)
     - Estimate (ns)
   * - stage 0 chip buffer
     - clknet_5_1_0
     - 0.55
     - 0.62
   * - stage 0 coefficient buffer
     - clknet_5_15_0
     - 0.56
     - 0.62
   * - stage 0 delay line
     - clknet_5_18_0
     - 0.44
     - 0.62
   * - stage 1 chip buffer
     - clknet_5_20_0
     - 0.51
     - 0.61
   * - stage 1 coefficient buffer
     - clknet_5_30_0
     - 0.44
     - 0.62
   * - stage 1 delay line
     - clknet_5_23_0
     - 0.51
     - 0.62

The estimate assumes 0.15 ns for the tap buffer, which the tree's buffers
beat by 0.06 to 0.18 ns, so every lead falls short of the planned 0.6 ns
(finding 11). The tree's repair then added 167 hold buffers, 41 of them on
SRAM inputs, and resized 910 cells; setup after the tree +0.077 ns, hold
+0.051 ns (placement parasitics, the flow's own report).

``make clock-tree-check`` (``tests/clock_tree.tcl``, routed parasitics, one
corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - SRAM lead (ns)
   * - slow
     - sample_clk
     - 19,112
     - 2.889 / 3.081 / 3.276
     - 0.387
     - 0.567
   * - slow
     - hclk
     - 103
     - 0.560 / 0.567 / 0.586
     - 0.026
     - none
   * - fast
     - sample_clk
     - 19,112
     - 1.343 / 1.440 / 1.611
     - 0.268
     - 0.253
   * - fast
     - hclk
     - 103
     - 0.249 / 0.255 / 0.265
     - 0.016
     - none

The sample_clk skew of 0.387 ns at the slow corner is the spread of the
late arrivals over every register sink, the gated branches among them. The
SRAM lead is the registers' mean arrival less the six SRAM clock pins' mean
arrival, with routed parasitics: 0.567 ns at the slow corner against the
planned 0.6 ns.

Routing
-------

* Global route (``flow/fastroute.tcl`` adjustments 0.65, 0.5, 0.15, 0.15 on
  Metal2 to Metal5): **no overflow**; Metal2 49.3%, Metal3 50.1%, Metal4
  10.3%, Metal5 11.6% of resources. Its repair (setup margin 0.29 ns, hold
  margin 0.05 ns, 720 s) inserted 802 buffers and 66 hold buffers and ended
  at -0.383 ns with global-route parasitics.
* Antennas: ``flow/macro_antennas.tcl`` put 622 diodes beside SRAM pins and
  the gates that SRAMs drive before global routing; the global router's
  repair took 143 violations to 0 with 44 jumpers and 162 diodes.
* Detailed route: **0 violations**, 7.70 m of wire (Metal2 2.09 m, Metal3
  3.33 m, Metal4 0.96 m, Metal5 1.31 m), 1,290,132 vias, 0 antenna
  violations after its own rounds; 28 min 47 s at 12 threads, peak 10.6 GB.
* Fill: ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, no decaps.

Timing on the routed base
-------------------------

The flow's final report (OpenRCX extraction): WNS -0.02 ns, TNS -0.02 ns at
the slow corner.

``make timing-report`` (``flow/timing_report.tcl``, extracted parasitics, one
corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - slow
     - -0.020 / -0.020
     - -0.023 / -0.029
   * - fast
     - +2.382 / 0.000
     - +0.020 / 0.000

At the slow corner 4 endpoints lie within 0.29 ns of setup slack (1 of them
failing): the endpoints that 6.9444 ns would fail, against the 7,910 (4% of
197,771 standard cells) that the ECO may change (finding 1). The base holds
233 hold buffers, 41 of them on SRAM inputs (finding 11). The hold misses
at the slow corner are on SRAM data inputs (``A_DIN``), where the lead is
largest.

Timing ECO on the routed base (``make eco``)
--------------------------------------------

``flow/eco.tcl`` in the flow variant ``eco``, 5 threads: the routed base with
its extracted parasitics at both corners, repair of setup at 7.2338 ns
(margin 0) and of hold (margin 0.05 ns), the new cells legalized with every
other cell locked, incremental global and detailed routing, fill, then the
stock final report (extraction) and GDS.

* Edits: 12 hold delay cells (``sg13g2_dlygate4sd3_1``; the worst hold
  endpoints were SRAM data inputs, and the count of hold cells that drive an
  SRAM input stayed at 41) and one pin swap on the worst setup path; no cell resized, moved or
  removed; 26 nets routed again.
* Detailed routing: 268 violations after the first pass (199 of them Metal1
  spacing), 0 after the fifth; 0 antenna violations.
* ``make utilization-check``: 52.87% (2,952,909 um2 in 197,783 instances).

.. list-table::
   :header-rows: 1

   * - Corner (``make timing-report``, extracted)
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - slow
     - +0.110 / 0.000
     - +0.060 / 0.000
   * - fast
     - +2.382 / 0.000
     - +0.039 / 0.000

Three endpoints now lie within 0.29 ns of setup slack, none failing. The
flow's final report on the ECO database reads WNS +0.11 ns, TNS 0.
``make clock-tree-check`` on it: sample_clk 2.889 / 3.081 / 3.274 ns, skew
0.385 ns, SRAM lead 0.567 ns at the slow corner; 1.888 / 2.021 / 2.201 ns,
skew 0.313 ns, lead 0.364 ns at the typical corner; 1.343 / 1.440 / 1.610
ns, skew 0.266 ns, lead 0.253 ns at the fast corner; hclk skew 0.028, 0.022
and 0.018 ns.

Power grid
----------

The flow's own drop analysis (final report, its default source model):
worst VDD drop 59.7 mV, 4.98% of 1.2 V. The specification's 3% is judged by
``signoff``'s ir check (runs/signoff.csv, signoff/pending).

Full sign-off
-------------

``signoff run signoff/beluga_cfr.toml --out build/signoff/full -j 4 --record``
on the ECO database and its GDS (variant ``eco``), both modes (func, shift)
at the slow, typical and fast corners; runs/signoff.csv is its record. A
first attempt at ``-j 10`` ran the machine out of memory (the sign-off
process itself held 14 GB next to the DRC decks and the ECO run) and was
stopped by the kernel; it is not counted.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items
   * - lock
     - PASS
     - 2 of 2
   * - design
     - PASS
     - 14 of 14
   * - bench
     - PASS
     - 12 of 12
   * - coverage
     - PASS
     - 3 of 3
   * - mutants
     - PASS
     - 2 of 2
   * - gatesim
     - PASS
     - 16 of 16
   * - size
     - OPEN
     - 1 of 2
   * - equiv
     - PASS
     - 6 of 6
   * - rtl
     - FAIL
     - 4 of 6
   * - structure
     - PASS
     - 7 of 7
   * - crossings
     - PASS
     - 9 of 9
   * - frozen
     - N/A
     - none
   * - placement
     - PASS
     - 3 of 3
   * - macros
     - PASS
     - 15 of 15
   * - grid
     - PASS
     - 7 of 7
   * - routing
     - PASS
     - 6 of 6
   * - antenna
     - PASS
     - 1 of 1
   * - power
     - PASS
     - 4 of 4
   * - ir
     - PASS
     - 2 of 2
   * - drc
     - ERROR
     - 2 of 3
   * - lvs
     - PASS
     - 12 of 12
   * - corners
     - PASS
     - 12 of 12
   * - parasitics
     - PASS
     - 3 of 3
   * - slack
     - FAIL
     - 35 of 42
   * - clocks
     - PASS
     - 16 of 16
   * - electrical
     - FAIL
     - 8 of 19
   * - sdc
     - PASS
     - 23 of 23
   * - constrained
     - PASS
     - 19 of 19
   * - exceptions
     - PASS
     - 3 of 3
   * - rebuilt
     - N/A
     - none
   * - levels
     - N/A
     - none
   * - goals
     - PASS
     - 4 of 4
   * - faults
     - PASS
     - 2 of 2
   * - record
     - N/A
     - none

Verdict: SIGNOFF FAIL, 25 checks passed; rtl, drc (ERROR: two deck parts past
the 180 min time-out), slack and electrical failed; size open. Figures of the
run: power 268.8 mW on the workload at 7.2338 ns (clock 111.9 mW), static IR
drop 0.15% on VDD and 0.14% on VSS with ideal supplies at the TopMetal1 pins,
func setup slack -0.321 / +1.712 / +2.472 ns and hold +0.085 / +0.049 /
+0.023 ns at the slow, typical and fast corners, 7.70 m of wire. The deck
parts that finished (front end, back end, wells and four more) found 0
markers.

Worst failing paths
~~~~~~~~~~~~~~~~~~~

* func, slow corner, setup -0.321 ns: ``u_up_mix.gen_up.factor[11]`` to
  ``product_q[14]`` in stage 0, lane 0. The launch register drives a 1x
  fanout buffer (74.5 fF, 0.53 ns); an ``o21ai_1`` drives 90 fF (1.16 ns)
  and the last ``xor2_1`` 125 fF into the capture flop (1.30 ns, 1.6 ns of
  slew, so 0.64 ns of setup time). The flow's extraction at nominal RC read
  +0.110 ns for the same database; sign-off's slow corner scales the
  capacitance by 1.12. The next ECO round reads sign-off's own parasitics.
* shift, slow corner, recovery -8.55 ns and setup -7.77 ns: sample_rst_n
  into the hclk reset synchronizer, the hclk flops it clears, and the first
  stage of the bank-state synchronizer. test_mode bypasses the reset
  synchronizers, so in shift mode the port reaches hclk flops directly, and
  the shift SDC bounded the sample_clk-to-hclk crossing with the handshake's
  6.9 ns from a port whose budget is 10 ns. A trial cut (false path from
  sample_rst_n to hclk in the shift SDC) cleared the shift mode in
  ``signoff --only slack`` (41 of 44 items, only the func miss above left),
  but ``signoff --early`` then failed the constrained check: the crossing to
  the hclk flops' resets had no bound. The cut was not kept; both shift rows
  stay open.


The project's own checks
========================

These scripts check what ``signoff`` does not: the floorplan targets, the
scan chains, unknown values after reset, utilization as the specification
defines it, and the clock trees. None of them repeats a check of
``signoff``. Each was run once on a bad input and failed; the table gives
that input and what the script reported.

.. list-table::
   :header-rows: 1

   * - Script (target)
     - Checks
     - Bad input and result
   * - ``tests/floorplan_check.tcl`` (``make floorplan-check``, in CI)
     - outline 2:1, utilization ceiling, SRAM roles, orientation, sides and
       halos, channel blockages, pin sides and centring, routing layers,
       TopMetal2 empty, supply pins, macro legality; the scan chains traced
       through the netlist from each scan_in (eight chains, 0 to 6 on
       sample_clk within one flop, 7 on hclk, every scan flop on one chain,
       enables on scan_en, the chain going on only through scan flops'
       scan inputs (so no SRAM is on one), no chain ending on a
       synchronizer's first stage, each chain's end gated onto scan_out by
       scan_en)
     - the placed database of commit 2c0eae6's flow: 316 port-buffer supply
       pins on no supply net (FAIL; the flow then gained
       ``flow/supplies.tcl``). Chains: the placed database of
       commit 0d7bb86's RTL with the scan inputs of the sixth flops of
       chains 0 and 7 swapped by a script: FAIL on three items (chain 0
       holds hclk flops and does not reach scan_out[0], chain 7 holds
       sample_clk flops, the sample_clk chains are 103 to 2,731 flops long);
       the unaltered database passes all 98 items
   * - ``tests/scan_shift.sh`` (``make scan-check``)
     - shifts a pattern through every chain of the placed netlist at 25 MHz
       in Icarus with the kit's cell models and compares what comes out
     - the chain list of the placed database of commit 0d7bb86's RTL with
       the sixth and seventh flops of chain 0 swapped: FAIL, chain 0 with 2
       flop checks wrong (scan_out itself showed 0 of 25 bits wrong, so
       the swap is caught by the flop checks, not at the port); the
       unaltered list passes all 8 chains, 19,215 flops
   * - ``tests/four_state.sh`` (``make four-state``)
     - four-state simulation in Icarus from power-up through both resets
       and traffic; no control output (out_valid, out_symbol, out_frame,
       scan_out, hreadyout, hresp) is unknown after reset
     - a copy of the RTL whose AHB-Lite slave resets ``hreadyout`` to X
       (``tests/four_state.sh /tmp/bad_rtl``): FAIL, 1,038 unknown control
       outputs in 3,871 checks
   * - ``tests/utilization.tcl`` (``make utilization-check``)
     - standard cells and SRAMs over the core on the routed database, fill
       cells left out, against the 54% ceiling
     - the routed trial database with the ceiling set under the measured
       value (``UTILIZATION_CEILING``): FAIL
   * - ``tests/clock_tree.tcl`` (``make clock-tree-check``)
     - insertion delay and skew of sample_clk and hclk at the register and
       SRAM clock pins, one corner a session, with the routed parasitics;
       the SRAM clock lead
     - a placed database without a clock tree: FAIL (no tree found)
   * - ``flow/timing_gate.tcl`` (``make place-gate``)
     - placed slack at 7.2338 and 6.9444 ns against the gate's -0.36 and
       -0.35 ns
     - the placement of commit f3bf9de: FAIL, -1.116 and -1.406 ns
       (runs/placement_gate.rst)

Two scripts of the hand-off views (``make handoff``) stop on what they cannot
read, and were run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Script
     - Does
     - Bad input and result
   * - ``flow/handoff_derate.py``
     - adds the derate's share, flat timing with the derate minus flat timing
       without it, to each setup and hold arc of a raw timing model; stops on
       an unparsed line, an arc without both flat figures and a flat figure
       without an arc
     - the typical corner's files of the base with the line ``in_valid
       sample_clk setup`` removed from the figures without derate: exit 1,
       "no figure for in_valid sample_clk setup"; the raw model with every
       ``related_pin`` of sample_clk renamed: exit 1, "no flat figures for
       in_frame sample_clkx hold"
   * - ``flow/handoff_scan_en.tcl``
     - times scan_en with the shift SDC and scan_en's case analysis removed;
       stops when that case analysis is not found and when no constrained
       path leaves scan_en
     - a copy of the shift SDC whose case analysis names ``scan_en_x``:
       exit 1, "the case analysis of scan_en was not found"

The comparison step (``flow/handoff_compare.tcl``) fails on a figure that
either side lacks; with the derate fold its setup and hold differences read
0.000 ns, which tests the raw model against flat timing without the derate.

Two of these failing inputs stand in the sign-off configuration as
``[[fault]]`` entries (``tests/faults/``): the AHB-Lite slave's hreadyout
reset to X must fail ``make four-state``, and the swapped chain must fail
``make floorplan-check``; ``signoff --only faults`` and the full sign-off
pass both (2 of 2).

``flow/timing_report.tcl`` (``make timing-report``) is a report, not a check: it
lists setup and hold at a corner, the endpoints within the 0.29 ns that the
144 MHz ECO removes, and the hold buffers.

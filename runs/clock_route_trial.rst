Clock tree and global route trial
=================================

The tree, global-route and sign-off scripts were first run on the placement of
commit f3bf9de (build/flow_trial_f3bf9de, four and six threads), to find the
faults of the scripts before the placement that meets the gate reached them.
The RTL of that placement is superseded, so none of its timing stands for the
block.

What the trial found
--------------------

* ``flow/cts.tcl`` stopped at the first SRAM (FLW-0031): its read data reaches
  the capture registers through the enable multiplexers that synthesis puts in
  front of each flop, and the script followed buffers only. It now follows any
  combinational cell to the first registers.
* The tap search timed the whole design once for each candidate tree level:
  one SRAM took about ten minutes. The level is now chosen from the arrival at
  each level's driver plus an assumed 0.15 ns for the tap buffer, and the lead
  is measured once all six taps are in. On the placement of 26ae3cd the
  estimate came out 0.05 to 0.10 ns above the measured lead (0.51 to 0.56 ns
  measured against the 0.6 ns planned).
* The stock flow's tree stage reads ``3_place.odb``, a copy of the detailed
  placement before the placement timing repair, so the tree started from a
  placement with 15,749 failing endpoints and its repair ended at -1.090 ns
  (TNS -4,351.2 ns, 195 hold buffers). ``make cts`` now copies the repaired
  placement (``3_6``) in first.
* Global routing with the layer adjustments of ``flow/fastroute.tcl`` took 72 s
  with no overflow: Metal2 51%, Metal3 51%, Metal4 13% and Metal5 13% of their
  resources. ``flow/macro_antennas.tcl`` placed 622 diodes beside SRAM pins
  and the gates that SRAMs drive; the global router's antenna repair then went
  from 182 violations to none (54 jumpers, 187 diodes). Incremental repair
  after global routing was switched off for this trial.
* ``signoff run --only crossings -D stage=5_1_grt`` could not read the netlist
  written from the database: each SRAM tap buffer and its net had the same
  name, which Yosys refuses. Tap and split nets now end in ``_net``.
* ``tests/clock_tree.tcl`` on the tree database, placement parasitics:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Clock
       - Registers
       - Insertion min / mean / max (ns)
       - Skew (ns)
       - SRAM lead on the mean (ns)
     * - slow
       - sample_clk
       - 18,556
       - 3.029 / 3.267 / 3.410
       - 0.381
       - 0.475
     * - slow
       - hclk
       - 103
       - 0.437 / 0.445 / 0.453
       - 0.016
       - none
     * - fast
       - sample_clk
       - 18,556
       - 1.412 / 1.615 / 1.744
       - 0.332
       - 0.173
     * - fast
       - hclk
       - 103
       - 0.193 / 0.200 / 0.206
       - 0.013
       - none

  On the placed database without a tree the script fails, as it should: both
  ports drive their registers directly (17,602 and 103 pins).

Closure of the base
===================

The last whole sign-off (runs/signoff.csv, RTL 0d7bb86) failed slack,
electrical, rtl and drc, with size open. Each class was taken to its cause in
the flow, the constraints or the synthesis; the RTL is unchanged. This record
lists the classes and the runs that judged each fix. The records named in the
table hold the tool lines and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 26 12

   * - Class
     - Miss
     - Cause
     - Fix and result
     - Record
   * - slack, func
     - setup -0.321 ns at the slow corner, where the flow read +0.110 ns
     - the flow read the nominal SPEF at both corners; sign-off scales
       capacitance by 1.12 (slow) and 0.88 (fast)
     - corner SPEF in the flow; flow and sign-off then agree to the
       picosecond; the post-route repair on them met setup (+0.051 ns) and
       hold (+0.028 ns) at sign-off
     - post_route_parasitics.rst
   * - slack, shift
     - recovery -8.55 ns, setup -7.77 ns from sample_rst_n into hclk flops
     - test mode bypasses the reset synchronizers, and the shift SDC timed
       the reset pins as data
     - the tester holds both resets high for the whole test (plan, Scan
       test); case analysis in the shift SDC; shift slack, sdc, constrained,
       exceptions and crossings pass
     - this record
   * - electrical
     - SRAM address slew 0.80 ns (limit 0.595), read-data load 96.6 fF
       (limit 64), 6,932 pins over 0.64 ns, seven scan ports unbuffered
     - no slew limit of the design's own; capture registers and address
       drivers up to 745 um from their pins; the chains were stitched after
       the port buffering; the post-route repair timed edited nets by wire
       load models
     - slew limits in both SDCs (plan, Slew limits); pin registers and
       drivers placed at the SRAM pins; a buffer at every scan port;
       global-route estimates for the repair's own edits
     - this record (rebuilt base)
   * - rtl
     - 6,553 of 18,937 registers differ, 998 / 602 unpaired
     - memory passes renamed array words; equal registers were merged
     - arrays mapped to flops first, keep on every flop; the rtl check
       passes on the synthesized netlist, 7 of 7 items
     - rtl_names.rst
   * - drc
     - two deck parts past the 180-minute time-out
     - 800,329 narrow fill cells merged into each row's tie rail
     - wide fill cells first; the latch-up part then ran in 52 minutes with
       0 markers; the active part (Act.c) still does not finish, a fault of
       the command
     - drc_runtime.rst
   * - size
     - 163,220 logic cells against 93,000
     - the setting derived from the first estimate of 31,000 cells
     - the specification's setting is now 292,000 (plan, Size)
     - first_synthesis.rst
   * - mutants
     - survivors 13, 15, 107
     - each changes only behaviour the specification leaves open
     - no test added; listed
     - mutants.rst

Rebuilt base
------------

The base was built again from synthesis twice with the closure's flow. The
first rebuild kept the earlier synthesis and tests the placement, slew and
post-route changes; the second has every change, the synthesis that keeps
register names and the frozen outline among them.

Placement gate (``flow/timing_gate.tcl`` on ``3_6_place_repair_timing.odb``,
slow corner, placement parasitics, ideal clocks; the gate allows -0.36 ns and
-0.35 ns):

.. list-table::
   :header-rows: 1

   * - Placement
     - 7.2338 ns
     - 6.9444 ns
     - Worst path
   * - routed base of the last sign-off (RTL freeze)
     - +0.168 ns
     - -0.121 ns
     - (runs/placement_gate.rst)
   * - first rebuild (slew limits, SRAM pin placement)
     - +0.033 ns
     - -0.256 ns
     - stage 0 transform engine, stage 0 to stage 1 adder
   * - second rebuild (every change)
     - +0.308 ns
     - +0.019 ns
     - stage 1 transform engine, last stage into the return entries

The five worst endpoints at 6.9444 ns of each rebuild lie in a transform
engine, on paths between its own registers; none starts or ends at a moved
SRAM pin cell. Keeping the RTL's register copies apart, where synthesis had
merged them, is the likely source of the second rebuild's better figures; it
was not tested on its own.

Third rebuild, from an empty build folder
-----------------------------------------

``make finish NUM_CORES=8`` from an empty build folder on a new machine
(RTL and flow of commit f4a6b66) built the base to GDS in 165.8 minutes of
wall time. Stage times from the flow's logs: synthesis 2.6 min, floorplan
1.9 min, global placement 15.6 min, resizing 14.6 min, detailed placement
4.1 min, placement timing repair 6.0 min, clock tree 11.0 min, global route
with its repair 23.6 min (0 overflow; Metal2 50.7%, Metal3 51.5%), detailed
route 55.0 min, corner extraction and post-route repair about 21 min (102
cells added, 35 resized, 307 nets rerouted), final report with extraction
9.5 min, GDS 0.3 min. The rtl check on its placement passed
(runs/rtl_names.rst). The whole sign-off of this database was not run in
that session, so its slack, electrical and drc results are not known; the
pending rows for electrical and drc stay until a run judges them.

Fourth rebuild and its whole sign-off
-------------------------------------

``make finish NUM_CORES=8`` from an empty build folder on a new machine (RTL
and flow of commit 0a6a316, the same design as the third rebuild) built the
base to GDS in 158 minutes of wall time, with a four-thread CI run beside it
for the first 28 minutes. Stage times from the flow's logs: synthesis 2.3
min, floorplan 1.7 min, global placement 13.0 min, resizing 12.7 min,
detailed placement 3.9 min, placement timing repair 5.9 min, clock tree 9.2
min, global route with its repair 20.2 min, detailed route 57.5 min, fill 0.2
min, corner extraction 1.0 min, post-route repair 19.7 min (102 cells added,
35 resized, 307 nets rerouted, the same counts as in the third rebuild),
final report 10.1 min, GDS 0.3 min.

The project's own checks on it (``make floorplan-check scan-check four-state
utilization-check clock-tree-check timing-report NUM_CORES=2``) all passed:
floorplan check all items, scan shift through all 8 chains (19,319 flops),
four-state, utilization 53.89% against the 54% ceiling (3,016,435 um2 of
standard cells in 204,060 instances and 341,655 um2 of SRAMs), clock trees at
all three corners, and the flow's timing report at 7.2338 ns (setup +0.311 ns,
hold +0.080 ns at the slow corner; hold +0.028 ns at the fast corner; no
endpoint within the 0.29 ns that the ECO removes).

Slew repair and the release sign-off
------------------------------------

The whole sign-off of the fourth rebuild (build/signoff/full, recorded in
runs/signoff.csv) was SIGNOFF OPEN on one class, electrical slew: 21 pins at
up to 0.704 ns against 0.64 ns. Its cause and fix are in Slew repair on
extracted parasitics (runs/slew_repair.rst): a new last stage of the base
flow judges every net by the extraction of its route. On the fourth
rebuild's post-route repair output it took an extraction (1 min), one pass
(17 min: 17 drivers resized, 18 buffers added, 95 nets routed again) and a
counting pass with its extraction (3 min), about 21 minutes that the fourth
rebuild's 158 did not have, so the base flow from an empty build folder is now
about 179 minutes at 8 threads by these stage times (the final report and GDS
took 13 min, as before). That sum is an estimate: ``make signoff`` has not been run from an
empty build folder as one command with this stage.

``signoff run signoff/beluga_cfr.toml -j 3 --release`` on that database
(commit 527daf5, build/signoff/base_release, 58 min) gave **SIGNOFF PASS**:
31 checks passed with an empty pending list, frozen, rebuilt and levels had
nothing to judge, and record found all 17 figures within 2% of the fourth
rebuild's runs/signoff.csv, so the file was not written again. Setup +0.309
ns (slow), hold +0.028 ns (fast), shift setup +5.30 ns, worst slew 0.607 ns,
power 271.8 mW, drop 0.131% / 0.132%, lvs 12 of 12, drc with 590 rules and no
marker. A release run of over 10,000 cells leaves out the kit's extra DRC
rules (its note); those ran to the end with 0 markers on the fourth rebuild
(runs/drc_runtime.rst). The project's own scripts passed on the same database
(runs/slew_repair.rst, section The repaired base).

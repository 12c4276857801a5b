Integration notes
=================

Beluga-CFR is the crest factor reduction block of one transmit path, and the
chip holds two instances of it, one a path. Each instance is a flat hard block
in IHP SG13G2 with two CFR stages in series, six single-port SRAMs and an
AHB-Lite slave, built at ``CARRIERS`` = 2. The composite enters on the west
edge and leaves on the east edge 512 samples later. The registers are reached
through the AHB-Lite port on the north edge, and the sample clock, the resets
and the test pins sit on the south edge.

What is seen at the ports and in the registers is given in the Beluga-CFR
interface. These notes cover what the chip needs to place, connect, time,
power and test the block.

The figures and hand-off views in these notes are those of release 1.0's
databases unless a passage names 1.1. The repository's head (1.1) has its
own two databases, built by the same flow with the repaired RTL and signed
off: the base by a whole run with the kit's extra DRC rules and the 144 MHz
database by a release run, both SIGNOFF PASS (README, Status, which gives
their figures: setup +0.346 ns at 7.2338 ns and +0.057 ns at 6.9444 ns, hold
+0.049 ns, 52.63% utilization). Their hand-off views have not been built.

Databases
---------

The block comes as two databases of the same netlist, floorplan, pins and
power grid. They differ in the sample clock that they are timed for and in the
cells that the timing ECO resizes, adds or moves.

.. list-table::
   :header-rows: 1

   * - Database
     - Sample clock
     - Made by
     - Results folder
     - Sign-off configuration
     - Status
   * - base
     - 138.24 MHz (7.2338 ns)
     - ``make finish``
     - ``build/flow/results/ihp-sg13g2/beluga_cfr/base/``
     - ``signoff/beluga_cfr.toml``
     - built to GDS; signed off (SIGNOFF PASS, release run)
   * - ECO
     - 144 MHz (6.9444 ns)
     - ``make eco``, from the base's routed database
     - ``build/flow/results/ihp-sg13g2/beluga_cfr/eco/``
     - ``signoff/beluga_cfr_eco.toml``
     - built to GDS (0 cells changed); signed off (SIGNOFF PASS, whole run and release run)

The base is signed off. Its database is the fourth rebuild from an empty
build folder (Closure of the base, section Fourth rebuild and its whole
sign-off, runs/closure.rst), taken through the base flow's last stage, the
slew repair on extracted parasitics (Slew repair on extracted parasitics,
runs/slew_repair.rst), and the stock final report and GDS. Its release
sign-off (``signoff run signoff/beluga_cfr.toml -j 3 --release``,
build/signoff/base_release) gave SIGNOFF PASS with 31 checks passed and an
empty pending list. Setup is met by 0.309 ns at the slow corner and hold by
0.028 ns at the fast corner, no pin is over its slew, capacitance or fanout
limit, drc (without the kit's extra rules, which a release run of this size
leaves out) and lvs are clean, and the static drop is 0.132%.

Release 1.0 rebuilt both databases in one ``make signoff NUM_CORES=8`` from
an empty build folder (Release 1.0, runs/release.rst): the base's netlists
and DEF came out byte-identical to the database above, and both release
sign-offs of that run gave SIGNOFF PASS (base 31 checks, 144 MHz database 32
checks). The hand-off views were built from that build.

``make eco`` copies the base's final database and its corner SPEF files as
round 0 and times it at 6.9444 ns. Each of the ``ECO_ROUNDS`` rounds that
follow (two by default) runs ``flow/eco.tcl``:

* repair of slew, capacitance and fanout, then of setup at 6.9444 ns with a
  0.05 ns margin, then of hold at the slow and fast corners with a 0.05 ns
  margin, all under the 54% utilization ceiling
* legalization of the new and resized cells with every other cell locked
* incremental routing of the touched nets, extraction at each corner and a
  timing report (``flow/eco_report.tcl``)

A hold miss at either corner, a global-route overflow, a route or antenna
violation or an unrouted net stops the rounds. The last round becomes the ECO
database, with its own final report and GDS. ``make eco-changes`` then holds
it to the ECO's limits against the base: at most 4% of the base's standard
cells changed (fill and taps left out), no SRAM moved, the Metal5 grid
unchanged, and no register or clock cell added. The ECO's sign-off
configuration keeps a frozen table on the base database for logic, clock
tree, ports, pins, pin order, outline and the TopMetal1 and TopVia1 layers.

Two ECO rounds ran on the slew-repaired base (144 MHz ECO rounds,
runs/eco_rounds.rst). The base already meets 6.9444 ns by the flow's corner
extraction (setup +0.020 ns at the slow corner, hold +0.080 and +0.028 ns at
the slow and fast corners), so the rounds found nothing to repair, and the
slew repair after them found no net within 5% of its limit. ``make
eco-changes`` counts 0 of 204,078 standard cells changed against the base,
with the SRAMs and the Metal5 grid unchanged: the ECO database carries the
base's netlist and placement, timed for 144 MHz. Its whole sign-off
(``signoff run signoff/beluga_cfr_eco.toml -j 3 --record``,
build/signoff/eco_full) gave SIGNOFF PASS with 31 checks passed: setup
+0.020 ns at the slow corner at 6.9444 ns, hold +0.028 ns at the fast corner,
equiv and frozen against the base, drc with the kit's extra rules and no
marker, 282.9 mW on the workload at 144 MHz and 0.137% of static drop. The
rounds can size cells and swap pins. Every attempt at a round that buffers or
moves cells on the routed database stopped in the installed OpenROAD's
resizer, with RSZ-0074 when the saved global routes were loaded and with
Signal 11 in the global router when they were not (runs/eco_rounds.rst,
Round 1), so such a round is not yet possible; none was needed.

Hand-off views
--------------

``make handoff`` writes the views of both databases, ``make handoff-base`` or
``make handoff-eco`` those of one (``flow/handoff.mk``). They go to
``build/handoff/base/`` and ``build/handoff/eco/``. The targets only read the
databases and stop if one is missing. Each view is written again on every
run. The views of both databases were built on the slew-repaired base and
its ECO database (``make handoff HANDOFF_JOBS=2``, 25 minutes beside the
flow). The ECO database's models compare with its flat timing as the
base's do, and its written SDC carries the 6.9444 ns period.

.. list-table::
   :header-rows: 1

   * - Path in the database's folder
     - Contents
   * - ``gds/beluga_cfr.gds``
     - the database's final GDS (``6_final.gds``)
   * - ``lef/beluga_cfr.lef``
     - abstract, with every layer that the block occupies blocked over it
       (``write_abstract_lef -bloat_occupied_layers``)
   * - ``lib/beluga_cfr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of functional mode at each corner, from the routed
       database with that corner's SPEF, written without driving cells and
       loads, so the chip times its own drivers and loads. The block's 5%
       derate is folded into every setup and hold arc (below); the model as
       ``write_timing_model`` wrote it stays in
       ``work/beluga_cfr_<corner>_raw.lib``
   * - ``compare/flat_<corner>.txt``, ``compare/flat_noderate_<corner>.txt``
     - the arcs of flat timing of the routed block at each corner, with the
       functional SDC's derate and without it
   * - ``compare/compare_slow.rpt``, ``_typ.rpt``, ``_fast.rpt``
     - every arc of the model against flat timing of the routed block at the
       same corner (setup, hold, clock to output, combinational), with the
       difference, the smallest and largest difference of each kind of arc,
       the mean register clock arrival of each clock, and the ports without
       an arc. The step fails on a figure that either side lacks.
   * - ``netlist/beluga_cfr.v``
     - netlist for timing, simulation and equivalence, without fill, taps and
       other cells that have no signal pin (antenna diodes are kept)
   * - ``netlist/beluga_cfr_physical.v``
     - every cell, with supply connections, for LVS
   * - ``spef/beluga_cfr_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the routed extraction with its capacitance scaled 1.12, 1.0 and 0.88,
       as sign-off reads it (specification, Post-route parasitics)
   * - ``sdc/beluga_cfr_func.sdc``, ``sdc/beluga_cfr_shift.sdc``
     - constraints of each mode as OpenROAD writes them from the database,
       every budget figure and reference pin resolved
   * - ``sdc/source/``
     - the same two modes as committed in ``constraints/``
   * - ``pins/beluga_cfr_pins.txt``
     - every pin shape with direction, use, edge, layer, centre and size in
       um from the die's lower left corner, edge by edge in pin order. The
       TopMetal1 supply straps have the edge ``span``.
   * - ``scan/beluga_cfr_scan_chains.txt``
     - scan chain order, one flop a line (chain, index from scan_in,
       instance, clock). Both databases hand over the base's order, since
       the ECO adds no register.
   * - ``scan/scan_en_timing_slow.rpt``, ``_fast.rpt``
     - the window in which the tester may switch scan_en, which neither
       mode's SDC times (section Test modes and scan chains), with the shift
       SDC that it was timed with
   * - ``eco/`` (ECO database only)
     - ``flow/eco.tcl``, ``flow/eco_report.tcl``, ``flow/extract_corners.tcl``
       and ``flow/corner_parasitics.tcl``, each round's report
       ``roundN.rpt`` and all of them in ``rounds.txt``

The round reports give setup WNS and TNS at the slow corner and hold at the
slow and fast corners. Each round's count of added, removed, resized and moved
cells is printed in that round's flow log and by ``make eco-changes``, and is
not part of the round report.

The committed SDC takes the sample period from ``SAMPLE_PERIOD_NS`` (7.2338
ns unless set), and it sources the sign-off command's SDC procedures to place
the port budgets at the registers' clock arrival. The chip's tools should read
the written copies in ``sdc/``, which need neither, and whose ECO copies carry
6.9444 ns. Their reference pins are register clock pins inside the block, so
they serve for timing the block's netlist with its SPEF. At the chip, the
Liberty model carries the block's timing. No model of shift mode is written.

``write_timing_model`` leaves the SDC's 5% early and late derate out of the
setup and hold arcs that it writes, though its clock-to-output arcs carry it.
So each view step measures flat timing of the routed block at the model's
corner twice, with the functional SDC as it stands and with its four
``set_timing_derate`` lines removed, and ``flow/handoff_derate.py`` adds the
difference of the two, the derate's own share, to the rise and fall
constraint of that port's setup or hold arc. The share ranges over +0.027 to
+0.261 ns at the slow corner, +0.018 to +0.166 ns at the typical and +0.012 to
+0.112 ns at the fast (``logs/derate_<corner>.log``), and it makes every
setup and hold arc larger, that is, more pessimistic. The arcs are scalar,
since the SDC for the views has no driving cell, so one figure an arc is the
whole correction.

The comparison of each written model with flat timing of the routed
database, at the same corner and with the derate, gave these differences,
model minus flat (``compare/compare_<corner>.rpt``; ``make handoff
HANDOFF_JOBS=2`` on the repaired base and its ECO database, 25 minutes, the
same figures for both):

.. list-table::
   :header-rows: 1

   * - Arc
     - Rows
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - setup
     - 96
     - 0.000
     - 0.000
     - 0.000
   * - hold
     - 95
     - 0.000
     - 0.000
     - 0.000
   * - clock to output, late and early
     - 69 each
     - -0.002 to 0.000
     - -0.002 to 0.000
     - -0.002 to 0.000

Since the share is flat timing with the derate minus flat timing without it,
a setup or hold difference of 0.000 says that the raw model equals flat timing
without the derate, which is what the comparison tests independently of the
fold. Before the fold the raw models read setup up to 0.261 ns and hold up to
0.219 ns smaller than flat timing at the slow corner. The chip can time the
block from the model, or flat from its netlist and SPEF with the same result.
The ports without an arc are htrans[0], which the slave does
not read, scan_en and test_mode, which are held at 0 in functional mode, and
scan_out[7:0], which that hold ties low.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The fast corner pairs the kit's fast SRAM Liberty (-55 C) with the fast
standard-cell Liberty (-40 C), as the flow and sign-off read them.

Pins and edges
--------------

The die is 3550.08 x 1787.94 um and the core 3529.92 x 1765.26 um
(``BELUGA_CORE_SIZE`` in ``flow/config.mk``, frozen with the RTL). The die
adds 10.08 um to the core on the west and east and 11.34 um on the south and
north (Floorplan and power grid, section Outline). ``flow/pin_order.tcl``
fixes the pins at the floorplan, on routing tracks and centred on their edge,
at the preferred pitch unless the span that no SRAM covers is too short.
Buses run most significant bit first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
     - Pitch (um)
     - Order
   * - west
     - composite in
     - 35
     - Metal3
     - 7.56
     - north to south: in_valid, in_symbol, in_frame, in_i[15:0], in_q[15:0]
   * - east
     - composite out
     - 35
     - Metal3
     - 7.56
     - north to south: out_valid, out_symbol, out_frame, out_i[15:0],
       out_q[15:0]
   * - north
     - AHB-Lite
     - 87
     - Metal2
     - 4.80
     - west to east: hwdata[31:0], haddr[11:0], htrans[1:0], hsize[2:0],
       hwrite, hsel, hready, hclk, hreadyout, hresp, hrdata[31:0]
   * - south
     - test, resets, sample clock
     - 21
     - Metal2
     - 4.80
     - west to east: scan_in[7:0], test_mode, scan_en, sample_rst_n,
       sample_clk, hresetn, scan_out[7:0]

Pin counts and pitches are those of Floorplan and power grid, section Pins.
Each pin shape is 0.2 um wide and reaches 1.0 um into the die. The pin list
view gives every position. Signals use Metal1 to Metal5 only.

hburst, hprot and hmastlock are not ports, because the slave ignores them,
and the slave does not read htrans[0]. The chip's interconnect drives hready
with the bus's ready and takes hreadyout from the block. The register map
occupies 4 KB (haddr[11:0]).

Port budgets
------------

The functional constraints give every port a budget against its clock. A
budget counts from the clock as it arrives at the block's registers, not at
the clock pin. The SDC places each budget at the register whose clock arrival
lies nearest the mean of all registers, so the block's insertion delay is not
part of any budget. The chip must therefore either balance the neighbour's
clock with the block's mean register arrival, or time the block through its
Liberty model, whose arcs count from the clock pin and include that delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (max / min)
     - Base, 7.2338 ns
     - ECO, 6.9444 ns
     - What it asks of the neighbour
   * - in_valid, in_i, in_q, in_symbol, in_frame
     - sample_clk
     - input delay 45% / 0
     - 3.255 ns
     - 3.125 ns
     - the carrier combiner's clock to output and wire fit in 45% of the
       period, and its data hold until the edge
   * - out_valid, out_i, out_q, out_symbol, out_frame
     - sample_clk
     - output delay 50% / 0
     - 3.617 ns
     - 3.472 ns
     - the predistortion block's wire across the channel and its setup fit
       in 50% of the period, and its hold is met with 0 ns
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hresetn
     - hclk
     - input delay 8 / 0 ns
     - 8 ns
     - 8 ns
     - the AHB-Lite fabric delivers within 8 ns of the 20 ns period
   * - hreadyout, hrdata, hresp
     - hclk
     - output delay 8 / 0 ns
     - 8 ns
     - 8 ns
     - the fabric's paths from the outputs take up to 8 ns of the period
   * - scan_in[6:0], scan_out[6:0]
     - sample_clk
     - the composite budgets
     - 3.255 / 3.617 ns
     - 3.125 / 3.472 ns
     - no traffic in functional mode
   * - scan_in[7], scan_out[7]
     - hclk
     - 8 / 0 ns
     - 8 ns
     - 8 ns
     - no traffic in functional mode
   * - sample_rst_n
     - sample_clk
     - 6.9 ns to the reset synchronizer, no hold check
     - 6.9 ns
     - 6.9 ns
     - asynchronous assertion
   * - test_mode, scan_en
     - none
     - held at 0
     -
     -
     - static in functional mode

The percentages are the specification's, and the figures in ns follow from
them at each period (``constraints/beluga_cfr_func.sdc``, sections Composite in
and out, AHB-Lite, Scan ports and Sample reset). The ECO database keeps the
percentages, so its port budgets shrink with its period.

In shift mode both clocks run at 40 ns, and every data port (composite, AHB-Lite
and scan) has 10 ns of input and output delay against the clock of its chain
or interface, with 0 ns minimum. test_mode, scan_en and both resets are held
at 1 (``constraints/beluga_cfr_shift.sdc``).

Both modes assume the same neighbours at every port:

* every input, the clock pins included, is driven by sg13g2_buf_4
* every output drives 30 fF
* data transitions stay within 0.64 ns and clock transitions within 0.33 ns
  (specification, Slew limits)

The chip must drive the pins no more weakly than sg13g2_buf_4 and load the
outputs with no more than 30 fF. The Liberty models leave drivers and loads
out.

Both modes derate cell and net delays by 5% early and late. sample_clk and
hclk are asynchronous. The paths between them are bounded at 6.9 ns without
clock latency and have no hold check, so the chip must not relate the two
clocks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Setup / hold uncertainty
   * - sample_clk
     - south
     - 7.2338 ns (base), 6.9444 ns (ECO)
     - 40 ns
     - 0.217 / 0.05 ns in both databases, 1.2 / 0.05 ns in shift
   * - hclk
     - north
     - 20 ns
     - 40 ns
     - 0.6 / 0.05 ns, 1.2 / 0.05 ns in shift

The ECO database keeps the base's setup uncertainty of 0.217 ns (3% of 7.2338
ns). The sample clock is shared with the predistortion block. At 30.72 MSPS a
sample arrives every 4.5 cycles at 138.24 MHz and every 4.69 cycles at 144
MHz, and the block accepts one every 4 cycles or more (specification, Rates
and the sample slot).

The clock tree hangs each SRAM clock pin on an earlier tree level, so that the
SRAMs lead their neighbouring registers by about 0.6 ns (specification, SRAM
timing). The tree's figures for the block were recorded only on the routed
database of the first routed run (RTL 0d7bb86), by ``make clock-tree-check``
with routed parasitics (First routed run, section Clock trees). Insertion
there is the late rising arrival at each register's clock pin, SRAMs left out,
and the SRAM lead is the registers' mean arrival less the SRAM clock pins'.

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

At the typical corner the same run recorded only the repaired database after
its 7.2338 ns repair: sample_clk 1.888 / 2.021 / 2.201 ns with 0.313 ns of skew
and a 0.364 ns SRAM lead, and 0.022 ns of hclk skew.

For the slew-repaired base, the comparison report ``compare/compare_<corner>.rpt``
gives the mean register clock arrival of each clock, midway between early and
late and with an ideal transition at the clock pin, which is the point the
port budgets count from:

.. list-table::
   :header-rows: 1

   * - Corner
     - sample_clk (ns)
     - hclk (ns)
   * - slow
     - 2.787
     - 0.350
   * - typ
     - 1.808
     - 0.227
   * - fast
     - 1.280
     - 0.160

``make clock-tree-check`` on the same database, with the buf_4 driver at the
clock pins, read sample_clk at 2.946 / 3.137 / 3.351 ns (least, mean, most)
with 0.405 ns of skew and a 0.582 ns SRAM lead at the slow corner, 1.885 /
2.012 / 2.183 ns (skew 0.298 ns) at the typical and 1.316 / 1.406 / 1.546 ns
(skew 0.229 ns) at the fast corner, and hclk at 0.443, 0.283 and 0.194 ns mean
with at most 0.011 ns of skew. On the ECO database the comparison reads
sample_clk at 2.787 ns at the slow corner and 1.281 ns at the fast one.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Assertion
     - Release
     - Test mode
   * - sample_rst_n
     - south
     - asynchronous, active low
     - through two flops on sample_clk. The first sample accepted is the one
       at the third rising edge after the pin rises (the fourth if the rise
       falls in the synchronizer's capture window).
     - synchronizer bypassed, the pin clears the flops directly
   * - hresetn
     - south
     - asynchronous, active low (AMBA)
     - released synchronously to hclk by the system and used directly. A
       transfer in the first cycle after the rise gets the answer that the
       sample domain's state calls for.
     - the pin clears the flops directly

Both resets are described in full in the Beluga-CFR interface, section
Resets. For the chip:

* At power-up both resets must be asserted together, because the register
  handshake's own state clears only while both are asserted. Both clocks must
  run before the resets are released, since each is released on its clock.
* We recommend releasing sample_rst_n no later than hresetn. The slave answers
  every transfer with ERROR while it sees the sample domain in reset, until two
  to three hclk cycles after the internal sample reset ends, and that reset
  ends two to three sample_clk edges after the pin rises. Software should
  start register accesses after that, or repeat a read that ended with ERROR.
  A write that ended with ERROR because of a sample reset may still have
  taken effect.
* Either reset may be asserted alone. sample_rst_n alone returns the registers,
  the carrier bank, any commit and both stages to their reset values, and
  hresetn alone returns the slave to idle without touching the data path.
* sample_rst_n must be held low for at least two hclk cycles. A shorter pulse
  can let a read end with OKAY on an acknowledge from before the reset while
  the register bank performs it again.
* Where sample_rst_n is released before hresetn, the slave sees the release
  four to five hclk cycles after it.
* After a sample reset, out_valid stays low for the first 512 accepted
  samples, and each stage starts correcting only at the first frame whose
  carrier settings it took after the reset (status bits ``CORRECTING``).
* In test mode both pins must be held high for the whole test (below).

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Resets
     - Clocks
   * - functional
     - 0
     - 0
     - functional
     - 138.24 or 144 MHz, and 50 MHz
   * - scan shift
     - 1
     - 1
     - both held high
     - both 25 MHz
   * - scan capture
     - 1
     - 0
     - both held high
     - pulses at the shift period

In test mode the reset synchronizers are bypassed, and scan_en opens every
clock gate (sg13g2_slgcp_1) on its SCE pin. Every scan flop
(sg13g2_sdfrbpq_1, some possibly sized to sg13g2_sdfrbpq_2 by placement) has an
asynchronous clear, so the tester or a test-mode multiplexer in the chip must
hold sample_rst_n and hresetn high through shift and capture alike. Resets may
be asserted only before the first load of a pattern set or after the last
unload (Beluga-CFR interface, section Resets in test mode). Capture has no
constraints of its own: with the resets held, every capture path is a
functional path at a far lower rate (specification, Scan test).

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Clock
     - Flops (repaired base)
   * - 0 to 6
     - scan_in[0] to scan_in[6]
     - scan_out[0] to scan_out[6]
     - sample_clk
     - 2,746 in chain 0 and 2,745 in each other, 19,216 in all
   * - 7
     - scan_in[7]
     - scan_out[7]
     - hclk
     - 103

The chain lengths are counted in the chain order file that the hand-off
copies, ``scan/beluga_cfr_scan_chains.txt``, which is the same for both
databases.

``flow/scan_stitch.tcl`` stitches the chains after global placement. It cuts
the sample_clk flops into seven sectors by their angle about the middle of the
south edge, chain 0 taking the eastern sector, and walks each chain from its
scan_in pin to the nearest flop left. No chain mixes clocks, no chain ends on
a synchronizer's first stage, and no SRAM is on a chain. Each scan_out is the
last flop's output gated with scan_en, so it is low whenever scan_en is low,
in capture as in functional mode. Every scan pin has a sg13g2_buf_1 at the pin.

The shift simulation passed through every chain of the rebuilt base's final
netlist, 19,319 flops in eight chains (``make scan-check``; Closure of the
base, section Fourth rebuild and its whole sign-off).

scan_en is held by case analysis in both modes' SDCs, so sign-off does not
time it when the tester switches it between shift and capture. The hand-off
report ``scan/scan_en_timing_<corner>.rpt`` (``flow/handoff_scan_en.tcl``)
times it on the routed database with the shift SDC, scan_en freed and timed
from the edge of each shift clock at its port with 0 ns of input delay. Its
tree of 3,423 buffers reaches 18,851 + 365 sample_clk scan flops, 103 hclk
scan flops, 64 clock gates and the eight scan_out gates, with a worst slew of
0.590 ns at a load (slow). On both databases (``make handoff
HANDOFF_JOBS=2``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - scan_en may change, after the clock's edge at its port
     - Bound by
   * - sample_clk
     - slow
     - from +1.760 ns to +27.121 ns
     - hold at the scan flops' SCE; setup at scan_out (40 ns budget, 10 ns
       output delay)
   * - sample_clk
     - fast
     - from +0.952 ns to +28.364 ns
     - the same
   * - hclk
     - slow
     - from -1.473 ns to +25.656 ns
     - hold at the scan flops' SCE; setup at scan_out[7]
   * - hclk
     - fast
     - from -0.505 ns to +27.623 ns
     - the same

So the tester switches scan_en between 1.8 ns and 25.6 ns after the shift
clocks' edges at the ports, for instance in the middle of the 40 ns cycle.
An edge of scan_en at the clock edge itself breaks hold at the sample_clk
scan flops by up to 1.76 ns, since scan_en's tree is shorter than the clock
tree. Not measured:

* no fault coverage has been computed, and with the clears held inactive the
  patterns cover no stuck-at fault of the reset network
* the SRAMs are tested neither by scan nor by BIST (next section).

SRAM tie-offs
-------------

Each SRAM sits behind its wrapper (``cfr_sram_256x32``, ``cfr_sram_256x48``,
``cfr_sram_64x64``), which fixes the pins that the function does not use.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Connection
   * - A_CLK
     - sample_clk, from the tree level that gives the lead
   * - A_MEN, A_WEN, A_ADDR, A_DIN
     - the stage's logic, driven from cells at the pins
   * - A_REN
     - the inverse of the write enable
   * - A_DOUT
     - a capture register at the pins
   * - A_BM
     - tied high on every bit, so every write writes the whole word
   * - A_DLY
     - tied high
   * - A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN
     - tied low
   * - A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
     - tied low on every bit

No BIST pin reaches the block's ports, so the chip cannot run a memory test
on the six SRAMs through this block.

Power
-----

The block has one supply, VDD and VSS at 1.2 V. Inside, the SRAMs' VDD!,
VDDARRAY! and VSS! pins join VDD and VSS (``flow/pdn.tcl``). The grid
(Floorplan and power grid, section Power grid) has:

* Metal1 rails along the rows
* TopMetal1 straps running north to south, 2.2 um wide, one VDD and one VSS
  every 75.6 um, the first VDD at 13.6 um from the core's west edge,
  extended to the die's south and north edges, which are the block's supply
  pins (there is no core ring)
* Metal5 stripes over the coefficient and chip buffers, joined to the
  TopMetal1 straps, and stacked vias from the straps to the upright delay
  lines' Metal4 pins.

TopMetal2 belongs to the chip and is empty over the whole block. The
floorplan check confirmed this on the placed database (The project's own
checks). The chip feeds the block with its own TopMetal2 straps running west
to east, each joined by a via to every TopMetal1 strap of its net that it
crosses. The drop figures assume such crossings at a pitch of 100 um or less
(Floorplan and power grid, section Static drop), and these crossings are the
block's feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static drop of the block, ideal supplies at the 141 TopMetal1 pin
       shapes of each rail
     - 0.131% on VDD (1.57 mV), 0.132% on VSS (1.58 mV)
     - release sign-off of the slew-repaired base, ir check
       (build/signoff/base_release)
   * - Power on the workload at 7.2338 ns, typical corner
     - 271.8 mW
     - same run, power check
   * - Drop along a TopMetal1 strap between feed points 100 um apart
     - under 0.1 mV, estimated at 100 mW
     - Floorplan and power grid, section Static drop
   * - Flow's own drop analysis with its default source model
     - 59.7 mV (4.98%) worst on VDD
     - First routed run, section Power grid

The limit is 3% of 1.2 V, 36 mV a rail (Floorplan and power grid, section
Static drop). The chip's drop up to the feed points and the block's drop below
them add, so we share the limit between the two levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of each rail
     - Measured from
   * - block
     - 0.5% (6 mV)
     - the TopMetal2 crossings to every cell and SRAM supply pin
   * - chip
     - 2.5% (30 mV)
     - the chip's supply to every TopMetal2 crossing over the block, with the
       block at its full power

The block's share rests on the 0.132% that sign-off measured on the
slew-repaired base with the supply at every TopMetal1 pin shape, plus the strap drop between
feed points. The floorplan estimate puts that drop under 0.1 mV at 100 mW. It
grows with the current, so at the measured 271.8 mW it stays under 0.3 mV, and
the block's drop under about 1.9 mV (0.16%). The rest of the 0.5% is kept for
the 144 MHz clock, at which the ECO database's drop read 0.137%.

Not measured: the block's drop with its supply only at the TopMetal2
crossings has not been analysed. The flow's own analysis read 4.98% with a
source model whose feed points were not examined, which shows that the figure
depends strongly on where the supply enters. The split above holds only once
the block's drop has been analysed with sources at the chip's real crossings.
Power at 144 MHz is 282.9 mW on the workload at the typical corner (whole
sign-off of the ECO database, build/signoff/eco_full), and its static drop
0.136% on VDD and 0.137% on VSS.

Choosing a database
-------------------

Both databases have the same outline, pins, pin order, ports, TopMetal1
straps, SRAM places, registers, clock tree topology and scan chain order. The
ECO's frozen table and ``make eco-changes`` hold it to the base. Either one
therefore fits the same place in the chip's floorplan, grid and test program.

* Use the ECO database (144 MHz) when the predistortion block needs 144 MHz
  for its deeper memory model, since the two share the sample clock. Use it
  only once it is signed off.
* Use the base (138.24 MHz) when 144 MHz is not needed, or as the fallback if
  the ECO database is not signed off. The shared sample clock then runs at
  138.24 MHz or slower, the predistortion block's included.
* Take every view of one database as one set (GDS, netlists, SPEF, Liberty,
  SDC) and never mix the two.

The base is signed off; the ECO database's state is given under Databases.

Open items
----------

* **144 MHz ECO.** Signed off with 0.020 ns of setup slack at the slow
  corner, the least margin of any item in either database. Its wires differ
  from the base's on about 58 nets, which the rounds' detailed routing
  rewrote (runs/eco_rounds.rst).
* **Realignment and late first strobe (release 1.0).** In the released 1.0
  RTL, after a misplaced ``in_symbol`` or ``in_frame`` the output differs
  from the specification until the next ``in_frame``, and after a
  sample-domain reset, unless the first ``in_frame`` comes 7 modulo 8 samples
  after the reset's release, up to about 150 outputs from that strobe on
  differ where the input clips before it (runs/mutants.rst, sections
  Realignment and A late first strobe). With 1.0 the system should treat the
  output as unusable from a ``SYMBOL_ERR`` or ``FRAME_ERR`` event until the
  next frame has passed, and discard the first frame after a reset. The RTL
  of the repository's head corrects both and passes the bench runs
  ``late_strobe`` and ``realign``, which 1.0 fails; its two databases are
  signed off (README, Status).
* **Carrier holders, clip error and slave reset (release 1.0 and the 1.1
  RTL before its repairs).** The released databases give wrong outputs where
  frame strobes come closer than about 256 samples (one-symbol frames, or an
  ``in_frame`` within a frame's first symbol), wrap the clip error at
  THRESHOLD 1 and 2 with a full-scale input, may perform a write that ended
  with ERROR in the first hclk cycle after hresetn while the sample domain is
  in reset, and clear the slave's acknowledge synchronizer asynchronously
  under hclk registers that read it. With 1.0 the system should keep frame
  strobes at least 256 samples apart, keep THRESHOLD at 3 or more, release
  sample_rst_n no later than hresetn, and avoid a sample reset during a
  transfer. The repository's head repairs all four (runs/rtl_repairs.rst),
  with the new take rule that a set is taken at most once in 252 samples; its
  two databases are signed off (README, Status).
* **Realignment limits of 1.1.** The 1.1 specification still names some
  outputs around a misplaced strobe as undefined (Sequencer section,
  Realignment): whole symbols whose chips span a grid move, the outputs
  before a grid move unless the return chips near it are zero, and short
  reads after cuts under 6 samples. The system should treat them as unusable.
* **Liberty models.** The block's 5% derate is added to each setup and hold
  arc as one figure measured on flat timing (section Hand-off views). The
  setup and hold arcs are scalar, written with no driving cell, so they do
  not vary with the slew of the chip's driver at the port.
* **Surviving mutants** 13, 15 and 107 of 1.0 change nothing that the
  specification promises (Surviving mutants, runs/mutants.rst). With the 1.1
  specification and bench, 107 is caught; 13 and 15 remain.
* **rtl.** 78 of 19,740 register next states of the base rest on 20,000
  random cycles in 64 runs rather than on a proof.
* **DRC extra rules.** The base's release sign-off leaves out the kit's extra
  rules at this size. A drc-only run at three cores on the release build's
  base ran all 862 rules with no marker (runs/drc_runtime.rst), as the whole
  run of the ECO database did.
* **Not provided or not measured.** The drop with the supply at the chip's
  feed points, a Liberty model of shift mode, scan fault coverage, and any
  memory test of the SRAMs. scan_en is timed by a hand-off report, not by
  sign-off (section Test modes and scan).

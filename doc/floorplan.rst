Floorplan and power grid
========================

The block is flat. Two identical stages share the core from west to east, so the composite
enters on the west edge, crosses stage 0 and stage 1 in that order and leaves on the east
edge. Each stage owns three SRAMs, and the AHB-Lite slave sits at the north edge between the
two stages. Every figure below is computed by the flow scripts from the die, the SRAM LEF
sizes and the synthesized area. None is typed in as a coordinate.

Outline
-------

Utilization counts standard cells and SRAMs over the core area. The ceiling is 54% for the
base and for the ECO database, so the base is sized for 53.5%, which leaves the ECO about half
a point.

* SRAMs: 2 x (416.64 x 118.78) + 2 x (596.48 x 118.78) + 2 x (784.48 x 64.36) = 341,655 um2.
* Standard cells: the synthesized area without the synthesis buffers, plus the scan
  replacement counted flop by flop (sg13g2_sdfrbpq_1 is 63.5 um2, sg13g2_dfrbpq_1 49.0 um2),
  plus 18% for the clock tree and timing repair. Until the full RTL has been synthesized we
  take the estimate of 780,000 um2 (``STDCELL_AREA_UM2``).
* Core area = (cells + SRAMs) / 0.535, with width = 2 x height. The width is rounded up to
  two sites (0.96 um) and the height to a row (3.78 um).
* The die adds 21 sites (10.08 um) on the west and east and 3 rows (11.34 um) on the south
  and north. There is no core ring, because the TopMetal1 straps are the supply pins.

The plan's estimate and the full design give:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan's estimate
     - Full design (commit 974cb94)
   * - Standard cells, final estimate
     - 780,000 um2
     - 2,763,034 um2 (2,084,359 synthesized, 17,855 scan flops)
   * - Core
     - 2048.64 x 1024.38 um
     - 3449.28 x 1727.46 um
   * - Die
     - 2068.80 x 1047.06 um
     - 3469.44 x 1750.14 um
   * - Planned utilization
     - 53.45%
     - 53.40%

The full design needs 2.8 times the plan's core area, because it holds about
four times the cells the plan expected (``runs/first_synthesis.rst``).

``flow/outline.tcl`` prints the same lines from the real netlist at every floorplan, so the
outline follows the design until it is frozen with the RTL.

SRAM placement
--------------

The pins of every SRAM lie on one edge of the master, the bottom one in R0. Each macro is
turned so that this edge faces its logic.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Size (um)
     - Orientation
     - Pins face
     - Position
   * - Coefficient buffer (64x64)
     - 784.48 x 64.36
     - R0
     - south
     - flush with the north core edge, centred on its stage
   * - Chip buffer (256x48)
     - 596.48 x 118.78
     - MX
     - north
     - flush with the south core edge, centred on its stage
   * - Delay line (256x32)
     - 118.78 x 416.64 upright
     - R270
     - west
     - east end of its stage, centred between south and north

Each stage is half the core, 1024.32 um wide with the estimate. The transform engine and the
limiter sit between the coefficient and chip buffers, the decimator lanes west of them and the
interpolator lanes east. Centring both buffers on the stage leaves the gaps between the two
stages' buffers on the centre line of the block, where the AHB-Lite pins enter from the north
and the test and reset pins from the south.

The delay line starts from the east end of its stage less 60 um and its own width. For stage 1
this leaves a free column of at least 60 um beside the east edge for the output registers and
the out pins. The line then moves west, by less than one strap pitch, until a TopMetal1 VDD
strap falls inside its VDD! band (see below). With the estimate the delay lines stand at
x = 852.48 and 1879.68 um, and stage 1's is 60.26 um off the east core edge.

Keep-outs
---------

* Every SRAM has a 20 um halo. The rows are cut under the SRAM and its halo, so no cell can
  be placed there. The read-data registers therefore sit 20 um from the pins, which costs
  well under 0.1 ns.
* Any channel narrower than 40 um, between two SRAMs or between an SRAM and the core edge,
  gets a soft placement blockage. The outline from the estimate has no such channel. The
  closest SRAMs are the coefficient buffers, 239.84 um apart at the north edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pitch (um)
   * - Composite in (35)
     - west, centred
     - Metal3
     - 7.56 (two rows)
   * - Composite out (35)
     - east, centred
     - Metal3
     - 7.56
   * - AHB-Lite (87)
     - north, centred
     - Metal2
     - 4.80 (1.92 on the estimate's outline)
   * - Test and reset (21)
     - south, centred
     - Metal2
     - 4.80

Pins sit on routing tracks. The pitch is the preferred one, or the largest that fits the span
that no SRAM near that edge covers, halo included. On the north edge that span is the
199.84 um between the two coefficient buffers' halos, so the 87 AHB-Lite pins take 4 tracks
each. The pins are fixed, and the flow's pin placer leaves them in place.

Power grid
----------

The grid has three parts, and TopMetal2 is left empty for the chip.

* Metal1 rails, 0.44 um, follow the rows.
* TopMetal1 straps run north to south, 2.2 um wide, one VDD and one VSS every 75.6 um
  (VDD at 13.6 um from the core's west edge). They are the block's supply pins, 27 of each
  across the core. Stacked vias join them to every rail.
* Metal5 stripes run west to east over the coefficient and chip buffers, 2.0 um wide,
  alternating VDD and VSS every 10 um from 8 um off the SRAM's edge. The SRAMs' VDD!,
  VDDARRAY! and VSS! pins run north to south on Metal4 and are crossed by every stripe of
  their net. The 64x64 macro's VDDARRAY! band is only 18.9 um tall (45.47 to 64.36 um from
  its pin edge), and the VDD stripe at 47 to 49 um lies inside it. The stripes join the
  TopMetal1 straps above.

Upright, the delay lines' supply pins run west to east on Metal4, parallel to Metal5, so the
TopMetal1 straps cross them directly with stacked vias. The VDD! band of the 256x32 macro
runs 38.83 um from its pin edge. The floorplan puts one VDD strap at least 2.5 um inside that
band, and the next VDD strap, 75.6 um further east, then lies inside the VDDARRAY! band
(45.47 to 118.78 um). VSS! runs the full length and meets every VSS strap.

Static drop
-----------

The limit is 3% of 1.2 V, 36 mV per rail. The drop is estimated at an assumed 100 mW spread
over the 1.6 mm2 of the core that holds standard cells, which is 5.2e-8 A/um2. This figure is
an estimate until the sign-off power run replaces it.

* Metal1 rail: 0.307 ohm/um (0.135 ohm/sq over 0.44 um). Each rail carries 0.20 uA/um
  (one row height of current) and is fed every 75.6 um, so its drop is
  i r L^2 / 8 = 0.04 mV.
* Via stack from Metal1 to TopMetal1: about 42 ohm (20 ohm a cut, two cuts a level) for the
  15 uA of one strap crossing, 0.6 mV.
* TopMetal1 strap: 0.0095 ohm/um. Fed where the chip's TopMetal2 straps cross it, at an
  assumed 100 um pitch, it drops under 0.1 mV.

The drop is therefore set by the chip's feed points and the SRAMs' own grids, not by this
pitch. The platform's 75.6 um pitch stays, because each strap costs a stack of vias
through Metal2 to Metal5 on every row.

What was run
------------

The scripts run on the full design through global placement in CI, and
through the flow's timing repair on the placement (``make place-gate``).
``tests/floorplan_check.tcl`` passes on the global placement: 47.46% of the
core is cells and SRAMs before the clock tree and repair, the pins are
centred on their edges, the SRAMs lie inside the core in their orientations,
TopMetal2 is empty and every supply pin is on its net. The SRAM clock lead
was measured only on a trial netlist before the full RTL existed (0.58 to
0.65 ns at the slow corner); the clock tree, routing and drop of the full
design have not been run. The drop estimate above assumed 100 mW; the full
design will draw more, and the sign-off power run has to replace it.

Floorplan and power grid
========================

The block is flat. Two identical stages share the core from west to east, so the composite
enters on the west edge, crosses stage 0 and stage 1 in that order and leaves on the east
edge. Each stage owns three SRAMs, and the AHB-Lite slave sits at the north edge between the
two stages. The core size is fixed with the RTL (``BELUGA_CORE_SIZE``). Every other figure
below is computed by the flow scripts from the core, the SRAM LEF sizes and the settings in
``flow/config.mk``, and none is typed in as a coordinate. Coordinates are die coordinates in
um, with the origin at the die's south-west corner.

Outline
-------

Utilization counts standard cells and SRAMs over the core area. The ceiling is 54% for the
base and for the ECO database, so the outline is sized for 53.5%, which leaves the ECO about
half a point.

* SRAMs: 2 x (416.64 x 118.78) + 2 x (596.48 x 118.78) + 2 x (784.48 x 64.36) = 341,655 um2.
* Standard cells: the synthesized area without the synthesis buffers, plus the scan
  replacement counted flop by flop (sg13g2_sdfrbpq_1 is 63.5 um2, sg13g2_dfrbpq_1 49.0 um2),
  plus 18% for the clock tree and timing repair (``BELUGA_CELL_GROWTH``).
* Core area A = (cells + SRAMs) / 0.535, with width = 2 x height. The width is sqrt(2A)
  rounded up to two sites (0.96 um), and the height is half the width rounded up to a row
  (3.78 um).
* The die adds 21 sites (10.08 um) on the west and east and 3 rows (11.34 um) on the south
  and north. There is no core ring, because the TopMetal1 straps are the supply pins.

``flow/outline.tcl`` sized the core in this way up to the RTL freeze. The routed base of the
first routed run was built in 3529.92 x 1765.26 um, which is 7,354 sites by 467 rows. The
height follows from the width by the rule above (1764.96 / 3.78 = 466.9, so 467 rows). That
width is the result for a core area between 6.227 and 6.230 mm2, so that run's synthesis
planned 3.331 to 3.333 mm2 of cells and SRAMs at 53.5%.

We froze that outline with the RTL (commit b0ac131). The synthesis that keeps every register
is 0.6% larger, and sized from it the script gives a core of 3544.32 x 1772.82 um and a die of
3564.48 x 1795.50 um (6,400,024 um2), over the specification's die-area goal of 6,350,000 um2.
``BELUGA_CORE_SIZE`` now sets the core, and the script only prints the planned utilization,
which was 53.93% for that synthesis when the outline was frozen.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan's estimate
     - Frozen outline
   * - Standard cells, final estimate
     - 780,000 um2
     - about 3.02 mm2 (synthesis that keeps every register)
   * - Core
     - 2048.64 x 1024.38 um
     - 3529.92 x 1765.26 um (6,231,227 um2)
   * - Die
     - 2068.80 x 1047.06 um
     - 3550.08 x 1787.94 um (6,347,330 um2)
   * - Planned utilization
     - 53.45%
     - 53.93%

The planned 53.93% leaves the ECO less than a tenth of a point by the estimate, against the
half point that was planned. The routed base of the first routed run measured 52.87%, and the
rebuilt base has not been measured. The full design needs three times the plan's core area,
because it holds about four times the cells that the plan expected (First synthesis and the
sizing parameter).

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

Each stage is half the core, 1764.96 um wide, so stage 0 runs from x = 10.08 to 1775.04 and
stage 1 from 1775.04 to 3540.00. The transform engine and the limiter sit between the
coefficient and chip buffers, the decimator lanes west of them and the interpolator lanes
east. Both buffers are centred on their stage (x = 892.56 and 2657.52) and moved west onto a
site. The gaps between the two stages' buffers are then centred on the block's centre line
(x = 1775.04), where the AHB-Lite pins enter from the north and the test and reset pins from
the south. The coefficient buffers are 980.48 um apart and the chip buffers 1168.48 um.

The delay line starts from the east end of its stage less 60 um and its own width, which is
x = 1596.26 for stage 0 and 3361.22 for stage 1. The line then moves west, by less than one
strap pitch, until a TopMetal1 VDD strap lies 2.5 to 36.3 um from its west edge, inside its
VDD! band (see below). Vertically it is centred and moved down onto a row, (1765.26 - 416.64) /
2 = 674.31 um, which becomes 178 rows (672.84 um) above the core's south edge.

* Stage 0: the VDD strap at x = 1611.28 already lies 15.02 um inside the limit, so the line
  stays there, moved onto a site at x = 1596.00.
* Stage 1: no VDD strap falls in the window at the limit, so the line moves 13.70 um west to
  put the strap at x = 3350.08 inside it, and stands at x = 3347.52. Its east side is then
  73.70 um off the east core edge, which leaves a free column for the output registers and
  the out pins.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Stage 0, lower-left corner
     - Stage 1, lower-left corner
   * - Coefficient buffer
     - (500.16, 1712.24)
     - (2265.12, 1712.24)
   * - Chip buffer
     - (594.24, 11.34)
     - (2359.20, 11.34)
   * - Delay line
     - (1596.00, 684.18)
     - (3347.52, 684.18)

These coordinates are computed from ``flow/floorplan.tcl`` for the frozen core. No run record
lists them, so they have not been compared with a database in a recorded run.

Keep-outs
---------

* Every SRAM has a 20 um halo (``MACRO_PLACE_HALO``). The rows are cut under the SRAM and its
  halo, so no cell can be placed there. After global placement ``flow/sram_pins.tcl`` moves
  the read-data registers and the cells that drive SRAM inputs to 23 um from their pins
  (``BELUGA_PIN_CLEARANCE``), just outside the halo.
* Any channel narrower than 40 um, between two SRAMs or between an SRAM and the core edge,
  gets a soft placement blockage. The frozen outline has no such channel, so the script adds
  no blockage. The narrowest gap is the 73.70 um between stage 1's delay line and the east core
  edge, of which 53.70 um lies outside the halo.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pitch (um)
     - Span (um)
   * - Composite in (35)
     - west, centred
     - Metal3
     - 7.56 (two rows)
     - y = 765.66 to 1022.70
   * - Composite out (35)
     - east, centred
     - Metal3
     - 7.56
     - y = 765.66 to 1022.70
   * - AHB-Lite (87)
     - north, centred
     - Metal2
     - 4.80
     - x = 1568.64 to 1981.44
   * - Test and reset (21)
     - south, centred
     - Metal2
     - 4.80
     - x = 1727.04 to 1823.04

Pins sit on routing tracks, 0.48 um on Metal2 and 0.42 um on Metal3. The pitch is the
preferred one, or the largest that fits the span that no SRAM within 60 um of that edge
covers, halo included. Each group is centred on its edge and rounded to a track.

* North: the free span is the 940.48 um between the coefficient buffers' halos (x = 1304.64 to
  2245.12). It would allow 87 pins at up to 10.56 um, so the AHB-Lite pins take the preferred
  4.80 um (ten tracks).
* South: the free span is the 1128.48 um between the chip buffers' halos (x = 1210.72 to
  2339.20), and the 21 pins take 4.80 um.
* West and east: no SRAM lies within 60 um of either edge (stage 1's delay line is 83.78 um
  from the die's east edge), so each group has the whole 1787.94 um edge and takes 7.56 um.

The pins are fixed, and the flow's pin placer leaves them in place.

Power grid
----------

The grid has three parts, and TopMetal2 is left empty for the chip.

* Metal1 rails, 0.44 um, follow the rows.
* TopMetal1 straps run north to south, 2.2 um wide, at a pitch of 75.6 um
  (``BELUGA_STRAP_PITCH``). They are the block's supply pins and run to the die's south and
  north edges. Stacked vias join them to every rail.
* Metal5 stripes run west to east over the coefficient and chip buffers, 2.0 um wide,
  alternating VDD and VSS every 10 um from 8 um off the SRAM's south edge. The SRAMs' VDD!,
  VDDARRAY! and VSS! pins run north to south on Metal4 and are crossed by every stripe of
  their net. The 64x64 macro's VDDARRAY! band is only 18.9 um tall (45.47 to 64.36 um from
  its pin edge), and the VDD stripe at 47 to 49 um lies inside it. The stripes join the
  TopMetal1 straps above.

The first VDD strap is centred 13.6 um from the core's west edge (``BELUGA_STRAP_OFFSET``, x =
23.68). With no spacing given, the grid generator puts each VSS strap half a pitch, 37.8 um,
after its VDD strap, and keeps a strap as long as its centre lies within the core. Across the
3529.92 um core this gives:

* VDD: floor((3529.92 - 13.6) / 75.6) + 1 = 47 straps, the last at x = 3501.28.
* VSS: floor((3529.92 - 51.4) / 75.6) + 1 = 47 straps, the last at x = 3539.08. Its centre
  lies 0.92 um inside the core, so its east side reaches 0.18 um into the die margin.

These counts follow from the scripts and the grid generator's rule. We have not counted the
straps on a database. The full sign-off's ir check reported 141 TopMetal1 pin shapes on each
rail, and how those shapes divide among the straps was not examined.

Upright, the delay lines' supply pins run west to east on Metal4, parallel to Metal5, so the
TopMetal1 straps cross them directly with stacked vias. The VDD! band of the 256x32 macro
runs 38.83 um from its pin edge. The floorplan puts one VDD strap at least 2.5 um inside that
band, and the next VDD strap, 75.6 um further east, then lies inside the VDDARRAY! band
(45.47 to 118.78 um). VSS! runs the full length and meets every VSS strap. Measured from each
delay line's pin edge, the strap centres are:

.. list-table::
   :header-rows: 1

   * - Delay line
     - VDD straps (um)
     - VSS straps (um)
   * - Stage 0
     - 15.28 (VDD!), 90.88 (VDDARRAY!)
     - 53.08
   * - Stage 1
     - 2.56 (VDD!), 78.16 (VDDARRAY!)
     - 40.36, 115.96

Static drop
-----------

The limit is 3% of 1.2 V, 36 mV per rail. We estimate the drop from the 268.8 mW that the full
sign-off measured on the workload at 7.2338 ns, spread over the 5.77 mm2 of the core that
holds standard cells. That area is the core less the SRAMs and their halos (0.46 mm2), and
the current density is 3.9e-8 A/um2.

* Metal1 rail: 0.307 ohm/um (0.135 ohm/sq over 0.44 um). Each rail carries 0.15 uA/um
  (one row height of current) and is fed every 75.6 um, so its drop is
  i r L^2 / 8 = 0.03 mV.
* Via stack from Metal1 to TopMetal1: about 42 ohm (20 ohm a cut, two cuts a level) for the
  11 uA of one strap crossing, 0.47 mV.
* TopMetal1 strap: 0.0095 ohm/um. Fed where the chip's TopMetal2 straps cross it, at an
  assumed 100 um pitch, it drops 0.03 mV.

The sum is about 0.5 mV (0.04%). At the 100 mW that was first assumed, every figure is 0.37
times as large, and the strap drop stays under 0.1 mV. The full sign-off's ir check measured
0.15% on VDD and 0.14% on VSS with ideal supplies at the TopMetal1 pins. The drop is therefore
set by the chip's feed points and the SRAMs' own grids, not by this pitch. The platform's
75.6 um pitch stays, because each strap costs a stack of vias through Metal2 to Metal5 on
every row.

What was run
------------

CI runs the scripts on the full design through global placement. The runs below used the
floorplan and grid scripts. The first two were on earlier outlines, and the rest on the outline
that was then frozen.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Run
     - Record
     - Figures
   * - First placement, RTL 738f7f7
     - First placement of the full design
     - core 3324.48 x 1663.20 um, sized by ``flow/outline.tcl`` for 53.5%
   * - Placement 6, RTL 26ae3cd
     - Placement timing gate
     - core 3531.84 x 1769.04 um, 49.41% placed
   * - Placement 7, RTL 0d7bb86, flow 518b793 (``make place-gate``)
     - Placement timing gate
     - core 3529.92 x 1765.26 um, 49.45% placed (2,739,468 um2 in 191,302 instances);
       ``make floorplan-check`` passes all 98 items (The project's own checks)
   * - Clock trees, routing, fill and GDS of placement 7 (``make cts``, ``make finish``)
     - First routed run
     - 52.87% routed (2,952,713 um2 in 197,771 instances); global route without overflow
       (Metal2 49.3%, Metal3 50.1%, Metal4 10.3%, Metal5 11.6%); detailed route 0
       violations; SRAM clock lead 0.44 to 0.56 ns after the tree and 0.567 ns routed at the
       slow corner, against the planned 0.6 ns; the flow's own drop analysis 59.7 mV (4.98%)
       worst on VDD with its default source model
   * - Timing ECO on the routed base (``make eco``)
     - First routed run
     - 52.87% (2,952,909 um2 in 197,783 instances); 12 hold cells and one pin swap, no cell
       moved
   * - Full sign-off of the ECO database
     - First routed run, section Full sign-off
     - placement, macros, grid, routing, antenna and ir pass; static drop 0.15% on VDD and
       0.14% on VSS; power 268.8 mW; core 6.23 mm2, die 6.35 mm2; drc did not finish
   * - Post-route repair trial on the routed base
     - Post-route parasitics at each corner
     - 5,073 nets routed again with 0 violations
   * - Extra rules of the kit on the routed GDS
     - Run time of the kit's extra rules
     - fill rows about 3,530 um long; with wide fill cells first the latch-up part finished
       in 52 minutes with 0 markers, and Act.c does not finish
   * - Second and third rebuilds of the base
     - Closure of the base
     - second rebuild (frozen outline among its changes), placement gate +0.308 ns at
       7.2338 ns and +0.019 ns at 6.9444 ns; third rebuild from an empty build folder (commit f4a6b66) to GDS in
       165.8 minutes, global route without overflow (Metal2 50.7%, Metal3 51.5%)

Not run or not measured:

* The SRAM coordinates, pin spans and strap counts above were computed from the scripts and
  were not read back from a database.
* The floorplan check's die-area item came with the frozen outline, and no run record holds
  its result on a placed database.
* The rebuilt base has no recorded utilization, clock-tree, drop or sign-off figures.
* The drop with the supply only at the chip's TopMetal2 crossings has not been analysed.
* The 144 MHz ECO rounds are scripted and have not been run.

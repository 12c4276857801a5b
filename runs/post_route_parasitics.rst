Post-route parasitics at each corner
====================================

The full sign-off of the repaired routed database (runs/signoff.csv, RTL
0d7bb86) read -0.321 ns of setup at the slow corner on one endpoint, where the
flow's own final report had read +0.110 ns on the same database. This record
finds the cause of that gap and closes it.

Cause
-----

The sign-off extraction and the flow's final report both run OpenRCX with the
kit's extraction rules, once. Sign-off then reads the result at each corner
with the SPEF's capacitance unit scaled, 1.12 at the slow corner and 0.88 at
the fast one (the header line ``*C_UNIT 1.12 PF`` of its slow SPEF). The flow
read the nominal SPEF at both corners.

The platform's setRC.tcl also writes 2 ohm into every via layer of the
database, where the technology LEF gives 20 ohm. Extracting the same database
with the database's 2 ohm and with the LEF's 20 ohm gave SPEF files equal byte
for byte apart from the date, so the extraction takes its via resistance from
the rules file and the database value plays no part in the gap. It does enter
the flow's estimates of edited nets, which now take the LEF's value.

Fix
---

``flow/extract_corners.tcl`` extracts a routed database in a session of its own
and writes the nominal SPEF with one copy a corner, its capacitance unit scaled
by ``BELUGA_CAP_SCALE`` (slow 1.12, typ 1.0, fast 0.88). The post-route repair
(``flow/post_route_repair.tcl``) reads those copies with ``read_spef -corner``,
and the final report writes the same copies of ``6_final.spef``
(``flow/final_spefs.tcl``), which ``make timing-report`` and ``make
clock-tree-check`` read.

Comparison
----------

The extraction of the repaired database of the full sign-off run (flow variant
eco of that run), timed by ``flow/timing_report.tcl`` one corner a session with
the func constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, nominal SPEF at both corners
     - Flow, corner SPEF
     - Sign-off (runs/signoff.csv)
   * - Setup, slow
     - +0.110 ns
     - -0.321 ns
     - -0.321 ns
   * - Hold, slow
     - +0.060 ns
     - +0.085 ns
     - +0.085 ns
   * - Hold, fast
     - +0.039 ns
     - +0.023 ns
     - +0.023 ns

The nominal SPEF of the flow equals the sign-off's apart from its header
(hierarchy divider and date). With the corner copies, the flow's figures equal
sign-off's to the picosecond, well inside the 25 ps that the closure asks for.
A typical-corner SPEF read at the slow corner reproduces the old +0.110 ns, so
the whole gap is the capacitance scale.

Post-route repair on the corner parasitics
------------------------------------------

The repair stage was first run on the routed base of the last full sign-off
(its placement and routes, with the slew limits of the constraints added):
1,508 slew, 9 fanout and 9 capacitance misses repaired by 1,780 buffers and
824 resized cells, setup on 2 endpoints, 30 hold buffers; 5,073 nets routed
again with 0 violations; 56 minutes at 8 threads. Sign-off on the result
(``signoff run signoff/beluga_cfr.toml --only slack,electrical,clocks``,
build/signoff/trial1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``make timing-report``)
     - Sign-off
   * - Setup, slow
     - +0.051 ns
     - +0.051 ns
   * - Hold, slow
     - +0.075 ns
     - (passes)
   * - Hold, fast
     - +0.028 ns
     - +0.028 ns

Slack passed at every mode and corner, and the clocks check passed. The
electrical check still failed: 986 pins over 0.64 ns at the slow corner, the
worst 2.56 ns on a scan-enable branch that the repair itself had given a
1x buffer, and 8 SRAM outputs over 64 fF. The stage had timed the nets that
it edited by wire load models (EST-0027 in its log), which leave out the wire,
so it saw 1,508 slew misses where the extraction held 6,517 pins. The stage now
takes estimates from the incremental global route and reads the extraction
again over them for the nets that it does not edit; on this database the
scan-enable branch net54870 then reads 0.55 pF by estimate against 0.48 pF
extracted, where the wire load model gave no wire at all.

# BUS BITS, MOST SIGNIFICANT FIRST
proc bus {name msb} {
  set bits {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# PIN ORDER
# West and east run north to south, north and south run west to east.
set west [concat in_valid in_symbol in_frame [bus in_i 15] [bus in_q 15]]
set east [concat out_valid out_symbol out_frame [bus out_i 15] [bus out_q 15]]
set north [concat [bus hwdata 31] [bus haddr 11] [bus htrans 1] [bus hsize 2] hwrite hsel hready \
  hclk hreadyout hresp [bus hrdata 31]]
set south [concat [bus scan_in 7] test_mode scan_en sample_rst_n sample_clk hresetn [bus scan_out 7]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set halo 20.0
set reach 60.0   ;# SRAMs this close to an edge block pins beside them

# FREE SPAN ALONG AN EDGE
# The span around the edge's centre that no SRAM near that edge covers, halo included.
proc free_span {side low high reach halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set centre [expr {($low + $high) / 2.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $side {
      north { set distance [expr {[$die yMax] - [$box yMax]}]; set from [$box xMin]; set to [$box xMax] }
      south { set distance [expr {[$box yMin] - [$die yMin]}]; set from [$box xMin]; set to [$box xMax] }
      west  { set distance [expr {[$box xMin] - [$die xMin]}]; set from [$box yMin]; set to [$box yMax] }
      east  { set distance [expr {[$die xMax] - [$box xMax]}]; set from [$box yMin]; set to [$box yMax] }
    }
    if {double($distance) / $dbu > $reach} continue
    set from [expr {double($from) / $dbu - $halo}]
    set to [expr {double($to) / $dbu + $halo}]
    if {$to <= $centre} { set low [expr {max($low, $to)}] }
    if {$from >= $centre} { set high [expr {min($high, $from)}] }
    if {$from < $centre && $to > $centre} { utl::error FLW 20 "[$inst getName] covers the centre of the $side edge" }
  }
  return [list $low $high]
}

# PLACEMENT
# Pins sit on routing tracks at a pitch that fits the free span, at most the preferred pitch,
# centred on the edge and moved only as far as the free span requires.
proc place_edge {side pins layer track preferred low high reach halo} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_low_x [expr {double([$die xMin]) / $dbu}]
  set die_high_x [expr {double([$die xMax]) / $dbu}]
  set die_low_y [expr {double([$die yMin]) / $dbu}]
  set die_high_y [expr {double([$die yMax]) / $dbu}]
  lassign [free_span $side $low $high $reach $halo] low high
  set count [llength $pins]
  set pitch [expr {min($preferred, floor(($high - $low) / $count / $track) * $track)}]
  if {$pitch < 2 * $track} { utl::error FLW 21 "$count pins do not fit the $side edge ([expr {$high - $low}] um free)" }
  set centre [expr {[string match {[ns]*} $side] ? ($die_low_x + $die_high_x) / 2.0 : ($die_low_y + $die_high_y) / 2.0}]
  set start [expr {min(max($centre - ($count - 1) * $pitch / 2.0, $low), $high - ($count - 1) * $pitch)}]
  set start [expr {round($start / $track) * $track}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $pitch}]
    switch $side {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size {0.2 1.0} }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]]; set size {0.2 1.0} }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along]; set size {1.0 0.2} }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size {1.0 0.2} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %d on the %s edge from %.2f at a pitch of %.2f um" $count $side $start $pitch]
}

place_edge west [lreverse $west] Metal3 0.42 7.56 $die_bottom $die_top $reach $halo
place_edge east [lreverse $east] Metal3 0.42 7.56 $die_bottom $die_top $reach $halo
place_edge north $north Metal2 0.48 4.8 $die_left $die_right $reach $halo
place_edge south $south Metal2 0.48 4.8 $die_left $die_right $reach $halo

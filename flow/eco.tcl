# TIMING ECO ROUND ON THE ROUTED DATABASE
# Run by make eco through the stock flow's run target, in the flow variant eco, once a round: it reads
# round(N-1).odb with the parasitics extracted from it at each corner, repairs slew and setup at
# SAMPLE_PERIOD_NS with the post-route margin by sizing, hold where a corner misses it, and routes
# only what changed:
#   fill cells out, repair, new and resized cells legalized with every other cell locked, the wires
#   of each net whose pins changed or moved destroyed, global route of those nets, detailed route,
#   antenna repair, fill cells back, supplies connected.
# It writes roundN.odb and roundN.sdc, and stops on a hold miss, an overflow, a route or antenna
# violation or an unrouted net.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(BELUGA_FLOW)/corner_parasitics.tcl

set round $::env(ECO_ROUND)
set input $::env(RESULTS_DIR)/round[expr {$round - 1}]
set output $::env(RESULTS_DIR)/round$round
# The utilization ceiling of the specification binds the ECO database too.
set utilization_ceiling 54

# DESIGN AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input.odb
set ::clock_tree_built 1
read_sdc $::env(BELUGA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
source $::env(FASTROUTE_TCL)

proc report_round {title} {
  puts "ECO ROUND $::round: $title"
  puts [format "setup slow: WNS %.3f ns, TNS %.3f ns (sample_clk period %s ns)" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] $::SAMPLE_PERIOD_NS]
  puts [format "hold: slow %.3f ns, fast %.3f ns" [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# PARASITICS OF THE INPUT
# Extracted at each corner in a session of their own, after the round before or with the base.
beluga_corner_rc
beluga_read_corner_spefs $input
report_round "input round[expr {$round - 1}], extracted at each corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3

# STATE BEFORE THE EDITS
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# CHANGED CELLS
# Sorts every cell against its state before the edits, and collects the nets on the changed ones.
proc compare_cells {} {
  set changes [dict create added {} resized {} moved {} nets {}]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::cells_before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $::cells_before $name] 0] ne [lindex $now 0]} {
      dict lappend changes resized $name
    } elseif {[dict get $::cells_before $name] ne $now} {
      dict lappend changes moved $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changes nets [$net getName] $net }
    }
  }
  set kept [expr {[llength [$::block getInsts]] - [llength [dict get $changes added]]}]
  dict set changes removed [expr {[dict size $::cells_before] - $kept}]
  return $changes
}

# REPAIR
# Slew, capacitance and fanout first, then setup at the ECO period by sizing and pin swaps. The nets
# that the resizer edits are estimated from placement, and the extraction is read again over the
# estimates for every other net. On a routed database repair_timing times the nets that it edits by
# their global routes. The routes kept in the base's final database miss pins of some nets
# (RSZ-0074), and without them it crashes (GlobalRouter::getPinGridPositions and addDirtyNet, round 1
# on the rebuilt base), as a second repair_design after it did. So the resizer adds and removes no
# buffer here, slew is repaired once, before the timing moves, and setup is repaired only where it
# fails, with no margin: the base's repairs already work to this period. Hold is repaired only where
# a corner misses it, and the round then stops if it still misses.
estimate_parasitics -placement
beluga_read_corner_spefs $input
repair_design -max_utilization $utilization_ceiling -verbose
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -setup_margin 0 \
  -max_utilization $utilization_ceiling -verbose
if {[sta::worst_slack -min -scene slow] < 0 || [sta::worst_slack -min -scene fast] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $utilization_ceiling -verbose
}
report_round "repaired, edited nets estimated"
foreach corner {slow fast} {
  set hold [sta::worst_slack -min -scene $corner]
  if {$hold < 0} { utl::error FLW 80 [format "ECO round %d misses hold at the %s corner by %.3f ns." $round $corner $hold] }
}

# LEGALIZATION OF NEW AND RESIZED CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# NETS TO ROUTE AGAIN
set touched [dict get [compare_cells] nets]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO ROUND $round: [dict size $touched] nets touched, $destroyed wires destroyed"
set congestion_report $::env(REPORTS_DIR)/eco_round${round}_congestion.rpt
file delete $congestion_report
# A global route of the routed database routes only the nets without wires, which are the ones
# destroyed above.
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
  set stream [open $congestion_report]
  set overflow [regexp -all -nocase {congestion|overflow} [read $stream]]
  close $stream
  if {$overflow} { utl::error FLW 81 "ECO round $round overflows in global routing ($congestion_report)." }
}

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_round${round}_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_round${round}_antennas.log
set route_violations [drt::detailed_route_num_drvs]
set antenna_violations [ant::antenna_violation_count]
if {$route_violations > 0 || $antenna_violations > 0 || ![design_is_routed]} {
  orfs_write_db ${output}_failed.odb
  utl::error FLW 82 "ECO round $round leaves $route_violations route violations, $antenna_violations antenna\
    violations or unrouted nets."
}

# CHANGES OF THE ROUND
# Counted before fill goes back, so fill cells are left out. Antenna diodes count.
set changes [compare_cells]
set standard_cells 0
dict for {name state} $cells_before {
  if {![[[ord::get_db] findMaster [lindex $state 0]] isBlock]} { incr standard_cells }
}
set changed [expr {[llength [dict get $changes added]] + [dict get $changes removed] \
  + [llength [dict get $changes resized]] + [llength [dict get $changes moved]]}]
puts [format "ECO ROUND %d: %d cells added, %d removed, %d resized, %d moved; %d changed, %.2f %% of the input's %d standard cells" \
  $round [llength [dict get $changes added]] [dict get $changes removed] [llength [dict get $changes resized]] \
  [llength [dict get $changes moved]] $changed [expr {100.0 * $changed / $standard_cells}] $standard_cells]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(BELUGA_FLOW)/supplies.tcl
check_placement -verbose
report_round "routed, edited nets estimated"

orfs_write_db $output.odb
write_sdc -no_timestamp $output.sdc

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(BELUGA_FLOW)/corner_parasitics.tcl

# DESIGN AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(BELUGA_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
source $::env(FASTROUTE_TCL)

proc report_corners {title} {
  puts "POST-ROUTE REPAIR: $title"
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# PARASITICS OF THE ROUTED DATABASE
# Extracted at each corner by flow/extract_corners.tcl in the session before.
beluga_corner_rc
beluga_read_corner_spefs $::env(RESULTS_DIR)/5_route
report_corners "routed database, extracted at each corner"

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

# REPAIR
# Slew, capacitance and fanout first, to the SDC's limits and the SRAM pins' own Liberty limits at
# both corners, then setup and hold. Without estimates the resizer times the nets that it edits by
# wire load models, which leave out the wire, so it gets placement estimates at each corner's RC, and
# the extraction is read again over them for every net that it does not edit. Estimates from the
# incremental global route stopped repair_timing here with GRT-0228 (an edge usage of 65535).
global_route -start_incremental
estimate_parasitics -placement
beluga_read_corner_spefs $::env(RESULTS_DIR)/5_route
repair_design -verbose
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $now} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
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
puts "POST-ROUTE REPAIR: $added cells added, $removed removed, $resized resized, $moved moved;\
  [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/post_route_congestion.rpt

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $::env(REPORTS_DIR)/post_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/post_route_antennas.log
if {![design_is_routed]} { utl::error FLW 71 "The post-route repair left unrouted nets." }

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(BELUGA_FLOW)/supplies.tcl
check_placement -verbose
report_corners "repaired database, edited nets estimated"
# The slew repair on extracted parasitics (flow/slew_repair.tcl) follows, and writes 6_1_fill.odb.
orfs_write_db $::env(RESULTS_DIR)/6_1_route_repair.odb

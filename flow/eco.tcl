# TIMING ECO ON THE ROUTED DATABASE
# Run by make eco through the stock flow's run target, in a flow variant of its own, so that its
# results stand beside the routed base and the stock finishing steps (final report with extraction,
# GDS) take them from there. It reads the base's 6_final.odb with its extracted parasitics at both
# corners, repairs setup at SAMPLE_PERIOD_NS and hold, and routes only what changed:
#   fill cells out, incremental global route opened, repair, new and resized cells legalized with
#   every other cell locked, the wires of each net whose pins changed or moved destroyed, global
#   route closed, detailed route, antenna repair, fill cells back, supplies connected.
# It writes 6_1_fill.odb and 6_1_fill.sdc, which do-6_report and do-gds take on.
source $::env(SCRIPTS_DIR)/util.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set source_dir [env_or ECO_SOURCE_DIR [file join [file dirname $::env(RESULTS_DIR)] base]]
set odb_file $source_dir/6_final.odb
set spef_file $source_dir/6_final.spef
set hold_margin [env_or ECO_HOLD_MARGIN 0.05]
set setup_margin [env_or ECO_SETUP_MARGIN 0.0]
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} { utl::error FLW 60 "ECO input $file is missing." }
}

# DESIGN, CONSTRAINTS AND PARASITICS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set ::clock_tree_built 1
read_sdc $::env(BELUGA_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
source $::env(FASTROUTE_TCL)

puts "ECO: sample_clk period $::SAMPLE_PERIOD_NS ns, setup margin $setup_margin ns, hold margin $hold_margin ns"
puts "ECO: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# STATE BEFORE THE EDITS
# Each cell's master and location, and each net's pins, so that the edits can be found afterwards.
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
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# LEGALIZATION OF THE NEW AND RESIZED CELLS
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
    puts "ECO: added [$inst getName] ([[$inst getMaster] getName])"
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
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved;\
  [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETAILED ROUTE AND ANTENNAS
# The routing layers come from set_routing_layers in the flow's global-route settings, read above.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { utl::error FLW 61 "The ECO left unrouted nets." }

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(BELUGA_FLOW)/supplies.tcl
check_placement -verbose

puts "ECO: after repair, with the repair's own parasitics on the edited nets"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

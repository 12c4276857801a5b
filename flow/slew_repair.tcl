# SLEW REPAIR ON EXTRACTED PARASITICS
# Run by the base flow after the post-route repair, once a pass, through the stock flow's run target.
# The resizer judges each net that it edits by a placement estimate, and on the rebuilt base such
# estimates read a routed net short: u_stage0/gen_lane[1].u_lane/_10763_ (a nand2_2 driving two
# loads 180 um away) had 36 fF of wire by the estimate and 130 fF by the slow corner's extraction, and
# sign-off read 0.704 ns of slew there against the SDC's 0.64 ns. Nets that the resizer had brought
# to the limit by their estimates read up to 0.6404 ns once routed.
#
# So this pass judges every net by the extraction of the routed database that it reads: each net
# with a pin over its limit less SLEW_REPAIR_MARGIN percent at a corner gets a stronger driver of
# the same cell family, or, where the family has none, a buffer at its driver that drives all of its
# loads. The edited cells are legalized with every other cell locked, the nets on them are routed
# again, and the database is written. The flow then extracts it and runs another pass, until a pass
# finds no such net (flow.mk).
#
# Inputs: SLEW_REPAIR_INPUT (a database prefix, with PREFIX_CORNER.spef for each corner),
# SLEW_REPAIR_OUTPUT (the prefix written: PREFIX.odb, and PREFIX.nets with the count of nets found),
# SLEW_REPAIR_MARGIN (percent), and SLEW_REPAIR_CHECK_ONLY (1: count the nets and edit nothing).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(BELUGA_FLOW)/corner_parasitics.tcl

set input $::env(SLEW_REPAIR_INPUT)
set output $::env(SLEW_REPAIR_OUTPUT)
set margin $::env(SLEW_REPAIR_MARGIN)
set buffer_cell sg13g2_buf_4

# DESIGN AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input.odb
set ::clock_tree_built 1
read_sdc $::env(BELUGA_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
source $::env(FASTROUTE_TCL)
beluga_corner_rc
beluga_read_corner_spefs $input

proc report_pass {title} {
  puts "SLEW REPAIR: $title"
  foreach corner $::env(CORNERS) {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_pass "input [file tail $input], extracted at each corner"

# NETS OVER THE LIMIT LESS THE MARGIN
# report_check_types lists each pin over the tighter of its Liberty limit and the SDC's; the SDC's
# data limit is tightened by the margin for the listing and then restored. Clock nets are not edited
# here: the SDC's clock limit is far inside the data limit, and the tree is built for it.
set data_limit ""
set stream [open $::env(BELUGA_SDC)]
foreach line [split [read $stream] "\n"] {
  regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> data_limit
}
close $stream
if {$data_limit eq ""} { utl::error FLW 90 "$::env(BELUGA_SDC) sets no design-wide max transition." }
set listing $::env(RESULTS_DIR)/[file tail $output]_slew.rpt
set_max_transition [expr {$data_limit * (1.0 - $margin / 100.0)}] [current_design]
sta::redirect_file_begin $listing
report_check_types -max_slew -violators
sta::redirect_file_end
set_max_transition $data_limit [current_design]

set block [ord::get_db_block]
set drivers {}
set stream [open $listing]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { utl::error FLW 91 "Slew listing names $name, which is not one pin." }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL"} { utl::error FLW 95 "Net [get_full_name $net] is not in the database." }
  if {[$db_net getSigType] eq "CLOCK"} {
    utl::error FLW 96 "Clock net [get_full_name $net] is over its slew limit; the tree is not edited here."
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 92 "Net [get_full_name $net] over its slew limit has [llength $driver] driving cell pins."
  }
  dict set drivers [get_full_name $driver] [list $driver $net]
}
close $stream
puts "SLEW REPAIR: [dict size $drivers] nets over [expr {100 - $margin}] % of their limits"

# STRONGER DRIVERS
# The family of a cell is its name without the drive suffix, with the same pins; the next stronger
# member that DONT_USE_CELLS does not exclude is taken.
proc dont_use {name} {
  if {![env_var_exists_and_non_empty DONT_USE_CELLS]} { return 0 }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc stronger_cell {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.*)_([0-9]+)$} $name -> family drive]} { return "" }
  set pins [lsort [lmap p [get_lib_pins -of_objects $lib_cell] {get_name $p}]]
  set best ""
  set best_drive 0
  foreach candidate [get_lib_cells -quiet */${family}_*] {
    if {![regexp {^(.*)_([0-9]+)$} [get_name $candidate] -> other_family other]} continue
    if {$other_family ne $family || $other <= $drive || [dont_use [get_name $candidate]]} continue
    if {[lsort [lmap p [get_lib_pins -of_objects $candidate] {get_name $p}]] ne $pins} continue
    if {$best eq "" || $other < $best_drive} {
      set best [get_name $candidate]
      set best_drive $other
    }
  }
  return $best
}

set resized 0
set buffered 0
set serial 0
if {[dict size $drivers] == 0 || $::env(SLEW_REPAIR_CHECK_ONLY)} {
  puts "SLEW REPAIR: [dict size $drivers] nets over [expr {100 - $margin}] % of their limits; nothing is edited or written"
  set stream [open $output.nets w]
  puts $stream [dict size $drivers]
  close $stream
  exit
}
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

dict for {driver_name objects} $drivers {
  lassign $objects pin net
  set net_name [get_full_name $net]
  set inst [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -of_objects $inst]
  set stronger [stronger_cell $lib_cell]
  if {$stronger ne ""} {
    puts "SLEW REPAIR: [get_full_name $inst] [get_name $lib_cell] -> $stronger (net $net_name)"
    replace_cell $inst $stronger
    incr resized
  } else {
    set db_inst [sta::sta_to_db_inst $inst]
    set location [$db_inst getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    while {[$block findInst beluga_slew_buffer_$serial] ne "NULL"} { incr serial }
    puts "SLEW REPAIR: $buffer_cell beluga_slew_buffer_$serial after [get_full_name $inst] ([get_name $lib_cell]) on net $net_name"
    insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] \
      -buffer_name beluga_slew_buffer_$serial -net_name beluga_slew_net_$serial
    incr serial
    incr buffered
  }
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

# NETS TO ROUTE AGAIN: those on every new, resized or moved cell, and every net whose pins changed.
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex $now 0]} { incr moved }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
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
puts "SLEW REPAIR: $resized drivers resized, $buffered buffers added, $moved cells moved by legalization;\
  [dict size $touched] nets touched, $destroyed wires destroyed"

# A global route of the routed database routes only the nets without wires, which are the ones
# destroyed above and the new ones.
set congestion_report $::env(REPORTS_DIR)/[file tail $output]_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
  set stream [open $congestion_report]
  set overflow [regexp -all -nocase {congestion|overflow} [read $stream]]
  close $stream
  if {$overflow} { utl::error FLW 93 "Slew repair overflows in global routing ($congestion_report)." }
}

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $::env(REPORTS_DIR)/[file tail $output]_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/[file tail $output]_antennas.log
set route_violations [drt::detailed_route_num_drvs]
set antenna_violations [ant::antenna_violation_count]
if {$route_violations > 0 || $antenna_violations > 0 || ![design_is_routed]} {
  orfs_write_db ${output}_failed.odb
  utl::error FLW 94 "Slew repair leaves $route_violations route violations, $antenna_violations antenna\
    violations or unrouted nets."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(BELUGA_FLOW)/supplies.tcl
check_placement -verbose
orfs_write_db $output.odb
set stream [open $output.nets w]
puts $stream [expr {$resized + $buffered}]
close $stream

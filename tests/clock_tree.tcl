proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set results build/flow/results/ihp-sg13g2/beluga_cfr/base
set odb_file [env_or CLOCK_TREE_ODB $results/6_final.odb]
set corner [env_or CLOCK_TREE_CORNER slow]
set spef_file [env_or CLOCK_TREE_SPEF $results/6_final_$corner.spef]
set sdc_file [env_or CLOCK_TREE_SDC constraints/beluga_cfr_func.sdc]

# INPUTS
# One corner a session, so that no delay of the other corner leaks into the figures.
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
if {![dict exists $cell_corners $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
# CLOCK_TREE_SPEF=placement times a database before routing from placement estimates.
set files [list $odb_file $sdc_file]
if {$spef_file ne "placement"} { lappend files $spef_file }
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_[dict get $sram_corners $corner].lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}
sta::worst_slack_cmd max

proc arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} { return "" }
  return [list [expr {[$path arrival] * 1e9}]]
}

# ARRIVALS AT THE REGISTERS AND SRAMS
# Insertion delay is the late rising arrival at each register's clock pin; skew is the spread of
# those arrivals. SRAM clock pins lead on purpose, so they stand apart, with their mean lead on the
# registers' mean arrival.
set failures 0
puts "corner $corner, $odb_file, $spef_file"
puts [format "%-11s %7s %9s %9s %9s %9s %9s" clock sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)" "sram lead"]
foreach clock {sample_clk hclk} {
  set latencies {}
  set sram_latencies {}
  set untimed 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [arrival $pin max]
    if {$late eq ""} {
      incr untimed
      continue
    }
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_latencies [lindex $late 0]
    } else {
      lappend latencies [lindex $late 0]
    }
  }
  if {$untimed} {
    puts "FAIL: $untimed clock pins of $clock have no arrival"
    incr failures
  }
  if {![llength $latencies]} {
    puts "FAIL: $clock reaches no register"
    incr failures
    continue
  }
  set port_loads [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  if {$port_loads > 8} {
    puts "FAIL: $clock has no tree: its port drives $port_loads pins"
    incr failures
  }
  set sorted [lsort -real $latencies]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set lead "-"
  if {[llength $sram_latencies]} {
    set sram_mean [expr {[tcl::mathop::+ {*}$sram_latencies] / [llength $sram_latencies]}]
    set lead [format "%.3f" [expr {$mean - $sram_mean}]]
  }
  puts [format "%-11s %7d %9.3f %9.3f %9.3f %9.3f %9s" $clock [llength $latencies] $low $mean $high \
    [expr {$high - $low}] $lead]
}
if {$failures} { exit 1 }
puts "PASS: both clocks measured at the $corner corner"

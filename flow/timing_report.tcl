proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set results build/flow/results/ihp-sg13g2/beluga_cfr/base
set odb_file [env_or TIMING_REPORT_ODB $results/6_final.odb]
set corner [env_or TIMING_REPORT_CORNER slow]
set spef_file [env_or TIMING_REPORT_SPEF $results/6_final_$corner.spef]
set period [env_or TIMING_REPORT_PERIOD 7.2338]
set window 0.29

# VIEWS OF ONE CORNER
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
# TIMING_REPORT_SPEF=placement reads a database before routing with placement estimates.
set files [list $odb_file]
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
set ::SAMPLE_PERIOD_NS $period
read_sdc constraints/beluga_cfr_func.sdc
set_propagated_clock [all_clocks]
if {$spef_file eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# SETUP AND HOLD
puts "corner $corner, sample_clk period $period ns, $odb_file"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ECO SIZE ESTIMATE
# Endpoints under 0.29 ns of setup slack at the base period are those that 6.9444 ns would fail.
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} { incr cells }
}
if {$corner eq "slow"} {
  set near 0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $window] {
    set slack [expr {[$path_end slack] * 1e9}]
    incr near
    if {$slack < 0} { incr failing }
  }
  puts [format "endpoints under %.2f ns of setup slack: %d (%d failing), against 4%% of %d standard cells: %d" \
    $window $near $failing $cells [expr {int(0.04 * $cells)}]]
}

# HOLD BUFFERS
# The flow names its hold buffers hold<N>, under the module that they serve. Those that drive an
# SRAM input, directly or through other hold buffers, are counted apart (finding 11).
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
}
set hold_buffers 0
set sram_hold 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr hold_buffers
  set queue [list [[$inst findITerm X] getNet]]
  set reaches_sram 0
  while {[llength $queue] && !$reaches_sram} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set sink_inst [$sink getInst]
      if {[[$sink_inst getMaster] isBlock]} { set reaches_sram 1 }
      if {[is_hold_buffer $sink_inst]} { lappend queue [[$sink_inst findITerm X] getNet] }
    }
  }
  if {$reaches_sram} { incr sram_hold }
}
puts "hold buffers: $hold_buffers, of which $sram_hold drive SRAM inputs"
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3

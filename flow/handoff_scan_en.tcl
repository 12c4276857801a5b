# SCAN ENABLE TIMING
# The shift SDC holds scan_en at 1 by case analysis, and the functional SDC holds it at 0, so
# neither mode times scan_en itself when the tester switches it between shift and capture. This
# report frees it: the shift SDC without scan_en's case analysis, and scan_en timed from the edge of
# each shift clock at its port with 0 ns of input delay, maximum and minimum. The setup slack is
# then the latest that scan_en may settle after that edge, as an input delay, and the hold slack
# how far before the edge it may change. One corner a process, with that corner's SPEF.
# Stops on a missing file and on no path from scan_en.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set out_file $::env(SCAN_EN_REPORT)
set odb_file $::env(SCAN_EN_ODB)
set corner [env_or SCAN_EN_CORNER slow]
set spef_file $::env(SCAN_EN_SPEF)
set sdc_file $::env(SCAN_EN_SDC)
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file exists $file]} { error "$file is missing" }
}

# The shift SDC with scan_en left free: its case-analysis line names test_mode and scan_en.
set file [open $sdc_file]
set text [read $file]
close $file
set freed [string map {"set_case_analysis 1 \[get_ports {test_mode scan_en}\]" "set_case_analysis 1 \[get_ports test_mode\]"} $text]
if {$freed eq $text} { error "the case analysis of scan_en was not found in $sdc_file" }
set freed_file [file rootname $out_file]_freed.sdc
set file [open $freed_file w]
puts $file $freed
close $file

set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_[dict get $sram_corners $corner].lib
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $freed_file

set scan_en [get_ports scan_en]

# ENDPOINTS BY KIND
# A scan flop's scan enable, a clock gate's test enable, and any other end (the scan_out gates).
set report [open $out_file w]
puts $report "corner $corner, $odb_file"
puts $report "scan_en timed from each shift clock's edge at its port, 0 ns input delay, shift period 40 ns"
# The arrival column is the latest arrival at those ends for setup and the earliest for hold.
puts $report [format "%-10s %-24s %-5s %9s %12s %12s" clock endpoint check ends worst_slack arrival]
set total 0
set window {}
foreach clock {sample_clk hclk} {
  # One clock at a time, so that no path from scan_en crosses into the other domain.
  set_input_delay -clock $clock 0.0 $scan_en
  foreach check {max min} {
    set figures {}
    foreach path_end [find_timing_paths -from $scan_en -to [get_clocks $clock] -path_delay $check \
        -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$path_end is_unconstrained]} continue
      set pin [[$path_end vertex] pin]
      set kind other
      if {[$path_end is_check] || [$path_end is_gated_clock]} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind "$master/[get_property $pin lib_pin_name]"
      } elseif {[$path_end is_output_delay]} {
        set kind "output [get_full_name $pin]"
        regsub {\[[0-9]+\]} $kind {[*]} kind
      }
      set slack [expr {[$path_end slack] * 1e9}]
      set arrival [expr {[$path_end data_arrival_time] * 1e9}]
      if {![dict exists $figures $kind]} {
        dict set figures $kind [list 1 $slack $arrival]
      } else {
        lassign [dict get $figures $kind] count worst extreme
        set extreme [expr {$check eq "max" ? max($extreme, $arrival) : min($extreme, $arrival)}]
        dict set figures $kind [list [expr {$count + 1}] [expr {min($worst, $slack)}] $extreme]
      }
      incr total
    }
    if {![dict size $figures]} { error "no constrained $check path from scan_en to $clock" }
    set worst_all [tcl::mathfunc::min {*}[lmap {kind figure} $figures { lindex $figure 1 }]]
    dict set window $clock $check $worst_all
    dict for {kind figure} $figures {
      lassign $figure count worst extreme
      puts $report [format "%-10s %-24s %-5s %9d %+12.3f %12.3f" $clock $kind \
        [expr {$check eq "max" ? "setup" : "hold"}] $count $worst $extreme]
    }
  }
}

# WINDOW
# A hold slack H allows scan_en to change from -H ns after the edge at the port, a setup slack S
# until S ns after it.
foreach clock {sample_clk hclk} {
  puts $report [format "window at %s: scan_en may change from %+.3f ns to %+.3f ns after the edge at its port" \
    $clock [expr {-[dict get $window $clock min]}] [dict get $window $clock max]]
}

# SLEW AND LOAD ON THE SCAN ENABLE TREE
# Every net from the port through buffers and inverters to the first cell that is not one.
set nets {}
set queue [list [get_nets scan_en]]
set worst_slew 0.0
set drivers 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $nets [get_name $net]] >= 0} continue
  lappend nets [get_name $net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $worst_slew} { set worst_slew $slew }
    set inst [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name]]} {
      incr drivers
      lappend queue [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }
}
puts $report "scan_en tree: [llength $nets] nets, $drivers buffers and inverters, worst slew at a load [format %.3f $worst_slew] ns"
close $report
if {$total == 0} { error "no constrained path from scan_en" }
puts "scan_en paths: $total, report $out_file"

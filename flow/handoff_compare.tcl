proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set sdc_file $::env(HANDOFF_SDC)
set ::SAMPLE_PERIOD_NS [env_or HANDOFF_PERIOD_NS 7.2338]
# HANDOFF_FLAT_TAG names a second flat measurement (noderate: the same SDC without its derate),
# which writes only its figures.
set flat_tag [env_or HANDOFF_FLAT_TAG ""]
set flat_file $out/compare/flat[expr {$flat_tag eq "" ? "" : "_$flat_tag"}]_$corner.txt
set model_file $out/lib/beluga_cfr_$corner.lib
set top_file $out/compare/beluga_cfr_model_top.v

# ARCS AS THE MODEL SEES THEM
# Both sides are measured the way write_timing_model builds its arcs: every data input starts at
# time 0 from no clock, setup is data arrival - capture clock latency + setup time, hold is capture
# clock latency - data arrival + hold time, the worst over the endpoints of each clock, and the
# clock-to-output delay is the latest (and earliest) arrival at the port after the launching edge.
# Every endpoint is visited, since the worst slack of a port can lie on an end without a clock
# (a set_max_delay that ends at a gate held by case analysis).
# The flat side runs on the routed block with its extracted parasitics, the model side on the
# Liberty model in an empty top, and both read the same SDC, without port delays or driving cells.
proc measure_arcs {} {
  set clock_names [lmap clock [all_clocks] { get_name $clock }]
  set default_clock [get_name [sta::default_arrival_clock]]
  sta::set_use_default_arrival_clock 1

  set data_inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend data_inputs $port }
  }
  set_input_delay 0 $data_inputs
  sta::worst_slack_cmd max
  set figures {}

  # CLOCK TO OUTPUT
  foreach port [all_outputs] {
    set name [get_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [lrange [split [$path tag] " "] 3 end]
          set launch ""
          foreach clock [concat $clock_names [list $default_clock]] {
            if {[string match "$clock *" [join $tag " "]]} { set launch $clock }
          }
          if {$launch eq ""} { error "unparsed path tag at $name: [$path tag]" }
          if {$launch eq $default_clock} {
            set key [list $name inputs comb_$side]
            set time [expr {[$path arrival] * 1e9}]
          } else {
            set mark [lindex [split [string range [join $tag " "] [string length $launch] end] " "] 1]
            set launch_edge [expr {$mark eq "v" ? "fall" : "rise"}]
            set key [list $name $launch clock_to_out_$side]
            set time [expr {([$path arrival] - [[sta::find_clock $launch] time $launch_edge]) * 1e9}]
          }
          if {![dict exists $figures $key]} {
            dict set figures $key $time
          } else {
            dict set figures $key [tcl::mathfunc::$side $time [dict get $figures $key]]
          }
        }
        $paths finish
      }
    }
  }

  # INPUT SETUP AND HOLD
  foreach port $data_inputs {
    set name [get_name $port]
    foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 \
        -endpoint_path_count 1] {
      if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
      set arrival [$path_end data_arrival_time]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      if {[$path_end min_max] eq "max"} {
        set key [list $name [get_name [$path_end target_clk]] setup]
        set time [expr {($arrival - $latency + $margin) * 1e9}]
      } else {
        set key [list $name [get_name [$path_end target_clk]] hold]
        set time [expr {($latency - $arrival + $margin) * 1e9}]
      }
      if {![dict exists $figures $key] || $time > [dict get $figures $key]} { dict set figures $key $time }
    }
  }
  return $figures
}

switch $step {
  flat {
    # FLAT SIDE
    set odb_file $::env(HANDOFF_ODB)
    set spef_file $::env(HANDOFF_SPEF)
    foreach file [list $odb_file $sdc_file] {
      if {![file exists $file]} { error "$file is missing" }
    }
    if {$spef_file ne "placement" && ![file exists $spef_file]} { error "$spef_file is missing" }
    set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_[dict get $sram_corners $corner].lib
    }
    read_db $odb_file
    if {$spef_file eq "placement"} {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement
    } else {
      read_spef $spef_file
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    # The SDC measures the clock arrival as it is read, so the SPEF comes first. OpenSTA then
    # times the SDC's output load only once the SPEF is read again.
    if {$spef_file eq "placement"} {
      estimate_parasitics -placement
    } else {
      read_spef $spef_file
    }
    set figures [measure_arcs]
    if {![dict size $figures]} { error "no arc found on the flat block" }
    if {$flat_tag ne ""} {
      set file [open $flat_file w]
      dict for {key time} $figures { puts $file [list {*}$key $time] }
      close $file
      puts "flat figures ($flat_tag): [dict size $figures], $flat_file"
      exit 0
    }

    # INSERTION DELAY
    # The mean clock arrival at the registers, from which the port budgets count.
    set file [open $out/compare/insertion_$corner.txt w]
    foreach clock [all_clocks] {
      puts $file [list [get_name $clock] [format %.3f [mean_clock_arrival [get_name $clock]]]]
    }
    close $file

    # EMPTY TOP FOR THE MODEL
    # One instance of the model, every port wired straight through, buses as buses.
    set widths {}
    set directions {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set base $name
      set index ""
      regexp {^(.+)\[([0-9]+)\]$} $name -> base index
      dict set directions $base [string tolower [$bterm getIoType]]
      if {$index ne ""} { dict lappend widths $base $index } else { dict set widths $base {} }
    }
    set top [open $top_file w]
    puts $top "module beluga_cfr_model_top ([join [dict keys $widths] {, }]);"
    dict for {base indices} $widths {
      set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
      puts $top "  [dict get $directions $base] $range$base;"
    }
    puts $top "  beluga_cfr u_block ([join [lmap base [dict keys $widths] { string cat ".$base" "($base)" }] {, }]);"
    puts $top "endmodule"
    close $top

    set file [open $flat_file w]
    dict for {key time} $figures { puts $file [list {*}$key $time] }
    close $file
    puts "flat figures: [dict size $figures], $flat_file"
  }

  model {
    # MODEL SIDE
    foreach file [list $model_file $top_file $flat_file $sdc_file] {
      if {![file exists $file]} { error "$file is missing" }
    }
    set insertion_file $out/compare/insertion_$corner.txt
    if {![file exists $insertion_file]} { error "$insertion_file is missing" }
    read_liberty $model_file
    read_verilog $top_file
    link_design beluga_cfr_model_top
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set model [measure_arcs]

    set flat {}
    set file [open $flat_file]
    foreach line [split [read $file] "\n"] {
      if {$line eq ""} continue
      if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} { error "unparsed line in $flat_file: $line" }
      dict set flat [lrange $line 0 2] [lindex $line 3]
    }
    close $file

    # TABLE
    set order {setup hold clock_to_out_max clock_to_out_min comb_max comb_min}
    set keys [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
    set rows [lmap key $keys { list [lsearch $order [lindex $key 2]] $key }]
    set keys [lmap row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] { lindex $row 1 }]
    puts "corner $corner, sample_clk period $::SAMPLE_PERIOD_NS ns, model $model_file"
    set file [open $insertion_file]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { error "unparsed line in $insertion_file: $line" }
      puts "mean register clock arrival of [lindex $line 0] on the flat block: [lindex $line 1] ns"
    }
    close $file
    puts [format "%-16s %-11s %-17s %9s %9s %9s" port clock arc flat_ns model_ns diff_ns]
    set missing 0
    set summary {}
    foreach key $keys {
      lassign $key port clock arc
      set flat_text missing
      set model_text missing
      set diff_text ""
      if {[dict exists $flat $key]} { set flat_text [format %.3f [dict get $flat $key]] }
      if {[dict exists $model $key]} { set model_text [format %.3f [dict get $model $key]] }
      if {[dict exists $flat $key] && [dict exists $model $key]} {
        set diff [expr {[dict get $model $key] - [dict get $flat $key]}]
        set diff_text [format %+.3f $diff]
        dict lappend summary $arc $diff
      } else {
        incr missing
      }
      puts [format "%-16s %-11s %-17s %9s %9s %9s" $port $clock $arc $flat_text $model_text $diff_text]
    }

    # SUMMARY
    puts ""
    puts [format "%-17s %6s %12s %12s" arc rows least_diff most_diff]
    foreach arc $order {
      if {![dict exists $summary $arc]} continue
      set diffs [dict get $summary $arc]
      puts [format "%-17s %6d %+12.3f %+12.3f" $arc [llength $diffs] \
        [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs]]
    }
    set unused [lmap port [concat [all_inputs] [all_outputs]] {
      set name [get_name $port]
      if {[lsearch -exact -index 0 $keys $name] >= 0 || [sta::is_clock_src [sta::get_port_pin $port]]} continue
      set name
    }]
    puts "ports without an arc: [expr {[llength $unused] ? $unused : {none}}]"
    puts "missing figures: $missing"
    if {$missing || ![llength $keys]} { exit 1 }
  }

  default {
    error "HANDOFF_STEP must be flat or model, not $step"
  }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(BELUGA_SDC)
estimate_parasitics -placement

proc pin_latency {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { utl::error FLW 33 "no clock arrival at $pin_name" }
  return [expr {[$path arrival] * 1e9}]
}

# GATED CLOCK FANOUT
# The tree builder leaves the 16 registers behind each clock gate on the gate's output, and the
# kit's fanout limit is 8, so each such net is split between buffers of at most 8 registers.
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_4]
set split_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  }
  if {[llength $sinks] <= 8} continue
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set name "[$inst getName]_split_$group"
    set buffer [odb::dbInst_create $block $split_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set first [lindex [lindex $sinks [expr {$group * $size}]] 1]
    $buffer setLocation {*}[[$first getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $net
    foreach sink [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $net
    }
    incr split_count
  }
}
puts "Clock: $split_count buffers split the gated clock nets"
global_connect
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM clock pin gets its own buffer, fed from the tree level whose arrival leads the SRAM's
# read-data registers by closest to SRAM_CLOCK_LEAD_NS (0.6 ns). The slow Liberty asks 0.85 to
# 0.9 ns of hold on A_ADDR and A_DIN, which the lead covers without hold buffers.
set lead $::env(SRAM_CLOCK_LEAD_NS)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set taps {}
foreach name $::sram_clocks {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm A_CLK]

  # Read-data registers, through the enable multiplexers and any buffers that repair put on the
  # read data.
  set registers {}
  set visited {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {$sink_inst eq $sram || ![$sink isInputSignal]} continue
      if {[[$sink_inst getMaster] isSequential]} {
        dict set registers [$sink_inst getName] $sink_inst
      } elseif {![dict exists $visited [$sink_inst getName]]} {
        dict set visited [$sink_inst getName] 1
        foreach output [$sink_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {![dict size $registers]} { utl::error FLW 31 "$name drives no register from A_DOUT" }

  set clock_pins {}
  foreach register [dict values $registers] {
    foreach iterm [$register getITerms] {
      if {[$iterm isClocked]} { lappend clock_pins [$register getName]/[[$iterm getMTerm] getName] }
    }
  }
  set register_arrival 0.0
  foreach pin $clock_pins { set register_arrival [expr {$register_arrival + [pin_latency $pin]}] }
  set register_arrival [expr {$register_arrival / [llength $clock_pins]}]

  # Tree levels above the first read-data register, leaf first.
  set levels {}
  set net [[$block findITerm [lindex $clock_pins 0]] getNet]
  while {$net ne "NULL"} {
    lappend levels $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} break
    set net $input
  }

  # Each level's arrival is read at its driver, and the tap buffer is taken to add 0.15 ns; the
  # lead is measured again once every tap is in.
  set best ""
  foreach level $levels {
    if {[llength [$level getITerms]] > 8} continue
    set driver [$level getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [pin_latency [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set found [expr {$register_arrival - $arrival - 0.15}]
    if {$best eq "" || abs($found - $lead) < abs([lindex $best 1] - $lead)} { set best [list $level $found] }
  }
  if {$best eq ""} { utl::error FLW 32 "no tree level with a free slot above the registers of $name" }
  lassign $best level estimate

  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_tap"]
  set tap_net [odb::dbNet_create $block "${name}_clock_tap_net"]
  $tap_net setSigType CLOCK
  set box [$clock_pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $level
  [$buffer findITerm X] connect $tap_net
  $clock_pin connect $tap_net
  dict set taps $name [list [$level getName] [llength $clock_pins] $register_arrival $estimate]
}
estimate_parasitics -placement
dict for {name tap} $taps {
  lassign $tap level registers register_arrival estimate
  puts [format "Clock: %s taps %s and leads its %d read-data registers by %.2f ns (%.2f estimated)" $name $level \
    $registers [expr {$register_arrival - [pin_latency $name/A_CLK]}] $estimate]
}

# REPAIR
repair_timing_helper
source [file join $::env(BELUGA_FLOW) repair_chains.tcl]
remove_repair_chains [ord::get_db_block]
detailed_placement
check_placement -verbose

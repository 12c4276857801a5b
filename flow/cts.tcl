# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(BELUGA_SDC)
estimate_parasitics -placement

proc pin_latency {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set worst 0.0
  dict for {clock corners} $arrivals {
    dict for {corner seconds} $corners { set worst [expr {max($worst, $seconds)}] }
  }
  return [expr {$worst * 1e9}]
}

# SRAM CLOCK TAPS
# Each SRAM clock pin gets its own buffer, fed from the tree level whose arrival leads the SRAM's
# read-data registers by closest to SRAM_CLOCK_LEAD_NS (0.6 ns). The slow Liberty asks 0.85 to
# 0.9 ns of hold on A_ADDR and A_DIN, which the lead covers without hold buffers.
set lead $::env(SRAM_CLOCK_LEAD_NS)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach name $::sram_clocks {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm A_CLK]

  # Read-data registers, through any buffers that repair put on the read data.
  set registers {}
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
      } elseif {[string match sg13g2_buf_* [[$sink_inst getMaster] getName]]} {
        lappend nets [[$sink_inst findITerm X] getNet]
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

  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_tap"]
  set tap_net [odb::dbNet_create $block "${name}_clock_tap"]
  $tap_net setSigType CLOCK
  set box [$clock_pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $tap_net
  $clock_pin connect $tap_net

  set best ""
  foreach level $levels {
    if {[llength [$level getITerms]] > 8} continue
    [$buffer findITerm A] connect $level
    estimate_parasitics -placement
    set found [expr {$register_arrival - [pin_latency $name/A_CLK]}]
    if {$best eq "" || abs($found - $lead) < abs([lindex $best 1] - $lead)} { set best [list $level $found] }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} { utl::error FLW 32 "no tree level with a free slot above the registers of $name" }
  lassign $best level found
  [$buffer findITerm A] connect $level
  puts [format "Clock: %s taps %s and leads its %d read-data registers by %.2f ns" $name [$level getName] \
    [llength $clock_pins] $found]
}
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

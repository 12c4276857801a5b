proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb_file [env_or FLOORPLAN_CHECK_ODB build/flow/results/ihp-sg13g2/beluga_cfr/base/3_3_place_gp.odb]
set config_file [env_or FLOORPLAN_CHECK_CONFIG flow/config.mk]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# INPUTS
if {![file exists $odb_file]} {
  puts "FAIL: placed database $odb_file is missing"
  exit 1
}
if {![file exists $config_file]} {
  puts "FAIL: flow settings $config_file are missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set settings {}
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $stream

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# OUTLINE AND UTILIZATION
check [expr {abs($core_width / $core_height - 2.0) < 0.01}] \
  [format "core %.2f x %.2f um is 2:1, long side west to east" $core_width $core_height]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {$utilization <= 54.0}] [format "utilization %.2f%% (cells and SRAMs over the core) is at most 54%%" $utilization]
check [expr {[dict get $settings BELUGA_UTILIZATION] == 0.535}] "the outline is sized for 53.5% utilization"
set frozen_die [$block getDieArea]
set die_area [expr {[um [$frozen_die dx]] * [um [$frozen_die dy]]}]
check [expr {$die_area <= 6350000.0}] [format "die %.2f x %.2f um (%.0f um2) is within the frozen outline's 6,350,000 um2" \
  [um [$frozen_die dx]] [um [$frozen_die dy]] $die_area]

# SRAM ROLES, ORIENTATION AND PIN EDGE
set roles {*_64x64_* {coefficient R0 south} *_256x48_* {chip MX north} *_256x32_* {delay R270 west}}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set expected {}
  dict for {pattern role} $roles {
    if {[string match $pattern [$master getName]]} { set expected $role }
  }
  if {$expected eq "" || ![regexp {u_stage([01])} [$inst getName] -> stage]} {
    check 0 "SRAM [$inst getName] has a known role and stage"
    continue
  }
  lassign $expected role orient side
  dict set macros $stage $role $inst
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set bottom [um [$box yMin]]
  set right [um [$box xMax]]
  set top [um [$box yMax]]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "[$inst getName] is fixed"
  check [expr {[$inst getOrient] eq $orient}] "[$inst getName] is $orient (found [$inst getOrient])"
  set sums {0.0 0.0}
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lset sums 0 [expr {[lindex $sums 0] + [um [$pin xMin]] + [um [$pin xMax]]}]
    lset sums 1 [expr {[lindex $sums 1] + [um [$pin yMin]] + [um [$pin yMax]]}]
    incr count 2
  }
  set pin_x [expr {[lindex $sums 0] / $count}]
  set pin_y [expr {[lindex $sums 1] / $count}]
  set distances [dict create west [expr {$pin_x - $left}] east [expr {$right - $pin_x}] \
    south [expr {$pin_y - $bottom}] north [expr {$top - $pin_y}]]
  set facing [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  check [expr {$facing eq $side}] "[$inst getName] pins face $side (found $facing)"
  check [expr {$left >= $core_left && $right <= $core_right && $bottom >= $core_bottom && $top <= $core_top}] \
    "[$inst getName] lies inside the core"
  switch $role {
    coefficient { check [expr {abs($top - $core_top) < 0.01}] "[$inst getName] lies along the north edge" }
    chip { check [expr {abs($bottom - $core_bottom) < 0.01}] "[$inst getName] lies along the south edge" }
    delay {
      set stage_right [expr {$core_left + ($stage + 1) * $core_width / 2.0}]
      check [expr {$right <= $stage_right && $right > $stage_right - 200.0}] "[$inst getName] stands at the east end of stage $stage"
      if {$stage == 1} {
        check [expr {$core_right - $right >= 60.0}] [format "%s is %.2f um off the east edge (at least 60)" [$inst getName] [expr {$core_right - $right}]]
      }
    }
  }
  set stage_left [expr {$core_left + $stage * $core_width / 2.0}]
  check [expr {$left >= $stage_left - 0.01 && $right <= $stage_left + $core_width / 2.0 + 0.01}] "[$inst getName] lies in the half of stage $stage"
}
foreach stage {0 1} {
  foreach role {coefficient chip delay} {
    check [dict exists $macros $stage $role] "stage $stage has its $role SRAM"
  }
}

# KEEP-OUTS
# No row reaches within 20 um of an SRAM, no cell centre lies there, and a channel narrower than
# 40 um carries a soft blockage.
set halo 20.0
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} { lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
check [expr {[llength $rows] > 0}] "the core has rows"
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set keepout [list [expr {[lindex $outline 0] - $halo}] [expr {[lindex $outline 1] - $halo}] \
    [expr {[lindex $outline 2] + $halo}] [expr {[lindex $outline 3] + $halo}]]
  set inside 0
  foreach row $rows {
    if {[lindex $row 0] < [lindex $keepout 2] - 0.01 && [lindex $row 2] > [lindex $keepout 0] + 0.01 &&
        [lindex $row 1] < [lindex $keepout 3] - 0.01 && [lindex $row 3] > [lindex $keepout 1] + 0.01} { incr inside }
  }
  check [expr {$inside == 0}] "no row lies within the 20 um halo of [$inst getName] ($inside found)"
  lappend keepouts [list [$inst getName] $keepout $outline]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach keepout $keepouts {
    lassign [lindex $keepout 1] left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { incr intruders }
  }
}
# Global placement is not legal yet and leaves some cells, tie cells at the SRAM pins above all, on
# the keep-outs, and the detailed placer moves them out. Only a legalized database is held to this.
if {[regexp {(^|/)(3_5|3_place|4_|5_|6_)} [file tail $odb_file]]} {
  check [expr {$intruders == 0}] "no cell centre lies within an SRAM halo ($intruders found)"
} else {
  puts "NOTE: $intruders cell centres lie within SRAM halos before legalization; not judged on [file tail $odb_file]"
}
set walls [list [list -1e9 -1e9 $core_left 1e9] [list $core_right -1e9 1e9 1e9] \
  [list -1e9 -1e9 1e9 $core_bottom] [list -1e9 $core_top 1e9 1e9]]
foreach keepout $keepouts {
  lassign [lindex $keepout 2] left bottom right top
  foreach other [concat [lmap item $keepouts {lindex $item 2}] $walls] {
    lassign $other other_left other_bottom other_right other_top
    set gap ""
    if {min($top, $other_top) > max($bottom, $other_bottom) && $other_left >= $right} {
      set gap [expr {$other_left - $right}]
      set channel [list $right [expr {max($bottom, $other_bottom)}] $other_left [expr {min($top, $other_top)}]]
    }
    if {min($top, $other_top) > max($bottom, $other_bottom) && $other_right <= $left && $other_left < -1e8} {
      set gap [expr {$left - $other_right}]
      set channel [list $other_right [expr {max($bottom, $other_bottom)}] $left [expr {min($top, $other_top)}]]
    }
    if {min($right, $other_right) > max($left, $other_left) && $other_bottom >= $top} {
      set gap [expr {$other_bottom - $top}]
      set channel [list [expr {max($left, $other_left)}] $top [expr {min($right, $other_right)}] $other_bottom]
    }
    if {min($right, $other_right) > max($left, $other_left) && $other_top <= $bottom && $other_bottom < -1e8} {
      set gap [expr {$bottom - $other_top}]
      set channel [list [expr {max($left, $other_left)}] $other_top [expr {min($right, $other_right)}] $bottom]
    }
    if {$gap eq "" || $gap <= 0.01 || $gap >= 40.0} continue
    set covered 0
    foreach rect $soft {
      if {[lindex $rect 0] <= [lindex $channel 0] + 0.01 && [lindex $rect 1] <= [lindex $channel 1] + 0.01 &&
          [lindex $rect 2] >= [lindex $channel 2] - 0.01 && [lindex $rect 3] >= [lindex $channel 3] - 0.01} { set covered 1 }
    }
    check $covered [format "the %.2f um channel beside %s has a soft blockage" $gap [lindex $keepout 0]]
  }
}

# PIN EDGES
set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set edges {
  west  {in_*}
  east  {out_*}
  north {hclk hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
  south {sample_clk sample_rst_n hresetn test_mode scan_en scan_in* scan_out*}
}
foreach {edge patterns} $edges {
  set expected_edge [env_or FLOORPLAN_CHECK_EDGE_[string toupper $edge] $edge]
  set along {}
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set member 1 }
    }
    if {!$member} continue
    incr count
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [dict create west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
      south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$side ne $expected_edge || [dict get $distances $side] > 1.0} { lappend wrong $name }
    lappend along [expr {$side in {north south} ? $x : $y}]
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} { lappend wrong "$name (layer)" }
      }
    }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] "$count pins on the $expected_edge edge ([llength $wrong] misplaced: [lrange $wrong 0 4])"
  if {$count > 0} {
    set middle [expr {([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2.0}]
    set centre [expr {$edge in {north south} ? ($die_left + $die_right) / 2.0 : ($die_bottom + $die_top) / 2.0}]
    set length [expr {$edge in {north south} ? $die_right - $die_left : $die_top - $die_bottom}]
    check [expr {abs($middle - $centre) < 0.05 * $length}] [format "the $edge pins are centred (%.2f um off)" [expr {$middle - $centre}]]
  }
}

# ROUTING LAYERS
check [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signals route on Metal2 to Metal5 (Metal1 for pin access)"
set stream [open [file join [file dirname $config_file] fastroute.tcl]]
set fastroute [read $stream]
close $stream
check [regexp {set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5} $fastroute] "global routing is limited to Metal5"
set top_metal2 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
}
check [expr {$top_metal2 == 0}] "TopMetal2 is empty ($top_metal2 shapes)"
check [expr {[dict keys $supply_pin_layers] eq {TopMetal1}}] "supply pins are on TopMetal1 ([dict keys $supply_pin_layers])"

# SRAM PIN REGISTERS
# Read data is captured by a flop at the SRAM's pins, at most three single-fanout gates after the
# pin, with at most 60 um from the pin through every gate to the flop, and every address,
# write-data and strobe pin is driven from a cell within 60 um of it.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc manhattan {from to} {
  return [um [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
}
proc pin_distance {iterm inst} {
  return [manhattan [centre [$iterm getBBox]] [centre [$inst getBBox]]]
}
set far_capture {}
set far_drivers {}
set capture_pins 0
set input_pins 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match A_DOUT* $pin]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        incr capture_pins
        set flop ""
        set point [centre [$iterm getBBox]]
        set length 0
        for {set depth 0} {$depth < 4 && $inst ne ""} {incr depth} {
          set length [expr {$length + [manhattan $point [centre [$inst getBBox]]]}]
          set point [centre [$inst getBBox]]
          if {$length > 60} break
          if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set flop $inst
            break
          }
          set next ""
          foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set loads [lsearch -all -inline -not [lmap other [[$out getNet] getITerms] {$other getInst}] $inst]
            if {[llength $loads] == 1} { set next [lindex $loads 0] }
          }
          set inst $next
        }
        if {$flop eq ""} { lappend far_capture "[$macro getName]/$pin" }
      }
    } elseif {[regexp {^A_(ADDR|DIN|WEN|REN|MEN)} $pin]} {
      incr input_pins
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [pin_distance $iterm [$other getInst]] > 60} {
          lappend far_drivers "[$macro getName]/$pin"
        }
      }
    }
  }
}
check [expr {$capture_pins > 0 && [llength $far_capture] == 0}] \
  "SRAM read data is registered at the pins ([llength $far_capture] of $capture_pins not: [lrange $far_capture 0 2])"
check [expr {$input_pins > 0 && [llength $far_drivers] == 0}] \
  "SRAM inputs are driven from the pins ([llength $far_drivers] of $input_pins not: [lrange $far_drivers 0 2])"

# MACRO LEGALITY AND SUPPLIES
# Every SRAM lies inside the core and clear of the others, and every supply pin of every instance
# is on a supply net of its kind.
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "[$inst getName] lies inside the core"
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    set apart [expr {[$box xMax] <= $x0 || $x1 <= [$box xMin] || [$box yMax] <= $y0 || $y1 <= [$box yMin]}]
    check $apart "[$inst getName] does not overlap $name"
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $unconnected] == 0}] "every supply pin is on a supply net ([llength $unconnected] not: [lrange $unconnected 0 4])"

# SCAN CHAINS
# Traced through the netlist from each scan_in port, not read from the stitcher's list: eight
# chains, 0 to 6 on sample_clk within one flop of each other and 7 on hclk, every scan flop on one
# chain with its enable on scan_en, no chain ending on a synchronizer's first stage, and each
# chain's last Q reaching scan_out through an AND with scan_en. A chain goes on only through the
# scan input of a scan flop, so an SRAM can stand on none. Buffers inside a chain net are followed.
proc buffer_master {inst} {
  return [regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]
}

# The port that drives a net through buffers, inverters and clock gates, or "" for none.
proc source_port {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# The instance pins that a net reaches through buffers.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_master $inst]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[chain_loads [$output getNet]]
        continue
      }
    }
    lappend loads $iterm
  }
  return $loads
}

# Whether a net reaches an output port directly or through buffers.
proc reaches_port {net port} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![buffer_master $inst]} continue
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
  }
  return 0
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match sg13g2_*df* $master]} {
    incr plain_flops
  }
}
check [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops are not)"
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_clock [expr {$chain < 7 ? "sample_clk" : "hclk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check 0 "chain $chain has its scan_in and scan_out ports"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set problems {}
  set end ""
  while {1} {
    set next {}
    foreach load [chain_loads $net] {
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SCD"} { lappend next $load }
      if {[[$inst getMaster] getName] eq "sg13g2_and2_1" && [$inst findITerm X] ne "NULL"} {
        set gate_output [[$inst findITerm X] getNet]
        if {$gate_output ne "NULL" && [reaches_port $gate_output $scan_out]} {
          lappend next $load
        }
      }
    }
    if {[llength $next] != 1} {
      lappend problems "[llength $next] chain loads after [llength $flops] flops"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[[[lindex $next 0] getMTerm] getName] ne "SCD"} {
      set other [expr {[[[lindex $next 0] getMTerm] getName] eq "A" ? "B" : "A"}]
      if {[source_port [[$inst findITerm $other] getNet]] ne "scan_en"} { lappend problems "the scan_out gate is not enabled by scan_en" }
      set end [$inst getName]
      break
    }
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      lappend problems "$name is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      lappend problems "$name is reached twice"
      break
    }
    dict set scan_flops $name 1
    lappend flops $name
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $expected_clock} { lappend problems "$name is clocked from '$clock'" }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} { lappend problems "$name has its enable off scan_en" }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "$name has no Q net"
      break
    }
  }
  if {[llength $flops] && [string match *first_stage* [lindex $flops end]]} {
    lappend problems "the chain ends on the synchronizer stage [lindex $flops end]"
  }
  check [expr {$end ne "" && [llength $problems] == 0}] \
    "chain $chain: [llength $flops] $expected_clock flops from scan_in to scan_out ([llength $problems] faults: [lrange $problems 0 2])"
  if {$chain < 7} { lappend chain_lengths [llength $flops] }
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
check [expr {$longest - $shortest <= 1}] "the sample_clk chains are balanced within one flop ($shortest to $longest)"
set unchained {}
dict for {name reached} $scan_flops {
  if {!$reached} { lappend unchained $name }
}
check [expr {[llength $unchained] == 0}] "every scan flop is on a chain ([llength $unchained] not: [lrange $unchained 0 4])"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"

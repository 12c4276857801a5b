proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set results build/flow/results/ihp-sg13g2/beluga_cfr
set base_file [env_or ECO_CHANGES_BASE $results/base/6_final.odb]
set eco_file [env_or ECO_CHANGES_ODB $results/eco/6_final.odb]
set limit_pct 4.0

foreach file [list $base_file $eco_file] {
  if {![file exists $file]} {
    puts "ECO CHANGES FAIL: $file is missing"
    exit 1
  }
}

# DATABASE CONTENTS
# Standard cells by name, with master, place and orientation. Fill cells and taps are left out,
# antenna diodes count. SRAMs are kept apart, and the grid's Metal5 shapes are listed with their vias.
proc read_layout {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set cells {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} continue
    set state [list [$master getName] [$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set srams [$inst getName] [lappend state [$inst getPlacementStatus]]
    } else {
      dict set cells [$inst getName] $state
    }
  }
  set grid {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {"Metal5" ni $layers} continue
          lappend grid [list [$net getName] [$via getName] {*}$shape]
        } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
          lappend grid [list [$net getName] Metal5 {*}$shape]
        }
      }
    }
  }
  return [dict create block $block cells $cells srams $srams grid [lsort $grid]]
}

# A clock cell drives a net of the clock tree; a flop or latch has a clock or gate pin.
proc drives_clock {block name} {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
proc is_register {block name} {
  set master [[$block findInst $name] getMaster]
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} { return 1 }
  }
  return 0
}

set base [read_layout $base_file]
set eco [read_layout $eco_file]
set base_cells [dict get $base cells]
set eco_cells [dict get $eco cells]

# CHANGES AGAINST THE BASE
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $base_cells $name] 0] ne [lindex $state 0]} {
    lappend resized $name
  } elseif {[dict get $base_cells $name] ne $state} {
    lappend moved $name
  }
}
dict for {name state} $base_cells {
  if {![dict exists $eco_cells $name]} { lappend removed $name }
}
set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set base_count [dict size $base_cells]
set changed_pct [expr {$base_count ? 100.0 * $changed / $base_count : 100.0}]

# CLOCK TREE AND REGISTERS
set clock_added {}
set registers_added {}
foreach name $added {
  if {[drives_clock [dict get $eco block] $name]} { lappend clock_added $name }
  if {[is_register [dict get $eco block] $name]} { lappend registers_added $name }
}
set clock_removed {}
foreach name $removed {
  if {[drives_clock [dict get $base block] $name]} { lappend clock_removed $name }
}
set clock_resized {}
foreach name $resized {
  if {[drives_clock [dict get $eco block] $name]} { lappend clock_resized $name }
}

# VERDICT
set failures {}
if {$base_count == 0} { lappend failures "no standard cells in $base_file" }
if {$changed_pct > $limit_pct} {
  lappend failures [format "%.2f %% of the base's standard cells changed, over %.0f %%" $changed_pct $limit_pct]
}
if {[dict size [dict get $base srams]] != 6} { lappend failures "[dict size [dict get $base srams]] SRAMs in the base, 6 expected" }
dict for {name state} [dict get $base srams] {
  if {![dict exists [dict get $eco srams] $name]} {
    lappend failures "SRAM $name is missing"
  } elseif {[dict get [dict get $eco srams] $name] ne $state} {
    lappend failures "SRAM $name moved: [dict get [dict get $eco srams] $name], base $state"
  }
}
if {[dict size [dict get $eco srams]] != [dict size [dict get $base srams]]} { lappend failures "SRAM count changed" }
if {[llength [dict get $base grid]] == 0} { lappend failures "no Metal5 grid shapes in $base_file" }
if {[dict get $base grid] ne [dict get $eco grid]} {
  lappend failures "Metal5 grid changed: [llength [dict get $eco grid]] shapes, base [llength [dict get $base grid]]"
}
if {[llength $registers_added]} { lappend failures "[llength $registers_added] flops or latches added: [lrange $registers_added 0 9]" }
if {[llength $clock_added] || [llength $clock_removed]} {
  lappend failures "clock tree cells added ([lrange $clock_added 0 9]) or removed ([lrange $clock_removed 0 9])"
}

foreach name $clock_resized { puts "clock buffer resized: $name [lindex [dict get $base_cells $name] 0] -> [lindex [dict get $eco_cells $name] 0]" }
set summary [format "%d of %d standard cells changed (%.2f %%, limit %.0f %%): %d added, %d removed, %d resized (%d clock), %d moved;\
  %d SRAMs; %d Metal5 grid shapes" $changed $base_count $changed_pct $limit_pct [llength $added] [llength $removed] \
  [llength $resized] [llength $clock_resized] [llength $moved] [dict size [dict get $eco srams]] [llength [dict get $eco grid]]]
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} {
  puts "ECO CHANGES FAIL: $summary"
  exit 1
}
puts "ECO CHANGES PASS: $summary"

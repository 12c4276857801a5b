# SRAM PIN REGISTERS
# The read data is registered at the SRAM's pins, and the cells that drive only an SRAM input sit at
# their pin. Global placement leaves both where their other connections pull them, up to 300 um
# away, so they are moved to the pins here and legalized with the rest.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set ::clearance [expr {round($::env(BELUGA_PIN_CLEARANCE) * $microns)}]

proc flop_master {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# A spot outside the macro's halo, level with the pin, on the edge nearest it, with that edge.
proc outside_pin {macro iterm} {
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $side {
    west { set x [expr {[$box xMin] - $::clearance}] }
    east { set x [expr {[$box xMax] + $::clearance}] }
    south { set y [expr {[$box yMin] - $::clearance}] }
    north { set y [expr {[$box yMax] + $::clearance}] }
  }
  return [list $x $y $side]
}

# The cells from an SRAM output's load to the flop that captures it, each the only load of the one
# before, or "" where the data spreads or goes on for more than three gates.
proc capture_path {inst} {
  set path {}
  for {set depth 0} {$depth < 4} {incr depth} {
    lappend path $inst
    if {[flop_master $inst]} { return $path }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} { return "" }
    set loads {}
    foreach next [[$output getNet] getITerms] {
      if {[$next getInst] ne $inst} { lappend loads $next }
    }
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
  }
  return ""
}

# A cell of MASTER goes beside the spot on its side, clear of the halo, centred on the pin.
proc spot_origin {master place} {
  lassign $place x y side
  set width [$master getWidth]
  set height [$master getHeight]
  switch $side {
    west { return [list [expr {$x - $width}] [expr {$y - $height / 2}]] }
    east { return [list $x [expr {$y - $height / 2}]] }
    south { return [list [expr {$x - $width / 2}] [expr {$y - $height}]] }
    north { return [list [expr {$x - $width / 2}] $y] }
  }
}

proc move_to {inst place} {
  $inst setLocation {*}[spot_origin [$inst getMaster] $place]
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set moved_capture 0
set moved_drivers 0
set buffered 0
set driver_spots {}
set left {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]

    # Read data: the flop that captures it, with the gates in front of it
    if {[string match A_DOUT* $pin]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $macro} continue
        set path [capture_path [$load getInst]]
        if {$path eq ""} {
          lappend left "[$macro getName]/$pin"
          continue
        }
        foreach inst $path { move_to $inst [outside_pin $macro $iterm] }
        incr moved_capture
      }
      continue
    }

    # Address, write data and strobes: a cell that drives this SRAM alone
    if {![regexp {^A_(ADDR|DIN|WEN|REN|MEN)} $pin]} continue
    set driver ""
    set alone 1
    foreach other [$net getITerms] {
      if {[$other getInst] eq $macro} continue
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        set alone 0
      }
    }
    if {$driver eq ""} continue
    if {$alone} {
      dict lappend driver_spots $driver [outside_pin $macro $iterm]
      continue
    }

    # A shared driver gets a buffer at the pin
    lassign [spot_origin $buffer_master [outside_pin $macro $iterm]] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins [get_pins [$iterm getName]] \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] -buffer_name sram_pin_buffer
    incr buffered
  }
}
# A driver of several pins, such as a sign bit, sits at their middle
dict for {driver spots} $driver_spots {
  set x [expr {round([tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 0}]] / double([llength $spots]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 1}]] / double([llength $spots]))}]
  move_to $driver [list $x $y [lindex $spots 0 2]]
  incr moved_drivers
}
utl::info FLW 80 "SRAM pins: $moved_capture read-data registers and $moved_drivers input drivers moved to their pins, $buffered shared inputs buffered there."
if {[llength $left]} {
  utl::warn FLW 81 "SRAM read data not captured by one flop: [llength $left] pins ([lrange $left 0 3])."
}

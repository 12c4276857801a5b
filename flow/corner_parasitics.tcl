# CORNER PARASITICS
# The platform's setRC.tcl estimates 2 ohm a via, where the technology LEF gives 20 ohm. Estimates of
# edited nets take the LEF's value. Extraction takes its own from the rules file.
proc beluga_lef_cut_resistance {} {
  set resistance {}
  set layer ""
  set cut 0
  set lef [open $::env(TECH_LEF)]
  foreach line [split [read $lef] "\n"] {
    set line [string trim $line]
    if {[string match "#*" $line]} continue
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistance $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $lef
  if {[dict size $resistance] == 0} { utl::error FLW 70 "No via resistance found in $::env(TECH_LEF)." }
  return $resistance
}

# Wire capacitance at each corner is the nominal times BELUGA_CAP_SCALE, as in the sign-off
# extraction. Resistance stays nominal.
proc beluga_corner_rc {} {
  dict for {layer ohms} [beluga_lef_cut_resistance] {
    if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
  }
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $rc] "\n"]
  close $rc
  foreach corner $::env(CORNERS) {
    set scale [dict get $::env(BELUGA_CAP_SCALE) $corner]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
      }
    }
  }
}

# The nominal SPEF PREFIX.spef gets one copy a corner, PREFIX_CORNER.spef, with its capacitance unit
# scaled.
proc beluga_write_corner_spefs {prefix} {
  dict for {corner scale} $::env(BELUGA_CAP_SCALE) {
    exec sed -e "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
  }
}

proc beluga_read_corner_spefs {prefix} {
  foreach corner $::env(CORNERS) {
    if {![file exists ${prefix}_$corner.spef]} { utl::error FLW 72 "${prefix}_$corner.spef is missing." }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set odb_file $::env(HANDOFF_ODB)
set corner [env_or HANDOFF_CORNER slow]
set spef_file [env_or HANDOFF_SPEF ""]
set sdc_file [env_or HANDOFF_SDC ""]
set ::SAMPLE_PERIOD_NS [env_or HANDOFF_PERIOD_NS 7.2338]

foreach file [list $odb_file $sdc_file $spef_file] {
  if {$file ne "" && $file ne "placement" && ![file exists $file]} { utl::error FLW 80 "$file is missing." }
}

# ONE CORNER
# The standard cells are read from the platform, as the flow and the sign-off read them, the SRAMs
# from the kit. The physical views read no Liberty.
if {$step ne "physical"} {
  set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_[dict get $sram_corners $corner].lib
  }
}
read_db $odb_file

# PARASITICS, THEN CONSTRAINTS
# The SDC measures the registers' clock arrival when it is read, so the parasitics come first.
# HANDOFF_SPEF=placement is for trials on a database before routing.
if {$step ne "physical"} {
  if {$spef_file eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

switch $step {
  model {
    # TIMING MODEL
    # The SDC has no set_driving_cell: a driving cell on the clock ports would be counted into
    # every arc of the model, and the chip's own drivers are timed at the chip.
    # The model as OpenSTA writes it, before the derate is folded into its setup and hold arcs.
    write_timing_model -library_name beluga_cfr_$corner -cell_name beluga_cfr $out/work/beluga_cfr_${corner}_raw.lib
  }

  sdc {
    # CONSTRAINTS OF ONE MODE
    # The committed SDC places the port budgets against the registers' mean clock arrival. Written
    # out, every figure and reference pin is resolved for the chip's tools.
    write_sdc -no_timestamp -digits 4 $out/sdc/[file tail $sdc_file]
  }

  physical {
    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $out/lef/beluga_cfr.lef

    # NETLISTS
    # Fill, taps and other cells without a signal pin are physical only. Antenna diodes have a
    # signal pin and stay in both netlists.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {[$master isBlock] || $signal_pins > 0} continue
        lappend physical_only [$master getName]
      }
    }
    puts "physical-only masters: $physical_only"
    write_verilog -remove_cells $physical_only $out/netlist/beluga_cfr.v
    write_verilog -include_pwr_gnd $out/netlist/beluga_cfr_physical.v

    # PIN ORDER
    # Every pin shape with its edge and layer, in um from the die's lower left corner, edge by edge
    # in the order of flow/pin_order.tcl. The TopMetal1 supply straps span the die from south to north.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - [$die xMin] / double($dbu)}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - [$die yMin] / double($dbu)}]
          if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set edge span
            set along $x
          } elseif {[$box xMin] <= [$die xMin]} {
            set edge west
            set along [expr {-$y}]
          } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set along [expr {-$y}]
          } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set along $x
          } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set along $x
          } else {
            set edge inside
            set along $x
          }
          set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
          set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
          lappend rows [list [lsearch {west east north south span inside} $edge] $along [$bterm getName] \
            [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] $edge \
            [[$box getTechLayer] getName] $x $y $width $height]
        }
      }
    }
    set pins [open $out/pins/beluga_cfr_pins.txt w]
    puts $pins [format "%-16s %-6s %-8s %-6s %-10s %10s %10s %8s %8s" \
      pin dir use edge layer x_um y_um w_um h_um]
    foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
      lassign $row order along name direction use edge layer x y width height
      puts $pins [format "%-16s %-6s %-8s %-6s %-10s %10.3f %10.3f %8.3f %8.3f" \
        $name $direction $use $edge $layer $x $y $width $height]
    }
    close $pins
    puts "pins: [llength $rows] shapes of [llength [$block getBTerms]] ports"
  }

  default {
    utl::error FLW 81 "HANDOFF_STEP must be model, sdc or physical, not $step."
  }
}

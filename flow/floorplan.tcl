# SRAMS BY STAGE AND ROLE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set roles {*_64x64_* coefficient *_256x48_* chip *_256x32_* delay}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![regexp {u_stage([01])} [$inst getName] -> stage]} {
    utl::error FLW 10 "SRAM [$inst getName] belongs to no stage"
  }
  set role ""
  dict for {pattern name} $roles {
    if {[string match $pattern [$master getName]]} { set role $name }
  }
  if {$role eq "" || [dict exists $srams $stage $role]} {
    utl::error FLW 11 "unexpected SRAM [$inst getName] ([$master getName])"
  }
  dict set srams $stage $role $inst
}
foreach stage {0 1} {
  foreach role {coefficient chip delay} {
    if {![dict exists $srams $stage $role]} { utl::error FLW 12 "stage $stage has no $role SRAM" }
  }
}

# PLACEMENT RULES
set channel_min 40.0       ;# narrower channels get a soft blockage
set east_clearance 60.0    ;# free column east of each delay line
set site_width 0.48
set row_height 3.78

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# DELAY LINE ALIGNMENT
# An upright delay line is fed by the TopMetal1 straps alone. Its VDD! band runs from the pin edge
# to the end of the shortest VDD! shape, and the delay line moves west, by less than one strap
# pitch, until a VDD strap lies inside that band. The next VDD strap, one pitch on, then falls in
# the VDDARRAY! band.
set delay_master [[dict get $srams 0 delay] getMaster]
set vdd_band [expr {double([$delay_master getHeight]) / $dbu}]
foreach mpin [[$delay_master findMTerm VDD!] getMPins] {
  foreach shape [$mpin getGeometry] {
    set vdd_band [expr {min($vdd_band, double([$shape yMax]) / $dbu)}]
  }
}
set strap_window_low 2.5
set strap_window_high [expr {$vdd_band - 2.5}]
set strap_pitch $::env(BELUGA_STRAP_PITCH)
set strap_origin [expr {$core_left + $::env(BELUGA_STRAP_OFFSET)}]

# SRAM PLACEMENT
# Each stage takes one half of the core, with the same arrangement. SRAM pins lie on the bottom
# edge of the master: R0 faces them south, MX north and R270 west.
set stage_width [expr {($core_right - $core_left) / 2.0}]
foreach stage {0 1} {
  set stage_left [expr {$core_left + $stage * $stage_width}]
  set stage_right [expr {$stage_left + $stage_width}]

  set delay [dict get $srams $stage delay]
  set delay_width [expr {double([[$delay getMaster] getHeight]) / $dbu}]
  set delay_height [expr {double([[$delay getMaster] getWidth]) / $dbu}]
  set delay_limit [expr {$stage_right - $east_clearance - $delay_width}]
  set strap [expr {floor(($delay_limit + $strap_window_high - $strap_origin) / $strap_pitch)}]
  set delay_x [snap [expr {min($delay_limit, $strap_origin + $strap * $strap_pitch - $strap_window_low)}] $site_width]
  set delay_y [expr {$core_bottom + [snap [expr {($core_top - $core_bottom - $delay_height) / 2.0}] $row_height]}]
  place_sram $delay $delay_x $delay_y R270

  # Coefficient and chip buffers are centred on the stage, so that the gaps between the two stages'
  # buffers, where the AHB-Lite and test pins enter, are centred on the north and south edges.
  set stage_centre [expr {($stage_left + $stage_right) / 2.0}]

  set coefficient [dict get $srams $stage coefficient]
  set width [expr {double([[$coefficient getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$coefficient getMaster] getHeight]) / $dbu}]
  set x [snap [expr {$stage_centre - $width / 2.0}] $site_width]
  place_sram $coefficient $x [expr {$core_top - $height}] R0

  set chip [dict get $srams $stage chip]
  set width [expr {double([[$chip getMaster] getWidth]) / $dbu}]
  set x [snap [expr {$stage_centre - $width / 2.0}] $site_width]
  place_sram $chip $x $core_bottom MX

  puts [format "Floorplan: stage %d delay line at (%.2f %.2f)" $stage $delay_x $delay_y]
}

# SRAM OUTLINES
# The 20 um halos are kept free by cutting the rows (flow/tapcell.tcl).
set boxes {}
foreach stage {0 1} {
  foreach inst [dict values [dict get $srams $stage]] {
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

foreach box $boxes {
  lassign $box left bottom right top
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    utl::error FLW 14 "an SRAM leaves the core; the outline is too small for the arrangement"
  }
  foreach other $boxes {
    if {$other eq $box} continue
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      utl::error FLW 15 "two SRAMs overlap; the outline is too small for the arrangement"
    }
  }
}

# NARROW CHANNELS
# A channel narrower than 40 um between two SRAMs, or between an SRAM and the core edge, gets a
# soft blockage, so that the placer leaves it to buffers and the routes into the SRAM pins.
proc soft_blockage {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
  puts [format "Floorplan: soft blockage (%.2f %.2f) (%.2f %.2f)" $left $bottom $right $top]
}

set walls [list \
  [list -1e9 -1e9 $core_left 1e9] [list $core_right -1e9 1e9 1e9] \
  [list -1e9 -1e9 1e9 $core_bottom] [list -1e9 $core_top 1e9 1e9]]
foreach box $boxes {
  lassign $box left bottom right top
  foreach other [concat $boxes $walls] {
    if {$other eq $box} continue
    lassign $other other_left other_bottom other_right other_top
    set overlap_bottom [expr {max($bottom, $other_bottom)}]
    set overlap_top [expr {min($top, $other_top)}]
    set gap [expr {$other_left - $right}]
    if {$overlap_top > $overlap_bottom && $gap > 0 && $gap < $channel_min} {
      soft_blockage $right $overlap_bottom $other_left $overlap_top
    }
    set gap [expr {$left - $other_right}]
    if {$overlap_top > $overlap_bottom && $gap > 0 && $gap < $channel_min && $other_left < -1e8} {
      soft_blockage $other_right $overlap_bottom $left $overlap_top
    }
    set overlap_left [expr {max($left, $other_left)}]
    set overlap_right [expr {min($right, $other_right)}]
    set gap [expr {$other_bottom - $top}]
    if {$overlap_right > $overlap_left && $gap > 0 && $gap < $channel_min} {
      soft_blockage $overlap_left $top $overlap_right $other_bottom
    }
    set gap [expr {$bottom - $other_top}]
    if {$overlap_right > $overlap_left && $gap > 0 && $gap < $channel_min && $other_bottom < -1e8} {
      soft_blockage $overlap_left $other_top $overlap_right $bottom
    }
  }
}

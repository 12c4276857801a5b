# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_flop_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Synthesis buffers are removed at the start of the floorplan, so they are not counted.
  if {[string match sg13g2_buf_* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_df* [$master getName]]} {
    set scan_growth [expr {$scan_growth + $scan_flop_area - $area}]
  }
}

# FINAL CELL AREA
# Scan replacement is counted flop by flop, and the clock tree and timing repair add a fixed share.
if {[env_var_exists_and_non_empty STDCELL_AREA_UM2]} {
  set final_cell_area $::env(STDCELL_AREA_UM2)
  puts "Outline: standard-cell area taken as $final_cell_area um2 (STDCELL_AREA_UM2)"
} else {
  set final_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $::env(BELUGA_CELL_GROWTH))}]
}

# CORE AND DIE
# The core is 2:1, long side west to east, on the site and row grid.
set site_width 0.48
set row_height 3.78
if {[env_var_exists_and_non_empty BELUGA_CORE_SIZE]} {
  lassign $::env(BELUGA_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($final_cell_area + $macro_area) / $::env(BELUGA_UTILIZATION)}]
  set core_width [expr {ceil(sqrt(2.0 * $core_area) / $site_width / 2.0) * 2.0 * $site_width}]
  set core_height [expr {ceil($core_width / 2.0 / $row_height) * $row_height}]
}
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set utilization [expr {100.0 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: synthesized cells %.0f um2, scan growth %.0f um2, final cells %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $final_cell_area $macro_area]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um, planned utilization %.2f%%" \
  $core_width $core_height $die_width $die_height $utilization]

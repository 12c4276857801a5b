proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb_file [env_or UTILIZATION_ODB build/flow/results/ihp-sg13g2/beluga_cfr/base/6_final.odb]
set ceiling [env_or UTILIZATION_CEILING 0.54]
set expected_macros 6

# INPUTS
if {![file exists $odb_file]} {
  puts "FAIL: routed database $odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# AREAS
# Utilization counts standard cells and SRAMs over the core, fill cells left out. Taps, antenna
# diodes and clock and repair buffers are standard cells and count.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set fill 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    incr fill
    continue
  }
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

puts [format "core area            %12.1f um2" $core_area]
puts [format "standard cells       %12.1f um2 (%d instances, %d fill cells left out)" $cell_area $cells $fill]
puts [format "SRAMs                %12.1f um2 (%d instances)" $macro_area $macros]
puts [format "utilization          %12.2f %%  (ceiling %.2f %%)" [expr {100 * $utilization}] [expr {100 * $ceiling}]]

# VERDICT
set failures 0
if {$macros != $expected_macros} {
  puts "FAIL: $macros SRAMs found, $expected_macros expected"
  incr failures
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $odb_file"
  incr failures
}
if {$unplaced > 0} {
  puts "FAIL: $unplaced instances are not placed"
  incr failures
}
if {$utilization > $ceiling} {
  puts [format "FAIL: utilization %.2f %% is above the ceiling of %.2f %%" [expr {100 * $utilization}] [expr {100 * $ceiling}]]
  incr failures
}
if {$failures} { exit 1 }
puts "PASS: utilization within the ceiling"

# Deliberate test bug: moves the first SRAM by 4.8 um to the east in the ECO database, as a round
# that let the legalizer push a macro would. tests/eco_changes.tcl must fail on the result.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb_file [env_or ECO_FAULT_ODB build/flow/results/ihp-sg13g2/beluga_cfr/eco/6_final.odb]
set output_file [env_or ECO_FAULT_OUTPUT $odb_file]
read_db $odb_file
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
if {![llength $srams]} {
  puts "eco_moved_sram: no SRAM in $odb_file"
  exit 1
}
set sram [$block findInst [lindex [lsort $srams] 0]]
lassign [$sram getLocation] x y
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + 4800}] $y
$sram setPlacementStatus $status
puts "eco_moved_sram: [$sram getName] moved from ($x, $y) to ([expr {$x + 4800}], $y)"
write_db $output_file

# REPAIR BUFFER CHAINS
source [file join $::env(BELUGA_FLOW) repair_chains.tcl]
set block [ord::get_db_block]
remove_repair_chains $block

# HOLD BUFFERS BEFORE THE TREE
# The stock step also repairs hold, with ideal clocks, so it pads every SRAM data input for the
# SRAM's 0.85 to 0.9 ns hold time that the tree's SRAM clock lead covers. Hold is repaired after
# the tree, on propagated clocks, and these buffers are taken out again.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} continue
  set cell [sta::find_instance [string map {\\ {}} [$inst getName]]]
  if {$cell eq "NULL" || $cell eq ""} { utl::error FLW 51 "no timing instance for [$inst getName]" }
  lappend hold_buffers $cell
}
puts "Hold buffers before the tree: [llength $hold_buffers] removed"
if {[llength $hold_buffers] > 0} {
  remove_buffers {*}$hold_buffers
  detailed_placement
  estimate_parasitics -placement
}

# REPAIR WITH THE ECO MARGIN
# The stock step repairs to the base period only; this pass works to the margin beyond it.
repair_timing_helper -setup -setup_margin $::env(BELUGA_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
remove_repair_chains $block

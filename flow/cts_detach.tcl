# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock before the tree is built, so that the tree balances
# registers only. flow/cts.tcl hangs them back on the tree at a point that leads their registers.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} { utl::error FLW 30 "[$inst getName]/A_CLK is not connected" }
  lappend ::sram_clocks [$inst getName]
  $clock_pin disconnect
}
puts "Clock: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# Deliberate test bug: swaps the scan inputs of the sixth flops of chains 0 (sample_clk) and 7 (hclk)
# in the placed database, so that each chain holds a flop of the other clock.
# tests/floorplan_check.tcl must fail on the result.
set results build/flow/results/ihp-sg13g2/beluga_cfr/base
read_db $results/3_3_place_gp.odb
set block [ord::get_db_block]
set stream [open $results/scan_chains.txt]
set sixth {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\d+) 5 (\S+) } $line -> chain name] && $chain in {0 7}} { dict set sixth $chain $name }
}
close $stream
if {[dict size $sixth] != 2} {
  puts "swap_chain: the chain list has no sixth flop in chain 0 or 7"
  exit 1
}
set first [[$block findInst [dict get $sixth 0]] findITerm SCD]
set second [[$block findInst [dict get $sixth 7]] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swap_chain: scan inputs of [dict get $sixth 0] and [dict get $sixth 7] swapped"
write_db $results/3_3_place_gp.odb

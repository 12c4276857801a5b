# TIMING OF AN ECO ROUND
# Reads roundN.odb with its corner SPEFs (round 0 is the base), prints setup at the slow corner, hold
# at both corners, the electrical violators and the worst paths, and writes roundN.rpt only when hold
# is met at both corners, so that make stops the rounds after a hold miss.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(BELUGA_FLOW)/corner_parasitics.tcl

set round $::env(ECO_ROUND)
set prefix $::env(RESULTS_DIR)/round$round

# DESIGN, CONSTRAINTS AND EXTRACTED PARASITICS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $prefix.odb
set ::clock_tree_built 1
read_sdc $::env(BELUGA_SDC)
set_propagated_clock [all_clocks]
beluga_read_corner_spefs $prefix

# SETUP AND HOLD
set lines [list \
  [format "ECO round %d, extracted at each corner, sample_clk period %s ns" $round $::SAMPLE_PERIOD_NS] \
  [format "setup slow: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max -scene slow] \
    [sta::total_negative_slack -max -scene slow]] \
  [format "hold: slow %.3f ns, fast %.3f ns" [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]]
puts [join $lines "\n"]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 3
}

# A round that misses hold at either corner stops the rounds after it.
foreach corner {slow fast} {
  set hold [sta::worst_slack -min -scene $corner]
  if {$hold < 0} { utl::error FLW 83 [format "ECO round %d misses hold at the %s corner by %.3f ns." $round $corner $hold] }
}
set stream [open $prefix.rpt w]
puts $stream [join $lines "\n"]
close $stream

# SCAN FLOPS
# Replace every flop by sg13g2_sdfrbpq_1 now: scan_replace fails once the power grid exists.
# The other scan flops are barred so that the replacement has one choice.
set scan_barred {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set_dont_use $scan_barred
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
if {[llength $plain_flops]} {
  utl::warn FLW 1 "[llength $plain_flops] flops kept no scan equivalent: [lrange $plain_flops 0 9]"
}
set scan_count [llength [get_cells -hierarchical -filter "ref_name == sg13g2_sdfrbpq_1"]]
puts "Scan: $scan_count flops are sg13g2_sdfrbpq_1"

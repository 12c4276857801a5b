# SLOW CORNER VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/${name}_slow_1p08V_125C.lib
}

# PLACED DATABASE AT THE GIVEN PERIOD
read_db $::env(TIMING_GATE_ODB)
set ::SAMPLE_PERIOD_NS $::env(SAMPLE_PERIOD_NS)
read_sdc constraints/beluga_cfr_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# REPORT
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}

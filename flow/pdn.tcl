# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, TopMetal1 straps north to south as the block's supply pins.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(BELUGA_STRAP_PITCH) \
  -offset $::env(BELUGA_STRAP_OFFSET) -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMS BY ORIENTATION
set row_srams {}
set upright_srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # pdngen reads instance names as patterns
  set pattern "^[string map {. \\.} [$inst getName]]\$"
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend upright_srams $pattern
  } else {
    lappend row_srams $pattern
  }
}

# SRAMS ALONG THE LONG EDGES
# Their VDD!, VDDARRAY! and VSS! pins run north to south on Metal4. Metal5 stripes every 10 um,
# alternating VDD and VSS, put a VDD stripe inside the 18.9 um VDDARRAY! band of the 64x64 macro
# (45.5 to 64.4 um from its pin edge) as well as inside each VDD! band.
define_pdn_grid -macro -name sram_rows -instances $row_srams -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram_rows -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0 -starts_with POWER
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

# UPRIGHT DELAY LINES
# Turned upright, their supply pins run west to east on Metal4. The core's TopMetal1 straps cross
# them with stacked vias: the floorplan aligns each delay line so that one VDD strap falls in its
# VDD! band and one in its VDDARRAY! band.
define_pdn_grid -macro -name sram_upright -instances $upright_srams -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}

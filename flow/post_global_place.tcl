source $::env(BELUGA_FLOW)/sram_pins.tcl
source $::env(BELUGA_FLOW)/scan_stitch.tcl

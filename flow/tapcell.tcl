# ROWS
# Rows are cut under every SRAM and its halo, so that no cell is placed in the keep-out.
# The kit has no tap or end cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

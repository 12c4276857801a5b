# Port buffers and repair cells arrive after the grid, so their supply pins are tied again here.
global_connect

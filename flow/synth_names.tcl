# REGISTER ARRAYS
# Arrays within SYNTH_MEMORY_MAX_BITS become flops one word per element here, before synthesis
# optimizes them as memories. Its memory passes would widen the words and share write ports across
# arrays, so flops came out as stage_y[1][39] or stage_bound[0][56] with no such register in the RTL,
# and equivalence checks could no longer pair them by name. Larger arrays are left to the stock check
# of SYNTH_MEMORY_MAX_BITS.
yosys proc -norom
memory_collect

foreach memory [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
  if { $memory == "" } {
    continue
  }
  set index [string first "/" $memory]
  set module [string range $memory 0 [expr { $index - 1 }]]
  set instance [string range $memory [expr { $index + 1 }] end]
  set bits [expr { [rtlil::get_param -uint $module $instance WIDTH] \
    * [rtlil::get_param -uint $module $instance SIZE] }]
  if { $bits <= $::env(SYNTH_MEMORY_MAX_BITS) } {
    rtlil::set_attr -true $module $instance flop_array
  }
}

memory_map a:flop_array
opt_clean

# ONE FLOP PER REGISTER
# Synthesis merges registers that share a next state, an original into its kept copy too
# (slot_cycle[1] into preparing_down, stage_count into group_count). The merged flop then carries the
# names of two RTL registers and the other one has no partner. The keep attribute on every flop stops
# the merging, while enables, resets and constant flops are still optimized as before.
setattr -set keep 1 t:\$*dff*

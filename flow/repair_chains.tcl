# REPAIR BUFFER CHAINS
# Timing repair on this design strings dozens of single-fanout rebuffer cells in series on some
# side paths and then fails on them. Every rebuffer cell that drives exactly one other rebuffer
# cell, or is driven by one, is part of such a chain and is taken out again.
proc remove_repair_chains {block} {
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set out_net [$output getNet]
    set in_net [$input getNet]
    set linked 0
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 2} {
      foreach iterm [$out_net getITerms] {
        if {[string match *rebuffer* [[$iterm getInst] getName]] && [$iterm getInst] ne $inst} { set linked 1 }
      }
    }
    if {$in_net ne "NULL" && [llength [$in_net getITerms]] == 2} {
      foreach iterm [$in_net getITerms] {
        if {[string match *rebuffer* [[$iterm getInst] getName]] && [$iterm getInst] ne $inst} { set linked 1 }
      }
    }
    if {$linked} {
      # The timer knows the cell by its name without the database's escapes.
      set cell [sta::find_instance [string map {\\ {}} [$inst getName]]]
      if {$cell eq "NULL" || $cell eq ""} { utl::error FLW 50 "no timing instance for [$inst getName]" }
      lappend chain $cell
    }
  }
  puts "Repair chains: [llength $chain] rebuffer cells in series"

  # An empty list would make remove_buffers strip every buffer, the clock tree's too.
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
    detailed_placement
    estimate_parasitics -placement
  }
}


# SHARED TIE CELLS
# The floorplan's tie repair gives every tied pin its own tie cell, one per register without a reset
# (about 12,500 cells, 90,600 um2 on the 1.0 base). Once the registers are placed, nearby pins of the
# same constant share one tie cell: at most BELUGA_TIE_FANOUT pins, each within BELUGA_TIE_REACH um
# of the first pin of its group in x and in y. SRAM pins share only with pins of the same SRAM.
# Tie nets carry no timing, so only the fanout limit and the wire bind.
set block [ord::get_db_block]
set reach [expr {round($::env(BELUGA_TIE_REACH) * [$block getDbUnitsPerMicron])}]
set fanout $::env(BELUGA_TIE_FANOUT)

set ties_before 0
set loads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  incr ties_before
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} { utl::error FLW 110 "Tie cell [$inst getName] drives no net." }
  foreach sink [[$output getNet] getITerms] {
    if {$sink eq $output} continue
    set sink_inst [$sink getInst]
    set group [$master getName]
    if {[[$sink_inst getMaster] isBlock]} { append group " [$sink_inst getName]" }
    lassign [$sink getAvgXY] found x y
    if {!$found} { lassign [$sink_inst getLocation] x y }
    dict lappend loads $group [list $x $y $sink $inst]
  }
}

set removed 0
set moved_pins 0
dict for {group members} $loads {
  # Bins of the reach's size, so that a group's candidates lie in the nine bins around its first pin.
  set bins {}
  set index 0
  foreach member $members {
    lassign $member x y
    dict lappend bins "[expr {$x / $reach}] [expr {$y / $reach}]" $index
    incr index
  }
  set sorted {}
  set index 0
  foreach member $members {
    lappend sorted [list [lindex $member 0] [lindex $member 1] $index]
    incr index
  }
  set sorted [lsort -integer -index 1 [lsort -integer -index 0 $sorted]]
  set taken {}

  foreach seed $sorted {
    lassign $seed seed_x seed_y seed_index
    if {[dict exists $taken $seed_index]} continue
    dict set taken $seed_index 1
    set bin_x [expr {$seed_x / $reach}]
    set bin_y [expr {$seed_y / $reach}]
    set candidates {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          if {[dict exists $taken $other]} continue
          lassign [lindex $members $other] x y
          if {abs($x - $seed_x) > $reach || abs($y - $seed_y) > $reach} continue
          lappend candidates [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $other]
        }
      }
    }
    set chosen [list $seed_index]
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$fanout - 2}]] {
      lappend chosen [lindex $candidate 1]
      dict set taken [lindex $candidate 1] 1
    }
    if {[llength $chosen] == 1} continue

    # The tie cell nearest the middle of the group stays.
    set sum_x 0
    set sum_y 0
    foreach index $chosen {
      lassign [lindex $members $index] x y
      incr sum_x $x
      incr sum_y $y
    }
    set mid_x [expr {$sum_x / [llength $chosen]}]
    set mid_y [expr {$sum_y / [llength $chosen]}]
    set kept ""
    set best 0
    foreach index $chosen {
      set tie [lindex [lindex $members $index] 3]
      lassign [$tie getLocation] x y
      set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
      if {$kept eq "" || $distance < $best} {
        set kept $tie
        set best $distance
      }
    }
    set kept_net ""
    foreach iterm [$kept getITerms] {
      if {[$iterm isOutputSignal]} { set kept_net [$iterm getNet] }
    }

    foreach index $chosen {
      lassign [lindex $members $index] x y sink tie
      if {$tie eq $kept} continue
      set old_net [$sink getNet]
      $sink disconnect
      $sink connect $kept_net
      incr moved_pins
      if {[llength [$old_net getITerms]] <= 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed
      }
    }
  }
}
puts "Ties: $moved_pins pins moved to a shared tie cell, $removed of $ties_before tie cells removed"

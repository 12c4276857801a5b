# SRAM EDGE DIODES
# The SRAM abstracts carry no antenna figures, so a net that crosses a macro edge can break the
# antenna rule in the GDS while check_antennas passes. Each SRAM input and each gate input that an
# SRAM output drives gets an antenna diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $block $diode_master $net [$box xMin] [$box yMin] "macro_diode_$count"
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        set box [[$sink getInst] getBBox]
        add_diode $block $diode_master $net [$box xMin] [$box yMin] "macro_diode_$count"
        incr count
      }
    }
  }
}
puts "Antennas: $count diodes beside SRAM pins and the gates that SRAMs drive"

global_connect
detailed_placement
check_placement -verbose

# Supply pins of the placed cells
#
# global_connect skips cells marked dont_touch (ODB-0383), and the clock
# trunk's cells are marked so (flow/clock_trunk.tcl), which left their VDD
# and VSS pins on no net in v20 (run 014: signoff's drop analysis could not
# count their current). rma_connect_supply_pins lifts the mark for the
# connection only; rma_unconnected_supply_pins lists every power or ground
# pin of a cell that is on no net.

proc rma_unconnected_supply_pins {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

proc rma_connect_supply_pins {block} {
  set marked {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend marked $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $marked {
    $inst setDoNotTouch 1
  }
  return [llength $marked]
}

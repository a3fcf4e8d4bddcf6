# Where the logic on each macro's pins lies
#
# make macro-pin-sides FLOW_VARIANT=NAME: for each macro of 3_place.odb and
# each pin bus, the number of cell pins on its nets and their median x.
read_db $::env(MACRO_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set buses [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    regsub {\[.*} [[$iterm getMTerm] getName] {} bus
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      dict lappend buses $bus [expr {[lindex [[$other getInst] getLocation] 0] / 1000.0}]
    }
  }
  set line "macro pin sides: [$inst getName] [$inst getOrient] at x [format %.1f [expr {[lindex [$inst getLocation] 0] / 1000.0}]]:"
  dict for {bus xs} $buses {
    set xs [lsort -real $xs]
    append line [format " %s n=%d median=%.0f" $bus [llength $xs] [lindex $xs [expr {[llength $xs] / 2}]]]
  }
  puts $line
}

# Reference pins of the port budgets, chosen again on the routed block
#
# Run by make eco (mk/flow.mk) ahead of flow/eco.tcl, in a session of its
# own. The port budgets count from the register nearest the mean clock
# arrival (constraints/flow.sdc, at_mean_arrival). The source's final SDC
# names the registers that were nearest when the flow's SDC was last read,
# after the tree on placement estimates; on the routed and extracted block
# they can lie far from the mean. In run 015 the ECO's reference for
# core_clk gave scan_in[12]'s path a hold miss of 4.8 ps at FF where the
# sign-off timer, which chooses the register on the extracted block, read
# +45.6 ps after the ECO, and the ECO's three buffers on that path took
# its setup at SS to -52.1 ps.
#
# This session reads the source's database, constraints and extracted
# parasitics at both corners, asks at_mean_arrival for each clock's
# register, and writes the constraints again with each clock's reference
# pin replaced, to 6_eco_start.sdc. The SDC is rewritten as text because
# OpenSTA cannot replace an input delay that has a reference pin within a
# session (/opt/signoff/sdc.tcl stops on it; ORD-2018 in runs 009 and 014).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
source /opt/signoff/sdc.tcl

set sdc_file $::env(RESULTS_DIR)/6_eco_start.sdc
set handle [open $sdc_file]
set text [read $handle]
close $handle

# each register clock pin's arrival by corner, in ps, by name
proc arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set found [get_full_name $pin] $corner [sta::time_sta_ui $time]
    }
  }
  return $found
}
proc offsets {found pin_name means} {
  if {![dict exists $found $pin_name]} { return "not a register clock pin of the clock" }
  set words {}
  dict for {corner time} [dict get $found $pin_name] {
    lappend words [format "%s %+.1f ps" $corner [expr {$time - [dict get $means $corner]}]]
  }
  return [join $words ", "]
}

set replaced 0
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "eco_refs: $name: no reference pin from at_mean_arrival ($words)"
  }
  set new_pin [get_full_name [lindex $words 3]]
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival $name $corner]
  }
  set found [arrivals $name]
  # every statement of this clock with a reference pin
  set pattern "-clock \\\[get_clocks \\{$name\\}\\\]\[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
  set old_pins [lsort -unique [lmap {whole pin} [regexp -all -inline -- $pattern $text] {set pin}]]
  puts [format "eco_refs: %s: mean arrival slow %.1f ps, fast %.1f ps" $name \
    [dict get $means slow] [dict get $means fast]]
  puts "eco_refs: $name: new reference pin $new_pin, from the mean [offsets $found $new_pin $means]"
  foreach old_pin $old_pins {
    puts "eco_refs: $name: old reference pin $old_pin, from the mean [offsets $found $old_pin $means]"
  }
  if {![llength $old_pins]} {
    error "eco_refs: $name: no statement with a reference pin in $sdc_file"
  }
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp -- $pattern $line -> old_pin] && $old_pin ne $new_pin} {
      set line [string map [list "\[get_pins \{$old_pin\}\]" "\[get_pins \{$new_pin\}\]"] $line]
      incr replaced
    }
    lappend lines $line
  }
  set text [join $lines "\n"]
}
set handle [open $sdc_file w]
puts -nonewline $handle $text
close $handle
puts "eco_refs: $replaced statements given their clock's new reference pin in $sdc_file"

# Failing hold endpoints by class and by clock group
#
# make hold-by-group FLOW_VARIANT=NAME: reads 4_cts.odb with placement
# parasitics and counts the endpoints that fail hold at the fast corner by
# class (scan input, data, macro, other) and by whether launch and capture
# register share a clock group (the gate or tap pin where the branch leaves
# the trunk, as in flow/clock_balance.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SDC)

proc clock_group {iterm} {
  set current $iterm
  while {1} {
    set net [$current getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[regexp {^(core|half)_clk_} [$inst getName]]} {
      return [$current getName]
    }
    set current ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set current $input
        break
      }
    }
    if {$current eq ""} {
      return {}
    }
  }
}

set group_of [dict create]
foreach clock {core_clk half_clk} {
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock == 1"] {
    set db_pin [sta::sta_to_db_pin $pin]
    dict set group_of [[$db_pin getInst] getName] [clock_group $db_pin]
  }
}
set paths [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 200000 -endpoint_path_count 1]
set classes [dict create]
set pairs [dict create]
foreach path $paths {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  if {[regexp {/SI$} $name]} {
    set class SI
  } elseif {[regexp {/D$} $name]} {
    set class D
  } elseif {[regexp {u_macro/} $name]} {
    set class macro
  } else {
    set class other
  }
  dict incr classes $class
  if {$class ni {SI D}} continue
  set capture [[[sta::sta_to_db_pin $end] getInst] getName]
  if {[catch {set launch [[[sta::sta_to_db_pin [get_property $path startpoint]] getInst] getName]}]} continue
  if {![dict exists $group_of $capture] || ![dict exists $group_of $launch]} continue
  set same [expr {[dict get $group_of $capture] eq [dict get $group_of $launch] ? "same" : "other"}]
  dict incr pairs "$class $same"
}
dict for {class count} $classes {
  puts "hold by group: class $class $count failing endpoints"
}
dict for {pair count} $pairs {
  puts "hold by group: $pair group $count"
}

# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: scan_en drives no net"
}

# find synchronizers
# The hierarchical netlist still names each module, so the instance paths
# of rma_reset_sync are read from it. Their flops stay out of the chains.
proc instance_paths {netlist top wanted} {
  set children [dict create]
  set module ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {[string match endmodule* $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s+([^\s(]+)\s+(\S+)\s*\($} $line -> child inst]} {
      dict lappend children $module [list $child [string trimleft $inst \\]]
    }
  }
  close $file

  set found {}
  set pending [list [list $top ""]]
  for {set next 0} {$next < [llength $pending]} {incr next} {
    lassign [lindex $pending $next] module path
    if {$module eq $wanted} {
      lappend found $path
      continue
    }
    foreach child [dict get $children $module] {
      lassign $child name inst
      if {[dict exists $children $name]} {
        lappend pending [list $name [expr {$path eq "" ? $inst : "$path/$inst"}]]
      }
    }
  }
  return $found
}
set synchronizers [instance_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) rma_reset_sync]
if {[llength $synchronizers] != 2} {
  error "scan swap: expected two reset synchronizers, found [llength $synchronizers]"
}
puts "scan swap: reset synchronizers [join $synchronizers {, }]"

# collect flops
# Only DFFHQN has a scan twin, and no scan flop has an asynchronous reset.
set plain {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC_DFF|SDF)} $master]} continue
  set in_synchronizer 0
  foreach path $synchronizers {
    if {[string match "$path/*" [$inst getName]]} {
      set in_synchronizer 1
    }
  }
  if {$in_synchronizer} {
    lappend kept $inst
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend plain $inst
  } else {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
}
foreach inst $kept {
  puts "scan swap: keeping [$inst getName] ([[$inst getMaster] getName])"
}
puts "scan swap: [llength $plain] flops to swap, [llength $kept] synchronizer flops kept"

# swap flops
# SDFH has two more pins than DFFHQN, so odb cannot swap the master in
# place. Each flop is rebuilt under its own name at its own place.
foreach inst $plain {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor
  set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $plain] scan flops, SE on [$scan_enable getName]"

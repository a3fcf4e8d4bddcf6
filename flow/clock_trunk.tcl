# Clock trunks

set block [ord::get_db_block]

# set clock wires
# The platform estimates clock wires at 51 ohm/um. The trunks and leaf
# trees run on M5, which has 19.
set_wire_rc -clock -layer M5

# buffer the scan clock port
# scan_clk meets both clock muxes straight from its pin, which sign-off
# reports as a port with no buffer (run 010). One buffer beside the pin
# feeds both.
set scan_port [$block findBTerm scan_clk]
set scan_pin_box [[lindex [$scan_port getBPins] 0] getBBox]
insert_buffer -net [get_nets scan_clk] -buffer_cell BUFx4_ASAP7_75t_L \
  -location [list [expr {[$scan_pin_box xCenter] / 1000.0}] [expr {[$scan_pin_box yCenter] / 1000.0}]] \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_port

# find roots
set roots [dict create \
  core_clk [get_nets -of_objects [get_pins u_core_clock_mux/u_clock_select/Y]] \
  half_clk [get_nets -of_objects [get_pins u_half_clock_mux/u_clock_select/Y]]]

# split wide clock gates
# A gate's own tree spans all of its registers. In run 008 (v8) 35 gates
# had registers over more than 60 um of the strip, up to 192 um and on
# both sides of macros, and at global routing their leaf buffers arrived up
# to 237 ps late. Each such gate gets a copy for every further stretch of
# at most gate_span um along the strip, placed in the middle of the
# stretch's registers and fed by the same clock, enable and scan enable,
# so every gate tree stays local and the trunk reaches each copy from the
# tap of its quarter. A stretch of fewer than gate_least registers joins
# its neighbour.
set gate_span 45.0

# place a copy in the middle of its registers
# Moving every gate there as well (run 009, v11) put gates far from the
# leaf buffers of their taps' trees, and timing at global routing got
# worse, so the gates themselves stay where the placer put them.
proc place_gate {gate stretch} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $stretch {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  $gate setLocation [expr {round(1000 * $sum_x / [llength $stretch])}] \
    [expr {round(1000 * $sum_y / [llength $stretch])}]
  $gate setPlacementStatus PLACED
}
set gate_least 16
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clone_index 0
set clone_log [open $::env(REPORTS_DIR)/clock_gate_copies.txt w]
puts $clone_log "# copies of wide clock gates (flow/clock_trunk.tcl): gate, copy, registers, x range in um"
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
  }
  set sinks [lsort -real -index 0 $sinks]
  # stretches along the strip
  set stretches {}
  set current {}
  foreach sink $sinks {
    if {[llength $current] && [lindex $sink 0] - [lindex $current 0 0] > $gate_span} {
      lappend stretches $current
      set current {}
    }
    lappend current $sink
  }
  lappend stretches $current
  set merged {}
  foreach stretch $stretches {
    if {[llength $merged] && [llength $stretch] < $gate_least} {
      lset merged end [concat [lindex $merged end] $stretch]
    } elseif {[llength $merged] && [llength [lindex $merged end]] < $gate_least} {
      lset merged end [concat [lindex $merged end] $stretch]
    } else {
      lappend merged $stretch
    }
  }
  if {[llength $merged] < 2} continue
  # the gate keeps the stretch nearest to it
  lassign [$gate getLocation] gate_x gate_y
  set keep 0
  set best 1e12
  for {set i 0} {$i < [llength $merged]} {incr i} {
    set stretch [lindex $merged $i]
    set middle [expr {([lindex $stretch 0 0] + [lindex $stretch end 0]) / 2.0}]
    if {abs($middle - $gate_x / 1000.0) < $best} {
      set best [expr {abs($middle - $gate_x / 1000.0)}]
      set keep $i
    }
  }
  for {set i 0} {$i < [llength $merged]} {incr i} {
    set stretch [lindex $merged $i]
    set range [format "%.1f..%.1f" [lindex $stretch 0 0] [lindex $stretch end 0]]
    if {$i == $keep} {
      puts $clone_log "[$gate getName] (kept) [llength $stretch] $range"
      continue
    }
    set name clock_gate_copy_$clone_index
    incr clone_index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set feed [[$gate findITerm $pin] getNet]
      if {$feed ne "NULL"} {
        [$copy findITerm $pin] connect $feed
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $stretch {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_gate $copy $stretch
    puts $clone_log "[$gate getName] $name [llength $stretch] $range"
  }
}
close $clone_log
puts "clock trunk: $clone_index copies of wide clock gates"

# take macro clock pins off
# Each macro clock pin is moved to the clock net of its nearest register
# after the tree is built. Left on the root, the macros would get a tree of
# their own, clocked well ahead of the registers.
set ::macro_clocks {}
set root_net [sta::sta_to_db_net [dict get $roots core_clk]]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach other [$root_net getITerms] {
    if {![string match SDFH* [[[$other getInst] getMaster] getName]]} continue
    lassign [[$other getInst] getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$other getInst]
    }
  }
  lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$nearest getName]]
  $iterm disconnect
  puts "clock trunk: [$inst getName]/[[$iterm getMTerm] getName] taken off, to join [$nearest getName]"
}

# place the trunk
# Each clock gets a balanced tree of five buffers deep along the strip: a
# root buffer, an untapped feed to the middle, two branch buffers at the
# quarter points and four taps at 1/8, 3/8, 5/8 and 7/8 of the width. The
# trunk rows lie just north of the macro band, the half_clk row one site
# row above the core_clk row, so that both trees see the same wires.
set core_box [$block getCoreArea]
set left [expr {[$core_box xMin] / 1000.0}]
set width [expr {([$core_box xMax] - [$core_box xMin]) / 1000.0}]
set trunk_rows [dict create core_clk 76.14 half_clk 77.22]
set root_rows [dict create core_clk 56.16 half_clk 57.24]
# The tree builder skips any net that already carries a cell of its own
# buffer list, so the trunk uses a larger buffer than the leaf trees.
set trunk_cell BUFx16f_ASAP7_75t_L
set leaf_cell BUFx12f_ASAP7_75t_L

foreach clock {core_clk half_clk} {
  set net [dict get $roots $clock]
  set row [dict get $trunk_rows $clock]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  puts "clock trunk: $clock has [llength $sinks] sinks on its root"

  # split sinks by tap
  set bands [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach pin $sinks {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set band [expr {min(3, max(0, int(($x / 1000.0 - $left) / ($width / 4))))}]
    dict lappend bands $band $pin
  }

  # insert taps
  # insert_buffer appends a number to the names given, so each buffer is
  # kept by the instance that it returns.
  set taps {}
  foreach band {0 1 2 3} {
    set x [expr {$left + $width * (2 * $band + 1) / 8.0}]
    set name ${clock}_tap$band
    if {[llength [dict get $bands $band]]} {
      set tap [insert_buffer -net $net -load_pins [dict get $bands $band] -buffer_cell $trunk_cell \
        -location [list $x $row] -buffer_name $name -net_name $name]
    } else {
      # Keep a tap with no sinks as a load on its branch, so that both
      # branches of the tree stay matched.
      set tap [make_instance $name $trunk_cell]
      connect_pin [get_full_name $net] $name/A
      set inst [$block findInst $name]
      $inst setLocation [expr {round($x * 1000)}] [expr {round($row * 1000)}]
      $inst setPlacementStatus PLACED
    }
    lappend taps $tap
    puts "clock trunk: [get_full_name $tap] at x = [format %.1f $x] um drives [llength [dict get $bands $band]] sinks"
  }

  # insert branches
  set branches {}
  foreach side {west east} pair [list [lrange $taps 0 1] [lrange $taps 2 3]] \
    x [list [expr {$left + $width / 4}] [expr {$left + 3 * $width / 4}]] {
    set name ${clock}_branch_$side
    set inputs [get_pins -of_objects $pair -filter "direction == input"]
    lappend branches [insert_buffer -net $net -load_pins $inputs -buffer_cell $trunk_cell \
      -location [list $x $row] -buffer_name $name -net_name $name]
  }

  # insert feed
  # The feed buffer sits at the quarter point, so the feed wire to the
  # middle is as long as the branch wires back out.
  set name ${clock}_middle
  set middle [insert_buffer -net $net -load_pins [get_pins -of_objects $branches -filter "direction == input"] \
    -buffer_cell $trunk_cell -location [list [expr {$left + $width / 2}] $row] -buffer_name $name -net_name $name]
  set name ${clock}_feed
  set feed [insert_buffer -net $net -load_pins [get_pins -of_objects $middle -filter "direction == input"] \
    -buffer_cell $trunk_cell -location [list [expr {$left + $width / 4}] $row] -buffer_name $name -net_name $name]
  set name ${clock}_root
  insert_buffer -net $net -load_pins [get_pins -of_objects $feed -filter "direction == input"] \
    -buffer_cell $trunk_cell -location [list [expr {$left + 2.0}] [dict get $root_rows $clock]] -buffer_name $name -net_name $name
}

# legalize and fix the trunk
# Left movable, each tap is moved by the tree builder to the middle of its
# sinks, which put 30 ps between the taps at the slow corner.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(core|half)_clk_(root|feed|middle|branch|tap)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# list leaf nets
# The tree builder builds a tree for each listed net only, and walks
# through no gate on its own, so every tap net and every gate output is
# listed. The trees of the gates are balanced after the tree is built.
set clock_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(core|half)_clk_tap} [$inst getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL"} {
      lappend clock_nets $net
    }
  }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  if {[llength $output]} {
    lappend clock_nets [sta::sta_to_db_net $output]
  }
}
puts "clock trunk: [llength $clock_nets] nets for the leaf trees"

# set leaf tree arguments
# The stock step reads CTS_ARGS after this hook. The tree builder splits
# -clk_nets at spaces and looks each name up in the database, so the names
# go in as one plain string.
set net_names [join [lmap net $clock_nets {$net getName}] " "]
set ::env(CTS_ARGS) [list -clk_nets $net_names -buf_list $leaf_cell -root_buf $leaf_cell \
  -sink_clustering_enable]

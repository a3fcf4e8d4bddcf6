# Clock trunks

set block [ord::get_db_block]
set db [ord::get_db]

# set clock wires
# Clock nets that drive no register pin are routed on M6 and M7
# (flow/grt_pre.tcl), so the tree builder and the estimates take M6.
set_wire_rc -clock -layer M6

# buffer the scan clock port
# scan_clk meets both clock muxes straight from its pin, which sign-off
# reports as a port with no buffer (run 010). One buffer beside the pin
# feeds both.
set scan_port [$block findBTerm scan_clk]
set scan_pin_box [[lindex [$scan_port getBPins] 0] getBBox]
insert_buffer -net [get_nets scan_clk] -buffer_cell BUFx4_ASAP7_75t_L \
  -location [list [expr {[$scan_pin_box xCenter] / 1000.0}] [expr {[$scan_pin_box yCenter] / 1000.0}]] \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_port

# size the root muxes
# The SLVT mux is about 10 ps faster at SS than the RVT one that synthesis
# chose, and it is on every clock path.
foreach mux {u_core_clock_mux/u_clock_select u_half_clock_mux/u_clock_select} {
  set inst [$block findInst $mux]
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL faster
  $inst swapMaster [$db findMaster $faster]
  puts "clock trunk: $mux from $name to $faster"
}

# find roots
set roots [dict create \
  core_clk [sta::sta_to_db_net [get_nets -of_objects [get_pins u_core_clock_mux/u_clock_select/Y]]] \
  half_clk [sta::sta_to_db_net [get_nets -of_objects [get_pins u_half_clock_mux/u_clock_select/Y]]]]

# set tap bands
# Eight taps a clock, at the sixteenths of the core width, each serving
# the cells of its 52.8 um band.
# The hook runs inside a procedure, so the procedures below read the core's
# extent from the global namespace.
set core_box [$block getCoreArea]
set left [expr {[$core_box xMin] / 1000.0}]
set width [expr {([$core_box xMax] - [$core_box xMin]) / 1000.0}]
set ::core_left $left
set ::core_width $width
proc band_of {x} {
  return [expr {min(7, max(0, int(($x - $::core_left) / ($::core_width / 8.0))))}]
}

# copy clock gates by band
# A gate whose registers lie in several bands gets a copy for each further
# band that holds at least gate_least of them, fed by the same clock,
# enable and scan enable and placed in the middle of that band's
# registers, so every gate tree stays within the band of its tap. Fewer
# registers in a band join the nearest kept band.
set gate_least 16
set gate_most 180
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copy_index 0
set moved_gates 0
set copy_log [open $::env(REPORTS_DIR)/clock_gate_copies.txt w]
puts $copy_log "# copies of clock gates by tap band (flow/clock_trunk.tcl): gate, copy, band, registers"
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set bands [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend bands [band_of [expr {$x / 1000.0}]] [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
  }
  if {[dict size $bands] == 0} continue

  # merge small bands
  set kept [dict filter $bands script {band sinks} {expr {[llength $sinks] >= $gate_least}}]
  if {[dict size $kept] == 0} {
    set largest [lindex [lsort -integer -decreasing -index 1 \
      [lmap band [dict keys $bands] {list $band [llength [dict get $bands $band]]}]] 0 0]
    set kept [dict create $largest [dict get $bands $largest]]
  }
  dict for {band sinks} $bands {
    if {[dict exists $kept $band]} continue
    set nearest [lindex [lsort -integer -index 1 \
      [lmap other [dict keys $kept] {list $other [expr {abs($other - $band)}]}]] 0 0]
    dict set kept $nearest [concat [dict get $kept $nearest] $sinks]
  }

  # split large bands
  # A copy serves at most gate_most registers, so that one level of leaf
  # buffers after it is enough. Larger band shares are cut into slices
  # along y.
  set slices [dict create]
  dict for {band sinks} $kept {
    set count [expr {int(ceil([llength $sinks] / double($gate_most)))}]
    set sinks [lsort -real -index 1 $sinks]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]
    for {set slice 0} {$slice < $count} {incr slice} {
      dict set slices [list $band $slice] [lrange $sinks [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
    }
  }
  set kept $slices

  # keep the gate in its own band
  # The gate keeps the share of the band nearest to its own. Where that
  # band is not its own, the gate moves to the middle of the registers it
  # keeps, as a copy does: left at its enable logic, a gate of u_reasm
  # drove leaf buffers 130 um away, and its registers were clocked 35 to
  # 50 ps after every other group at global routing (run 020), which set
  # the balance target for all groups.
  lassign [$gate getLocation] gate_x gate_y
  set gate_band [band_of [expr {$gate_x / 1000.0}]]
  set keep [lindex [lsort -integer -index 1 \
    [lmap key [dict keys $kept] {list $key [expr {abs([lindex $key 0] - $gate_band)}]}]] 0 0]
  if {[lindex $keep 0] != $gate_band} {
    set kept_sinks [dict get $kept $keep]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $kept_sinks {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    $gate setLocation [expr {round(1000 * $sum_x / [llength $kept_sinks])}] \
      [expr {round(1000 * $sum_y / [llength $kept_sinks])}]
    puts $copy_log [format "%s (moved) from band %d, x %.1f, to %s" [$gate getName] $gate_band \
      [expr {$gate_x / 1000.0}] $keep]
    incr moved_gates
  }
  if {[dict size $kept] < 2} continue
  dict for {band sinks} $kept {
    if {$band eq $keep} {
      puts $copy_log "[$gate getName] (kept) $band [llength $sinks]"
      continue
    }
    set name clock_gate_copy_$copy_index
    incr copy_index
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
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {round(1000 * $sum_x / [llength $sinks])}] \
      [expr {round(1000 * $sum_y / [llength $sinks])}]
    $copy setPlacementStatus PLACED
    puts $copy_log "[$gate getName] $name $band [llength $sinks]"
  }
}
close $copy_log
puts "clock trunk: $copy_index copies of clock gates, $moved_gates gates moved to their registers' band"

# size the clock gates
# Synthesis left RVT gates of drive 1 and 2, which took about 60 ps at SS
# to drive their trees (trial t3). Each gate now drives a few leaf buffers
# directly.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# take macro clock pins off
# Each macro clock pin is moved to the clock net of its nearest register
# after the tree is built. Left on the root, the macros would get a tree of
# their own, clocked well ahead of the registers.
set ::macro_clocks {}
set root_net [dict get $roots core_clk]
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

# make the trunk rule
# Twice the spacing on M6 and M7, where the trunk runs, at the default
# widths. The kit's width tables allow only 0.032 um and then 0.16 um on M6
# and M7 (0.024 and 0.12 um on M5): a rule of 0.064 um left 19,371 rect-only
# and 2,511 enclosure markers after the first detailed-route round of v19
# (run 012).
create_ndr -name clock_trunk \
  -width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.064 M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]

# place the trunk
# Both trunks run in the rows between the macros' north halo and the core's
# north edge, which no macro reaches anywhere along the strip. The stages
# of a clock are spread over three rows so that cells at the same x do not
# compete for a site, and the half_clk rows lie one row pair above the
# core_clk rows.
set rows [dict create \
  core_clk {feed 104.76 middle 102.60 leaf 100.44} \
  half_clk {feed 105.84 middle 103.68 leaf 101.52}]
# The stages are inverters, whose large input stage makes them about
# 10 ps faster at SS than a BUFx16f on these wires, and eight of them keep
# the polarity. The taps are buffers, because the tree step clones every
# clock inverter that drives registers (repair_clock_inverters).
set stage_cell INVx13_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set group_cell BUFx16f_ASAP7_75t_SL
set gate_fanout 12
set register_fanout 400
set ::register_nets {}
proc at_fraction {fraction} {
  return [expr {$::core_left + $::core_width * $fraction}]
}

proc trunk_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $net
}

foreach clock {core_clk half_clk} {
  set net [dict get $roots $clock]
  set feed_y [dict get $rows $clock feed]
  set middle_y [dict get $rows $clock middle]
  set leaf_y [dict get $rows $clock leaf]

  # split sinks by band
  set bands [dict create 0 {} 1 {} 2 {} 3 {} 4 {} 5 {} 6 {} 7 {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend bands [band_of [expr {$x / 1000.0}]] $iterm
    $iterm disconnect
  }

  # root and feed
  set node [trunk_cell ${clock}_root $stage_cell [expr {$left + 2.0}] $leaf_y $net]
  set trunk_nets [list $node]
  foreach index {1 2 3} {
    set x [expr {$left + 2.0 + ([at_fraction 0.5] - $left - 2.0) * $index / 4.0}]
    set node [trunk_cell ${clock}_feed$index $stage_cell $x $feed_y $node]
    lappend trunk_nets $node
  }

  # middle, half and quarter points
  set middle [trunk_cell ${clock}_middle $stage_cell [at_fraction 0.5] $middle_y $node]
  lappend trunk_nets $middle
  set quarters {}
  foreach side {west east} half {0.375 0.625} quarter {0.25 0.75} {
    set node [trunk_cell ${clock}_half_$side $stage_cell [at_fraction $half] $middle_y $middle]
    lappend trunk_nets $node
    set node [trunk_cell ${clock}_quarter_$side $stage_cell [at_fraction $quarter] $leaf_y $node]
    lappend trunk_nets $node
    lappend quarters $node
  }

  # eighth points and taps
  # A tap with no sinks stays as a load on its eighth point, so that both
  # of its branches stay matched.
  set taps {}
  foreach eighth {0 1 2 3} {
    set quarter [lindex $quarters [expr {$eighth / 2}]]
    set node [trunk_cell ${clock}_eighth_$eighth $stage_cell [at_fraction [expr {(4 * $eighth + 2) / 16.0}]] $leaf_y $quarter]
    lappend trunk_nets $node
    foreach tap [list [expr {2 * $eighth}] [expr {2 * $eighth + 1}]] {
      set tap_net [trunk_cell ${clock}_tap$tap $tap_cell [at_fraction [expr {(2 * $tap + 1) / 16.0}]] $leaf_y $node]
      lappend trunk_nets $tap_net

      # split the band's sinks
      # Each tap drives one level of buffers placed among its sinks: one
      # for every gate_fanout clock gates and one for every register_fanout
      # ungated registers, each group a slice of the band along y. The
      # gates then hang one level below the tap, and the tree builder
      # makes the register trees from the register buffers.
      set gate_sinks {}
      set register_sinks {}
      foreach iterm [dict get $bands $tap] {
        lassign [$iterm getAvgXY] found x y
        set entry [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend gate_sinks $entry
        } else {
          lappend register_sinks $entry
        }
      }
      foreach kind {gates registers} sinks [list $gate_sinks $register_sinks] fanout [list $gate_fanout $register_fanout] {
        if {![llength $sinks]} continue
        set count [expr {int(ceil([llength $sinks] / double($fanout)))}]
        set size [expr {int(ceil([llength $sinks] / double($count)))}]
        set sinks [lsort -real -index 1 $sinks]
        for {set group 0} {$group < $count} {incr group} {
          set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
          set sum_x 0.0
          set sum_y 0.0
          foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
          }
          set group_net [trunk_cell ${clock}_tap${tap}_$kind$group $group_cell \
            [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $tap_net]
          foreach member $members {
            [lindex $member 2] connect $group_net
          }
          if {$kind eq "gates"} {
            lappend trunk_nets $group_net
          } else {
            lappend ::register_nets $group_net
          }
        }
        puts "clock trunk: ${clock}_tap$tap drives [llength $sinks] $kind through $count buffers"
      }
    }
  }
  foreach trunk_net $trunk_nets {
    $trunk_net setNonDefaultRule $trunk_rule
  }
}

# build the gate leaves
# Each gate drives one leaf buffer for every leaf_fanout of its sinks,
# each serving a patch of them, so that a gated register sits three cells
# below its tap (group buffer, gate, leaf buffer), as an ungated register
# does below the tree builder's two levels.
proc patches {sinks count} {
  set columns [expr {max(1, int(round(sqrt($count))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set sinks [lsort -real -index 0 $sinks]
  set per_column [expr {int(ceil([llength $sinks] / double($columns)))}]
  set result {}
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -real -index 1 [lrange $sinks [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    if {![llength $strip]} continue
    set per_row [expr {int(ceil([llength $strip] / double($rows)))}]
    for {set row 0} {$row < $rows} {incr row} {
      set patch [lrange $strip [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
      if {[llength $patch]} {
        lappend result $patch
      }
    }
  }
  return $result
}
# A gate's registers can lie in groups far apart along the strip, where
# the registers of a small band joined the nearest kept band of the gate.
# The sinks are first split where two neighbours along x lie more than
# leaf_gap apart, and each group gets patches of its own. Patched
# together, four leaf nets of run 021 spanned about 147 um, and one of
# them reached its farthest register 120 ps late at FF at global routing.
set ::leaf_gap 20.0
proc clusters {sinks} {
  set sinks [lsort -real -index 0 $sinks]
  set result {}
  set cluster {}
  set last {}
  foreach sink $sinks {
    if {$last ne {} && [lindex $sink 0] - $last > $::leaf_gap} {
      lappend result $cluster
      set cluster {}
    }
    lappend cluster $sink
    set last [lindex $sink 0]
  }
  lappend result $cluster
  return $result
}
set leaf_fanout 24
set leaf_index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
  }
  if {![llength $sinks]} continue
  set leaf_patches {}
  foreach cluster [clusters $sinks] {
    lappend leaf_patches {*}[patches $cluster [expr {int(ceil([llength $cluster] / double($leaf_fanout)))}]]
  }
  foreach patch $leaf_patches {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $patch {
      lassign $sink x y iterm
      $iterm disconnect
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf_net [trunk_cell clock_leaf_$leaf_index $group_cell \
      [expr {$sum_x / [llength $patch]}] [expr {$sum_y / [llength $patch]}] $net]
    foreach sink $patch {
      [lindex $sink 2] connect $leaf_net
    }
    incr leaf_index
  }
  $net setNonDefaultRule $trunk_rule
}
puts "clock trunk: $leaf_index leaf buffers under the clock gates"

# legalize and fix the trunk
# Left movable, the tree builder would move each tap to the middle of its
# sinks and unbalance the trunk. Without dont_touch, the tree step's
# repair_clock_inverters replaced every trunk inverter by clones placed at
# its loads (trial t1, run 012).
detailed_placement
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(core|half)_clk_(root|feed|middle|half|quarter|eighth|tap)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend trunk_cells [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_cells]

# list leaf nets
# The tree builder builds a tree for each listed net only: the nets of
# the register buffers. The gate leaves are built above, and all groups
# are balanced after the tree is built.
set clock_nets $::register_nets
puts "clock trunk: [llength $clock_nets] nets for the leaf trees"

# set leaf tree arguments
# The stock step reads CTS_ARGS after this hook. The tree builder splits
# -clk_nets at spaces and looks each name up in the database, so the names
# go in as one plain string. Small, tight clusters keep the leaf trees
# shallow under each tap.
set net_names [join [lmap net $clock_nets {$net getName}] " "]
# SLVT leaf buffers save about 4 ps a level at SS.
set leaf_cell BUFx12f_ASAP7_75t_SL
set cluster_size 20
set cluster_diameter 30
if {[info exists ::env(CTS_LEAF_CLUSTER)]} {
  lassign $::env(CTS_LEAF_CLUSTER) cluster_size cluster_diameter
}
set ::env(CTS_ARGS) [list -clk_nets $net_names -buf_list $leaf_cell -root_buf $leaf_cell \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter]
puts "clock trunk: leaf clusters of up to $cluster_size sinks and $cluster_diameter um"

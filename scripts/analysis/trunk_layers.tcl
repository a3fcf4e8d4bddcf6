# Layers of the clock trunk's nets, from a database
#
# For every trunk net (root, feed, middle, half, quarter, eighth and tap
# nets of flow/clock_trunk.tcl) prints its rule, the length of its global
# router guides per layer, and the length of its routed wires per layer
# (path segments of the net's wire, in um). Run with
#   TRUNK_DB=... openroad -exit -no_init scripts/analysis/trunk_layers.tcl
# A database without trunk nets is an error.
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach net [$block getNets] {
  if {![regexp {^(core|half)_clk_(root|feed|middle|half|quarter|eighth|tap)[^/]*_out$} [$net getName]]} continue
  incr count
  set guides [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr guides [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / $dbu}]
  }
  set wires [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set op [$decoder next]
    set last ""
    while {$op != 10} {
      # 0: path, 1: junction, 2: short, 3: vwire, 4: point, 5: point_ext,
      # 6: via, 7: tech via, 8: rect, 9: iterm, 10: end
      if {$op == 0 || $op == 1 || $op == 2} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == 4 || $op == 5} {
        set point [$decoder getPoint]
        if {$last ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
          dict set wires $layer [expr {[dict exists $wires $layer] ? [dict get $wires $layer] + $length : $length}]
        }
        set last $point
      } elseif {$op == 6 || $op == 7} {
        set layer [[$decoder getLayer] getName]
        set last [$decoder getPoint]
      }
      set op [$decoder next]
    }
  }
  set rounded [dict map {layer length} $wires {format %.0f $length}]
  set rule [$net getNonDefaultRule]
  puts "trunk layers: [$net getName] rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}] guides {$guides} wires {$rounded}"
}
if {$count == 0} {
  error "trunk layers: no trunk net in $::env(TRUNK_DB)"
}
puts "trunk layers: $count nets"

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
    # The decoder's codes are read from OpenDB by name; a code that is not
    # one of them stops the script rather than being skipped.
    set known [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT \
      $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA \
      $odb::dbWireDecoder_RECT $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM \
      $odb::dbWireDecoder_RULE]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
      if {[lsearch -exact $known $op] < 0} {
        error "trunk layers: unknown wire code $op on [$net getName]"
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$last ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
          dict set wires $layer [expr {[dict exists $wires $layer] ? [dict get $wires $layer] + $length : $length}]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        # the path goes on from the via on its other layer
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

# rma_engine floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]
puts "floorplan: core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um"

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one macro $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x_dbu [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site_width) * $site_width}]
  set y_dbu [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $row_height) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation $x_dbu $y_dbu

  # Shift a flat macro west by up to seven sites, so that its pins, which
  # then face north or south, lie on the M5 tracks that reach them. A west
  # shift only narrows the channel to a neighbour placed east of it.
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count pitch
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} break
    }
    for {set shift 0} {$shift < 8} {incr shift} {
      $inst setLocation [expr {$x_dbu - $shift * $site_width}] $y_dbu
      set pin [$iterm getBBox]
      if {(([$pin xMin] + [$pin xMax]) / 2 - $origin) % $pitch == 0} break
    }
    if {$shift == 8} {
      error "floorplan: no site puts the pins of [$inst getName] on M5 tracks"
    }
    set x_dbu [expr {$x_dbu - $shift * $site_width}]
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-28s %-5s at %7.2f %6.2f" [$inst getName] $orientation \
    [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]]
}

proc width_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc left_of {inst} {
  return [expr {[[$inst getBBox] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc right_of {inst} {
  return [expr {[[$inst getBBox] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# find macros
set ring [find_macro u_ring/u_mem/u_macro]
set scatter [find_macro u_split/u_mem/u_macro]
set context [find_macro u_tag/u_ctx/u_macro]
set bank0_lo [find_macro u_reasm/u_bank0_lo/u_macro]
set bank0_hi [find_macro u_reasm/u_bank0_hi/u_macro]
set bank1_lo [find_macro u_reasm/u_bank1_lo/u_macro]
set bank1_hi [find_macro u_reasm/u_bank1_hi/u_macro]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 7} {
  error "floorplan: expected 7 macros, found $macro_count"
}

# Each pair of macros that face each other with their pin-free edges is
# two halos apart, so the channel between them holds no row.
set halo $::env(MACRO_ROWS_HALO_X)
set channel [expr {2 * $halo}]
set core_width [expr {$core_right - $core_left}]

# place ring and scatter
# Both lie flat and stacked around the middle of the west half. The ring
# faces its pins south and the scatter memory north, away from each other.
set flat_height [width_of $ring]
set control_x [expr {$core_left + $core_width / 4 - [height_of $ring] / 2}]
place_at $ring $control_x [expr {$middle_y - $channel / 2 - $flat_height}] R90
place_at $scatter $control_x [expr {$middle_y + $channel / 2}] R270

# place reassembly block
# The 2x2 block is centred in the east half. Bank 0 lies in R90 with its
# pins south and bank 1 in R270 with its pins north (MXR90 would turn
# bank 1's pins into the channel).
set bank_length [height_of $bank0_lo]
set block_x [expr {$core_left + 3 * $core_width / 4 - $bank_length - $channel / 2}]
set south_y [expr {$middle_y - $channel / 2 - $flat_height}]
set north_y [expr {$middle_y + $channel / 2}]
place_at $bank0_lo $block_x $south_y R90
place_at $bank0_hi [expr {[right_of $bank0_lo] + $channel}] $south_y R90
place_at $bank1_lo $block_x $north_y R270
place_at $bank1_hi [expr {[right_of $bank1_lo] + $channel}] $north_y R270

# place tag context
# It stands upright just west of bank 1 with its pins west, so the tag
# logic lies on its far side from the reassembly block.
set context_x [expr {[left_of $bank1_lo] - $channel - [width_of $context]}]
place_at $context $context_x [expr {$middle_y + $channel / 2}] R0

# add halos
set macros [list $ring $scatter $context $bank0_lo $bank0_hi $bank1_lo $bank1_hi]
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# check macros
# Stop on any macro outside the core, off the site grid or overlapping
# another one with its halo.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 ||
      ([$box yMin] - [$core yMin]) % $row_height != 0} {
    error "floorplan: [$inst getName] is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] - $halo_dbu < [$far xMax] && [$far xMin] < [$box xMax] + $halo_dbu &&
        [$box yMin] - $halo_dbu < [$far yMax] && [$far yMin] < [$box yMax] + $halo_dbu} {
      error "floorplan: [$inst getName] and [$other getName] overlap within the halo"
    }
  }
}

# block channels
# Soft blockages keep the global placer out of the channels between the
# macros, where wide buses cross on M5 to M7.
proc block_channel {from to} {
  set first [$from getBBox]
  set second [$to getBBox]
  set x1 [expr {min([$first xMin], [$second xMin])}]
  set x2 [expr {max([$first xMax], [$second xMax])}]
  set y1 [expr {min([$first yMin], [$second yMin])}]
  set y2 [expr {max([$first yMax], [$second yMax])}]
  if {[$first xMax] <= [$second xMin]} {
    set x1 [$first xMax]
    set x2 [$second xMin]
    set y1 [expr {max([$first yMin], [$second yMin])}]
    set y2 [expr {min([$first yMax], [$second yMax])}]
  } else {
    set y1 [$first yMax]
    set y2 [$second yMin]
    set x1 [expr {max([$first xMin], [$second xMin])}]
    set x2 [expr {min([$first xMax], [$second xMax])}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setSoft
}
block_channel $ring $scatter
block_channel $bank0_lo $bank1_lo
block_channel $bank0_hi $bank1_hi
block_channel $bank0_lo $bank0_hi
block_channel $bank1_lo $bank1_hi
block_channel $context $bank1_lo
puts "floorplan: [llength [$block getBlockages]] soft blockages"

# order pins
# Each edge takes its interfaces in a fixed order. Inside an interface the
# narrow signals come first, so that handshakes and credit limits lie at the
# west end of its span, nearest the reset synchronizers. Every bus is in bit
# order.
proc pin_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc sorted_pins {names} {
  set width [dict create]
  foreach name $names {
    dict incr width [lindex [pin_key $name] 0]
  }
  set keyed {}
  foreach name $names {
    lassign [pin_key $name] base bit
    lappend keyed [list [dict get $width $base] $base $bit $name]
  }
  set sorted [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

set groups [dict create]
foreach group {htx hrx ftx frx scan_in axil_write control axil_read scan_out} {
  dict set groups $group {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -matchvar match -- $name {
    {^(hrx|htx|frx|ftx)_} { set group [lindex $match 1] }
    {^s_axil_(aw|w|b)} { set group axil_write }
    {^s_axil_(ar|r)} { set group axil_read }
    {^scan_in} { set group scan_in }
    {^scan_out} { set group scan_out }
    default { set group control }
  }
  dict lappend groups $group $name
}
set south [concat [sorted_pins [dict get $groups htx]] [sorted_pins [dict get $groups hrx]]]
set north [concat [sorted_pins [dict get $groups ftx]] [sorted_pins [dict get $groups frx]]]
set west [concat [sorted_pins [dict get $groups scan_in]] \
  [sorted_pins [dict get $groups axil_write]] \
  [sorted_pins [dict get $groups control]] \
  [sorted_pins [dict get $groups axil_read]] \
  [sorted_pins [dict get $groups scan_out]]]

# place pins
# Pins alternate between two layers along each edge. Each is as wide as
# the layer's wires and long enough for the minimum area rule.
proc place_edge {names edge layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {$edge eq "west"} {
    set start [expr {[$core yMin] / double($dbu)}]
    set length [expr {[$core dy] / double($dbu)}]
  } else {
    set start [expr {[$core xMin] / double($dbu)}]
    set length [expr {[$core dx] / double($dbu)}]
  }
  set step [expr {$length / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set pin_length [expr {max(4 * $width, $width + [$tech_layer getArea] / $width)}]
    set position [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      south {
        set location [list $position 0]
        set size [list $width $pin_length]
      }
      north {
        set location [list $position [expr {[$die yMax] / double($dbu)}]]
        set size [list $width $pin_length]
      }
      west {
        set location [list 0 $position]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength $names] pins on the $edge edge, [join $layers /]"
}

suppress_message PPL 70
place_edge $south south {M5 M7}
place_edge $north north {M5 M7}
place_edge $west west {M4 M6}
unsuppress_message PPL 70

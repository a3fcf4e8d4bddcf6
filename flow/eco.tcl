# Hold ECO on the routed block
#
# make eco FLOW_VARIANT=NEW ECO_FROM=OLD copies OLD's final database to
# NEW as 6_eco_start.odb and runs this script there through the flow's
# run target. It reads the routed wires' parasitics, repairs slew and setup, then
# hold at both corners with the margin ECO_HOLD_MARGIN (ps), places only
# the new cells, routes
# the changed nets again and writes 6_1_fill.odb and 6_1_fill.sdc, from
# which the flow's final report and GDS steps make NEW's final views.
# Its first run (run 014, on v20) stopped with ORD-2018 in the timer
# after the global-route estimate; that estimate is no longer used.
source $::env(SCRIPTS_DIR)/load.tcl
# Settings of earlier stages, which the final stage's variables leave out:
# the detailed placement padding, the filler cells and the router's last
# round (the router's default when the flow gives none).
set detail_pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set fill_cells $::env(FILL_CELLS)
set route_end_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set route_end_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
}
erase_non_stage_variables final
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]

# constraints with the built tree
# load_design has read the source's final constraints, written with the
# tree built. Reading the flow's SDC again on top of them and then the
# SPEF stopped the timer with ORD-2018 (run 014), so it is not read again.
set_propagated_clock [all_clocks]

# read the routed wires' parasitics
# The source's final report extracted them (6_final.spef, copied here as
# 6_eco_start.spef). Extracting again in this session and writing the
# SPEF is not needed; the extraction rules have one corner, so both timing
# corners read the same file, as the flow's final report does.
set spef $::env(RESULTS_DIR)/6_eco_start.spef

# start the incremental routing
# Every net keeps its extracted wires, and the resizer estimates the nets
# that it makes (it warns EST-0027). Calling estimate_parasitics here
# stopped the timer on this routed database in incremental routing: a
# segmentation fault with -global_routing and ORD-2018 with -placement
# (run 014).
# The routing layers are set here for both routers (the detailed router
# refuses its own layer options, DRT-0509 in run 014).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# report timing
proc eco_report {when} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set failing [find_timing_paths -corner $corner -path_delay $delay \
        -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
      # one path for each path group: the worst is the least of them
      set worst [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
      if {![llength $worst]} {
        error "eco: no $delay path at $corner"
      }
      set least [lindex [lsort -real [lmap path $worst {$path slack}]] 0]
      puts [format "eco: %-6s %-4s %-5s WNS %8.1f ps  %6d failing endpoints" $when $corner \
        [dict get {max setup min hold} $delay] [sta::time_sta_ui $least] \
        [llength $failing]]
    }
  }
}
eco_report before

# keep the placed cells, and each net's pins and each cell's place
# A net whose pins change (a hold buffer splits it) or whose cells move or
# change master keeps wires that no longer fit its pins: its wires are
# taken up before the incremental routing, so that the router routes it
# again from its new global route.
set placed [dict create]
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
  dict set cell_state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_state [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_state [$net getName] [net_pins $net]
}

# repair slew and setup
# The fanout trees that placement's repair built can be over the slew
# limit once routed (run 014: 128 pins at SS), and setup misses by a few
# tens of ps on the routed block; both are repaired before hold, so that
# hold repair sees the final data paths.
if {[catch {repair_design} message]} {
  puts "eco: design repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 0 -skip_last_gasp} message]} {
  puts "eco: setup repair stopped: $message"
}
eco_report after_setup

# repair hold
# The HB delay cells are freed, as after the tree (flow/cts_finish.tcl).
foreach cell [get_lib_cells */HB*xp67_ASAP7_75t_*] {
  unset_dont_use $cell
}
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped: $message"
}
eco_report after_hold

# place the new and resized cells only
# A cell that the repair resized keeps its place but may now overlap its
# neighbour (DPL-0033 in run 014, after setup repair upsized cells), so
# only cells with their old master are locked.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] ne "LOCKED" &&
      [lindex [dict get $cell_state $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $detail_pad -right $detail_pad
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [dict get $placed $name]
  }
}
check_placement -verbose
set added [expr {[llength [$block getInsts]] - [dict size $placed]}]
puts "eco: $added cells added"

# take up the wires of the changed nets
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cell_state $name] && [dict get $cell_state $name] eq \
      [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set taken 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: [dict size $changed] nets changed, wires taken up on $taken"

# route the changed nets
global_route -end_incremental
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_end_args]
if {[catch {detailed_route {*}$route_args} message]} {
  # A routed block can stop with DRT-1231 on nets that were not touched.
  # Then every signal wire is taken up and the block routed again from
  # its global routes.
  puts "eco: detailed routing stopped: $message"
  if {![string match *DRT-1231* $message]} {
    error "eco: detailed routing failed: $message"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "eco: unrouted nets are left"
}

# fill and write
filler_placement $fill_cells
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

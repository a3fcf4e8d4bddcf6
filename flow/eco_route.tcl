# Detailed route of an ECO
#
# Run by make eco (mk/flow.mk) after flow/eco.tcl, in a session of its own:
# reads the ECO's placed database (6_eco_placed.odb, with the global routes
# of its changed nets), routes the nets that have no wires, places the
# filler cells and writes 6_1_fill.odb and 6_1_fill.sdc, from which the
# flow's final report and GDS steps make the variant's final views.
source $::env(SCRIPTS_DIR)/load.tcl
# Settings of earlier stages, which the final stage's variables leave out:
# the filler cells and the router's last round (the router's default when
# the flow gives none).
set fill_cells $::env(FILL_CELLS)
set route_end_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set route_end_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
}
erase_non_stage_variables final
load_design 6_eco_placed.odb 6_eco_start.sdc
set block [ord::get_db_block]
# the routing layers, as in the ECO's session (the detailed router refuses
# its own layer options, DRT-0509 in run 014)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_end_args]
# A routed block can stop with DRT-1231 (a pin without an access point)
# on a net whose wires were kept (run 015: the SE pin of a register in
# u_get_release, after the whole first round). The wires of that net are
# then taken up too and the router runs again, up to three times. Taking
# up every wire and routing the block again, as the first version did,
# is a whole detailed route (93 minutes in run 014) and is not done here.
# A pass that changed no net (no cell added, moved or swapped, no stack
# cut added) leaves every net with its wires; the router, which sweeps
# the whole die even for three nets (run 017: 54 minutes), is then not
# run, and the block keeps the routing that the earlier pass left clean.
set route_needed [expr {![design_is_routed]}]
if {!$route_needed} {
  puts "eco route: every net has its wires, the ECO changed none: detailed routing is not run"
}
for {set attempt 1} {$route_needed} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  puts "eco route: detailed routing stopped: $message"
  if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
    error "eco route: detailed routing failed: $message"
  }
  # The pins are named in the log lines before the error. Every pin named
  # so far has its net's wires taken up: one stop of run 020's first ECO
  # pass named two pins (u_csr/g_queue[13].u_low1/value[3]/D and
  # u_htx/skid_data[157]/SE), and taking up one net only led to a whole
  # new route.
  set pin_names {}
  set log [open $::env(LOG_DIR)/6_eco_route.log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> found]} {
      if {$found ni $pin_names} {
        lappend pin_names $found
      }
    }
  }
  close $log
  if {![llength $pin_names]} {
    error "eco route: DRT-1231 without a pin named in the log"
  }
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {"\\" ""} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: DRT-1231 on a pin that is not found: '$pin_name'"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco route: wires of [$net getName] taken up after DRT-1231 on $pin_name"
    }
  }
}
if {![design_is_routed]} {
  error "eco route: unrouted nets are left"
}

# fill and write
filler_placement $fill_cells
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ECO on the routed block
#
# make eco FLOW_VARIANT=NEW ECO_FROM=OLD copies OLD's final database to
# NEW as 6_eco_start.odb and runs this script there through the flow's
# run target, after flow/eco_refs.tcl has chosen the port budgets'
# reference registers on the extracted block. It reads the routed wires'
# parasitics and then, in order: repairs setup by sizing in passes, each
# checked on the extracted wires read again; gives the far registers of a
# clock leaf over the slew bound a clock buffer of their own, repairs slew
# and setup once more (sizing only), repairs hold
# at both corners with the margin ECO_HOLD_MARGIN (ps) and puts delay
# cells in front of the endpoints that the resizer leaves, places only the
# new and resized cells, adds V5 cuts to the supply stacks
# (flow/pdn_vias.tcl), routes the changed nets again and writes
# 6_1_fill.odb and 6_1_fill.sdc, from which the flow's final report and
# GDS steps make NEW's final views. make signoff runs it on the routed
# block (Makefile).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] pdn_vias.tcl]
source [file join [file dirname [file normalize [info script]]] hold_cells.tcl]
# A setting of an earlier stage, which the final stage's variables leave
# out: the detailed placement padding.
set detail_pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The ECO's own settings are read here too, ahead of the erasing.
set eco_settings [dict create ECO_HOLD_MARGIN 5 ECO_CLOCK_SLEW 55 \
  ECO_CLOCK_BUFFER BUFx6f_ASAP7_75t_SL ECO_SETUP_FLOOR 5 ECO_DELAY_RATIO 6 ECO_PDN_VIAS 1 \
  ECO_SETUP_PASSES 3]
foreach name [dict keys $eco_settings] {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set eco_settings $name $::env($name)
  }
  puts "eco: $name = [dict get $eco_settings $name]"
}
erase_non_stage_variables final
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]

# constraints with the built tree
# load_design has read the source's final constraints, written with the
# tree built, whose port budgets flow/eco_refs.tcl has given the registers
# nearest the mean clock arrival on the extracted block. Reading the
# flow's SDC again on top of them and then the SPEF stopped the timer with
# ORD-2018 (run 014), so it is not read again.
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
# Nets that the repair makes or changes need an estimate: without one the
# resizer takes them as wire-load nets of no wire (EST-0027). Estimated
# first and then overwritten by the SPEF, every unchanged net keeps its
# extracted wires (in the other order the timer stopped with ORD-2018, run
# 014). Estimated after the incremental global routing had started, setup
# repair stopped at its first buffering move with GRT-0703 (run 015); the
# setup repair here only sizes, and repair_design and the hold repair ran
# after such an estimate in the probes named below.
# The resizer estimates again every net of a cell that it resizes or
# buffers, so that its view of those nets drifts from their wires: in run
# 015 sizing alone read setup +0.3 ps at SS where the sign-off timer read
# -31.5 ps on the same paths. The extracted wires are read again after
# each repair, for every net that the SPEF names.
#
# An odb master swap (the rebalance's and the windows' threshold-voltage
# steps) made the resizer's next command stop with EST-0104 (inconsistent
# parasitics state) when no resizer edit had come before it in the session
# (ECO of run 017, whose block needed no setup pass; probes on run 016's
# block: a swap and its undo, then repair_design, stopped so; with
# estimate_parasitics -placement and the SPEF read between them, it ran).
# So each reading of the extracted wires estimates every net first, and
# every step that swaps masters ends by reading them.
proc read_extracted {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
read_extracted
global_route -start_incremental

# report timing
proc eco_report {when} {
  set result [dict create]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set failing [find_timing_paths -corner $corner -path_delay $delay \
        -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
      # names and slacks read at once: the next search frees these paths
      set count [llength $failing]
      set listed [lrange [lsort -real -index 0 [lmap path $failing \
        {list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]}]] 0 2]
      # one path for each path group: the worst is the least of them
      set worst [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
      if {![llength $worst]} {
        error "eco: no $delay path at $corner"
      }
      set least [lindex [lsort -real [lmap path $worst {$path slack}]] 0]
      puts [format "eco: %-6s %-4s %-5s WNS %8.1f ps  %6d failing endpoints" $when $corner \
        [dict get {max setup min hold} $delay] [sta::time_sta_ui $least] $count]
      dict set result $corner $delay [list [sta::time_sta_ui $least] $count]
      foreach item $listed {
        puts [format "eco: %-6s %-4s %-5s   %8.1f ps at %s" $when $corner \
          [dict get {max setup min hold} $delay] {*}$item]
      }
    }
  }
  return $result
}
set before [eco_report before]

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

# the hold loop's and the rebalance's settings and helpers
set setup_floor [dict get $eco_settings ECO_SETUP_FLOOR]
set delay_ratio [dict get $eco_settings ECO_DELAY_RATIO]
set buffer_cell BUFx2_ASAP7_75t_R
# A buffer in front of an endpoint cost 28.7 to 29.1 ps of setup at SS in
# the ECO's first try of run 016; an endpoint gets one only where its setup
# slack is at least the floor and this cost.
set buffer_cost 30
# delay cells by what an endpoint misses, in ps, and the faster cells
# that replace them, slowest first
set hold_cells {10 HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 30 HB3xp67_ASAP7_75t_R 1e6 HB4xp67_ASAP7_75t_R}
set faster [list HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R $buffer_cell]
# An endpoint has a path in each path group that reaches it (a scan input:
# core_clk's and scan_clk's), so its slack is the least of them; the first
# try of run 016 read only the first group's and missed a hold miss of
# 0.5 ps in the other.
proc least_slack {paths} {
  set least 1e6
  foreach path $paths {
    set least [expr {min($least, [sta::time_sta_ui [$path slack]])}]
  }
  return $least
}
proc setup_slack_at {pin} {
  return [least_slack [find_timing_paths -path_delay max -to $pin -group_path_count 1]]
}
proc hold_slack_at {pin} {
  return [least_slack [find_timing_paths -path_delay min -to $pin -group_path_count 1]]
}
# The faster cells that may replace a hold cell, slowest first: the delay
# cells down to the buffer, then the buffer's faster threshold voltages.
set faster_hold [list HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
  HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL]

# The hold cells on an endpoint's worst setup path at SS from which the
# path runs to this endpoint alone (every net after them has one load), so
# that a change to them moves no other endpoint's timing; slowest first.
proc exclusive_hold_cells {pin} {
  global faster_hold
  set worst {}
  set least 1e6
  foreach path [find_timing_paths -corner slow -path_delay max -to $pin -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < $least} {
      set least $slack
      set worst [[$path path] pins]
    }
  }
  set cells {}
  set alone 1
  foreach path_pin [lreverse $worst] {
    if {[$path_pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $path_pin]
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      set alone 0
    }
    if {!$alone} break
    set inst [$iterm getInst]
    if {[is_hold_cell $inst] && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return [lsort -command {apply {{a b} {
    global faster_hold
    expr {[lsearch $faster_hold [[$a getMaster] getName]] - [lsearch $faster_hold [[$b getMaster] getName]]}
  }}} $cells]
}

# open a narrow window between hold at FF and setup at SS
# An endpoint whose setup slack cannot pay for a buffer of the R threshold
# voltage (about 29 ps at SS for 11.5 ps of hold at FF) may still have
# room for a finer step. Probed on run 016's block at scan_in[0] to
# u_ring/u_mem/read_data[65] SI (hold -2.2 ps at FF, setup 10.9 ps at
# SS): a BUFx2 of the SL threshold voltage in front of the pin took hold
# to 6.3 ps and setup to -6.4 ps, and swapping one R hold buffer on the
# path for SL then gave back 11.1 ps at SS for 2.9 ps at FF (hold 3.4 ps,
# setup 4.7 ps). So the endpoint gets such a buffer, and then the
# threshold voltages of the hold cells on its own path (the new one among
# them) are changed one step at a time, each time the step that raises
# the lesser of its hold and setup slacks most, until no step raises it.
# The buffer and the swaps are kept only where that lesser slack ends
# above where it started; otherwise every swap is undone and the buffer
# removed.
set window_cell BUFx2_ASAP7_75t_SL
proc vt_variants {master} {
  set variants {}
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    foreach other {R L SL} {
      if {$other ne $vt && [[ord::get_db] findMaster $stem$other] ne "NULL"} {
        lappend variants $stem$other
      }
    }
  }
  return $variants
}
proc window_score {pin} {
  return [expr {min([hold_slack_at $pin], [setup_slack_at $pin])}]
}
proc open_narrow_window {pin name x y buffer_name} {
  global window_cell
  set db [ord::get_db]
  set start_hold [hold_slack_at $pin]
  set start_setup [setup_slack_at $pin]
  set start [expr {min($start_hold, $start_setup)}]
  insert_buffer -buffer_cell $window_cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set new ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set new [$iterm getInst]
    }
  }
  if {$new eq "" || [[$new getMaster] getName] ne $window_cell} {
    error "eco: no $window_cell drives $name after the insertion"
  }
  set cells [exclusive_hold_cells $pin]
  if {[lsearch -exact $cells $new] < 0} {
    lappend cells $new
  }
  set original [lmap inst $cells {[$inst getMaster] getName}]
  set score [window_score $pin]
  set steps 0
  while {$steps < 20} {
    set best_score $score
    set best {}
    foreach inst $cells {
      set old [[$inst getMaster] getName]
      foreach variant [vt_variants $old] {
        $inst swapMaster [$db findMaster $variant]
        set trial [window_score $pin]
        if {$trial > $best_score + 0.05} {
          set best_score $trial
          set best [list $inst $variant]
        }
      }
      $inst swapMaster [$db findMaster $old]
    }
    if {![llength $best]} break
    lassign $best inst variant
    $inst swapMaster [$db findMaster $variant]
    set score $best_score
    incr steps
  }
  set hold [hold_slack_at $pin]
  set setup [setup_slack_at $pin]
  if {$score > $start} {
    puts [format "eco: hold: %s: narrow window: %s %s added and %d swaps on its path (%s): hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
      $name [$new getName] $window_cell $steps \
      [join [lmap inst $cells {format "%s %s" [$inst getName] [[$inst getMaster] getName]}] ", "] \
      $start_hold $hold $start_setup $setup]
    read_extracted
    return 1
  }
  foreach inst $cells master $original {
    $inst swapMaster [$db findMaster $master]
  }
  read_extracted
  set new_name [$new getName]
  if {[llength [get_cells -quiet $new_name]] != 1} {
    error "eco: the window buffer $new_name is not found for its removal"
  }
  remove_buffers [get_cells $new_name]
  puts [format "eco: hold: %s: narrow window: no gain (best: hold %.1f ps, setup %.1f ps); buffer removed, hold %.1f ps, setup %.1f ps" \
    $name $hold $setup [hold_slack_at $pin] [setup_slack_at $pin]]
  return 0
}

# give setup back from the hold cells of the endpoints that still miss it
# A path that holds delay cells for hold (the scan_in ports' paths, whose
# hold at FF and setup at SS leave a narrow window) gets its setup back by
# swapping those cells for faster ones, one step at a time, slowest first;
# a step is kept only while the endpoint's hold, at the worse corner, stays
# at the margin or above. A swap keeps every net and its extracted wires.
# It runs after the setup passes and again after the hold repairs.
proc rebalance_setup {when floor margin} {
  global faster_hold
  set db [ord::get_db]
  set ends [find_timing_paths -corner slow -path_delay max -slack_max $floor \
    -group_path_count 100000 -endpoint_path_count 1]
  set pins [lmap end $ends {$end pin}]
  set swaps 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set cells [exclusive_hold_cells $pin]
    set setup [setup_slack_at $pin]
    set start $setup
    foreach inst $cells {
      set index [lsearch $faster_hold [[$inst getMaster] getName]]
      if {$index < 0} continue
      while {$setup < $floor && $index < [llength $faster_hold] - 1} {
        set old [[$inst getMaster] getName]
        incr index
        $inst swapMaster [$db findMaster [lindex $faster_hold $index]]
        if {[hold_slack_at $pin] < $margin} {
          $inst swapMaster [$db findMaster $old]
          break
        }
        set setup [setup_slack_at $pin]
        incr swaps
      }
      if {$setup >= $floor} break
    }
    puts [format "eco: %s: %s: setup %.1f ps, %d hold cells on its path; after their swaps setup %.1f ps, hold %.1f ps" \
      $when $name $start [llength $cells] $setup [hold_slack_at $pin]]
  }
  puts "eco: $when: [llength $pins] endpoints under the setup floor, $swaps hold cells swapped for faster ones"
  read_extracted
}

# repair setup on the extracted wires
# Sizing and swapping only (the buffering moves build their load trees
# from the global routes and stopped at the first move with GRT-0703 in
# run 015), and no pin swaps, so that every net keeps the pins that the
# SPEF names and the extracted wires can be read again after each pass.
# Each pass starts from the extracted view of the last; up to
# ECO_SETUP_PASSES passes, until setup is met at SS or a pass gains
# nothing.
# The hold cells are kept out of these passes (dont_touch): in the first
# try of run 016 the passes made the scan_in paths' delay cells and hold
# buffers faster, and hold at FF then missed by up to 35.6 ps on five of
# them. What they leave on such paths goes to the rebalance below.
set setup_args [list -setup -setup_margin 0 -skip_last_gasp -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_pin_swap]
set held {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst] && ![$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $held] hold cells kept out of setup repair"

set last [dict get $before slow max]
for {set pass 1} {$pass <= [dict get $eco_settings ECO_SETUP_PASSES]} {incr pass} {
  if {[lindex $last 1] == 0} break
  if {[catch {repair_timing {*}$setup_args} message]} {
    puts "eco: setup repair stopped: $message"
  }
  eco_report setup_${pass}_estimated
  read_extracted
  set now [dict get [eco_report setup_$pass] slow max]
  if {[lindex $now 0] <= [lindex $last 0] && [lindex $now 1] >= [lindex $last 1]} {
    set last $now
    break
  }
  set last $now
}
foreach inst $held {
  $inst setDoNotTouch 0
}
rebalance_setup rebalance $setup_floor [dict get $eco_settings ECO_HOLD_MARGIN]
eco_report after_rebalance

# repair clock slew at the register clock pins
# A leaf buffer that drives registers far from it gives them a slow clock
# edge (run 014: 16 register clock pins over the 60 ps limit at TT, up to
# 164.4 ps, on clock_leaf_491, 707, 949, 548 and 528, whose far registers
# lie 24 to 90 um away across the bank pair). The far registers of such a
# net get a clock buffer of their own at their centre, fed by the leaf
# net. The bound is on the slow corner's slew, where the 16 pins of run
# 014 read 73 to 169 ps; ECO_CLOCK_SLEW (ps) sets it.
set clock_slew_bound [dict get $eco_settings ECO_CLOCK_SLEW]
set clock_buffer_cell [dict get $eco_settings ECO_CLOCK_BUFFER]
# register clock pins over the bound, by net (clock gates left out)
proc register_clock_pins_over {bound} {
  set over [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    if {[get_property $pin slew_max] <= $bound} continue
    dict lappend over [[$iterm getNet] getName] $pin
  }
  return $over
}
set dbu [$block getDbUnitsPerMicron]
set clock_fixes 0
dict for {net_name pins} [register_clock_pins_over $clock_slew_bound] {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $pins] / $dbu}]
  set y [expr {$y / [llength $pins] / $dbu}]
  set name eco_clock_slew_$clock_fixes
  insert_buffer -buffer_cell $clock_buffer_cell -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
  puts [format "eco: clock net %s: %d register clock pins moved to %s at %.1f %.1f" \
    $net_name [llength $pins] $name $x $y]
  incr clock_fixes
}
set left [dict size [register_clock_pins_over $clock_slew_bound]]
puts "eco: $clock_fixes clock buffers added; $left clock nets still with register pins over $clock_slew_bound ps at the slow corner"
eco_report after_clock

# repair slew, and setup once more
# The fanout trees that placement's repair built can be over the slew
# limit once routed (run 014: 128 pins at SS); they are repaired before
# hold, so that hold repair sees the final data paths, and setup is
# repaired again on the paths that the new buffers touch.
# The hold cells are kept out of this sizing as out of the passes above:
# left in, it made a hold buffer on a g_vector[15] scan input faster and
# hold there missed by 23.7 ps until the hold loop below mended it (run
# 016).
if {[catch {repair_design} message]} {
  puts "eco: design repair stopped: $message"
}
set held {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst] && ![$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 1
  }
}
if {[catch {repair_timing {*}$setup_args} message]} {
  puts "eco: setup repair stopped: $message"
}
foreach inst $held {
  $inst setDoNotTouch 0
}
eco_report after_setup

# repair hold
# The HB delay cells are freed, as after the tree (flow/cts_finish.tcl).
foreach cell [get_lib_cells */HB*xp67_ASAP7_75t_*] {
  unset_dont_use $cell
}
set margin [dict get $eco_settings ECO_HOLD_MARGIN]
if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped: $message"
}
eco_report after_hold_estimated
# Read on a netlist that buffers have changed, the SPEF leaves out the pins
# that are no longer on a net (STA-1651), and a split net keeps its whole
# old wire: for hold, the driver's side is then as slow as it was.
read_extracted
eco_report after_hold

# repair the hold endpoints that the resizer leaves
# repair_timing -hold can leave endpoints (RSZ-0064): in run 014 it left
# 25 at FF, the worst from the scan_in ports, whose paths already hold a
# delay cell and have little setup slack at SS. Each endpoint that still
# misses hold by less than the margin, at either corner, gets a cell in
# front of its pin: a delay cell chosen by what it misses where its setup
# slack is at least ECO_DELAY_RATIO times that, else a plain buffer, which
# is about twice as slow at SS as at FF where a delay cell is four to
# five times (run 015: HB4 cells chosen by twice the hold miss took setup
# to -81.7 ps). A cell that takes the setup slack below ECO_SETUP_FLOOR
# (ps) is swapped for the next faster one, down to the buffer; the
# endpoint is then left. An endpoint gets at most six cells, in rounds:
# the endpoints are found once a round, since a path found before a
# netlist change is not valid after it (a segmentation fault in run 015),
# and their pins stay valid.
set hold_fixes 0
set visits [dict create]
set windows [dict create]
for {set round 1} {$round <= 6} {incr round} {
  # each round starts from the extracted wires
  if {$round > 1} {
    read_extracted
  }
  # The search can give an endpoint twice, one path for each edge at the
  # pin (run 018: -36.9 and -39.2 ps at one pin, at one corner), so each
  # endpoint is taken once a round: its second path was found before the
  # first one's cell went in.
  set targets {}
  set found [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {[dict exists $found $name]} continue
    dict set found $name 1
    if {[dict exists $visits $name] && [dict get $visits $name] >= 6} continue
    lappend targets [$end pin]
  }
  if {![llength $targets]} break
  set inserted 0
  foreach pin $targets {
    set name [get_full_name $pin]
    dict incr visits $name
    set miss [expr {$margin - [hold_slack_at $pin]}]
    if {$miss <= 0} continue
    if {[$pin is_top_level_port]} {
      puts [format "eco: hold: %s misses by %.1f ps, an output port, left" $name $miss]
      dict set visits $name 6
      continue
    }
    set setup [setup_slack_at $pin]
    # Where setup cannot pay for a buffer, the window is opened once: the
    # slowest delay cell on the endpoint's own path is swapped for the
    # buffer, which gives back about 75 ps at SS for about 21 ps at FF (an
    # HB4 cell, run 015), and buffers then take hold back at about 2 ps of
    # setup for each ps of hold. The swap is undone where setup still
    # cannot pay for a buffer after it.
    if {$setup < $setup_floor + $buffer_cost && ![dict exists $windows $name]} {
      dict set windows $name 1
      foreach inst [exclusive_hold_cells $pin] {
        set old [[$inst getMaster] getName]
        if {![string match HB*xp67_ASAP7_75t_* $old]} continue
        $inst swapMaster [[ord::get_db] findMaster $buffer_cell]
        set opened [setup_slack_at $pin]
        puts [format "eco: hold: %s: window: %s %s swapped for %s, setup %.1f to %.1f ps, hold %.1f ps" \
          $name [$inst getName] $old $buffer_cell $setup $opened [hold_slack_at $pin]]
        if {$opened < $setup_floor + $buffer_cost} {
          $inst swapMaster [[ord::get_db] findMaster $old]
          puts "eco: hold: $name: window: swap undone"
        } else {
          set setup $opened
          set miss [expr {$margin - [hold_slack_at $pin]}]
        }
        read_extracted
        break
      }
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$setup < $setup_floor + $buffer_cost} {
      dict set visits $name 6
      if {[hold_slack_at $pin] < 0} {
        if {[open_narrow_window $pin $name $x $y eco_hold_$hold_fixes]} {
          incr hold_fixes
          incr inserted
        }
        continue
      }
      puts [format "eco: hold: %s misses by %.1f ps, setup slack %.1f ps, left" $name $miss $setup]
      continue
    }
    set cell $buffer_cell
    if {$setup >= $delay_ratio * $miss} {
      foreach {bound cell} $hold_cells {
        if {$miss <= $bound} break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_$hold_fixes -net_name eco_hold_${hold_fixes}_net
    incr hold_fixes
    incr inserted
    # the new cell, found as the driver of the endpoint's net (the
    # resizer appends a number to the name it is given)
    set inst ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ne $cell} {
      error "eco: no $cell drives $name after the insertion"
    }
    set after [setup_slack_at $pin]
    set index [lsearch $faster $cell]
    while {$after < $setup_floor && $index < [llength $faster] - 1} {
      incr index
      set cell [lindex $faster $index]
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set after [setup_slack_at $pin]
    }
    # An endpoint whose setup can no longer pay for a buffer is not left
    # here: the next round finds it again if it still misses hold, and
    # then tries the narrow window (run 018: u_ring/u_mem/read_data[65]
    # was left at -6.4 ps after its first buffer, before the window was
    # tried).
    puts [format "eco: hold: round %d: %s misses by %.1f ps (setup slack %.1f ps): %s %s, then hold %.1f ps and setup %.1f ps" \
      $round $name $miss $setup [$inst getName] $cell [hold_slack_at $pin] $after]
  }
  puts "eco: hold round $round: [llength $targets] endpoints within the margin, $inserted cells added"
}
puts "eco: $hold_fixes cells added after the resizer's hold repair"
eco_report after_hold_cells_estimated
read_extracted
eco_report after_hold_cells
rebalance_setup rebalance_last $setup_floor [dict get $eco_settings ECO_HOLD_MARGIN]
eco_report after_rebalance_last
report_check_types -max_slew -max_capacitance -violators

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

# widen the supply stacks' V5 level (flow/pdn_vias.tcl), ahead of the
# router, so that it routes around the new cuts; a second ECO on a block
# that has them sets ECO_PDN_VIAS to 0
if {[dict get $eco_settings ECO_PDN_VIAS]} {
  add_stack_cuts {VDD VSS} 0.3
}

# finish the global routes of the changed nets
# The detailed route runs in a session of its own (flow/eco_route.tcl),
# which reads the placed database written here: in this session the timer
# holds the extracted parasitics of both corners, read again after each
# repair, and the router's first round here grew past the machine's 47 GB
# (killed by the kernel in run 016).
global_route -end_incremental
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb

# Physical targets check

# limits
# The specification's targets. Insertion, skew and crossing skew are judged
# on the latest arrival at the slow corner, and hold at every corner.
set limits [dict create \
  slvt_share_pct 25.0 \
  insertion_ps 350.0 \
  skew_ps 80.0 \
  crossing_skew_ps 80.0 \
  hold_area_pct 10.0 \
  hold_slack_ps 0.0 \
  utilization_pct 54.0 \
  aspect 4.0]

# The utilization band matches the floorplan check. The aspect band of 2%
# lets the outline be rounded by up to 2 um of height (about seven rows)
# while the strip stays 4:1.
set utilization_band_pct 1.5
set aspect_band_pct 2.0

# A net that drives more register clock pins than this has no clock tree.
set untreed_fanout 200

set stage $::env(CHECK_STAGE)
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir/results
source [file join [file dirname [file normalize [info script]]] .. flow hold_cells.tcl]

# Record each figure for the verdict
set rows {}
proc record {status key corner mode figure text} {
  global rows
  lappend rows [list $status $key $corner $mode $figure $text]
  set label [dict get {ok "ok  " MISS MISS info info} $status]
  set where [expr {$corner eq "-" ? "" : " $corner $mode"}]
  puts "$label $key$where: $text"
}

proc judge {key corner mode figure good text} {
  record [expr {$good ? "ok" : "MISS"}] $key $corner $mode $figure $text
}

proc write_rows {name} {
  global rows out_dir
  set file [open $out_dir/results/$name.txt w]
  foreach row $rows {
    puts $file $row
  }
  puts $file complete
  close $file
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc read_database {path} {
  if {![file readable $path]} {
    puts "check physical: cannot read $path"
    exit 2
  }
  puts "check physical: reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getDbUnitsPerMicron] != 1000} {
    puts "check physical: expected 1000 database units per micron"
    exit 2
  }
  return $block
}

switch $stage {
  cells {
    # sort cells
    # Taps, fillers and decaps carry no logic, so they are listed apart and
    # left out of both the cell count and the cell area.
    set block [read_database $::env(CHECK_DB)]
    record info physical_database - - - "cells from $::env(CHECK_DB)"
    set count [dict create logic 0 slvt 0 hold 0 tap 0 fill 0 decap 0 macro 0]
    set area [dict create logic 0.0 slvt 0.0 hold 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      set kinds {}
      if {[$master isBlock]} {
        set kinds macro
      } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kinds tap
      } elseif {[string match DECAP* $name]} {
        set kinds decap
      } elseif {[$master getType] eq "CORE_SPACER"} {
        set kinds fill
      } else {
        set kinds logic
        if {[string match *_SL $name]} {
          lappend kinds slvt
        }
        if {[is_hold_cell $inst]} {
          lappend kinds hold
        }
      }
      foreach kind $kinds {
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
      }
    }
    set logic_count [dict get $count logic]
    set logic_area [dict get $area logic]
    if {$logic_count == 0} {
      puts "check physical: no standard cells in $::env(CHECK_DB)"
      exit 2
    }
    puts [format "check physical: %d standard cells, %.1f um2" $logic_count $logic_area]
    foreach kind {macro tap fill decap} {
      record info physical_cells - - [dict get $area $kind] \
        [format "%s %d instances, %.1f um2, not counted as standard cells" $kind [dict get $count $kind] [dict get $area $kind]]
    }

    # check SLVT share
    set share [expr {100.0 * [dict get $count slvt] / $logic_count}]
    set area_share [expr {100.0 * [dict get $area slvt] / $logic_area}]
    judge physical_slvt_share - - [format %.2f $share] [expr {$share <= [dict get $limits slvt_share_pct]}] \
      [format "%d of %d cells are SLVT (*_SL), %.2f%% against at most %.0f%% (%.2f%% of cell area, for information)" \
        [dict get $count slvt] $logic_count $share [dict get $limits slvt_share_pct] $area_share]

    # check hold buffer area
    # The hold cells are those of the ECO's rule (flow/hold_cells.tcl).
    set hold_share [expr {100.0 * [dict get $area hold] / $logic_area}]
    judge physical_hold_area - - [format %.2f $hold_share] [expr {$hold_share < [dict get $limits hold_area_pct]}] \
      [format "%d hold buffers and delay cells, %.1f of %.1f um2 cell area, %.2f%% against under %.0f%%" \
        [dict get $count hold] [dict get $area hold] $logic_area $hold_share [dict get $limits hold_area_pct]]

    # check utilization and aspect
    # The outline is sized on the scan netlist with its macros, so taps are
    # left out here too.
    set block [read_database $::env(CHECK_FLOORPLAN_DB)]
    record info physical_database - - - "outline from $::env(CHECK_FLOORPLAN_DB)"
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
      } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [master_area $master]}]
      } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [master_area $master]}]
      }
    }
    set core [$block getCoreArea]
    set width [microns [$core dx]]
    set height [microns [$core dy]]
    if {$height == 0} {
      puts "check physical: the floorplan has no core area"
      exit 2
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
    set target [dict get $limits utilization_pct]
    judge physical_utilization - - [format %.2f $utilization] [expr {abs($utilization - $target) <= $utilization_band_pct}] \
      [format "cells %.0f um2 and macros %.0f um2 in a core of %.2f x %.2f um, %.2f%% against %.0f +- %.1f%% (%.2f%% with %.0f um2 of taps)" \
        $cell_area $macro_area $width $height $utilization $target $utilization_band_pct \
        [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($width * $height)}] $tap_area]
    set aspect [expr {$width / $height}]
    set target [dict get $limits aspect]
    judge physical_aspect - - [format %.4f $aspect] [expr {abs($aspect / $target - 1.0) * 100.0 <= $aspect_band_pct}] \
      [format "core %.2f x %.2f um, aspect %.3f against %.0f:1 +- %.0f%%" $width $height $aspect $target $aspect_band_pct]

    write_rows cells
  }

  timing {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    set sdc constraints/$mode.sdc

    # read libraries
    # One corner per session, because with several loaded the generated
    # latencies of the SDC mix corners. The macros have a typical view only.
    set platform_config [string map {"\\\n" " "} [read [open $platform/config.mk]]]
    set variable [dict get {SS WC TT TC FF BC} $corner]_NLDM_LIB_FILES_T
    if {![regexp -line "^export\\s+$variable\\s*=\\s*(.*)$" $platform_config -> templates]} {
      puts "check physical: $variable is not in the platform configuration"
      exit 2
    }
    source $platform/liberty_suppressions.tcl
    foreach vt {L R SL} {
      foreach template $templates {
        read_liberty [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
      }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    record info physical_corner $corner $mode - \
      "[string range $variable 0 end-2] with LVT, RVT and SLVT, and the macros' typical libraries"

    if {![file readable $::env(CHECK_DB)]} {
      puts "check physical: cannot read $::env(CHECK_DB)"
      exit 2
    }
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    record info physical_database $corner $mode - "timing of $::env(CHECK_DB)"

    # choose parasitics
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
      }
    }
    set spef ""
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
      set spef $::env(CHECK_SPEF)
      set parasitics "SPEF $spef"
    } elseif {$routed} {
      # Extract once per database, and let the later sessions read the SPEF.
      # M8 and M9 carry no resistance in the technology, so the values of the
      # extraction rules are set first.
      set spef $out_dir/parasitics/[file rootname [file tail $::env(CHECK_DB)]].spef
      if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(CHECK_DB)]} {
        file mkdir [file dirname $spef]
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        define_process_corner -ext_model_index 0 X
        puts "check physical: extracting $routed routed nets"
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef.part
        file rename -force $spef.part $spef
      }
      set parasitics "extracted with rcx_patterns.rules ($spef)"
    } else {
      source $platform/setRC.tcl
      set parasitics "estimated from placement with setRC.tcl"
    }
    proc annotate {} {
      global spef
      if {$spef ne ""} {
        read_spef $spef
      } else {
        estimate_parasitics -placement
      }
    }
    annotate
    puts "check physical: parasitics $parasitics"
    record info physical_parasitics $corner $mode - "parasitics $parasitics"

    # count unannotated drivers
    # Outputs that drive nothing have no parasitics, so the counts are shown
    # and not judged.
    if {$spef ne ""} {
      sta::redirect_string_begin
      report_parasitic_annotation
      set annotation [sta::redirect_string_end]
      if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
          ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "check physical: cannot read the parasitic annotation report"
        exit 2
      }
      record info physical_parasitics $corner $mode - \
        "$unannotated drivers without parasitics and $partial partly annotated, from $spef"
    }

    # look for a clock tree
    # Before the tree, one root net drives the clock pins of thousands of
    # registers. The clocks then stay ideal and the clock figures fail.
    set pins_on_net [dict create]
    foreach pin [all_registers -clock_pins] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict incr pins_on_net [$net getName]
      }
    }
    set widest ""
    set widest_count 0
    dict for {net number} $pins_on_net {
      if {$number > $widest_count} {
        set widest $net
        set widest_count $number
      }
    }
    set tree [expr {$widest_count <= $untreed_fanout}]
    puts "check physical: widest clock net $widest drives $widest_count register clock pins"

    # read constraints
    # The SDC is read after the parasitics, because its port budgets count
    # from the propagated arrival at the registers. Its loads are set after
    # the parasitics, so they are annotated again.
    set ::clock_tree_built $tree
    puts "check physical: reading $sdc"
    source $sdc

    # move the scan enable case onto the scan flops
    # OpenSTA disables the ICG's unconditional CLK to GCLK arc while the
    # condition ENA+(!ENA*SE) of another arc is held at 1, and that arc passes
    # a falling edge only. With scan_en held at 1 on the port, no rising edge
    # would pass a gate. The case is set on the scan flops' SE pins instead,
    # which keeps every flop on SI and leaves the gates' SE free.
    if {$mode eq "shift"} {
      set gates 0
      set flop_scan_enables {}
      foreach pin [get_pins -hierarchical */SE] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} {
          incr gates
        } else {
          lappend flop_scan_enables $pin
        }
      }
      unset_case_analysis [get_ports scan_en]
      set_case_analysis 1 $flop_scan_enables

      # scan_en stays at 1 for the whole of shift mode, so its paths to the
      # gates' SE pins, the only ones left, are not timed.
      set_false_path -from [get_ports scan_en]
      record info physical_scan_enable $corner $mode - \
        "scan_en held at 1 on [llength $flop_scan_enables] scan flop SE pins instead of the port, SE of $gates clock gates left free and untimed"
    }
    annotate
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {![llength $clocks]} {
      puts "check physical: $sdc creates no clock"
      exit 2
    }
    puts "check physical: mode $mode, clocks [join $clocks {, }]"

    # count clocked registers
    # A register whose clock pin sees no rising edge is not timed at all in
    # this mode, so every one must be reached.
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
      if {![string match ICG* [get_property [$pin instance] ref_name]]} {
        lappend register_pins $pin
      }
    }
    set unclocked {}
    foreach pin $register_pins {
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time] || abs($time) > 1e9} {
        lappend unclocked [get_full_name $pin]
      }
    }
    set clocked [expr {[llength $register_pins] - [llength $unclocked]}]
    set text "$clocked of [llength $register_pins] register clock pins see a rising edge of [join $clocks { or }]"
    if {[llength $unclocked]} {
      append text ", [llength $unclocked] do not, for example [lindex $unclocked 0]"
    }
    judge physical_clocked_registers $corner $mode $clocked [expr {[llength $register_pins] && ![llength $unclocked]}] $text

    # find macro clock pins
    set macros [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
      }
    }
    set macro_clock_pins {}
    dict for {name _} $macros {
      foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin is_clock]} {
          lappend macro_clock_pins $pin
        }
      }
    }

    # measure insertion
    # Insertion is the latest rise arrival at a clock pin (arrival_max_rise),
    # counted from the clock's source port, so it includes the root mux.
    # Clock figures are judged at the slow corner and shown at the others.
    proc judge_slow {key corner mode figure good text} {
      if {$corner eq "SS"} {
        judge $key $corner $mode $figure $good $text
      } else {
        record info $key $corner $mode $figure "$text (judged at SS only)"
      }
    }
    set arrival [dict create]
    if {!$tree} {
      set keys {physical_insertion physical_skew}
      if {[llength $clocks] > 1} {
        lappend keys physical_crossing_skew
      }
      foreach key $keys {
        judge_slow $key $corner $mode - 0 "no clock tree: $widest drives $widest_count register clock pins, clocks left ideal"
      }
    } else {
      foreach clock $clocks {
        # Clock gates are no sinks of the tree, so their pins are left out.
        set registers {}
        foreach pin [all_registers -clock $clock -clock_pins] {
          if {![string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
            lappend registers $pin
          }
        }
        set groups [dict create registers $registers macros {}]
        foreach pin $macro_clock_pins {
          if {$clock in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
            dict lappend groups macros $pin
          }
        }

        # A pin that no rising edge reaches has no insertion to measure, and
        # its registers are not timed in this mode.
        set all {}
        set unreached {}
        dict for {group pins} $groups {
          set values {}
          foreach pin $pins {
            set time [get_property $pin arrival_max_rise]
            set name [get_full_name $pin]
            if {![string is double -strict $time] || abs($time) > 1e9} {
              lappend unreached $name
              continue
            }
            dict set arrival $name $time
            lappend values [list $time $name]
            lappend all [list $time $name]
          }
          if {![llength $values]} {
            continue
          }
          set values [lsort -real -index 0 $values]
          set sum 0.0
          foreach value $values {
            set sum [expr {$sum + [lindex $value 0]}]
          }
          record info physical_clock_pins $corner $mode - \
            [format "%s %d %s, insertion (max rise arrival) min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
              $clock [llength $values] [expr {$group eq "registers" ? "register clock pins" : "macro clock pins"}] \
              [lindex $values 0 0] [expr {$sum / [llength $values]}] [lindex $values end 0] \
              [expr {[lindex $values end 0] - [lindex $values 0 0]}]]
        }
        if {[llength $unreached]} {
          judge_slow physical_insertion $corner $mode - 0 \
            "[llength $unreached] clock pins of $clock see no rising edge, for example [lindex $unreached 0]"
        }
        if {![llength $all]} {
          judge_slow physical_insertion $corner $mode - 0 "$clock reaches no register with a rising edge"
          continue
        }
        set all [lsort -real -index 0 $all]
        lassign [lindex $all 0] earliest earliest_pin
        lassign [lindex $all end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        judge_slow physical_insertion $corner $mode [format %.1f $latest] [expr {$latest <= [dict get $limits insertion_ps]}] \
          [format "%s latest arrival (max rise) %.1f ps at %s, against at most %.0f ps" \
            $clock $latest $latest_pin [dict get $limits insertion_ps]]
        judge_slow physical_skew $corner $mode [format %.1f $skew] [expr {$skew <= [dict get $limits skew_ps]}] \
          [format "%s skew %.1f ps between %s (%.1f) and %s (%.1f), against at most %.0f ps" \
            $clock $skew $earliest_pin $earliest $latest_pin $latest [dict get $limits skew_ps]]
      }
    }

    # The startpoint of a register path is its output pin, so the launch
    # clock pin is looked up on the instance, once for each instance.
    set launch_pins [dict create]
    proc launch_pin {pin} {
      global launch_pins
      if {[get_property $pin is_port]} {
        return ""
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {![dict exists $launch_pins $name]} {
        set found ""
        foreach other [get_pins -of_objects $inst] {
          if {[get_property $other is_clock]} {
            set found [get_full_name $other]
            break
          }
        }
        dict set launch_pins $name $found
      }
      return [dict get $launch_pins $name]
    }

    # Paths of one kind, each with {slack startpoint endpoint start_clock
    # end_clock launch_clock_pin capture_clock_pin}
    proc paths {count args} {
      set found {}
      foreach path_end [find_timing_paths -group_path_count $count {*}$args] {
        set start [get_property $path_end startpoint]
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        # Only a timing check has a capture clock pin to ask for.
        set capture [expr {[$path_end is_check] ? [get_property $path_end endpoint_clock_pin] : ""}]
        lappend found [list [get_property $path_end slack] \
          [get_full_name $start] [get_full_name [get_property $path_end endpoint]] \
          [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
          [expr {$end_clock eq "" ? "" : [get_name $end_clock]}] \
          [launch_pin $start] [expr {$capture eq "" ? "" : [get_full_name $capture]}]]
      }
      return $found
    }

    # measure crossing skew
    # Every launch and capture pair of a crossing path counts, with up to four
    # paths to each endpoint, for setup and for hold.
    set crossing_hold {}
    set pairs [dict create]
    foreach from $clocks {
      foreach to $clocks {
        if {$from eq $to} continue
        foreach delay {max min} {
          set found [paths 1000000 -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -endpoint_path_count 4]
          puts "check physical: [llength $found] $delay paths from $from to $to"
          foreach path $found {
            lassign $path slack start end start_clock end_clock launch capture
            if {$delay eq "min"} {
              lappend crossing_hold $path
            }
            if {[dict exists $arrival $launch] && [dict exists $arrival $capture]} {
              dict set pairs [list $launch $capture] [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
            }
          }
        }
      }
    }
    if {$tree && [llength $clocks] > 1} {
      if {![dict size $pairs]} {
        judge_slow physical_crossing_skew $corner $mode - 0 "no crossing register pairs found between [join $clocks { and }]"
      } else {
        set ranked [lsort -real -stride 2 -index 1 $pairs]
        lassign [lrange $ranked 0 1] low_pair low
        lassign [lrange $ranked end-1 end] high_pair high
        set worst [expr {max(abs($low), abs($high))}]
        set worst_pair [expr {abs($low) > abs($high) ? $low_pair : $high_pair}]
        judge_slow physical_crossing_skew $corner $mode [format %.1f $worst] [expr {$worst <= [dict get $limits crossing_skew_ps]}] \
          [format "%d launch and capture pairs, capture less launch %.1f to %.1f ps, worst %s to %s, against at most %.0f ps" \
            [dict size $pairs] $low $high {*}$worst_pair [dict get $limits crossing_skew_ps]]
      }
    } elseif {$tree} {
      record info physical_crossing_skew $corner $mode - "one clock in mode $mode, no crossing"
    }

    # collect hold paths
    # Each path falls in the first class that it matches: cross-domain, SRAM
    # pin (an endpoint on a macro or a path launched from one), scan (an
    # endpoint on SI), other. Up to three paths are kept for each endpoint, so
    # a class under another's worst path is still seen.
    proc instance_of {pin} {
      set slash [string last / $pin]
      return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
    }
    proc hold_class {path} {
      global macros
      lassign $path slack start end start_clock end_clock
      if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return cross
      }
      if {[dict exists $macros [instance_of $start]] || [dict exists $macros [instance_of $end]]} {
        return sram
      }
      if {[string match */SI $end]} {
        return scan
      }
      return other
    }
    set macro_inputs {}
    dict for {name _} $macros {
      lappend macro_inputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == input"]
    }
    set scan_inputs [get_pins -quiet -hierarchical */SI]
    set hold $crossing_hold
    if {[llength $macro_inputs]} {
      lappend hold {*}[paths 1000000 -path_delay min -to $macro_inputs -endpoint_path_count 1]
      lappend hold {*}[paths 1000000 -path_delay min -from [get_cells [dict keys $macros]] -endpoint_path_count 1]
    }
    set scan_timed 0
    if {[llength $scan_inputs]} {
      set found [paths 1000000 -path_delay min -to $scan_inputs -endpoint_path_count 1]
      set scan_timed [llength $found]
      lappend hold {*}$found
    }
    lappend hold {*}[paths 1000000 -path_delay min -slack_max 0.0 -endpoint_path_count 3]
    lappend hold {*}[paths 1000 -path_delay min -endpoint_path_count 3]
    puts "check physical: [llength $hold] hold paths collected"

    # check hold by class
    set worst [dict create]
    set failing [dict create cross {} sram {} scan {} other {}]
    foreach path $hold {
      set class [hold_class $path]
      lassign $path slack start end
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
      }
      if {$slack < [dict get $limits hold_slack_ps]} {
        dict set failing $class $end 1
      }
    }
    foreach class {cross sram scan other} {
      if {![dict exists $worst $class]} {
        if {$class eq "scan" && $mode eq "shift" && [llength $scan_inputs]} {
          judge physical_hold_scan $corner $mode - 0 "none of [llength $scan_inputs] SI pins has a hold check"
        } else {
          record info physical_hold_$class $corner $mode - "no $class hold paths in mode $mode"
        }
        continue
      }
      lassign [dict get $worst $class] slack start end
      set count [dict size [dict get $failing $class]]
      set text [format "worst hold slack %.1f ps from %s to %s, %d failing endpoints" $slack $start $end $count]
      if {$class eq "scan"} {
        append text ", $scan_timed of [llength $scan_inputs] SI pins with a hold check"
      }
      # The SI pins are timed in every mode, but a scan path carries data in
      # mode shift only, so it is judged there.
      if {$class eq "scan" && $mode ne "shift"} {
        record info physical_hold_$class $corner $mode [format %.1f $slack] "$text (judged in mode shift only)"
      } elseif {$class eq "scan" && $scan_timed < [llength $scan_inputs]} {
        judge physical_hold_$class $corner $mode [format %.1f $slack] 0 $text
      } else {
        judge physical_hold_$class $corner $mode [format %.1f $slack] [expr {$count == 0}] $text
      }
    }

    write_rows timing_${corner}_$mode
  }

  verdict {
    # read open items
    set pending [dict create]
    set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
    if {[file readable $pending_path]} {
      set file [open $pending_path]
      foreach line [split [read $file] "\n"] {
        if {[regexp {^(physical_\w+)\s+(.*)$} $line -> key reason]} {
          dict set pending $key $reason
        }
      }
      close $file
    }

    # read results
    set failures 0
    set misses [dict create]
    set report [open $out_dir/physical.rpt w]
    foreach name $::env(CHECK_RUNS) {
      set path $out_dir/results/$name.txt
      set complete 0
      if {[file readable $path]} {
        set file [open $path]
        foreach line [split [read $file] "\n"] {
          if {$line eq "complete"} {
            set complete 1
          } elseif {[llength $line] == 6} {
            lassign $line status key corner mode figure text
            set where [expr {$corner eq "-" ? "" : " $corner $mode"}]
            if {$status eq "MISS"} {
              dict lappend misses $key $figure
              set status [expr {[dict exists $pending $key] ? "OPEN" : "FAIL"}]
              if {$status eq "FAIL"} {
                incr failures
              }
            }
            puts $report [format "%-4s %s%s: %s" $status $key $where $text]
            if {$status ne "info"} {
              puts [format "%-4s %s%s: %s" $status $key $where $text]
            }
          } elseif {$line ne ""} {
            set text "FAIL check $name wrote a line that cannot be read: $line"
            puts $text
            puts $report $text
            incr failures
          }
        }
        close $file
      }
      if {!$complete} {
        puts "FAIL check $name did not finish (see $out_dir/logs/$name.log)"
        puts $report "FAIL check $name did not finish"
        incr failures
      }
    }
    set line "note: flat timing across a hierarchy does not apply, because rma_engine is hardened as one level"
    puts $line
    puts $report $line

    # Fail on a listed item that no longer misses
    foreach key [dict keys $pending] {
      if {![dict exists $misses $key]} {
        set line "FAIL signoff/pending lists $key, but nothing misses under it"
        puts $line
        puts $report $line
        incr failures
      }
    }

    if {$failures} {
      set line "check physical: FAIL, $failures failures"
    } elseif {[dict size $misses]} {
      set line "check physical: OPEN, every miss is listed in $pending_path"
    } else {
      set line "check physical: PASS"
    }
    puts $line
    puts $report $line
    close $report
    exit [expr {$failures ? 1 : 0}]
  }

  default {
    puts "check physical: unknown stage $stage"
    exit 2
  }
}
exit 0

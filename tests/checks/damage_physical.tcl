# Physical check damage for the fault test

set fault $::env(FAULT)
set platform $::env(FLOW_HOME)/platforms/asap7

# read the design
# The clock fault needs the slow libraries and the functional SDC to find
# a crossing register, the others need the database alone.
if {$fault eq "clock"} {
  set platform_config [string map {"\\\n" " "} [read [open $platform/config.mk]]]
  regexp -line {^export\s+WC_NLDM_LIB_FILES_T\s*=\s*(.*)$} $platform_config -> templates
  source $platform/liberty_suppressions.tcl
  foreach vt {L R SL} {
    foreach template $templates {
      read_liberty [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(FAULT_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

proc logic_cells {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      lappend found $inst
    }
  }
  return $found
}

switch $fault {
  slvt {
    # swap cells to their SLVT twins until 30% are SLVT
    set cells [logic_cells]
    set slvt 0
    foreach inst $cells {
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    set wanted [expr {int(0.30 * [llength $cells])}]
    foreach inst $cells {
      if {$slvt >= $wanted} break
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
      }
    }
    puts "damage: $slvt of [llength $cells] cells are SLVT"
  }

  hold_area - eco_hold_area {
    # add unconnected hold buffers of 15% of the cell area
    # They carry the names that the flow's hold repair (hold<N>) or the
    # ECO's hold loop (eco_hold_<N>) gives, on a buffer that no delay cell
    # rule matches, so only the name makes them hold cells.
    set area 0.0
    foreach inst [logic_cells] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set prefix [expr {$fault eq "hold_area" ? "hold" : "eco_hold_"}]
    set buffer [$db findMaster BUFx2_ASAP7_75t_L]
    set each [expr {[$buffer getWidth] * [$buffer getHeight] / 1e6}]
    set count [expr {int(ceil(0.15 * $area / $each))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $buffer $prefix[expr {9000000 + $index}]
    }
    puts "damage: $count hold buffers named $prefix<N> added to [format %.1f $area] um2"
  }

  outline {
    # cut the top tenth off the core
    set core [$block getCoreArea]
    set top [expr {[$core yMax] - [$core dy] / 10}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMax] > $top} {
        odb::dbRow_destroy $row
      }
    }
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
    puts "damage: core top moved to [expr {$top / 1000.0}] um"
  }

  clock {
    # pick the delayed clock pins
    # One is a half_clk register that captures from core_clk, one a core_clk
    # register that captures from core_clk alone, and one a reassembly macro.
    # A new search frees the path ends of the last one, so endpoints are
    # kept before they are searched again.
    source constraints/func.sdc
    set crossing ""
    foreach path_end [find_timing_paths -path_delay min -from [get_clocks core_clk] -to [get_clocks half_clk] \
        -group_path_count 100 -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      if {[get_property $end name] eq "D"} {
        set crossing $end
        break
      }
    }

    # The plain register must be a scan flop whose SI is fed by another, both
    # on ungated branches, so that the scan path is timed in mode shift too.
    # Such flops are found by walking the core_clk tree from its root mux
    # through buffers only.
    set ungated [dict create]
    set nets [list [[[$block findInst u_core_clock_mux/u_clock_select] findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set ungated [$inst getName] $inst
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    set inputs {}
    dict for {name inst} $ungated {
      set net [[$inst findITerm SI] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      }
      if {$driver ne "NULL" && [dict exists $ungated [[$driver getInst] getName]]} {
        lappend inputs [get_pins $name/D]
      }
    }
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -from [all_registers -clock core_clk] -to $inputs \
        -group_path_count 200 -endpoint_path_count 1] {
      lappend candidates [get_property $path_end endpoint]
    }
    set plain ""
    foreach end $candidates {
      if {$crossing ne "" && [get_full_name [$end instance]] eq [get_full_name [$crossing instance]]} continue
      if {[llength [find_timing_paths -path_delay min -from [get_clocks half_clk] -to $end]]} continue
      set plain $end
      break
    }
    set macro [get_cells -quiet u_reasm/u_bank1_hi/u_macro]
    if {$crossing eq "" || $plain eq "" || ![llength $macro]} {
      puts "damage: no crossing register, plain register or macro found"
      exit 1
    }

    # insert delay chains
    # Ten delay cells put about 800 ps in front of each clock pin at the
    # slow corner, well beyond the limits, so each pin stands out.
    set marks [open $::env(FAULT_MARKS) w]
    foreach role {crossing plain macro} pin [list [[$crossing instance] find_pin CLK] [[$plain instance] find_pin CLK] \
        [[lindex $macro 0] find_pin clk]] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      for {set stage 0} {$stage < 10} {incr stage} {
        insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_L -location $location \
          -buffer_name fault_delay -net_name fault_delay
      }
      puts "damage: 10 delay cells in front of [get_full_name $pin]"
      puts $marks "$role [get_full_name [$pin instance]]"
    }
    close $marks
  }

  gate_enable {
    # find the first clock gate with registers behind it
    # Its tree is walked through buffers and inverters to the register clock
    # pins.
    set gate ""
    set registers {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set nets [list [[$inst findITerm GCLK] getNet]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[regexp {^(BUF|CKINV|INV|HB)} [[$load getMaster] getName]]} {
            foreach output [$load getITerms] {
              if {[$output isOutputSignal]} {
                lappend nets [$output getNet]
              }
            }
          } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            # Write the names as the timer prints them, without escapes.
            lappend registers [string map {\\ ""} [$load getName]]
          }
        }
      }
      if {[llength $registers]} {
        set gate $inst
        break
      }
    }
    if {$gate eq ""} {
      puts "damage: no clock gate with registers found"
      exit 1
    }

    # tie its enable high
    # OpenSTA then disables the gate's rising CLK to GCLK arc in every mode,
    # so these registers see no rising edge.
    set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] fault_tie]
    $tie setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block fault_tie]
    [$tie findITerm H] connect $net
    set enable [$gate findITerm ENA]
    $enable disconnect
    $enable connect $net
    set marks [open $::env(FAULT_MARKS) w]
    puts $marks "gated [join $registers]"
    close $marks
    puts "damage: ENA of [$gate getName] tied high, [llength $registers] registers behind it"
  }

  default {
    puts "damage: unknown fault $fault"
    exit 1
  }
}
write_db $::env(FAULT_OUTPUT)

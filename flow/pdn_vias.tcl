# Cuts between M5 and M6 in the supply stacks
#
# The grid generator builds each stack from the rails or a macro's M4
# stripes up to the M9 straps with arrays of six cuts on V4, V6, V7 and
# V8, but a single cut on V5: the landing on M5 runs across M5's routing
# direction, and the generator fits one cut there (via5_6_24_32_1_1). On
# a macro's stack that one cut is two thirds of the stack's resistance
# (11.8 ohm against 2.0 for six V4 cuts, at the sign-off's cut
# resistances), and it is what sets the drop at the tag context macro,
# which lies under one strap of each net (run 014: VSS 3.08% against 3%).
# add_stack_cuts adds cuts of the same via beside each single V5 cut, at
# the pitch of the other arrays (0.1 um), wherever the M5 and M6 landings
# of the stack both hold the whole via and hold no other cut. It reports
# the stacks and cuts it added, and stops if it finds no stack to widen,
# as on a database where it has already run.

proc add_stack_cuts {nets min_landing_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round(0.1 * $dbu)}]
  set min_landing [expr {round($min_landing_um * $dbu)}]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set total_stacks 0
  set total_cuts 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "pdn vias: no net $net_name"
    }
    foreach swire [$net getSWires] {
      # the landings on M5 and M6 of this wire, by their centre row
      set landings [dict create]
      set cuts {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [string match via5_6_* [$via getName]]} {
            lappend cuts $box
          }
          continue
        }
        set layer [$box getTechLayer]
        if {$layer eq $m5 || $layer eq $m6} {
          dict lappend landings [list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]] $box
        }
      }
      foreach cut $cuts {
        set via [$cut getBlockVia]
        set cx [expr {([$cut xMin] + [$cut xMax]) / 2}]
        set cy [expr {([$cut yMin] + [$cut yMax]) / 2}]
        set half_w [expr {([$cut xMax] - [$cut xMin]) / 2}]
        # the overlap of the M5 and M6 landings that hold this cut
        set lo -1
        set hi -1
        foreach layer_name {M5 M6} {
          set key [list $layer_name $cy]
          if {![dict exists $landings $key]} {
            set lo -1
            break
          }
          set found 0
          foreach box [dict get $landings $key] {
            if {[$box xMin] <= [$cut xMin] && [$box xMax] >= [$cut xMax]} {
              set found 1
              if {$lo < 0 || [$box xMin] > $lo} { set lo [$box xMin] }
              if {$hi < 0 || [$box xMax] < $hi} { set hi [$box xMax] }
            }
          }
          if {!$found} {
            set lo -1
            break
          }
        }
        if {$lo < 0 || $hi - $lo < $min_landing} continue
        # a stack that has more than one cut on its landings is left as it is
        set on_landing 0
        foreach other $cuts {
          if {([$other yMin] + [$other yMax]) / 2 == $cy && [$other xMin] >= $lo && [$other xMax] <= $hi} {
            incr on_landing
          }
        }
        if {$on_landing > 1} continue
        set added 0
        foreach dir {-1 1} {
          for {set k 1} {1} {incr k} {
            set x [expr {$cx + $dir * $k * $pitch}]
            if {$x - $half_w < $lo || $x + $half_w > $hi} break
            odb::dbSBox_create $swire $via $x $cy [$cut getWireShapeType]
            incr added
          }
        }
        if {$added} {
          incr total_stacks
          incr total_cuts $added
        }
      }
    }
  }
  puts "pdn vias: $total_cuts V5 cuts added on $total_stacks stacks of [join $nets {, }]"
  if {!$total_stacks} {
    error "pdn vias: no stack with a single V5 cut on a landing of $min_landing_um um or more"
  }
  return $total_cuts
}

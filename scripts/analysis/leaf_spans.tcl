# Extent of the clock gates' leaf nets
#
# make leaf-spans FLOW_VARIANT=NAME [LEAF_STAGE=5_1_grt]: reads the stage's
# database and prints, for the nets driven by the gate leaf buffers of
# flow/clock_trunk.tcl (clock_leaf_N), how many have a pin box whose half
# perimeter exceeds 30, 50 and 80 um, and the widest ten with their x and
# y extents and pin counts.
read_db $::env(LEAF_DB)
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "leaf spans: [$inst getName] drives no net"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "leaf spans: no position for a pin of [$net getName]"
    }
    lappend xs [expr {$x / 1000.0}]
    lappend ys [expr {$y / 1000.0}]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend spans [list [expr {$dx + $dy}] $dx $dy [llength $xs] [$inst getName]]
}
if {![llength $spans]} {
  error "leaf spans: no gate leaf buffer in $::env(LEAF_DB)"
}
set spans [lsort -real -decreasing -index 0 $spans]
set line "leaf spans: [llength $spans] leaf nets"
foreach limit {30 50 80} {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] > $limit} {
      incr count
    }
  }
  append line ", $count over $limit um"
}
puts $line
foreach span [lrange $spans 0 9] {
  puts [format "leaf spans: %-16s half perimeter %6.1f um (x %6.1f, y %5.1f), %3d pins" \
    [lindex $span 4] [lindex $span 0] [lindex $span 1] [lindex $span 2] [lindex $span 3]]
}

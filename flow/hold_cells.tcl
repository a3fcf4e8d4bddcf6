# Hold cells

# Every delay cell counts, and so does every buffer that a hold repair
# inserted, whatever size it was given later: hold<N> from the flow's
# repair, eco_hold_<N> from the ECO's hold loop.
proc is_hold_cell {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[string match HB*_ASAP7_75t_* $master] || [regexp {^(hold|eco_hold_)\d+$} $name]}]
}

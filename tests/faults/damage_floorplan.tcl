# Floorplan damage for the check's fault test

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

switch $::env(FAULT) {
  mirror_bank1 {
    # mirror bank 1's low half, which turns its pins into the channel
    set inst [$block findInst u_reasm/u_bank1_lo/u_macro]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  rotate_bank1 {
    # turn bank 1 flat, which puts its pins out of the router's reach
    set inst [$block findInst u_reasm/u_bank1_lo/u_macro]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  west_pin {
    # move one host bit to the west end
    place_pin -pin_name {hrx_data[7]} -layer M4 -location {0 40} \
      -pin_size {0.2 0.024} -force_to_die_boundary
  }
  broken_chain {
    # cut one scan flop out of its chain
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_OUTPUT)

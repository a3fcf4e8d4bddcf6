# rma_engine power grid

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Signals keep M1 to M7, so the grid has only the cell rails and M9 straps
# with via stacks down to the rails. Each stack blocks the vertical signal
# tracks on M3, M5 and M7 beneath it, so the stacks are two cuts wide.
# The generator spaces V6 cuts by the technology LEF's 34 nm, and the
# kit's deck wants 45 (3,847 errors in run 010). V8 needs a pitch of
# 97 nm, and one cut pitch holds for the whole stack, so every array
# takes 0.1 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.1 0.1}

# Cut the core grid around each macro by the same halo as the rows.
set halo $::env(MACRO_ROWS_HALO_X)
set halos [list $halo $halo $halo $halo]

# upright macros
# Every macro stands upright, so its M4 supply stripes run east-west and
# the M9 straps cross them. A 16.72 um macro always lies under at least
# one M9 strap of each net (a net's pitch is 10.8 um), and the floorplan
# puts the 8.36 um register file under one of each; the placement stage's
# supply check stops on a macro that is not reached. M7 stays free for
# signals, as the requirements ask. Flat macros are not used: their pins
# cannot be reached (run 007).
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo $halos
# The stacks from the macros' M4 stripes to the M9 straps are six cuts
# wide. Without a bound they took the strap's whole width, eight cuts, and
# their M7 landings were 0.732 um wide, against the deck's 0.64 um maximum
# horizontal width of M7 (rule M7.W.2: 460 markers in 95 of 473 windows
# of v16's placed block, make placed-gds, run 011); six cuts give 0.532 um.
add_pdn_connect -grid upright_macros -layers {M4 M9} -cut_pitch {0.1 0.1} -max_columns 6

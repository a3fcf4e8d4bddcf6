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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2

# Cut the core grid around each macro by the same halo as the rows.
set halo $::env(MACRO_ROWS_HALO_X)
set halos [list $halo $halo $halo $halo]

# flat macros
# Turned by 90 degrees, the macros' M4 supply stripes run north-south.
# M8 straps cross them every 4 um, each net every 8 um, and join the M9
# straps above. M8 is used only over the macros, because pdngen fails on
# M8 straps that run parallel to the cell rails in the core grid.
define_pdn_grid -name flat_macros -voltage_domains CORE -macro -default \
  -orient {R90 R270 MXR90 MYR90} -halo $halos
add_pdn_stripe -grid flat_macros -layer M8 -width 1.0 -spacing 3.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid flat_macros -layers {M4 M8}
add_pdn_connect -grid flat_macros -layers {M8 M9} -cut_pitch {0.114 0.114}

# upright macros
# Their M4 stripes run east-west, so the M9 straps reach them directly.
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo $halos
add_pdn_connect -grid upright_macros -layers {M4 M9}

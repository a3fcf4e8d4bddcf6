# Macro and pin placement step

# The stock step runs the macro placer after any script of ours, and that
# placer rejects macros that fit the strip only when turned flat. This step
# takes its place between the floorplan and the tap cells.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables floorplan
load_design 2_1_floorplan.odb 2_1_floorplan.sdc

source [file join [file dirname [info script]] floorplan.tcl]

report_design_area
orfs_write_db $::env(RESULTS_DIR)/2_2_floorplan_macro.odb

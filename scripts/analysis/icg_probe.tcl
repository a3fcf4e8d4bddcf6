# Does a rising clock edge pass the clock gate under case analysis?
#
# The shift-mode constraints hold scan_en at 1. OpenSTA in OpenROAD 26Q2
# was seen to pass only the falling edge through the kit's clock gate then
# (runs/shift-mode-clock-gates.rst), which is the 'tool:' reason under
# physical_hold_scan. This probe repeats the finding on one gate and two
# scan flops at SS, with no case analysis, SE = 1, ENA = 1 and SE = 0, and
# prints the flop's clock arrival for each. Run with the installed sta:
#   sta -no_init -exit scripts/analysis/icg_probe.tcl
set here [file dirname [file normalize [info script]]]
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $here/icg_probe.v
link_design icg_probe
create_clock -name c -period 1000 [get_ports clk]
foreach {case port value} {none {} {} SE=1 se 1 ENA=1 ena 1 SE=0 se 0} {
  unset_case_analysis [get_ports se]
  unset_case_analysis [get_ports ena]
  if {$port ne ""} { set_case_analysis $value [get_ports $port] }
  puts "icg probe: case $case"
  report_arrival u_f0/CLK
}

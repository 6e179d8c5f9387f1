# Noatak-ACL partition, scan shift mode
set_units -time ps -capacitance fF

# Fragment folder
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/grade.sdc]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds both high, so scan flops take their chain input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
if {![info exists ::env(ACL_PORT_DRIVE)] || $::env(ACL_PORT_DRIVE)} {
  source $constraints/ports_drive.sdc
}
set_load 10 [all_outputs]

# Grade
source $constraints/grade.sdc

# Port budgets, 30% of the shift period as at the top
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [get_ports {lk_valid lk_write lk_data[*] rst_n scan_in[*] scan_en test_mode}]
set outputs [get_ports {cd_hit cd_priority[*] cd_rule[*] cd_parity_error scan_out[*]}]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
# The key bus takes the same wires from the same registers in every mode, so
# it keeps the functional mode's minimum of 50 ps (see the functional
# constraints).
set_input_delay {*}$core -min 50 [get_ports {lk_valid lk_write lk_data[*]}]
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs

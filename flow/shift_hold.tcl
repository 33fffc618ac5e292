# SHIFT-MODE HOLD
# Shift mode clocks every tree from scan_clk through the root muxes and counts port budgets from the mean
# scan_clk arrival, so its hold differs from the functional one at the roots and the ports. The shift
# constraints are read alone on the built tree here, since OpenSTA cannot read them over the functional ones.
# Port budgets count from the mean clock arrival at the port registers, which the constraints find only when
# told that the tree is built; without it they count from the ideal edge, 712 ps early.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN PORT BUFFERS
# The platform's port buffering passes by inputs under case analysis and outputs that a mode holds constant,
# so the scan ports would meet logic directly. Each gets a buffer beside its pin.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { ![string match scan_* $name] || $net == "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer_[regsub -all {[][]} $name _]
}

# CONSTANT NETS
# Both modes hold scan_mode and scan_enable constant, so repair in the earlier stages passed by their nets:
# scan_enable's 17,796 pins on the input buffer, and scan_mode's root mux selects, divider gate and scan_out
# gates. With the case lifted here, repair builds their buffer trees to the slew and capacitance limits.
unset_case_analysis [get_ports {scan_mode scan_enable}]
repair_design -verbose
set_case_analysis 1 [get_ports {scan_mode scan_enable}]

# CLOCK GATES AND FUNCTIONAL PORTS
# Registers behind clock gates are timed, and functional port paths left alone (flow/shift_session.tcl)
source [file join [file dirname [info script]] shift_session.tcl]
time_through_clock_gates
leave_functional_ports

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min -digits 1

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

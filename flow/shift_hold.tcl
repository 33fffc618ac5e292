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

# CLK_HOST LANDING IN SHIFT MODE
# In shift mode scan_clk enters both root muxes, and the port budgets count from its mean arrival over every
# register, which the clk_adc tree sets. The clk_host tree is about 300 ps shorter at SS, so its registers
# launch the outputs that much early and fail output hold. A chain of buffers on the clk_host mux's scan clock
# input lands them at the mean; the functional clk_host tree is unchanged.
source [file join [file dirname [info script]] shift_session.tcl]
time_through_clock_gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      if { [[$iterm getMTerm] getName] == "CLK" } {
        lappend sinks [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
      }
      continue
    }
    set output [$inst getFirstOutput]
    if { $output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
      lappend sinks {*}[clock_sinks [$output getNet]]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

set host_mux [$block findInst {u_clock_reset\/u_host_root\/u_cell}]
set adc_mux [$block findInst {u_clock_reset\/u_adc_root\/u_cell}]
if { $host_mux == "NULL" || $adc_mux == "NULL" } {
  error "shift: root mux not found"
}
set host_sinks [clock_sinks [[$host_mux findITerm Y] getNet]]
set adc_sinks [clock_sinks [[$adc_mux findITerm Y] getNet]]
set host_mean [mean_arrival $host_sinks]
set all_mean [expr { ($host_mean * [llength $host_sinks] + [mean_arrival $adc_sinks] * [llength $adc_sinks]) /
                     ([llength $host_sinks] + [llength $adc_sinks]) }]
# One BUFx12 driving the next adds about 23.5 ps at SS, and its SLVT twin, used with TREE_SLVT=1 like the rest of
# the tree, about 20 ps (flow/cts_trim.tcl)
if { $::env(TREE_SLVT) == 1 } {
  set landing_cell BUFx12_ASAP7_75t_SL
  set landing_step 20.0
} else {
  set landing_cell BUFx12_ASAP7_75t_L
  set landing_step 23.5
}
set landing_buffers [expr { max(0, int(round(($all_mean - $host_mean) / $landing_step))) }]
set host_scan_pin [get_pins {u_clock_reset/u_host_root/u_cell/B1}]
for { set index 0 } { $index < $landing_buffers } { incr index } {
  insert_buffer -buffer_cell $landing_cell -load_pins $host_scan_pin -buffer_name landbuf -net_name landnet
}
estimate_parasitics -placement
puts [format "shift: clk_host mean arrival %.1f ps against %.1f ps over %d registers, %d landing buffers" \
        $host_mean $all_mean [expr { [llength $host_sinks] + [llength $adc_sinks] }] $landing_buffers]
puts [format "shift: clk_host mean arrival %.1f ps after" [mean_arrival $host_sinks]]

# Hold in shift mode is repaired after global routing, one corner a session (Makefile, HOLD BEFORE DETAILED
# ROUTING)
report_worst_slack -min -digits 1

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and above, so its wires are estimated with M5's resistance, not the platform's
# 51 ohm/um average, which would make the builder insert buffers the routed tree does not need.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ROOT CELLS AT THE DIE CENTRE
# The far banks are about 200 um from the west pin, so the clk_adc root mux and the divider gate sit at the centre
# and the tree grows from there; the divider's enable register stands beside its gate.
set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

proc driver_of {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  error "cts: no driver on [$net getName]"
}

# Flattened names keep the netlist's escapes (u_clock_reset\/u_adc_root\/u_cell)
proc find_cell {block name} {
  return [$block findInst [string map {/ \\/} $name]]
}

set root_mux [find_cell $block u_clock_reset/u_adc_root/u_cell]
set divider_gate [find_cell $block u_clock_reset/u_divider/u_gate/u_cell]
if { $root_mux == "NULL" || $divider_gate == "NULL" } {
  error "cts: clock root cells not found"
}
set select_inverter [driver_of [$root_mux findITerm A2]]
set divider_enable [driver_of [$divider_gate findITerm ENA]]

set offset 0
foreach inst [list $root_mux $select_inverter $divider_gate $divider_enable] {
  $inst setLocation [expr { $centre_x + $offset }] $centre_y
  $inst setPlacementStatus PLACED
  incr offset 2000
}
puts "cts: root mux, divider gate and enable register placed at ([expr { $centre_x / 1000.0 }], [expr { $centre_y / 1000.0 }]) um"

# TRUNKS FROM THE PINS
# The nets from the clock pins to the root muxes are not built by the tree builder and get the same double
# spacing as the upper tree levels.
create_ndr -name CLOCK_TRUNK \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach port {clk_adc clk_host scan_clk} {
  assign_ndr -ndr CLOCK_TRUNK -net $port
}

# SRAM CLOCK PINS
# The builder would put the macros on a tree of their own, clocked far from the registers that feed them. Their
# clock pins are taken off before the tree is built and hung on the register tree afterwards (post_cts.tcl).
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if { $net == "NULL" } {
      error "cts: [$inst getName] has no clock"
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
  }
}
puts "cts: [dict size $::sram_clock_nets] macro clock pins taken off the tree"

# REGISTER GROUPS
# One clock gate or stage buffer at the centre of each group of registers (flow/tree_groups.tcl). Alone, its trial
# gained 34 ps of clk_adc insertion at SS but cost setup and clk_cfg skew (runs/tree-structure.rst); with the upper
# tree rebuilt after the builder (flow/tree_spine.tcl) both came back (runs/tree-spine.rst). TREE_GROUPS=0 turns
# it off.
if { $::env(TREE_GROUPS) == 1 } {
  source [file join [file dirname [info script]] tree_groups.tcl]
}

# DIVIDED CLOCK DURING THE BUILD
# The builder balances clock gates by clk_adc's arrival at their registers. With clk_cfg defined on the divider
# gate it finds no clk_adc arrival below that gate, takes the branch for empty and pads it with delay buffers
# (18, 430 ps, in the first build). Without the definition the clk_cfg registers count as clk_adc sinks behind
# two gates; post_cts.tcl reads the constraints again.
delete_generated_clock [get_clocks clk_cfg]

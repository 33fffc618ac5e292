# CONSTRAINTS WITH THE TREE BUILT
# Port budgets count from the mean clock arrival at the port registers, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

set block [ord::get_db_block]

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match HB* $name] }]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [expr { [is_buffer $inst] || [string match INV* [[$inst getMaster] getName]] }]
}

# Register behind a macro input, through repair buffers and the inverter after a scan flop's QN
proc feeding_register {net} {
  for { set hop 0 } { $hop < 6 } { incr hop } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    if { ![is_repeater $inst] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# BUILDER'S DELAY BUFFERS
# The builder balances the register tree against the gated branches by chains of delay buffers and overshoots
# (about 300 ps in front of the ungated registers). They come out, and the branches are trimmed by their
# measured arrival further down.
set padding {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    lappend padding [$inst getName]
  }
}
if { [llength $padding] > 0 } {
  remove_buffers {*}$padding
}
puts "cts: [llength $padding] delay buffers removed"

# DIVIDER GATE ON THE ROOT NET
# The builder hangs the divider gate four levels down the gate tree, and the gate ends about 60 um from the mux.
# Clocked from the mux output and put back beside the mux, the whole clk_cfg tree starts about 160 ps earlier.
set root_mux [$block findInst {u_clock_reset\/u_adc_root\/u_cell}]
set divider_gate [$block findInst {u_clock_reset\/u_divider\/u_gate\/u_cell}]
set divider_clock [$divider_gate findITerm CLK]
set tree_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect [[$root_mux findITerm Y] getNet]
if { [llength [$tree_net getITerms]] == 1 } {
  odb::dbInst_destroy [[net_driver $tree_net] getInst]
  odb::dbNet_destroy $tree_net
}
lassign [$root_mux getLocation] mux_x mux_y
$divider_gate setLocation [expr { $mux_x + 2000 }] $mux_y

# The gate cell, an ICGx1, gave the first buffers of its tree an edge of 194 ps, so a buffer beside it drives the
# net to the clk_cfg tree.
set divider_output [[$divider_gate findITerm GCLK] getNet]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$divider_output getName] \
  -location [list [expr { ($mux_x + 4000) / 1000.0 }] [expr { $mux_y / 1000.0 }]] -buffer_name clkbuf_divider

# UPPER TREE
# Rebuilt from the gates up with fewer, stronger levels, every clock gate an ICGx5, branch drivers on the long
# upper wires and a strong buffer at the clk_adc pin (flow/tree_spine.tcl); TREE_SPINE=0 turns it off
if { $::env(TREE_SPINE) == 1 } {
  source [file join [file dirname [info script]] tree_spine.tcl]
  detailed_placement
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro joins the tree two buffer levels above the leaf net of the registers that feed it, so it is clocked
# about 40 ps before them; the branch trims below bring that lead to 25 ps, and delay cells meet the rest of the
# macro's 50 ps hold on every input. The climb stops at the macro's own clock net from the netlist, so a macro never leaves its clock.
set lead_levels 2
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_count 0
dict for {name root_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set leaves {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "clk" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set register [feeding_register $net]
    if { $register == "NULL" } {
      continue
    }
    set leaf [[$register findITerm CLK] getNet]
    dict incr leaves [$leaf getName]
  }
  if { [dict size $leaves] == 0 } {
    error "cts: no register feeds $name"
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set net [$block findNet $leaf_name]
  set climbed 0
  while { $climbed < $lead_levels && [$net getName] != $root_name } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr climbed
  }

  # A buffer of its own beside the tapped net's driver carries the long wire to the macro. Hung on the net
  # directly, four macros loaded one upper-level buffer with 129 fF and made its subtree 190 ps late.
  set driver_inst [[net_driver $net] getInst]
  set macro_net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $macro_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$macro_count"]
  $buffer setLocation {*}[$driver_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net

  # A second buffer at the clock pin drives the macro's 25 fF. From the first alone, over 30 to 90 um of wire,
  # the edge at the pin reached 175 ps at TT.
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set pin_net [odb::dbNet_create $block "clknet_macro_pin_$macro_count"]
  $pin_net setSigType CLOCK
  set pin_buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_pin_$macro_count"]
  $pin_buffer setLocation $pin_x $pin_y
  $pin_buffer setPlacementStatus PLACED
  [$pin_buffer findITerm A] connect $macro_net
  [$pin_buffer findITerm Y] connect $pin_net
  [$inst findITerm clk] connect $pin_net
  incr macro_count
  puts "cts: $name clocked through [$buffer getName] from [$net getName], $climbed levels above $leaf_name"
}

# LONG LEAF NETS
# Cut in two where their registers spread wider than a cluster should (flow/leaf_split.tcl)
source [file join [file dirname [info script]] leaf_split.tcl]

# CLOCK BUFFER SIZES
# The builder leaves some tree buffers driving edges of 40 to 90 ps at the slow corner (a BUFx8 on nine gate
# branches and 50 fF), and these lie on the latest branches that the trims below are measured against. Each
# takes the next size up.
estimate_parasitics -placement
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resized 0
foreach inst [$block getInsts] {
  set size [lsearch -exact $buffer_sizes [[$inst getMaster] getName]]
  if { ![string match clkbuf_* [$inst getName]] || $size < 0 || $size == [llength $buffer_sizes] - 1 } {
    continue
  }
  set output [get_pins "[string map {\\ {}} [$inst getName]]/Y"]
  if { [get_property $output slew_max] > 40 } {
    $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr { $size + 1 }]]]
    incr resized
  }
}
puts "cts: $resized clock buffers one size up"

# BRANCH TRIMS
# Every sink's late arrival at the slow corner is raised to its clock's target by delay buffers in front of the
# highest tree cell whose whole fanout is early, so that one chain serves a gated branch or a subtree. The SRAM
# clock pins are aimed 25 ps ahead of the registers (flow/cts_trim.tcl).
source [file join [file dirname [info script]] cts_trim.tcl]

# SETUP REPAIR WITH PROPAGATED CLOCKS
# Hold is repaired after global routing, one corner a session (Makefile, HOLD BEFORE DETAILED ROUTING). With
# both corners loaded, as here, OpenSTA gives the divided clock the other corner's latency and the repair chases
# hold misses that neither corner has alone.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

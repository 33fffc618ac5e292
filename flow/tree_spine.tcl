# UPPER TREE REBUILT FROM THE GATES UP
# The builder reaches the clock gates through four buffer levels below the root mux, and its last level drives 9
# to 14 leaf buffers over up to 167 um of wire: 172 to 310 ps from the root mux output to the gate clock pins at SS
# in run full-7, against 125 ps in the specification's segment budget (runs/tree-structure.rst). This step, run
# after the builder, makes four changes (runs/tree-spine.rst):
# - the builder's buffers between the root and the first cells that drive registers (gates, stage buffers, leaf
#   buffers) come out, and those cells are clustered bottom-up: groups of at most spine_fanout loads within
#   spine_span um (half perimeter) at the lowest level, the span doubled at each level above, one BUFx16f at the
#   centre of each group, until one root buffer beside the root cell drives the rest; the divider gate stays on
#   the root mux output, and the clk_cfg tree below the divider's buffer is rebuilt the same way;
# - each clock gate becomes an ICGx5 and each stage buffer a BUFx16f, and the first buffer of the builder's tree
#   below it goes where it drove at most spine_drive_loads cells, and below a stage buffer a builder buffer that
#   drives two buffers or fewer goes where the stage buffer then drives at most spine_fanout loads;
# - every load farther than spine_reach um from the root buffer or the divider's buffer gets a branch driver of
#   its own;
# - the clk_adc trunk gets a BUFx16f at the pin, and its buffers and the root mux their SLVT twins.
set ::spine_cell BUFx16f_ASAP7_75t_L
set ::spine_root_cell BUFx24_ASAP7_75t_L
set ::spine_fanout 16
set ::spine_span 60.0 ;# um, half perimeter at the lowest level

source [file join [file dirname [info script]] clock_sinks.tcl]

# Cells the rebuild keeps as sinks: the stage buffers of the register groups and the divider's buffer
proc spine_kept {inst} {
  set name [$inst getName]
  return [expr { [string match clkbuf_stage_* $name] || [string match clkbuf_divider* $name] }]
}

proc spine_is_dummy {inst} {
  return [string match clkload* [$inst getName]]
}

# A builder buffer whose loads are all buffers or clock gates
proc spine_upper {inst} {
  set master [[$inst getMaster] getName]
  if { ![string match clkbuf_* [$inst getName]] || [spine_kept $inst] || ![string match BUF* $master] } {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set load_master [$load getMaster]
    if { [spine_is_dummy $load] } {
      continue
    }
    if { [$load_master isBlock] } {
      return 0
    }
    set load_name [$load_master getName]
    if { ![string match ICG* $load_name] && ![string match BUF* $load_name] } {
      return 0
    }
  }
  return 1
}

proc spine_walk {net skip} {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [lsearch -exact $skip $inst] >= 0 } {
      continue
    }
    if { [spine_is_dummy $inst] } {
      lappend ::spine_dummies $inst
    } elseif { [spine_upper $inst] } {
      lappend ::spine_removed $inst
      spine_walk [[$inst findITerm Y] getNet] $skip
    } else {
      lappend ::spine_sinks $iterm
    }
  }
}

# Halves a list of {x y iterm} along the longer side of its box until each part has at most fanout items within
# span um
proc spine_split {items fanout span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] <= $fanout && $width + $height <= $span } {
    return [list $items]
  }
  if { [llength $items] == 1 } {
    return [list $items]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [spine_split [lrange $sorted 0 [expr { $half - 1 }]] $fanout $span] \
    [spine_split [lrange $sorted $half end] $fanout $span]]
}

proc spine_centre {items} {
  set count [llength $items]
  set x [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count }]
  set y [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count }]
  return [list $x $y]
}

proc spine_buffer {master name x y ndr} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  if { $ndr != "NULL" } {
    $net setNonDefaultRule $ndr
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# INVERTER LEVELS
# With TREE_INVERT=1 the cluster levels take an INVx13, which takes 16 to 20 ps on 20 fF at SS against 31 to 34 ps
# for a BUFx16f, but loads its driver with 7.2 fF against 2.3. Every sink of a rebuilt tree passes one cell of
# each level, so the sinks keep the rising edge if the inverting levels are even in number: with an odd number of
# levels the root buffer becomes an INVx13 as well, or, on a tree without one, the top level stays BUFx16f.
# Branch drivers stay buffers.
set ::spine_inverter_cell INVx13_ASAP7_75t_L
proc spine_invert {levels root tag} {
  set inverter [[ord::get_db] findMaster $::spine_inverter_cell]
  set kept_level -1
  set inverting [llength $levels]
  if { [llength $levels] % 2 == 1 } {
    if { $root != "NULL" } {
      $root swapMaster $inverter
      incr inverting
    } else {
      set kept_level [expr { [llength $levels] - 1 }]
      incr inverting -1
    }
  }
  set count 0
  set level 0
  foreach insts $levels {
    if { $level != $kept_level } {
      foreach inst $insts {
        $inst swapMaster $inverter
        incr count
      }
    }
    incr level
  }
  if { $inverting % 2 != 0 } {
    error "cts: $tag upper tree has $inverting inverting levels"
  }
  puts "cts: $tag upper tree, $count cluster cells to $::spine_inverter_cell, $inverting inverting levels from the root"
}

# Rebuilds the tree below root_net; with root_cell set, one buffer of that cell beside the net's driver drives the
# top level, else the net drives it directly
proc spine_rebuild {root_net skip root_cell tag} {
  set ::spine_sinks {}
  set ::spine_removed {}
  set ::spine_dummies {}
  spine_walk $root_net $skip
  if { [llength $::spine_removed] == 0 } {
    error "cts: no builder buffers below [$root_net getName]"
  }
  set ndr [[[[lindex $::spine_removed 0] findITerm Y] getNet] getNonDefaultRule]
  foreach iterm $::spine_sinks {
    $iterm disconnect
  }
  foreach inst [concat $::spine_removed $::spine_dummies] {
    set output [$inst getFirstOutput]
    set net NULL
    if { $output != "NULL" } {
      set net [$output getNet]
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }

  set master [[ord::get_db] findMaster $::spine_cell]
  set items [lmap iterm $::spine_sinks { concat [sink_xy $iterm] [list $iterm] }]
  set sink_count [llength $items]
  set span $::spine_span
  set level 0
  set counts {}
  set fanout $::spine_fanout
  set levels {}
  while { [llength $items] > $fanout } {
    set next {}
    set level_insts {}
    set index 0
    foreach group [spine_split $items $fanout $span] {
      lassign [spine_centre $group] x y
      set inst [spine_buffer $master "clkbuf_spine_${tag}_${level}_$index" $x $y $ndr]
      set net [[$inst findITerm Y] getNet]
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [$inst findITerm A]]
      lappend level_insts $inst
      incr index
    }
    lappend levels $level_insts
    lappend counts $index
    set items $next
    set span [expr { $span * 2 }]
    incr level
  }
  set top $root_net
  set root NULL
  if { $root_cell != "" } {
    set driver [[net_driver $root_net] getInst]
    lassign [$driver getLocation] x y
    set inst [spine_buffer [[ord::get_db] findMaster $root_cell] "clkbuf_spine_${tag}_root" \
      [ord::dbu_to_microns [expr { $x + 6000 }]] [ord::dbu_to_microns $y] $ndr]
    [$inst findITerm A] connect $root_net
    set top [[$inst findITerm Y] getNet]
    set root $inst
  }
  foreach item $items {
    [lindex $item 2] connect $top
  }
  if { $::env(TREE_INVERT) == 1 } {
    spine_invert $levels $root $tag
  }
  puts "cts: $tag upper tree rebuilt, [llength $::spine_removed] builder buffers and\
    [llength $::spine_dummies] dummy loads out, $sink_count sinks, buffers per level from the bottom $counts,\
    [llength $items] on the top net"
}

# GATE DRIVE
# Below each clock gate and stage buffer the builder starts its tree with one buffer of its own, which an ICGx1
# or a BUFx4 can just drive: 20 ps for the gate and about 30 ps for that buffer at SS. The gate takes an ICGx5 and
# the stage buffer a BUFx16f, and the buffer goes, so every register is one buffer level nearer its gate.
set ::spine_gate_cell ICGx5_ASAP7_75t_L
set ::spine_stage_cell BUFx16f_ASAP7_75t_L
# An ICGx5 took 51 ps on 16 loads in trial spine-c, about what the gate and the buffer took before. With
# TREE_SLVT=1 the buffer goes below every gate and stage buffer, and a gate over the gate segment is split across
# copies afterwards (flow/tree_vt.tcl): in trial spine-h the latest clk_adc registers sat behind a kept buffer.
set ::spine_drive_loads 12
if { $::env(TREE_SLVT) == 1 } {
  set ::spine_drive_loads inf
}
proc spine_drive {inst output_pin master} {
  set net [[$inst findITerm $output_pin] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  $inst swapMaster $master
  if { [llength $loads] != 1 } {
    return 0
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match clkbuf_* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]] } {
    return 0
  }
  set below [[$buffer findITerm Y] getNet]
  set moved {}
  foreach iterm [$below getITerms] {
    if { [$iterm isInputSignal] } {
      lappend moved $iterm
    }
  }
  if { [llength $moved] > $::spine_drive_loads } {
    return 0
  }
  foreach iterm $moved {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  foreach iterm $moved {
    $iterm connect $net
  }
  return 1
}
# With TREE_GATE_SIZE=1 a gate that drives more than spine_large_gate_loads cells once the buffer is out takes
# an ICGx8DC: about 28 to 32 ps on 23 fF at SS against 45 to 49 ps for an ICGx5 (kit tables), for 5.7 fF on its
# clock pin against 2.1.
set ::spine_large_gate_cell ICGx8DC_ASAP7_75t_L
set ::spine_large_gate_loads 4
proc spine_load_count {net} {
  set count 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr count
      }
    }
  }
  return $count
}
set spine_gates 0
set spine_gate_buffers 0
set spine_large_gates 0
set spine_stages 0
set spine_gate_master [[ord::get_db] findMaster $::spine_gate_cell]
set spine_large_gate_master [[ord::get_db] findMaster $::spine_large_gate_cell]
set spine_stage_master [[ord::get_db] findMaster $::spine_stage_cell]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] && $inst != $divider_gate } {
    incr spine_gates
    incr spine_gate_buffers [spine_drive $inst GCLK $spine_gate_master]
    set loads [spine_load_count [[$inst findITerm GCLK] getNet]]
    if { $::env(TREE_GATE_SIZE) == 1 && $loads > $::spine_large_gate_loads } {
      $inst swapMaster $spine_large_gate_master
      incr spine_large_gates
    }
  } elseif { [string match clkbuf_stage_* [$inst getName]] } {
    incr spine_stages [spine_drive $inst Y $spine_stage_master]
  }
}
puts "cts: $spine_gates clock gates to $::spine_gate_cell, the first buffer below $spine_gate_buffers of them out;\
  $spine_stages stage buffers to $::spine_stage_cell with the buffer below them out;\
  $spine_large_gates gates to $::spine_large_gate_cell"

# STAGE SUBTREES
# Below a stage buffer the builder's tree can keep a level of buffers that each drive two leaf buffers: one cell
# delay (23 ps at SS) that the gated branches do not have. In run release-1.3 the latest untrimmed clk_adc
# registers, the capture bank 3 write registers, sat behind such a level below clkbuf_stage_14, and the trims
# raise every branch to the latest register (runs/cts-insertion.rst). Such a buffer comes out where the stage
# buffer then drives at most spine_fanout loads, and its loads hang on the stage buffer's net.
set stage_collapsed 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_stage_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" } {
    continue
  }
  set count [spine_load_count $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set buffer [$iterm getInst]
    set name [$buffer getName]
    if { ![string match clkbuf_* $name] || [string match clkbuf_macro* $name] \
           || ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    set below [[$buffer findITerm Y] getNet]
    if { $below == "NULL" } {
      continue
    }
    set moved {}
    foreach load [$below getITerms] {
      if { [$load isInputSignal] } {
        lappend moved $load
      }
    }
    if { [llength $moved] > 2 || $count - 1 + [llength $moved] > $::spine_fanout } {
      continue
    }
    foreach load $moved {
      $load disconnect
    }
    $iterm disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    foreach load $moved {
      $load connect $net
    }
    set count [expr { $count - 1 + [llength $moved] }]
    incr stage_collapsed
  }
}
puts "cts: $stage_collapsed buffers below stage buffers out, their loads on the stage buffer"

set spine_root_net [[$root_mux findITerm Y] getNet]
spine_rebuild $spine_root_net [list $divider_gate] $::spine_root_cell clk_adc
set spine_divider_buffer NULL
foreach iterm [[[$divider_gate findITerm GCLK] getNet] getITerms] {
  if { [$iterm isInputSignal] && [string match clkbuf_divider* [[$iterm getInst] getName]] } {
    set spine_divider_buffer [$iterm getInst]
  }
}
if { $spine_divider_buffer == "NULL" } {
  error "cts: the divider's buffer is not on the divider gate's output"
}
spine_rebuild [[$spine_divider_buffer findITerm Y] getNet] {} "" clk_cfg

# BRANCH DRIVERS
# A net of the rebuilt tree that fans out over the die shares its first wires between branches, and their
# resistance carries the load of every branch behind them: in trial spine-c the root buffer's output
# reached the level-1 buffers 57 to 88 ps after it on placement parasitics. Each load farther than spine_reach um
# from the root buffer or the divider's buffer gets a driver of its own beside that driver, so each long wire
# carries only its own load. The lower upper-tree nets get none (spine_reach_lower): there a driver costs about
# 26 ps at SS for a wire of 40 to 60 um, and in run release-1.3 the latest untrimmed clk_adc registers sat behind
# two branch drivers in series (runs/cts-insertion.rst).
set ::spine_reach 50.0
set ::spine_reach_lower inf
proc spine_isolate {net tag reach} {
  set block [ord::get_db_block]
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] dx dy
  set ndr [$net getNonDefaultRule]
  set master [[ord::get_db] findMaster $::spine_cell]
  set count 0
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [sink_xy $iterm] x y
    set distance [expr { abs($x - [ord::dbu_to_microns $dx]) + abs($y - [ord::dbu_to_microns $dy]) }]
    if { $distance > $reach } {
      lappend far $iterm
    }
  }
  foreach iterm $far {
    $iterm disconnect
    set inst [spine_buffer $master "clkbuf_branch_${tag}_$count" [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] $ndr]
    [$inst findITerm A] connect $net
    $iterm connect [[$inst findITerm Y] getNet]
    incr count
  }
  return $count
}
set spine_branches 0
set spine_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clkbuf_spine_*_root $name] || [string match clkbuf_spine_*_1_* $name] || [string match clkbuf_spine_*_2_* $name] } {
    lappend spine_nets [[$inst findITerm Y] getNet]
  }
}
lappend spine_nets [[$spine_divider_buffer findITerm Y] getNet]
set spine_index 0
foreach net $spine_nets {
  set reach $::spine_reach_lower
  if { [regexp {^clkbuf_(spine_.*_root|divider)} [[[net_driver $net] getInst] getName]] } {
    set reach $::spine_reach
  }
  incr spine_branches [spine_isolate $net $spine_index $reach]
  incr spine_index
}
puts "cts: $spine_branches branch drivers on [llength $spine_nets] nets of the rebuilt trees"

# With TREE_SLVT=1 every tree cell takes its SLVT twin once the tree is complete (flow/tree_vt.tcl, sourced by
# flow/post_cts.tcl)

# CLOCK PIN AND ROOT MUX
# From the clk_adc pin the port drives 64 um of trunk to the BUFx6f that placement left halfway, and reaches it
# with an 87 ps edge; the AO22x2 root mux then takes 41 ps. The specification puts a BUFx16f-class buffer at the
# pin and allows SLVT on these few root cells: a BUFx16f SLVT beside the pin, the trunk's buffers and the root mux
# take their SLVT twins (BUFx16f for the trunk buffers).
set spine_port [$block findBTerm clk_adc]
set spine_net [$spine_port getNet]
set spine_trunk {}
while { 1 } {
  set loads {}
  foreach iterm [$spine_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    error "cts: the clk_adc trunk net [$spine_net getName] has [llength $loads] loads"
  }
  set inst [[lindex $loads 0] getInst]
  if { $inst == $root_mux } {
    break
  }
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    error "cts: [$inst getName] on the clk_adc trunk is not a buffer"
  }
  lappend spine_trunk $inst
  set spine_net [[$inst findITerm Y] getNet]
}
set spine_fast_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach inst $spine_trunk {
  $inst swapMaster $spine_fast_buffer
}
$root_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
set spine_port_net [$spine_port getNet]
set spine_first NULL
foreach iterm [$spine_port_net getITerms] {
  if { [$iterm isInputSignal] } {
    set spine_first $iterm
  }
}
$spine_first disconnect
lassign [lindex [$spine_port getBPins] 0] spine_bpin
set spine_box [$spine_bpin getBBox]
set spine_pin_buffer [odb::dbInst_create $block $spine_fast_buffer clkbuf_pin_clk_adc]
set spine_trunk_net [odb::dbNet_create $block clknet_pin_clk_adc]
$spine_trunk_net setSigType CLOCK
[$spine_pin_buffer findITerm A] connect $spine_port_net
[$spine_pin_buffer findITerm Y] connect $spine_trunk_net
$spine_first connect $spine_trunk_net
$spine_pin_buffer setLocation [expr { max([$spine_box xMin], [[$block getCoreArea] xMin]) }] [$spine_box yMin]
$spine_pin_buffer setPlacementStatus PLACED
assign_ndr -ndr CLOCK_TRUNK -net clknet_pin_clk_adc
foreach inst $spine_trunk {
  assign_ndr -ndr CLOCK_TRUNK -net [[[$inst findITerm Y] getNet] getName]
}
puts "cts: clk_adc trunk: a BUFx16f SLVT at the pin, [llength $spine_trunk] trunk buffers and the root mux SLVT"

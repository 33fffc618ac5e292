# REGISTER GROUPS
# The builder hangs each clock gate on the upper tree and builds a tree of its own below it. Where a gate's
# registers spread wide, that tree was three levels deep and slow: 195.9 ps below u_pulse_tracker's run gate (576
# registers over 172 um) in run full-7's tree step, against 49 to 87 ps below gates of up to 136 registers within
# 60 um. The trims then raised every other branch to it. Each gate's registers are therefore cut into groups that
# fit those figures, the first group keeping the gate and each further one getting a copy of it at its centre. A
# gate of up to group_small registers keeps them all, wherever they lie. The ungated registers are grouped the same
# way, each group behind a stage buffer in place of a gate, so that every register sits one gate or stage below
# the upper tree and no longer on the builder's separate register tree.
set ::group_limit 136
set ::group_span 60.0 ;# um, half perimeter
set ::group_small 32
set ::stage_cell BUFx4_ASAP7_75t_L

source [file join [file dirname [info script]] clock_sinks.tcl]

# Halves a list of {x y iterm} along the longer side of its box until each part fits one group
proc group_split {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set count [llength $items]
  if { $count <= $::group_small || ($count <= $::group_limit && $width + $height <= $::group_span) } {
    return [list $items]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [group_split [lrange $sorted 0 [expr { $half - 1 }]]] [group_split [lrange $sorted $half end]]]
}

proc group_centre {items} {
  set count [llength $items]
  set x [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count }]
  set y [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count }]
  return [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}

# Register clock pins of a net as {x y iterm}, or an empty list where any load is something else
proc group_registers {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      return {}
    }
    lappend items [concat [sink_xy $iterm] [list $iterm]]
  }
  return $items
}

proc group_move {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

set block [ord::get_db_block]
set group_gates 0
set group_copies 0

# GATED GROUPS
# The first group keeps the gate, each further group gets a copy on the same clock, enable and test enable
set root_nets [list [[$root_mux findITerm Y] getNet] [[$divider_gate findITerm GCLK] getNet]]
set gates {}
foreach root_net $root_nets {
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && $inst != $divider_gate } {
      lappend gates $inst
    }
  }
}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if { $output == "NULL" } {
    continue
  }
  set items [group_registers $output]
  if { $items == "" } {
    puts "cts: [$gate getName] drives more than registers and keeps its tree"
    continue
  }
  set groups [group_split $items]
  if { [llength $groups] == 1 } {
    continue
  }
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  $gate setPlacementStatus PLACED
  incr group_gates
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] [gate_copy_name $gate]]
    set copy_net [odb::dbNet_create $block "clknet_group_$group_copies"]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      if { [[$gate findITerm $pin] getNet] == "NULL" } {
        error "cts: [$gate getName] has no net on $pin, so a copy of it would float"
      }
    }
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm GCLK] connect $copy_net
    group_move $group $copy_net
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    incr group_copies
  }
}

# UNGATED GROUPS
# Registers straight on the clk_adc root net or on the divider gate's output get a stage buffer per group
set stage_master [[ord::get_db] findMaster $::stage_cell]
set group_stages 0
foreach root_net $root_nets {
  set items {}
  foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] } {
      lappend items [concat [sink_xy $iterm] [list $iterm]]
    }
  }
  if { $items == "" } {
    continue
  }
  foreach group [group_split $items] {
    set stage [odb::dbInst_create $block $stage_master "clkbuf_stage_$group_stages"]
    set stage_net [odb::dbNet_create $block "clknet_stage_$group_stages"]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $root_net
    [$stage findITerm Y] connect $stage_net
    group_move $group $stage_net
    $stage setLocation {*}[group_centre $group]
    $stage setPlacementStatus PLACED
    incr group_stages
  }
}

puts "cts: $group_gates clock gates split, $group_copies gate copies added, each gate at the centre of its group;\
  $group_stages stage buffers for the ungated registers"

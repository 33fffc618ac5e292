source [file join [file dirname [info script]] clock_sinks.tcl]

set block [ord::get_db_block]

proc vt_sta_pin {inst pin} {
  return [get_pins "[string map {\\ {}} [$inst getName]]/$pin"]
}

# TREE CELLS
# Every cell below the clock ports down to the register and macro clock pins, clock gates included, except the
# registers and macros themselves
proc vt_walk {net} {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]) } {
      continue
    }
    if { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] != "CLK" } {
      error "cts: [$inst getName] has a clock net on [[$iterm getMTerm] getName]"
    }
    if { [dict exists $::vt_cells [$inst getName]] } {
      continue
    }
    dict set ::vt_cells [$inst getName] $inst
    set output [$inst getFirstOutput]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    # Buffers ahead of the root muxes on scan_clk may drive nets that the netlist types as signals
    if { [[$output getNet] getSigType] != "CLOCK" && ![regexp {^(BUF|INV)} [$master getName]] } {
      error "cts: tree cell [$inst getName] drives [[$output getNet] getName], which is no clock net"
    }
    vt_walk [$output getNet]
  }
}

proc vt_tree_cells {} {
  set ::vt_cells [dict create]
  foreach port {clk_adc clk_host scan_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      error "cts: clock port $port has no net"
    }
    vt_walk [$bterm getNet]
  }
  return $::vt_cells
}

# SLVT TWINS
# A twin has the LVT cell's footprint and pin loads, so no wire changes. The trims and the clk_host landing chain
# that come later are SLVT cells from the start (flow/cts_trim.tcl, flow/shift_hold.tcl).
set vt_swapped 0
set vt_kept 0
dict for {name inst} [vt_tree_cells] {
  set master [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_SL $master] } {
    incr vt_kept
    continue
  }
  if { ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin_name] } {
    error "cts: tree cell $name is a $master, which is no LVT cell"
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin == "NULL" } {
    error "cts: tree cell $name has no SLVT twin $twin_name"
  }
  $inst swapMaster $twin
  incr vt_swapped
}
puts "cts: [dict size $::vt_cells] clock tree cells, $vt_swapped to SLVT, $vt_kept SLVT already"

# GATE LOADS
# A gate slower than the specification's gate segment at SS has the loads of its output cut in two along the
# longer side of their box, the second half on a copy of the gate at its centre. A half still too slow is cut
# again in the next round.
set ::gate_delay_limit 35.0
set ::gate_split_rounds 3

proc gate_halves {loads} {
  set items {}
  foreach iterm $loads {
    lappend items [concat [sink_xy $iterm] [list $iterm]]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

proc gate_centre {items} {
  set count [llength $items]
  set x [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count }]
  set y [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count }]
  return [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}

set divider_gate [$block findInst {u_clock_reset\/u_divider\/u_gate\/u_cell}]
if { $divider_gate == "NULL" } {
  error "cts: divider gate not found"
}
set gate_copies 0
for { set round 1 } { $round <= $::gate_split_rounds } { incr round } {
  estimate_parasitics -placement
  set slow {}
  set worst 0.0
  dict for {name inst} [vt_tree_cells] {
    if { ![string match ICG* [[$inst getMaster] getName]] || $inst == $divider_gate } {
      continue
    }
    set clk [get_property [vt_sta_pin $inst CLK] arrival_max_rise]
    set gclk [get_property [vt_sta_pin $inst GCLK] arrival_max_rise]
    if { $clk == "" || $gclk == "" } {
      error "cts: no arrival at the clock gate $name"
    }
    set delay [expr { $gclk - $clk }]
    set worst [expr { max($worst, $delay) }]
    if { $delay > $::gate_delay_limit } {
      lappend slow $inst
    }
  }
  puts [format "cts: gate round %d, %d gates over %.0f ps, the slowest %.1f ps" $round [llength $slow] \
          $::gate_delay_limit $worst]
  if { [llength $slow] == 0 || $round == $::gate_split_rounds } {
    break
  }
  foreach gate $slow {
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] < 2 } {
      puts "cts: [$gate getName] drives one load and is not split"
      continue
    }
    foreach pin {CLK ENA SE} {
      if { [[$gate findITerm $pin] getNet] == "NULL" } {
        error "cts: [$gate getName] has no net on $pin, so a copy of it would float"
      }
    }
    lassign [gate_halves $loads] first second
    set copy [odb::dbInst_create $block [$gate getMaster] [gate_copy_name $gate]]
    set copy_net [odb::dbNet_create $block "[$copy getName]_gclk"]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach item $second {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $gate setLocation {*}[gate_centre $first]
    $gate setPlacementStatus PLACED
    $copy setLocation {*}[gate_centre $second]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "cts: $gate_copies gate copies for gate delay over $::gate_delay_limit ps"

# CROWDED UPPER NETS
# The copies join the lowest level of the upper tree, which was clustered at up to spine_fanout loads before them. In
# trial spine-h3 one BUFx24 came to drive 21 gates and gave three gate clock pins 69 to 75 ps of clock slew at TT on
# placement parasitics, against 60 ps. Such a net is cut in two along the longer side of its loads' box, the second
# half on a copy of its driver at that half's centre, fed from the driver's input.
set crowded 0
if { ![info exists ::spine_fanout] } {
  set ::spine_fanout 16
}
foreach inst [dict values [vt_tree_cells]] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    continue
  }
  set loads {}
  set gated 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gated 1
      }
    }
  }
  if { !$gated || [llength $loads] <= $::spine_fanout } {
    continue
  }
  lassign [gate_halves $loads] first second
  set sibling [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_half"]
  set sibling_net [odb::dbNet_create $block "[$output getName]_half"]
  $sibling_net setSigType CLOCK
  [$sibling findITerm A] connect [[$inst findITerm A] getNet]
  [$sibling findITerm Y] connect $sibling_net
  foreach item $second {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $sibling_net
  }
  $inst setLocation {*}[gate_centre $first]
  $sibling setLocation {*}[gate_centre $second]
  $sibling setPlacementStatus PLACED
  puts "cts: [$output getName] of [llength $loads] loads cut, [llength $second] to [$sibling getName]"
  incr crowded
}
puts "cts: $crowded upper nets over $::spine_fanout loads cut in two"

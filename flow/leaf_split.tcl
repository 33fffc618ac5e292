# LONG LEAF NETS
# The builder keeps its leaf clusters within 30 um only where it clusters; behind some clock gates it leaves one
# leaf net on every register of the gate. In run full-4 the leaf net clknet_leaf_15_u_pulse_correlator/run_clk
# drove 30 registers spread over 100 um with 27.6 fF of wire, and its far registers saw 78.2 ps of clock slew at
# TT against the specification's 60 ps. Each leaf net whose register clock pins span more than leaf_span_limit
# (half perimeter of their box) is cut in two along the longer side of that box: the half whose centre lies
# farther from the driver moves to a copy of the driver, placed at that centre and fed from the driver's input
# net, so both halves stay one buffer below the same net. A half that is still too wide is cut again.
# Sourced by post_cts.tcl before the buffer sizes and the branch trims, which then measure the new arrivals.

set ::leaf_span_limit 60.0
set ::leaf_min_sinks 8

# Sink location in microns: the pin's shapes, or the instance origin where the pin has none placed
source [file join [file dirname [info script]] clock_sinks.tcl]

# A dummy load of the tree builder: an inverter named clkload with nothing on its output, which the builder puts
# beside a driver to balance the loads of its branches
proc is_dummy_load {inst} {
  if { ![string match clkload* [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

# {driver sinks dummy_loads}, or an empty list where the net is no leaf net of registers behind a buffer
proc leaf_of {net} {
  set driver ""
  set sinks {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
      continue
    }
    if { [is_dummy_load $inst] } {
      lappend loads $inst
      continue
    }
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      return {}
    }
    lappend sinks $iterm
  }
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0 } {
    return {}
  }
  return [list $driver $sinks $loads]
}

proc leaf_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [list $width $height]
}

proc leaf_split {net index} {
  set block [ord::get_db_block]
  set leaf [leaf_of $net]
  if { $leaf == "" } {
    return $index
  }
  lassign $leaf driver sinks
  if { [llength $sinks] < $::leaf_min_sinks } {
    return $index
  }
  lassign [leaf_span $sinks] width height
  if { $width + $height <= $::leaf_span_limit } {
    return $index
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set ranked {}
  foreach iterm $sinks {
    lappend ranked [list [lindex [sink_xy $iterm] $axis] $iterm]
  }
  set ranked [lsort -real -index 0 $ranked]
  set half [expr { [llength $ranked] / 2 }]
  set low [lrange $ranked 0 [expr { $half - 1 }]]
  set high [lrange $ranked $half end]
  set driver_at [ord::dbu_to_microns [lindex [$driver getLocation] $axis]]
  set low_mean [expr { [tcl::mathop::+ {*}[lmap item $low { lindex $item 0 }]] / [llength $low] }]
  set high_mean [expr { [tcl::mathop::+ {*}[lmap item $high { lindex $item 0 }]] / [llength $high] }]
  set moved [expr { abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low }]

  set input_net [[$driver findITerm A] getNet]
  if { $input_net == "NULL" } {
    error "cts: leaf driver [$driver getName] has no input net"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
  set copy_net [odb::dbNet_create $block clknet_split_$index]
  if { $copy == "NULL" || $copy_net == "NULL" } {
    error "cts: clkbuf_split_$index or clknet_split_$index exists already"
  }
  $copy_net setSigType CLOCK
  if { [$net getNonDefaultRule] != "NULL" } {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach item $moved {
    set iterm [lindex $item 1]
    lassign [sink_xy $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set count [llength $moved]
  $copy setLocation [ord::microns_to_dbu [expr { $sum_x / $count }]] [ord::microns_to_dbu [expr { $sum_y / $count }]]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  puts [format "cts: leaf net %s of %d registers over %.1f x %.1f um cut, %d to %s" \
          [$net getName] [llength $sinks] $width $height $count [$copy getName]]
  incr index
  set index [leaf_split $net $index]
  return [leaf_split $copy_net $index]
}

set leaf_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" } {
    lappend leaf_nets $net
  }
}
set leaf_index 0
foreach net $leaf_nets {
  set leaf_index [leaf_split $net $leaf_index]
}
puts "cts: $leaf_index leaf nets cut at a span of $::leaf_span_limit um"

# FAR LEAF DRIVERS
# Below a clock gate the builder leaves some leaf buffers beside the gate's first buffer, away from their
# registers. In run full-5 the BUFx8 of clknet_3_5_0_u_result_fifo/g_entry[0].entry_clk stood 23.7 um from the
# box of its 14 registers, and they saw 80.3 ps of clock slew at TT against the specification's 60 ps; 17 leaf
# drivers of full-5's tree stood more than 10 um from their registers' box, up to 45.0 um. Each leaf driver
# farther than leaf_driver_reach (um, Manhattan, from the box of its register clock pins) moves to their centre,
# so that its long wire is on the net above, which a larger buffer drives. The builder's dummy loads on the leaf
# net move with it: in run full-6's first start the leaf clknet_3_3_0_u_pulse_tracker/config_clk kept its BUFx12
# and a dummy load 50 um from its nine registers, since a net with a dummy load was not taken for a leaf, and read
# 81.2 ps of clock slew at TT on the global routes. The buffer sizes and the branch trims that follow measure the
# new arrivals, and the detailed placement at the end of the step legalizes the move.
set ::leaf_driver_reach 10.0

proc leaf_driver_distance {driver sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  lassign [$driver getLocation] dx dy
  set dx [ord::dbu_to_microns $dx]
  set dy [ord::dbu_to_microns $dy]
  set out_x [expr { $dx < $x0 ? $x0 - $dx : ($dx > $x1 ? $dx - $x1 : 0.0) }]
  set out_y [expr { $dy < $y0 ? $y0 - $dy : ($dy > $y1 ? $dy - $y1 : 0.0) }]
  set centre_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set centre_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  return [list [expr { $out_x + $out_y }] $centre_x $centre_y]
}

set moved_drivers 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set leaf [leaf_of $net]
  if { $leaf == "" } {
    continue
  }
  lassign $leaf driver sinks loads
  lassign [leaf_driver_distance $driver $sinks] distance centre_x centre_y
  if { $distance <= $::leaf_driver_reach } {
    continue
  }
  foreach inst [concat [list $driver] $loads] {
    $inst setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
    $inst setPlacementStatus PLACED
  }
  puts [format "cts: leaf driver %s and %d dummy loads moved %.1f um to the centre of its %d registers" \
          [$driver getName] [llength $loads] $distance [llength $sinks]]
  incr moved_drivers
}
puts "cts: $moved_drivers leaf drivers farther than $::leaf_driver_reach um from their registers moved"

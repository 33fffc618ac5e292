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
proc leaf_sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# {driver sinks}, or an empty list where the net is no leaf net of registers behind a buffer
proc leaf_of {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
      continue
    }
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      return {}
    }
    lappend sinks $iterm
  }
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
    return {}
  }
  return [list $driver $sinks]
}

proc leaf_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [leaf_sink_xy $iterm] x y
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
    lappend ranked [list [lindex [leaf_sink_xy $iterm] $axis] $iterm]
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
  $copy_net setSigType CLOCK
  if { [$net getNonDefaultRule] != "NULL" } {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach item $moved {
    set iterm [lindex $item 1]
    lassign [leaf_sink_xy $iterm] x y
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

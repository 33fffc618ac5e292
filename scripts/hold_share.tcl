# Cell areas of the routed database by class, origin and master: prints "cells CLASS ORIGIN MASTER COUNT AREA"
# lines, areas in um2

source [file join [file dirname [info script]] timing_session.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set class macro
  } else {
    set class [cell_class $inst]
  }
  set origin -
  if { [regexp {^(BUF|HB)} [$master getName]] || $class == "hold" } {
    set name [$inst getName]
    if { $class != "clock_tree" } {
      set name [leaf_name $name]
    }
    set origin [lindex [regexp -inline {^[A-Za-z_]*[A-Za-z]} $name] 0]
    if { $class == "rtl" || $origin == "" } {
      set origin $class
    }
    if { $class == "hold" && [leaf_name [$inst getName]] != [$inst getName] } {
      set origin hold_in_wrapper
    }
  }
  set key [list $class $origin [$master getName]]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($scale * $scale) }]
  if { ![dict exists $found $key] } {
    dict set found $key [list 0 0.0]
  }
  lassign [dict get $found $key] count total
  dict set found $key [list [incr count] [expr { $total + $area }]]
}

dict for {key value} $found {
  puts [format "cells %s %s %s %d %.4f" {*}$key {*}$value]
}

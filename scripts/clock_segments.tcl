source [file join [file dirname [info script]] timing_session.tcl]

set corner $::env(CORNER)
open_timing_session $corner func $::env(DB) $::env(SDC) $::env(SPEF)
require_annotation

set root_pins {clk_adc u_clock_reset/u_adc_root/u_cell/Y clk_host u_clock_reset/u_host_root/u_cell/Y}
set divider_cell u_clock_reset/u_divider/u_gate/u_cell

proc only_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "segments: no pin $name"
  }
  return $pin
}

# The pins of a cell or net with a given direction. A filter on get_pins costs ten times the loop.
proc pins_of { object direction } {
  set found {}
  foreach pin [get_pins -quiet -of_objects $object] {
    if { [get_property $pin direction] == $direction } {
      lappend found $pin
    }
  }
  return $found
}

proc pin_of { cell port } {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if { [get_property $pin lib_pin_name] == $port } {
      return $pin
    }
  }
  error "segments: no pin $port on [get_full_name $cell]"
}

proc is_repeater { master } {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

# An unconnected pin gives the net NULL
proc loads_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" || $net == "NULL" } {
    return {}
  }
  return [pins_of $net input]
}

# TREE WALK
# Down from each root mux output through the buffers and inverters of the tree. A clock gate starts a branch of
# its own, and the divider gate starts clk_cfg. Every load on the way must be a tree cell, a gate or a clock pin,
# so that no sink is left out of a segment.
set gates {}
set registers {}
set macros {}
set divider {}
set dummy_loads 0
foreach {clock root_name} $root_pins {
  set stack [list [list [only_pin $root_name] $clock "" 0]]
  while { $stack != "" } {
    lassign [lindex $stack end] pin domain gate inversions
    set stack [lrange $stack 0 end-1]
    foreach load [loads_of $pin] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set port [get_property $load lib_pin_name]
      set where "[get_full_name $load] ($master) on the $domain tree"
      if { [string match fakeram* $master] } {
        if { $port != "clk" || $inversions % 2 } {
          error "segments: $where is no rising clock pin"
        }
        lappend macros [list $domain $cell $load]
      } elseif { [string match ICG* $master] } {
        if { $port != "CLK" || $inversions % 2 } {
          error "segments: $where is no rising gate clock pin"
        }
        set gated [pin_of $cell GCLK]
        if { [get_full_name $cell] == $divider_cell } {
          if { $domain != "clk_adc" || $gate != "" } {
            error "segments: the divider gate is not on the clk_adc root"
          }
          set divider [list $load $gated]
          lappend stack [list $gated clk_cfg "" $inversions]
        } else {
          lappend gates [list $domain $cell $load $gated $gate]
          lappend stack [list $gated $domain $cell $inversions]
        }
      } elseif { [get_property $load is_register_clock] } {
        if { $inversions % 2 } {
          error "segments: $where sees the falling edge"
        }
        lappend registers [list $domain $gate $load]
      } elseif { [is_repeater $master] } {
        set output [pins_of $cell output]
        if { [llength $output] != 1 } {
          error "segments: $where has no single output"
        }
        # A tree cell that drives nothing is a dummy load of the tree builder
        if { [loads_of $output] == "" } {
          incr dummy_loads
          continue
        }
        lappend stack [list $output $domain $gate [expr { $inversions + [regexp {^(CK)?INV} $master] }]]
      } else {
        error "segments: $where is no tree cell, gate or clock pin"
      }
    }
  }
}
if { $divider == "" } {
  error "segments: the divider gate $divider_cell is not on the clk_adc tree"
}

# Every register and macro of the design must hang on one of the trees
set walked {}
foreach entry [concat $registers $macros] {
  dict set walked [get_full_name [lindex $entry end]] 1
}
set missing {}
foreach pin [all_registers -clock_pins] {
  if { ![dict exists $walked [get_full_name $pin]] } {
    lappend missing [get_full_name $pin]
  }
}
if { $missing != "" } {
  error "segments: [llength $missing] register or macro clock pins not below a root mux, first [lindex $missing 0]"
}
set design_macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if { [llength $macros] != [llength $design_macros] } {
  error "segments: [llength $macros] of [llength $design_macros] macro clock pins below a root mux"
}
puts "segments: [llength $registers] registers, [llength $gates] clock gates, [llength $macros] macros and\
  $dummy_loads dummy loads below the root muxes"

# DIVIDER BUFFER
set divider_loads [loads_of [lindex $divider 1]]
if { [llength $divider_loads] != 1 } {
  error "segments: the divider gate drives [llength $divider_loads] loads, not one buffer"
}
set divider_buffer [get_cells -of_objects $divider_loads]
if { ![string match BUF* [get_property $divider_buffer ref_name]] } {
  error "segments: the divider gate drives [get_full_name $divider_buffer], no buffer"
}

# WRAPPER REGISTERS
# The registers that drive a macro's inputs, through hold buffers, repair buffers and the inverter after a scan
# flop's QN
proc feeding_register { pin } {
  for { set hop 0 } { $hop < 8 } { incr hop } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" || $net == "NULL" } {
      return ""
    }
    set driver [pins_of $net output]
    if { [llength $driver] != 1 } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    foreach input [pins_of $cell input] {
      if { [get_property $input is_register_clock] } {
        return $input
      }
    }
    if { ![is_repeater [get_property $cell ref_name]] } {
      return ""
    }
    set pin [pin_of $cell A]
  }
  return ""
}

set wrapper_registers {}
foreach entry $macros {
  set cell [lindex $entry 1]
  set found {}
  foreach input [pins_of $cell input] {
    if { [get_property $input lib_pin_name] == "clk" } {
      continue
    }
    set register [feeding_register $input]
    if { $register != "" } {
      dict set found [get_full_name $register] $register
    }
  }
  if { $found == "" } {
    error "segments: no register drives [get_full_name $cell]"
  }
  dict set wrapper_registers [get_full_name $cell] [dict values $found]
}

# ARRIVALS
# Latest rising arrival of the clock at a pin, in ps; a pin without one stops the session
proc arrival { pin clock } {
  set time [clock_arrival [lindex [$pin vertices] 0] $clock max]
  if { $time == "" } {
    error "segments: no $clock arrival at [get_full_name $pin]"
  }
  return [expr { $time * 1e12 }]
}

proc sinks_of { clock } {
  set sinks {}
  foreach entry [concat $::registers $::macros] {
    if { [lindex $entry 0] == $clock } {
      lappend sinks [lindex $entry end]
    }
  }
  return $sinks
}

# Count, least, mean and greatest of {value pin} pairs, with the pin of the greatest
proc spread { clock key pairs } {
  if { $pairs == "" } {
    puts "segment $clock $key 0 - - - -"
    return
  }
  set sorted [lsort -real -index 0 $pairs]
  set total 0.0
  foreach pair $pairs {
    set total [expr { $total + [lindex $pair 0] }]
  }
  puts [format "segment %s %s %d %.3f %.3f %.3f %s" $clock $key [llength $pairs] [lindex $sorted 0 0] \
          [expr { $total / [llength $pairs] }] [lindex $sorted end 0] [get_full_name [lindex $sorted end 1]]]
}

proc insertion { suffix } {
  foreach clock {clk_adc clk_cfg clk_host} {
    set pairs {}
    foreach pin [sinks_of $clock] {
      lappend pairs [list [arrival $pin $clock] $pin]
    }
    spread $clock insertion$suffix $pairs
  }
}

# DERATED INSERTION
# The derates of the constraints, as sign-off times with them, before they come off
sta::worst_slack_cmd max
insertion _derated

# NOMINAL ARRIVALS
# The constraints' derates are taken off and the timing graph brought up to date before any further arrival
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
insertion ""

# Earliest sink of each clock, for the skew. Its early arrival is taken, as the layout checks take it, because
# the early arrival at a pin can read below the late one even with the derates off.
foreach clock {clk_adc clk_cfg clk_host} {
  set earliest ""
  foreach pin [sinks_of $clock] {
    set time [clock_arrival [lindex [$pin vertices] 0] $clock min]
    if { $time == "" } {
      error "segments: no early $clock arrival at [get_full_name $pin]"
    }
    if { $earliest == "" || $time < [lindex $earliest 0] } {
      set earliest [list $time $pin]
    }
  }
  if { $earliest == "" } {
    error "segments: no sinks on $clock"
  }
  puts [format "earliest %s %.3f %s" $clock [expr { [lindex $earliest 0] * 1e12 }] \
          [get_full_name [lindex $earliest 1]]]
}

# Clock pin to root mux output; clk_cfg shares the clk_adc root
set root_arrival {}
foreach {clock root_name} $root_pins {
  set pin [only_pin $root_name]
  dict set root_arrival $clock [arrival $pin $clock]
  spread $clock root [list [list [dict get $root_arrival $clock] $pin]]
}
dict set root_arrival clk_cfg [dict get $root_arrival clk_adc]

# Divider gate and its buffer
lassign $divider divider_clock divider_output
set divider_in [arrival $divider_clock clk_adc]
set divider_out [arrival $divider_output clk_cfg]
spread clk_cfg divider_gate [list [list [expr { $divider_out - $divider_in }] $divider_output]]
set buffer_output [pin_of $divider_buffer Y]
spread clk_cfg divider_buffer [list [list [expr { [arrival $buffer_output clk_cfg] - $divider_out }] $buffer_output]]

# Root to gate clock pins, the gates, and gate outputs to registers
set gate_output {}
foreach clock {clk_adc clk_cfg clk_host} {
  set to_gate {}
  set through_gate {}
  set nested 0
  set masters {}
  foreach entry $gates {
    lassign $entry domain cell clock_pin gated parent
    if { $domain != $clock } {
      continue
    }
    set in [arrival $clock_pin $clock]
    set out [arrival $gated $clock]
    dict set gate_output [get_full_name $cell] $out
    dict incr masters [get_property $cell ref_name]
    if { $parent != "" } {
      incr nested
      continue
    }
    lappend to_gate [list [expr { $in - [dict get $root_arrival $clock] }] $clock_pin]
    lappend through_gate [list [expr { $out - $in }] $gated]
  }
  spread $clock root_to_gate $to_gate
  spread $clock gate $through_gate
  puts "count $clock nested_gates $nested"
  dict for {master count} $masters {
    puts "gate_cell $clock $master $count"
  }

  set gated_registers {}
  set ungated_registers {}
  foreach entry $registers {
    lassign $entry domain gate pin
    if { $domain != $clock } {
      continue
    }
    set time [arrival $pin $clock]
    if { $gate == "" } {
      lappend ungated_registers [list [expr { $time - [dict get $root_arrival $clock] }] $pin]
    } else {
      lappend gated_registers [list [expr { $time - [dict get $gate_output [get_full_name $gate]] }] $pin]
    }
  }
  spread $clock gate_to_register $gated_registers
  spread $clock ungated $ungated_registers
}

# Macro clock pins ahead of the mean arrival of their wrapper registers
set leads {}
foreach entry $macros {
  lassign $entry domain cell pin
  set name [get_full_name $cell]
  set total 0.0
  set feeding [dict get $wrapper_registers $name]
  foreach register $feeding {
    set total [expr { $total + [arrival $register $domain] }]
  }
  set mean [expr { $total / [llength $feeding] }]
  set time [arrival $pin $domain]
  puts [format "macro %s %s %.3f %d %.3f" $name $domain $time [llength $feeding] $mean]
  lappend leads [list [expr { $mean - $time }] $pin]
}
spread clk_adc macro_lead $leads
puts "segments: done"

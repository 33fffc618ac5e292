# TRIM SETTINGS
# One BUFx12 driving one clock pin adds about 23.5 ps at SS. With TREE_SLVT=1 the trims are SLVT like the rest of
# the tree: the kit's SS tables give the SLVT BUFx12 about 0.855 of the LVT cell's delay at 20 ps input slew and a
# load of about 1.2 fF, about 20 ps, and the second pass adds what the first left.
set block [ord::get_db_block]
if { $::env(TREE_SLVT) == 1 } {
  set ::trim_cell BUFx12_ASAP7_75t_SL
  set ::trim_step 20.0
} else {
  set ::trim_cell BUFx12_ASAP7_75t_L
  set ::trim_step 23.5
}
# The SRAM clock pins lead their wrapper registers by at most 25 ps (specification, clock structure): the trims aim
# them that far ahead, and the macros' 50 ps input hold is met by delay cells
set ::macro_lead 25

set ::divider_gate [$block findInst {u_clock_reset\/u_divider\/u_gate\/u_cell}]
if { $::divider_gate == "NULL" } {
  error "cts: divider gate not found"
}

proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# TREE WALK
# Records each net's loads as tree cells or sinks with their clock, from the clock ports down
proc trim_walk {net clock} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      lappend loads [list macro $iterm clk_adc]
    } elseif { [$master isSequential] && ![is_clock_gate $inst] } {
      if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "CLK" } {
        lappend loads [list register $iterm $clock]
      }
    } else {
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" } {
        continue
      }
      set child [$output getNet]
      set child_clock $clock
      if { $inst == $::divider_gate } {
        set child_clock clk_cfg
      }
      lappend loads [list cell $iterm $child]
      trim_walk $child $child_clock
    }
  }
  set ::trim_loads([$net getName]) $loads
  foreach load $loads {
    lassign $load kind iterm clock
    if { $kind == "cell" } {
      continue
    }
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if { $arrival == "" || $arrival < -1e6 || $arrival > 1e6 } {
      continue
    }
    set ::trim_arrival([$iterm getId]) $arrival
    if { $kind == "register" } {
      if { ![info exists ::trim_latest($clock)] || $arrival > $::trim_latest($clock) } {
        set ::trim_latest($clock) $arrival
        set ::trim_latest_pin($clock) [get_full_name [sta_pin $iterm]]
      }
    }
  }
}

# Least delay that every sink below the net can take, and each tree cell's own figure in ::trim_need
proc trim_need {net} {
  set least inf
  foreach load $::trim_loads([$net getName]) {
    lassign $load kind iterm target
    if { $kind == "cell" } {
      set need [trim_need $target]
      set ::trim_need([$iterm getId]) $need
    } elseif { [info exists ::trim_arrival([$iterm getId])] } {
      set need [expr { $::trim_target($target) - $::trim_arrival([$iterm getId]) }]
      if { $kind == "macro" } {
        set need [expr { $need - $::macro_lead }]
      }
    } else {
      continue
    }
    if { $need < $least } {
      set least $need
    }
  }
  return $least
}

proc trim_insert {net applied rounding} {
  set count 0
  foreach load $::trim_loads([$net getName]) {
    lassign $load kind iterm child
    if { $kind != "cell" || $::trim_need([$iterm getId]) == "inf" } {
      continue
    }
    set buffers [expr { int(floor(($::trim_need([$iterm getId]) - $applied) / $::trim_step + $rounding)) }]
    set buffers [expr { max($buffers, 0) }]
    for { set index 0 } { $index < $buffers } { incr index } {
      insert_buffer -buffer_cell $::trim_cell -load_pins [sta_pin $iterm] -buffer_name trimbuf -net_name trimnet
    }
    incr count $buffers
    incr count [trim_insert $child [expr { $applied + $buffers * $::trim_step }] $rounding]
  }
  return $count
}

# TARGETS AND TRIMS
# The first pass rounds down, so that no chain passes its target. The second adds what is still missing once
# the first chains' parasitics are in, rounded to the nearest step, so a chain can land half a step past the
# target, and the spread of a branch's own sinks carries its latest ones further. Each target therefore lies
# trim_aim, half a step, below its clock's latest register: in run release-1.3, with the target on the latest
# register, the trimmed branches ended 9 ps past it at the tree step (396 ps against 387) and set the routed
# insertion (runs/cts-insertion.rst). The latest untrimmed branches stay where they are.
set ::trim_aim [expr { $::trim_step / 2.0 }]
set ports {clk_adc clk_host}
foreach pass {1 2} {
  estimate_parasitics -placement
  array unset ::trim_loads
  array unset ::trim_arrival
  array unset ::trim_latest
  array unset ::trim_need
  foreach port $ports {
    trim_walk [[$block findBTerm $port] getNet] $port
  }
  # clk_adc and clk_cfg registers exchange data, so both clocks take the later of their latest arrivals
  if { $pass == 1 } {
    set ::trim_target(clk_adc) [expr { max($::trim_latest(clk_adc), $::trim_latest(clk_cfg)) - $::trim_aim }]
    set ::trim_target(clk_cfg) $::trim_target(clk_adc)
    set ::trim_target(clk_host) [expr { $::trim_latest(clk_host) - $::trim_aim }]
  }
  foreach port $ports {
    trim_need [[$block findBTerm $port] getNet]
  }
  set added 0
  foreach port $ports {
    incr added [trim_insert [[$block findBTerm $port] getNet] 0 [expr { $pass == 1 ? 0.0 : 0.5 }]]
  }
  foreach clock {clk_adc clk_cfg clk_host} {
    puts [format "cts: trim pass %d, latest %s sink %s at %.0f ps" $pass $clock $::trim_latest_pin($clock) \
            $::trim_latest($clock)]
  }
  puts "cts: trim pass $pass, $added buffers added"
}
puts [format "cts: trim targets clk_adc %.0f clk_cfg %.0f clk_host %.0f ps" $::trim_target(clk_adc) \
        $::trim_target(clk_cfg) $::trim_target(clk_host)]

# OVERSHOOT
# A trim's delay depends on its wires and on where it lands, and a branch's sinks spread, so a chain can carry the
# latest sinks of its branch past the target. In run release-1.2 the sinks behind two trims of one result FIFO entry
# read 381.7 ps on this estimate against a target of 366 ps, and the routed clk_adc insertion was 354.1 ps at SS
# against 350. Where the latest sink below a trim arrives at least trim_overshoot past its target and the earliest
# would stay within trim_room of it without the trim, the topmost such trim of the chain comes out, and the sinks
# are measured again before the next one.
set ::trim_overshoot 5.0
set ::trim_room 25.0

# Earliest and latest arrival against the target of the sinks below the net, and each tree cell's own pair in
# ::trim_late
proc trim_lateness {net} {
  set earliest inf
  set latest -inf
  foreach load $::trim_loads([$net getName]) {
    lassign $load kind iterm other
    if { $kind == "cell" } {
      lassign [trim_lateness $other] early late
      set ::trim_late([[$iterm getInst] getName]) [list $early $late]
    } elseif { [info exists ::trim_arrival([$iterm getId])] } {
      set early [expr { $::trim_arrival([$iterm getId]) - $::trim_target($other) }]
      if { $kind == "macro" } {
        set early [expr { $early + $::macro_lead }]
      }
      set late $early
    } else {
      continue
    }
    set earliest [expr { min($earliest, $early) }]
    set latest [expr { max($latest, $late) }]
  }
  return [list $earliest $latest]
}

proc trim_removable {name} {
  if { ![string match trimbuf* $name] || ![info exists ::trim_late($name)] } {
    return 0
  }
  lassign $::trim_late($name) early late
  return [expr { $late >= $::trim_overshoot && $early - $::trim_step >= -$::trim_room }]
}

proc trim_remove {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set input_net [$input getNet]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set removed_total 0
foreach pass {3 4 5} {
  estimate_parasitics -placement
  array unset ::trim_loads
  array unset ::trim_arrival
  array unset ::trim_latest
  array unset ::trim_late
  foreach port $ports {
    trim_walk [[$block findBTerm $port] getNet] $port
  }
  foreach port $ports {
    trim_lateness [[$block findBTerm $port] getNet]
  }
  set removable {}
  foreach name [array names ::trim_late] {
    if { ![trim_removable $name] } {
      continue
    }
    set inst [$block findInst $name]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver != "NULL" && [trim_removable [[$driver getInst] getName]] } {
      continue
    }
    lappend removable $inst
  }
  foreach clock {clk_adc clk_cfg clk_host} {
    puts [format "cts: trim pass %d, latest %s sink %s at %.0f ps" $pass $clock $::trim_latest_pin($clock) \
            $::trim_latest($clock)]
  }
  foreach inst $removable {
    trim_remove $inst
  }
  puts "cts: trim pass $pass, [llength $removable] trims removed"
  incr removed_total [llength $removable]
  if { [llength $removable] == 0 } {
    break
  }
}
puts "cts: $removed_total trims removed for branches $::trim_overshoot ps or more past the target"

# THRESHOLD-VOLTAGE SWAP ON THE ROUTED DATABASE
# The kit's LVT and SLVT cells of one function share their footprint and pins, so a cell can take the other
# flavour on the routed database with no new wire. This is the flow's last repair, one corner and one mode a
# session, on parasitics extracted from the router's wires:
#
# ECO_STEP=setup  at SS in func: every LVT cell on the data path of an endpoint with less than ECO_SETUP_MARGIN
#                 ps of setup slack takes its SLVT twin, in rounds, until no endpoint is under the margin or no
#                 cell is left to swap. Registers, clock cells, hold buffers and delay cells keep their flavour.
#                 Reads ECO_SPEF and writes the swapped cells to ECO_NEW.
# ECO_STEP=hold   at ECO_CORNER (FF or TT) in the mode of ECO_SDC: a swapped cell on the path of an endpoint
#                 with negative hold slack goes back to LVT. Reads ECO_SPEF, and rewrites ECO_NEW without the
#                 cells it swapped back.
#
# ECO_STEP=slew   at ECO_CORNER in the mode of ECO_SDC: the LVT driver of every net with a pin over its slew
#                 limit takes its SLVT twin. These cells stay out of ECO_NEW, so no hold session puts them back.
#
# ECO_STEP=extract writes the parasitics of the router's wires to ECO_SPEF and no database.
#
# ECO_IN, ECO_OUT, ECO_SDC, ECO_OPEN_GATES (1 in shift mode) as in flow/eco_hold.tcl.
#
# Run full-6's hold sessions on the global routes put a delay cell on u_clock_reset/delay_q[7], whose fanout
# also reaches the enables of the combiner's clock gates: setup at SS fell from +16.7 to -41.8 ps on the global
# routes while the fast-corner session, with its data paths slowed by 1.6, still read +119.8 ps there, since the
# launch register's clock arrives 80 ps after the gate's at FF and about 200 ps after it at SS. A cell swap
# mends such a miss without new routing.

source [file join $::env(FLOW_DIR) .. scripts timing_session.tcl]

set step $::env(ECO_STEP)
set corner $::env(ECO_CORNER)
set mode [file rootname [file tail $::env(ECO_SDC)]]

read_corner_libraries $corner
read_db $::env(ECO_IN)
require_timing_views
set ::clock_tree_built 1
if { [info exists ::env(ECO_OPEN_GATES)] && $::env(ECO_OPEN_GATES) == 1 } {
  puts "eco: test enable of [time_through_clock_gates] clock gates set to 0 for timing"
}

# PARASITICS
# Extracted once, from the router's wires, in a session that writes no database: OpenRCX encodes every wire
# again in path order and leaves out the router's patch shapes (617 of them went to 59 on a small test block).
# Run full-6 extracted in the setup session and wrote that database, and its sign-off run found 17 wires of the
# database missing from the GDS and 17 pins over the slew limit at SS. A flavour swap changes no wire.
if { $step == "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
} elseif { ![file exists $::env(ECO_SPEF)] } {
  error "eco: $::env(ECO_SPEF) missing; the extract session writes it"
}
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1

set db [ord::get_db]

# Cells on the data path of a path end, as {name dbInst}, that may change flavour: no register, clock gate,
# hold buffer or delay cell, and nothing on a clock net
proc path_cells { path_end } {
  set cells [dict create]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_ports -quiet [get_full_name $pin]] != "" } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set name [$master getName]
    if { [$master isSequential] || [$master isBlock] || [string match HB* $name] || [string match ICG* $name] } {
      continue
    }
    if { [string match hold* [$db_inst getName]] || [string match clk* [$db_inst getName]] } {
      continue
    }
    dict set cells [$db_inst getName] $db_inst
  }
  return $cells
}

proc flavour_twin { db_inst from to } {
  set name [[$db_inst getMaster] getName]
  if { ![string match *_ASAP7_75t_$from $name] } {
    return NULL
  }
  return [[ord::get_db] findMaster [regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to"]]
}

proc report_slack { label } {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}

report_slack "$corner $mode before"

proc report_electrical { corner when } {
  puts "eco: [sta::max_slew_violation_count] max-slew and [sta::max_capacitance_violation_count] max-capacitance\
    violators at $corner $when"
}

report_electrical $corner before
if { $step == "setup" } {
  set margin $::env(ECO_SETUP_MARGIN)
  set swapped {}
  for { set round 1 } { $round <= 8 } { incr round } {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    if { [llength $ends] == 0 } {
      break
    }
    set candidates [dict create]
    foreach path_end $ends {
      set candidates [dict merge $candidates [path_cells $path_end]]
    }
    set count 0
    dict for {name db_inst} $candidates {
      set twin [flavour_twin $db_inst L SL]
      if { $twin == "NULL" } {
        continue
      }
      $db_inst swapMaster $twin
      lappend swapped $name
      incr count
    }
    puts "eco: setup round $round: [llength $ends] endpoints under $margin ps, $count cells to SLVT"
    if { $count == 0 } {
      break
    }
  }
  set out [open $::env(ECO_NEW) w]
  foreach name $swapped {
    puts $out $name
  }
  close $out
  puts "eco: [llength $swapped] cells swapped to SLVT at $corner"
} elseif { $step == "hold" } {
  set swapped [dict create]
  set in [open $::env(ECO_NEW)]
  foreach name [split [read $in] "\n"] {
    if { $name != "" } {
      dict set swapped $name 1
    }
  }
  close $in
  set back {}
  for { set round 1 } { $round <= 4 } { incr round } {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set count 0
    foreach path_end $ends {
      dict for {name db_inst} [path_cells $path_end] {
        if { [dict exists $swapped $name] } {
          $db_inst swapMaster [flavour_twin $db_inst SL L]
          dict unset swapped $name
          lappend back $name
          incr count
        }
      }
    }
    puts "eco: hold round $round: [llength $ends] endpoints under 0 ps, $count swapped cells back to LVT"
    if { $count == 0 } {
      break
    }
  }
  set out [open $::env(ECO_NEW) w]
  foreach name [dict keys $swapped] {
    puts $out $name
  }
  close $out
  puts "eco: [llength $back] cells back to LVT at $corner in $mode, [dict size $swapped] stay SLVT"
} elseif { $step == "slew" } {
  # Run full-10 read 21 pins at up to 0.3292 ns against 0.32 ns here, after the slew repair on the global routes
  set swapped {}
  set kept {}
  for { set round 1 } { $round <= 3 } { incr round } {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $report "\n"] {
      if { ![string match "*VIOLATED*" $line] } {
        continue
      }
      set pin [get_pins -quiet [lindex $line 0]]
      if { $pin == "" } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$db_inst getName] $db_inst
      }
    }
    if { [dict size $drivers] == 0 } {
      break
    }
    set count 0
    dict for {name db_inst} $drivers {
      set master [$db_inst getMaster]
      set twin NULL
      if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
        set twin [flavour_twin $db_inst L SL]
      }
      if { $twin == "NULL" } {
        if { [lsearch -exact $kept $name] < 0 } {
          lappend kept $name
        }
        continue
      }
      $db_inst swapMaster $twin
      lappend swapped $name
      incr count
    }
    puts "eco: slew round $round: [dict size $drivers] drivers of nets over the slew limit, $count to SLVT"
    if { $count == 0 } {
      break
    }
  }
  puts "eco: [llength $swapped] drivers swapped to SLVT at $corner for slew: $swapped"
  if { [llength $kept] > 0 } {
    puts "eco: [llength $kept] drivers with no faster twin: $kept"
  }
} else {
  error "eco: unknown step $step"
}

report_slack "$corner $mode after"
report_electrical $corner after
write_db $::env(ECO_OUT)

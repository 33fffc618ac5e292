# HOLD REPAIR, ONE CORNER A SESSION
# One corner and one mode in each session. With the slow and fast corners loaded together, OpenSTA gives the
# divided clock clk_cfg the other corner's latency up to its divider: on the full-1 global-route database the
# two-corner session showed 258 clk_cfg-to-clk_adc hold misses down to -105.8 ps at the slow corner, where the
# slow corner alone shows none, and the flow's repair chased them without end. Each session here loads one
# corner and reads one mode's constraints with the tree built. The flow runs it before global routing, on
# placement parasitics, once more after global routing, on the global routes, and optionally on the routed
# database (HOLD_ECO).
#
# ECO_STEP=repair    ECO_CORNER (SS, TT or FF), ECO_SDC, ECO_IN, ECO_OUT, ECO_PARASITICS (placement, global
#                    for the global routes that the database keeps, or extracted
#                    from the routed wires into ECO_SPEF), ECO_NEW (names of inserted and resized cells,
#                    appended), ECO_SETUP_DERATE (late data derate, see below), ECO_SKIP_PORTS and ECO_OPEN_GATES
#                    (1 in shift mode, see below), ECO_REPAIR (hold, setup, design for slew and capacitance, or
#                    none), ECO_SLEW_MARGIN (percent inside the slew limit for design), ECO_GUARD and
#                    ECO_GUARD_ROOM (setup guard, see below), ECO_ENDPOINTS (file of the
#                    functional inputs' endpoints and their functional setup slack), ECO_WRITE_ENDPOINTS (1 in the
#                    functional SS session, which writes it), ECO_ENDPOINT_ROOM (ps of functional setup slack an
#                    endpoint needs for shift-mode hold repair from an input), ECO_EXCHANGE_HOLD (ps of hold
#                    uncertainty between clk_adc and clk_cfg in functional sessions, see below)
# ECO_STEP=legalize  ECO_IN, ECO_OUT, ECO_NEW: legalizes the inserted and resized cells alone
# ECO_STEP=route     the same, then strips the wires of every net they touch and routes those nets again

set step $::env(ECO_STEP)
set block_db $::env(ECO_IN)

proc read_corner_libraries { corner } {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {LVT SLVT} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
      if { [llength $found] != 1 } {
        error "eco: no single $group $flavour library at $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
  }
}

proc instance_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Instances added or given another master since the masters in before were taken, as {name inst}
proc changed_cells { before } {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
      dict set changed $name $inst
    }
  }
  return $changed
}

# Legalizes the cells of the dict changed ({name inst}) with every other placed cell locked, so that only they
# move and the wires and routes of the rest stay valid
proc legalize_alone { changed } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  puts "eco: [dict size $changed] changed cells legalized alone"
}

# ENDPOINTS OF FUNCTIONAL INPUTS
# The functional session at SS writes each endpoint that a functional input reaches, with its functional setup
# slack at SS, one "name slack_ps" a line. The shift-mode sessions, which cannot see functional setup, leave hold
# from the inputs alone into the endpoints with less than ECO_ENDPOINT_ROOM ps of it (the Makefile says why that
# much) and repair it everywhere else.
proc write_input_endpoints { file } {
  set inputs {}
  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if { ![string match scan_* $name] && [lsearch -exact {clk_adc clk_host} $name] < 0 } {
      lappend inputs $port
    }
  }
  set out [open $file w]
  set count 0
  foreach pin [input_endpoints $inputs max] {
    set slack [get_property $pin slack_max]
    if { $slack == "INF" || $slack == "" } {
      continue
    }
    puts $out [format "%s %.1f" [get_full_name $pin] $slack]
    incr count
  }
  close $out
  if { $count == 0 } {
    error "eco: no timed endpoint of a functional input"
  }
  puts "eco: $count endpoints of functional inputs with their setup slack written to [file tail $file]"
}

# SETUP GUARD FROM THE SLOW CORNER
# The fast sessions on the global routes scale their data paths by ECO_SETUP_DERATE, but not the clock skew between
# a launch register and a clock gate, which grows from about 80 ps at FF to about 200 ps at SS. In run full-6 a
# delay cell that the FF session put on u_clock_reset/delay_q[7], ahead of the combiner's gate enables, read
# +119.8 ps of setup in the scaled FF view and cost 58.5 ps at SS (+16.7 to -41.8 ps). A functional session at SS
# writes every net whose driver has less than ECO_GUARD_ROOM ps of setup slack, and the later sessions keep their
# hold repair off those nets.
proc write_guard_nets { file room } {
  set names {}
  set total 0
  foreach driver [concat [get_pins -hierarchical * -filter "direction == output"] \
                    [get_ports * -filter "direction == input"]] {
    incr total
    set slack [get_property $driver slack_max]
    if { $slack == "INF" || $slack == "" || $slack >= $room } {
      continue
    }
    if { [get_ports -quiet [get_full_name $driver]] != "" } {
      set net [get_nets -quiet [get_full_name $driver]]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if { $net != "" } {
      lappend names [get_full_name $net]
    }
  }
  if { $total == 0 } {
    error "eco: no driver timed for the setup guard"
  }
  set out [open $file w]
  foreach name [lsort -unique $names] {
    puts $out $name
  }
  close $out
  puts "eco: [llength [lsort -unique $names]] nets of $total drivers with less than $room ps of setup slack written to [file tail $file]"
}

proc read_guard_nets { file } {
  if { ![file exists $file] } {
    error "eco: $file missing; the guard session at SS writes it first"
  }
  set nets {}
  set in [open $file]
  foreach name [split [read $in] "\n"] {
    if { $name == "" } {
      continue
    }
    set net [get_nets -quiet $name]
    if { $net == "" } {
      error "eco: guard net $name not found"
    }
    lappend nets $net
  }
  close $in
  return $nets
}

# SCAN INPUTS ON GUARDED NETS
# A scan flop's SI often hangs on the net of a register output that feeds a path short of setup, and the guard
# then keeps the hold repair off the whole net. In run release-1.2 two such SI pins missed hold at FF by up to
# 6.0 ps (capture_read_data[53] into drift_remainder[23], and the combiner's partial_b[1] into a lane's
# accumulator). A guarded net whose loads under the margin are all SI pins is released to the repair, which then
# buffers those pins alone and leaves the functional loads on their net.
proc release_scan_only_nets { guarded margin } {
  set released {}
  foreach net $guarded {
    set short {}
    set functional 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if { $slack == "INF" || $slack == "" || $slack >= $margin } {
        continue
      }
      if { [string match */SI [get_full_name $pin]] } {
        lappend short $pin
      } else {
        set functional 1
      }
    }
    if { [llength $short] == 0 || $functional } {
      continue
    }
    foreach pin $short {
      puts [format "eco: guarded net %s released for scan input %s at %.1f ps" [get_full_name $net] \
              [get_full_name $pin] [get_property $pin slack_min]]
    }
    lappend released $net
  }
  if { [llength $released] > 0 } {
    unset_dont_touch $released
  }
  puts "eco: [llength $released] guarded nets released for their scan inputs"
}

proc input_endpoints_without_room { file room } {
  if { ![file exists $file] } {
    error "eco: $file missing; the functional session at SS writes it before the shift-mode sessions"
  }
  set blocked {}
  set total 0
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if { $line == "" } {
      continue
    }
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
      error "eco: unparsed line in $file: $line"
    }
    incr total
    if { [lindex $line 1] < $room } {
      lappend blocked [lindex $line 0]
    }
  }
  close $in
  if { $total == 0 } {
    error "eco: $file lists no endpoint"
  }
  puts "eco: [llength $blocked] of $total endpoints of functional inputs have less than $room ps of functional setup slack"
  return $blocked
}

if { $step == "repair" } {
  set corner $::env(ECO_CORNER)
  read_corner_libraries $corner
  read_db $block_db
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)

  # DELAY CELLS
  # The platform bars every xp cell, the HB delay cells among them. Hold repair may use them, since a delay cell
  # gives more delay for its area than a buffer.
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

  # PARASITICS
  # Before routing, placement parasitics with the clock wires at M5's resistance, as in the tree step. After
  # global routing, estimated from the global routes with the layer settings of the global routing step. On the
  # routed database, extracted by OpenRCX from the router's wires in each session, so that the parasitics match
  # the netlist that the earlier sessions left. The nets they added have no wires yet; their cells stand beside
  # their loads, so those wires are short.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set parasitics extracted
  if { [info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) != "" } {
    set parasitics $::env(ECO_PARASITICS)
  }
  if { $parasitics == "placement" } {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif { $parasitics == "global" } {
    # On the global routes that the database keeps, after global routing: the routes of the nets that a repair
    # adds or changes are made again in this session (below), so the next session reads them too
    set_routing_layers -signal M2-M7 -clock M5-M7
    source $::env(FLOW_DIR)/pre_global_route.tcl
    estimate_parasitics -global_routing
  } elseif { $parasitics == "extracted" } {
    # OpenRCX encodes the wires again and drops the router's patch shapes, and this session writes its database
    # (flow/eco_vt.tcl). The routed-database hold ECO is off by default for this reason among others.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
  } else {
    error "eco: unknown parasitics $parasitics"
  }

  # SETUP GUARD AT THE FAST CORNER
  # A fast-corner session sees fast setup only. Its data paths are slowed by ECO_SETUP_DERATE (the ratio of
  # slow to fast delay) so that a hold buffer is refused where it would cost setup at the slow corner.
  if { [info exists ::env(ECO_SETUP_DERATE)] && $::env(ECO_SETUP_DERATE) != "" } {
    set_timing_derate -late -data -cell_delay $::env(ECO_SETUP_DERATE)
    set_timing_derate -late -data -net_delay $::env(ECO_SETUP_DERATE)
  }

  # EXCHANGE PATHS
  # The paths between clk_adc and clk_cfg registers lose most between the placement estimate and the extracted
  # result, since the two trees are estimated apart: in run full-4 the clk_cfg-to-clk_adc paths from the
  # register file into u_finger_search lost 24 ps at FF against 12 ps of margin. ECO_EXCHANGE_HOLD (ps), where
  # set, is the hold uncertainty between the two clocks in this session alone, so that those paths are repaired
  # to that much more margin; the sign-off constraints keep their own figure.
  if { [info exists ::env(ECO_EXCHANGE_HOLD)] && $::env(ECO_EXCHANGE_HOLD) != "" } {
    if { [llength [get_clocks -quiet {clk_adc clk_cfg}]] != 2 } {
      error "eco: ECO_EXCHANGE_HOLD set in a session without clk_adc and clk_cfg"
    }
    set_clock_uncertainty -hold $::env(ECO_EXCHANGE_HOLD) -from [get_clocks clk_adc] -to [get_clocks clk_cfg]
    set_clock_uncertainty -hold $::env(ECO_EXCHANGE_HOLD) -from [get_clocks clk_cfg] -to [get_clocks clk_adc]
    puts "eco: hold uncertainty between clk_adc and clk_cfg $::env(ECO_EXCHANGE_HOLD) ps in this session"
  }

  # SHIFT MODE
  # Registers behind clock gates are timed, and functional port paths left alone (flow/shift_session.tcl). Hold at
  # those ports in shift mode is left to the sign-off run to report.
  source [file join [file dirname [info script]] shift_session.tcl]
  if { [info exists ::env(ECO_OPEN_GATES)] && $::env(ECO_OPEN_GATES) == 1 } {
    puts "eco: test enable of [time_through_clock_gates] clock gates set to 0 for timing"
  }
  if { [info exists ::env(ECO_SKIP_PORTS)] && $::env(ECO_SKIP_PORTS) == 1 } {
    set blocked all
    if { [info exists ::env(ECO_ENDPOINTS)] && $::env(ECO_ENDPOINTS) != "" } {
      set blocked [input_endpoints_without_room $::env(ECO_ENDPOINTS) $::env(ECO_ENDPOINT_ROOM)]
    }
    lassign [leave_functional_ports $blocked] inputs left outputs
    puts "eco: hold from $inputs functional inputs not repaired into $left endpoints, nor to $outputs outputs"
  }

  set repair hold
  if { [info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) != "" } {
    set repair $::env(ECO_REPAIR)
  }
  set guarded {}
  if { [info exists ::env(ECO_GUARD)] && $::env(ECO_GUARD) != "" } {
    if { $repair == "none" } {
      write_guard_nets $::env(ECO_GUARD) $::env(ECO_GUARD_ROOM)
    } elseif { $repair == "hold" } {
      set guarded [read_guard_nets $::env(ECO_GUARD)]
      if { [llength $guarded] > 0 } {
        set_dont_touch $guarded
      }
      puts "eco: hold repair kept off [llength $guarded] nets short of setup at SS"
    }
  }

  puts "eco: $corner [file tail $::env(ECO_SDC)] before"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1

  set before [instance_masters]
  if { $parasitics == "global" } {
    global_route -start_incremental
  }
  if { $repair == "hold" && [llength $guarded] > 0 } {
    release_scan_only_nets $guarded $::env(HOLD_SLACK_MARGIN)
  }
  if { $repair == "hold" } {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
  } elseif { $repair == "design" } {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
  } elseif { $repair == "none" } {
  } elseif { $repair == "setup" } {
    repair_design -verbose
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  } else {
    error "eco: unknown repair $repair"
  }

  if { $parasitics == "global" } {
    # The changed cells are legalized with every other cell locked, and their nets routed globally again
    legalize_alone [changed_cells $before]
    global_route -end_incremental
    estimate_parasitics -global_routing
  }

  puts "eco: $corner [file tail $::env(ECO_SDC)] after"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: [sta::max_slew_violation_count] max-slew and [sta::max_capacitance_violation_count] max-capacitance\
    violators at $corner"

  if { [llength $guarded] > 0 } {
    unset_dont_touch $guarded
  }

  if { [info exists ::env(ECO_WRITE_ENDPOINTS)] && $::env(ECO_WRITE_ENDPOINTS) == 1 } {
    write_input_endpoints $::env(ECO_ENDPOINTS)
  }

  # CHANGED CELLS
  # A resized cell can overlap its neighbours, so it is legalized and its nets routed again like a new one.
  set added 0
  set resized 0
  set out [open $::env(ECO_NEW) a]
  dict for {name master} [instance_masters] {
    if { ![dict exists $before $name] } {
      puts $out $name
      incr added
    } elseif { [dict get $before $name] != $master } {
      puts $out $name
      incr resized
    }
  }
  close $out
  puts "eco: $added cells inserted and $resized resized at $corner"
  write_db $::env(ECO_OUT)
} elseif { $step == "route" || $step == "legalize" } {
  # The constraints tell the global router which nets are clocks, so that any clock net it routes keeps to
  # M5 to M7
  read_corner_libraries SS
  read_db $block_db
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set block [ord::get_db_block]
  set new_names {}
  set file [open $::env(ECO_NEW)]
  foreach name [split [read $file] "\n"] {
    if { $name != "" } {
      lappend new_names $name
    }
  }
  close $file
  set new [dict create]
  foreach name [lsort -unique $new_names] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "eco: inserted cell $name is not in the database"
    }
    dict set new $name $inst
  }
  puts "eco: [dict size $new] inserted or resized cells to legalize and route"

  # LEGALIZE THE CHANGED CELLS ALONE
  # Every other cell is locked, so only the new and resized cells move and the routed wires of the rest stay valid.
  legalize_alone $new

  if { $step == "legalize" } {
    write_db $::env(ECO_OUT)
    exit
  }

  # NETS TO ROUTE AGAIN
  # A net whose pins changed or moved keeps wires to a pin it no longer has, so every net on a changed cell
  # loses them.
  set stripped [dict create]
  dict for {name inst} $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
        continue
      }
      if { ![dict exists $stripped [$net getName]] } {
        set wire [$net getWire]
        if { $wire != "NULL" } {
          odb::dbWire_destroy $wire
        }
        dict set stripped [$net getName] 1
      }
    }
  }
  puts "eco: wires of [dict size $stripped] nets removed"

  # GUIDES OF THE STRIPPED NETS ONLY
  # The database keeps the global router's guides of every net, and the detailed router routes every net that has
  # guides: in full-3 it read 1,161,855 of them and counted 1,164,407 violations against the existing wires.
  # Only the stripped nets keep guides, which the global router writes again below.
  set cleared 0
  foreach net [$block getNets] {
    if { ![dict exists $stripped [$net getName]] } {
      $net clearGuides
      incr cleared
    }
  }
  puts "eco: guides of $cleared routed nets cleared"

  set_routing_layers -signal M2-M7 -clock M5-M7
  source $::env(FLOW_DIR)/pre_global_route.tcl
  global_route -congestion_iterations 30 -verbose
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1 -drc_report_iter_step 5
  check_antennas
  write_db $::env(ECO_OUT)
} else {
  error "eco: unknown step $step"
}

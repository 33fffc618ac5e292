# Procedures of the own timing sessions, each of which loads one corner and one mode. With two corners in one
# session the timer gives the divided clock the other corner's latency.

# LIBRARIES
proc read_corner_libraries { corner } {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {LVT SLVT} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
      if { [llength $found] != 1 } {
        error "timing: no single $group $flavour library at $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Physical-only cells (taps, fill, decap) have no timing view; every other cell must have one
proc physical_only { master_name } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

proc require_timing_views { } {
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set seen [[$inst getMaster] getName] 1
  }
  set missing {}
  foreach master [dict keys $seen] {
    if { ![physical_only $master] && [get_lib_cells -quiet */$master] == "" } {
      lappend missing $master
    }
  }
  if { $missing != "" } {
    error "timing: no timing view of [join $missing {, }]"
  }
}

# SHIFT MODE
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, and shift mode holds every test
# enable at 1, so the registers behind the clock gates would go untimed. A case value of 0 on each test enable
# pin lets the clock through with the gate's own delay, as sign-off times it. The timer warns (STA-1521) that
# the value differs from the one propagated from scan_enable and keeps the pin's value.
proc time_through_clock_gates { } {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if { $gates == "" } {
    error "timing: no clock gates"
  }
  foreach gate $gates {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
  return [llength $gates]
}

# SESSION
# The constraints pick each port budget's reference register from the clock arrivals at every register, so the
# parasitics are read and the clock gates opened before them. The parasitics are read again afterwards because
# the timer keeps the reduced net models from before the constraints' loads.
proc open_timing_session { corner mode db sdc spef } {
  read_corner_libraries $corner
  read_db $db
  require_timing_views
  set ::clock_tree_built 1
  if { $mode == "shift" } {
    puts "timing: [time_through_clock_gates] clock gates timed through their test enable"
  }
  if { $spef != "" } {
    read_spef $spef
    read_sdc $sdc
    read_spef $spef
  } else {
    read_sdc $sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  sta::set_gated_clk_checks_enabled 1
}

# A driver whose net has no load (an unread input, a macro output that nothing reads, a dummy clock load) has
# no parasitics to annotate and is passed by
proc require_annotation { } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { [regexp -all {Found \d+} $text] != 2 || ![regexp {Found (\d+) unannotated drivers} $text -> listed] } {
    error "timing: report_parasitic_annotation not understood"
  }
  set names [lrange [split [string trim $text] \n] 1 $listed]
  set loaded {}
  foreach name $names {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if { $pin != "" } {
      set net [get_nets -quiet -of_objects $pin]
      # An unconnected pin gives the net NULL, and looking that name up costs a warning and a search of the design
      set loads 0
      if { $net != "" && $net != "NULL" } {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      }
    } else {
      set port [[ord::get_db_block] findBTerm $name]
      if { $port == "NULL" } {
        error "timing: unannotated driver $name not found"
      }
      set net [$port getNet]
      set loads [expr { $net == "NULL" ? 0 : [llength [$net getITerms]] }]
    }
    if { $loads > 0 } {
      lappend loaded $name
    }
  }
  if { $loaded != "" } {
    error "timing: [llength $loaded] loaded drivers without parasitics, [lrange $loaded 0 2]"
  }
  puts "timing: parasitics on every loaded net, [llength $names] drivers without a load passed by"
}

proc figure { name value } {
  puts [format "figure %s %.6g" $name $value]
}

# SLACK
# Worst slack, failing endpoints and their total in picoseconds, as the constraints are; an endpoint that
# several path groups reach counts once, at its worst
proc slack_figures { kind } {
  set delay [dict get {setup max hold min} $kind]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    error "timing: no $kind path"
  }
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set slack [get_property $path slack]
    if { $slack >= 0 } {
      continue
    }
    set pin [get_full_name [get_property $path endpoint]]
    if { ![dict exists $failing $pin] || $slack < [dict get $failing $pin] } {
      dict set failing $pin $slack
    }
  }
  set total 0.0
  set ports 0
  foreach {pin slack} $failing {
    set total [expr { $total + $slack }]
    if { [get_ports -quiet $pin] != "" } {
      incr ports
    }
  }
  figure ${kind}_slack_ps $worst
  figure ${kind}_failing_endpoints [dict size $failing]
  figure ${kind}_failing_ports $ports
  figure ${kind}_total_ps $total
  return $failing
}

# CLOCK ARRIVALS
# Rising arrival of one clock at a clock pin; a pin can see the master clock through a clock gate as well
proc clock_arrival { vertex clock side } {
  set found ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name != $clock } {
      continue
    }
    set time [$path arrival]
    if { $found == "" || ($side == "max" && $time > $found) || ($side == "min" && $time < $found) } {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Insertion delay is the latest rising arrival at a register or macro clock pin, from the clock's source port;
# skew is the spread of those arrivals within a clock, late against early. The exchange skew is taken on the
# paths between clk_adc and clk_cfg, both ways, from the late arrival at each end's clock pin, on the registers that
# exchange data as the specification defines it. A path that ends on a clock gate's enable is a clock gating check,
# captured at the gate's clock pin, which stands a gate and its subtree above the registers by design: those paths
# are counted and their widest skew reported apart (exchange_gating), and the sign-off command times them as setup
# and hold checks. Each figure name takes the suffix given, so that the nominal and the derated figures can stand
# side by side.
proc clock_figures { suffix } {
  foreach clock {clk_adc clk_cfg clk_host} {
    set early ""
    set late ""
    set sinks 0
    set pins [all_registers -clock $clock -clock_pins]
    if { $clock == "clk_adc" } {
      set pins [concat $pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
    }
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set late_time [clock_arrival $vertex $clock max]
      set early_time [clock_arrival $vertex $clock min]
      # all_registers names the divided clock's registers under the master clock too
      if { $late_time == "" || $early_time == "" } {
        continue
      }
      if { $late == "" || $late_time > $late } {
        set late $late_time
      }
      if { $early == "" || $early_time < $early } {
        set early $early_time
      }
      incr sinks
    }
    if { $sinks == 0 } {
      error "timing: no sinks on $clock"
    }
    figure ${clock}_sinks $sinks
    figure ${clock}_insertion${suffix}_ps [expr { $late * 1e12 }]
    figure ${clock}_earliest${suffix}_ps [expr { $early * 1e12 }]
    figure ${clock}_skew${suffix}_ps [expr { ($late - $early) * 1e12 }]
  }

  set worst 0.0
  set count 0
  set gating_worst 0.0
  set gating_count 0
  foreach {from to} {clk_adc clk_cfg clk_cfg clk_adc} {
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set start_cell [get_cells -of_objects [get_property $path startpoint]]
        set start_pin [get_pins -of_objects $start_cell -filter "name == CLK"]
        set end_pin [get_property $path endpoint_clock_pin]
        if { [llength $start_pin] != 1 || $end_pin == "" } {
          error "timing: no clock pins on the path to [get_full_name [get_property $path endpoint]]"
        }
        set launch [clock_arrival [lindex [$start_pin vertices] 0] $from max]
        set capture [clock_arrival [lindex [$end_pin vertices] 0] $to max]
        if { $launch == "" || $capture == "" } {
          error "timing: no clock arrival on the path to [get_full_name [get_property $path endpoint]]"
        }
        set skew [expr { abs($capture - $launch) * 1e12 }]
        if { [string match ICG* [get_property [get_cells -of_objects $end_pin] ref_name]] } {
          if { $skew > $gating_worst } {
            set gating_worst $skew
          }
          incr gating_count
          continue
        }
        if { $skew > $worst } {
          set worst $skew
        }
        incr count
      }
    }
  }
  if { $count == 0 } {
    error "timing: no paths between clk_adc and clk_cfg"
  }
  figure exchange_paths $count
  figure exchange_skew${suffix}_ps $worst
  figure exchange_gating_paths $gating_count
  figure exchange_gating_skew${suffix}_ps $gating_worst
}

# Derated arrivals first, as the constraints give them, then nominal ones with the derates taken off. The
# derates are not restored, so this comes last in a session.
proc clock_figures_nominal_and_derated { } {
  clock_figures _derated
  unset_timing_derate
  # The arrivals are read from the timing graph, which the timer brings up to date only for a query
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  clock_figures ""
}

# CELL CLASSES
# Hold buffers are the cells that hold repair inserts, in every stage that runs it (clock tree, shift mode, the
# ECO on the routed database). The repair names each one hold followed by a number, under the hierarchy of the
# wrapper it lands in where there is one (u_capture_buffer/u_bank0/hold9178). Delay cells are the kit's HB cells
# wherever they stand. Every other buffer must carry the name of a known origin, so that a hold buffer under
# another name is never counted as something else. Clock tree names are matched on the whole name, since they
# end in the name of the net they drive (clkbuf_0_u_finger/hold_clk); the others on the last part. The branch
# trims (trimbuf) and the clk_host landing chain in shift mode (landbuf) are clock tree buffers, and the scan
# ports' buffers (port_buffer_ and the port's name) count with the repair buffers, as do the buffers of the fanout
# limit in the repair after global routing (fanout).
set ::clock_tree_names {^(clkbuf|clkload|delaybuf|trimbuf|landbuf)}
# The resizer names the first buffer of a kind without a number (split), and the next ones split1, split2 and so on
set ::buffer_origins {
  {^(place|wire|load_slew|rebuffer|split|clone|fanout|input|output)[0-9]*$}  repair
  {^port_buffer_}                                                     repair
  {^_[0-9]+_$}                                                        synthesis
}

# The last part of a hierarchical name; a divider escaped with a backslash belongs to the name
proc leaf_name { name } {
  set parts [regexp -all -inline {(?:[^/\\]|\\.)+} $name]
  return [lindex $parts end]
}

proc cell_class { inst } {
  set master [[$inst getMaster] getName]
  if { [physical_only $master] } {
    return physical
  }
  if { [regexp {^HB} $master] } {
    return delay
  }
  set name [$inst getName]
  if { [regexp $::clock_tree_names $name] } {
    return clock_tree
  }
  set leaf [leaf_name $name]
  if { [regexp {^hold[0-9]+$} $leaf] } {
    return hold
  }
  if { ![regexp {^BUF} $master] } {
    return logic
  }
  foreach {pattern origin} $::buffer_origins {
    if { [regexp $pattern $leaf] } {
      return $origin
    }
  }
  if { $leaf != $name } {
    return rtl
  }
  return unknown_buffer
}

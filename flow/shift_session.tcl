# Procedures shared by the flow's shift-mode sessions

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, and shift mode holds every test
# enable at 1, so the registers behind the clock gates would go untimed while sign-off times them. A case value
# of 0 on each test enable pin lets the clock through with the gate's own delay.
proc time_through_clock_gates { } {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  foreach gate $gates {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
  return [llength $gates]
}

# Endpoints of timed paths from the given inputs, worst path of each, for setup (max) or hold (min). Functional
# sessions only: in shift mode the path search from a port does not end (flow/config.mk).
proc input_endpoints { inputs side } {
  set pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path_end endpoint]
  }
  return $pins
}

# A hold buffer on a functional port path delays a path whose setup at SS has only a few picoseconds (the
# shift-mode stage once put 19 buffers ahead of s_axil_bresp[1] and its functional setup fell to -172 ps), and a
# session that reads the shift constraints cannot see functional setup. Hold to functional outputs is left alone.
# Hold from functional inputs is left alone into the endpoints named in blocked, those whose functional setup
# slack at SS leaves no room for the delay (flow/eco_hold.tcl), or into every endpoint where blocked is "all".
# The scan ports stay in.
proc leave_functional_ports { {blocked all} } {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [string match scan_* $name] || $name == "VDD" || $name == "VSS" } {
      continue
    }
    if { [get_property $port direction] == "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if { $blocked == "all" } {
    set_false_path -hold -from $inputs
    set left inputs
  } else {
    set pins {}
    foreach name $blocked {
      set pin [get_pins -quiet $name]
      if { $pin == "" } {
        error "shift: endpoint $name not found"
      }
      lappend pins $pin
    }
    if { [llength $pins] > 0 } {
      set_false_path -hold -from $inputs -to $pins
    }
    set left [llength $pins]
  }
  set_false_path -hold -to $outputs
  return [list [llength $inputs] $left [llength $outputs]]
}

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

# A hold buffer on a functional port path delays a path whose setup at SS has only a few picoseconds (the
# shift-mode stage once put 19 buffers ahead of s_axil_bresp[1] and its functional setup fell to -172 ps), and a
# session that reads the shift constraints cannot see functional setup. Hold from functional inputs and to
# functional outputs is left alone; the scan ports stay in.
proc leave_functional_ports { } {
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
  set_false_path -hold -from $inputs
  set_false_path -hold -to $outputs
  return [list [llength $inputs] [llength $outputs]]
}

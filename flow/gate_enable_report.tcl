# Worst setup slack at the clock gate enables and, apart, at every other endpoint. Both corners may be loaded, and
# the slow one gives the worst setup slack.
if { ![info exists ::enable_report_prefix] } {
  set ::enable_report_prefix cts
}
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set enable_names [dict create]
foreach pin $gate_enables {
  dict set enable_names [get_full_name $pin] 1
}
set enable_slack ""
set enable_pin ""
foreach path [find_timing_paths -to $gate_enables -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  if { $enable_slack == "" || [get_property $path slack] < $enable_slack } {
    set enable_slack [get_property $path slack]
    set enable_pin [get_full_name [get_property $path endpoint]]
  }
}
set register_slack ""
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if { [dict exists $enable_names [get_full_name $end]] } {
    continue
  }
  if { $register_slack == "" || [get_property $path slack] < $register_slack } {
    set register_slack [get_property $path slack]
  }
}
if { $enable_slack == "" || $register_slack == "" } {
  error "$::enable_report_prefix: no setup path to report"
}
puts [format "$::enable_report_prefix: setup at SS, gate enables %.1f ps at %s (%d enables), other endpoints %.1f ps" \
        $enable_slack $enable_pin [llength $gate_enables] $register_slack]

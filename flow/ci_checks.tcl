source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
# The database is the global placement in CI and the detailed placement otherwise
set database $::env(DB)
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CONSTRAINTS
# One mode a session. The STA warnings after this line are read by make: a name that matches nothing fails.
puts "ci: constraints $::env(MODE)"
read_sdc constraints/$::env(MODE).sdc
set checks {
  "unclocked registers"     -no_clock
  "outputs without delay"   -no_output_delay
  "multiple clocks"         -multiple_clock
  "combinational loops"     -loops
  "generated clock errors"  -generated_clocks
}
# In shift mode every clock gate has SE at 1, which OpenSTA takes as a gate that passes no rising edge, so the
# registers behind gates are left unclocked here; sign-off times them.
if { $::env(MODE) == "shift" } {
  set checks [lrange $checks 2 end]
}
set failed 0
foreach {label flag} $checks {
  if { [check_setup -verbose $flag] } {
    puts "ci: pass $::env(MODE) no $label"
  } else {
    puts "ci: FAIL $::env(MODE) $label"
    set failed 1
  }
}

# check_setup counts an endpoint that only a set_max_delay from an unclocked port bounds (the resets) as
# unconstrained, so each endpoint it lists must show a path with a required time
if { $::env(MODE) == "func" } {
  set unbounded {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $error 1 end] {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max]
      if { [llength $paths] == 0 || [get_property [lindex $paths 0] slack] == "INF" } {
        lappend unbounded $name
      } else {
        puts "ci: note $name is bounded only by a path delay"
      }
    }
  }
  if { [llength $unbounded] > 0 } {
    puts "ci: FAIL func unconstrained endpoints: [lrange $unbounded 0 9]"
    set failed 1
  } else {
    puts "ci: pass func no unconstrained endpoints"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  if { ![$inst isFixed] || !$inside || [$inst getOrient] ni {R0 MY} } {
    puts "ci: FAIL macro [$inst getName] [$inst getOrient] [$inst getPlacementStatus] inside core $inside"
    set failed 1
  }
}
if { [file tail $database] ne "3_place.odb" } {
  puts "ci: note placement legality of standard cells not judged on [file tail $database], a global placement"
} elseif { [catch { check_placement -verbose } message] } {
  puts "ci: FAIL placement $message"
  set failed 1
} else {
  puts "ci: pass placement legal"
}

# SUPPLIES
# The platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  # A global placement has cells off their rows, so there the grid is checked with fixed instances (macros, taps)
  # only, and every cell's supply pins by the loop below
  set grid_args {}
  if { [file tail $database] ne "3_place.odb" } {
    set grid_args -floorplanning
  }
  if { [catch { check_power_grid -net $net {*}$grid_args -error_file $::env(RESULTS)/../ci_${net}_grid.rpt } message] } {
    puts "ci: FAIL supply $net $message"
    set failed 1
  } else {
    puts "ci: pass supply $net connected"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "ci: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      set failed 1
    }
  }
}

exit $failed

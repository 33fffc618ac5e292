# ROUTING OF AN ECO ON THE ROUTED DATABASE
# ECO_IN is a routed database after edits, ECO_NEW lists the inserted and resized cells, ECO_OUT and ECO_DRC
# are written. Only the nets on those cells are routed again, and every other net keeps its wires.

# Each step's wall time goes to the log
set step_start [clock milliseconds]
proc report_step { step } {
  global step_start
  set now [clock milliseconds]
  puts [format "eco: %s took %.1f s" $step [expr {($now - $step_start) / 1000.0}]]
  set step_start $now
}

# The constraints tell the global router which nets are clocks, so that a clock net it routes keeps to M5 to M7
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]

# CHANGED CELLS
set changed [dict create]
set file [open $::env(ECO_NEW)]
foreach name [split [read $file] "\n"] {
  if { $name == "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "eco: changed cell $name is not in the database"
  }
  dict set changed $name $inst
}
close $file
puts "eco: [dict size $changed] changed cells"
report_step "loading"

set_routing_layers -signal M2-M7 -clock M5-M7
source $::env(FLOW_DIR)/pre_global_route.tcl
global_route -start_incremental
report_step "global routing start"

# LEGALIZE THE CHANGED CELLS ALONE
set locked {}
foreach inst [$block getInsts] {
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
report_step "legalization"

# NETS TO ROUTE AGAIN
# The global router learns of a changed net only from a moved cell or a pin connected to it, and a cell that
# legalization left in place reports nothing. Each net loses its wires and has one pin reconnected.
proc strip_net { net iterm } {
  global stripped
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  $iterm disconnect
  $iterm connect $net
  dict set stripped [$net getName] $net
}

set stripped [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    if { ![dict exists $stripped [$net getName]] } {
      strip_net $net $iterm
    }
  }
}

# A detailed route that stops with DRT-1231 names a pin without an access point, often on a net that was not
# touched. ECO_NETS lists such nets, whose wires go as well on the next attempt.
if { [info exists ::env(ECO_NETS)] && $::env(ECO_NETS) != "" } {
  set file [open $::env(ECO_NETS)]
  foreach name [split [read $file] "\n"] {
    if { $name == "" || [dict exists $stripped $name] } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco: net $name is not in the database"
    }
    strip_net $net [lindex [$net getITerms] 0]
  }
  close $file
}
puts "eco: wires of [dict size $stripped] nets removed"
set file [open [file rootname $::env(ECO_OUT)]_nets.txt w]
puts $file [join [dict keys $stripped] "\n"]
close $file
report_step "wire removal"

global_route -end_incremental -verbose
report_step "global routing"

# GUIDES OF THE STRIPPED NETS ONLY
# The database keeps the guides of every net, and the track assignment lays wires along all of them, also for
# nets that keep their own wires. Those duplicates then count as one violation each (full-3's routing session
# read 1,161,855 guides and counted 1,164,407 violations), so only the stripped nets keep guides.
set cleared 0
foreach net [$block getNets] {
  if { ![dict exists $stripped [$net getName]] && [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr cleared
  }
}
puts "eco: guides of $cleared nets cleared"

detailed_route -output_drc $::env(ECO_DRC) -verbose 1
report_step "detailed routing"
write_db $::env(ECO_OUT)

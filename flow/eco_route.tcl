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
set stripped [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    dict set stripped [$net getName] $net
  }
}

# A detailed route that stops with DRT-1231 names a pin without an access point, often on a net that was not
# touched. ECO_NETS lists such nets, whose wires go as well on the next attempt.
if { [info exists ::env(ECO_NETS)] && $::env(ECO_NETS) != "" } {
  set file [open $::env(ECO_NETS)]
  foreach name [split [read $file] "\n"] {
    if { $name == "" } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco: net $name is not in the database"
    }
    dict set stripped $name $net
  }
  close $file
}

dict for {name net} $stripped {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $stripped] nets removed"
report_step "wire removal"

# HELD NETS
# The detailed router builds every regular net in each of its windows across the die, routed or not. On
# full-3's database that took 5.4 minutes and 14 GB for the first 10% of its first pass with 732 nets to
# route. So each other net lends its shapes to a special wire of the same geometry, which the router reads as
# fixed metal, and its own wire is detached meanwhile. Its guides go too, since the track assignment would
# lay wires along them.
set pitr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net isSpecial] || [dict exists $stripped [$net getName]] } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $pitr begin $wire
  while { [$pitr getNextPath $path] } {
    while { [$pitr getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  dict set held [$net getName] [list $net $wire]
}
puts "eco: [dict size $held] nets held"
report_step "holding"

set_routing_layers -signal M2-M7 -clock M5-M7
source $::env(FLOW_DIR)/pre_global_route.tcl
global_route -verbose
report_step "global routing"

detailed_route -output_drc $::env(ECO_DRC) -verbose 1
report_step "detailed routing"

# RELEASE THE HELD NETS
dict for {name item} $held {
  lassign $item net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
set open 0
dict for {name net} $stripped {
  if { [$net getWire] == "NULL" && [$net getTermCount] > 1 } {
    incr open
  }
}
puts "eco: $open of [dict size $stripped] routed again have no wire"
report_step "release"
write_db $::env(ECO_OUT)

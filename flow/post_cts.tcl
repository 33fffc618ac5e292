# CONSTRAINTS WITH THE TREE BUILT
# Port budgets count from the mean clock arrival at the port registers, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

set block [ord::get_db_block]

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match HB* $name] }]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [expr { [is_buffer $inst] || [string match INV* [[$inst getMaster] getName]] }]
}

# Register behind a macro input, through repair buffers and the inverter after a scan flop's QN
proc feeding_register {net} {
  for { set hop 0 } { $hop < 6 } { incr hop } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    if { ![is_repeater $inst] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# BUILDER'S DELAY BUFFERS
# The builder balances the register tree against the gated branches by chains of delay buffers and overshoots
# (about 300 ps in front of the ungated registers). They come out, and the branches are trimmed by their
# measured arrival further down.
set padding {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    lappend padding [$inst getName]
  }
}
if { [llength $padding] > 0 } {
  remove_buffers {*}$padding
}
puts "cts: [llength $padding] delay buffers removed"

# DIVIDER GATE ON THE ROOT NET
# The builder hangs the divider gate four levels down the gate tree, and the gate ends about 60 um from the mux.
# Clocked from the mux output and put back beside the mux, the whole clk_cfg tree starts about 160 ps earlier.
set root_mux [$block findInst {u_clock_reset\/u_adc_root\/u_cell}]
set divider_gate [$block findInst {u_clock_reset\/u_divider\/u_gate\/u_cell}]
set divider_clock [$divider_gate findITerm CLK]
set tree_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect [[$root_mux findITerm Y] getNet]
if { [llength [$tree_net getITerms]] == 1 } {
  odb::dbInst_destroy [[net_driver $tree_net] getInst]
  odb::dbNet_destroy $tree_net
}
lassign [$root_mux getLocation] mux_x mux_y
$divider_gate setLocation [expr { $mux_x + 2000 }] $mux_y

# The gate cell, an ICGx1, gave the first buffers of its tree an edge of 194 ps, so a buffer beside it drives the
# net to the clk_cfg tree.
set divider_output [[$divider_gate findITerm GCLK] getNet]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$divider_output getName] \
  -location [list [expr { ($mux_x + 4000) / 1000.0 }] [expr { $mux_y / 1000.0 }]] -buffer_name clkbuf_divider

# UPPER TREE
# Rebuilt from the gates up with fewer, stronger levels, every clock gate an ICGx5, branch drivers on the long
# upper wires and a strong buffer at the clk_adc pin (flow/tree_spine.tcl); TREE_SPINE=0 turns it off
if { $::env(TREE_SPINE) == 1 } {
  source [file join [file dirname [info script]] tree_spine.tcl]
  detailed_placement
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro joins the tree two buffer levels above the leaf net of the registers that feed it, so it is clocked
# about 40 ps before them; the branch trims below bring that lead to 25 ps, and delay cells meet the rest of the
# macro's 50 ps hold on every input. The climb stops at the macro's own clock net from the netlist, so a macro never leaves its clock.
set lead_levels 2
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_count 0
dict for {name root_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set leaves {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "clk" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set register [feeding_register $net]
    if { $register == "NULL" } {
      continue
    }
    set leaf [[$register findITerm CLK] getNet]
    dict incr leaves [$leaf getName]
  }
  if { [dict size $leaves] == 0 } {
    error "cts: no register feeds $name"
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set net [$block findNet $leaf_name]
  set climbed 0
  while { $climbed < $lead_levels && [$net getName] != $root_name } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr climbed
  }

  # A buffer of its own beside the tapped net's driver carries the long wire to the macro. Hung on the net
  # directly, four macros loaded one upper-level buffer with 129 fF and made its subtree 190 ps late.
  set driver_inst [[net_driver $net] getInst]
  set macro_net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $macro_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$macro_count"]
  $buffer setLocation {*}[$driver_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net

  # A second buffer at the clock pin drives the macro's 25 fF. From the first alone, over 30 to 90 um of wire,
  # the edge at the pin reached 175 ps at TT.
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set pin_net [odb::dbNet_create $block "clknet_macro_pin_$macro_count"]
  $pin_net setSigType CLOCK
  set pin_buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_pin_$macro_count"]
  $pin_buffer setLocation $pin_x $pin_y
  $pin_buffer setPlacementStatus PLACED
  [$pin_buffer findITerm A] connect $macro_net
  [$pin_buffer findITerm Y] connect $pin_net
  [$inst findITerm clk] connect $pin_net
  incr macro_count
  puts "cts: $name clocked through [$buffer getName] from [$net getName], $climbed levels above $leaf_name"
}

# LONG LEAF NETS
# Cut in two where their registers spread wider than a cluster should (flow/leaf_split.tcl)
source [file join [file dirname [info script]] leaf_split.tcl]

# SLVT TREE AND GATE LOADS
# With TREE_SLVT=1 every clock-tree cell takes its SLVT twin, and a gate slower than the gate segment at SS has its
# loads split across copies of it (flow/tree_vt.tcl)
if { $::env(TREE_SLVT) == 1 } {
  source [file join [file dirname [info script]] tree_vt.tcl]
}

# CLOCK BUFFER SIZES
# The builder leaves some tree buffers driving edges of 40 to 90 ps at the slow corner (a BUFx8 on nine gate
# branches and 50 fF), and these lie on the latest branches that the trims below are measured against. Each
# takes the next size up.
estimate_parasitics -placement
# A buffer keeps its threshold voltage.
set buffer_sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
set resized 0
foreach inst [$block getInsts] {
  if { ![regexp {^(.*)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> size_name flavour] } {
    continue
  }
  set size [lsearch -exact $buffer_sizes $size_name]
  if { ![string match clkbuf_* [$inst getName]] || $size < 0 || $size == [llength $buffer_sizes] - 1 } {
    continue
  }
  set output [get_pins "[string map {\\ {}} [$inst getName]]/Y"]
  if { [get_property $output slew_max] > 40 } {
    $inst swapMaster [[ord::get_db] findMaster "[lindex $buffer_sizes [expr { $size + 1 }]]_ASAP7_75t_$flavour"]
    incr resized
  }
}
puts "cts: $resized clock buffers one size up"

# BRANCH TRIMS
# Every sink's late arrival at the slow corner is raised to its clock's target by delay buffers in front of the
# highest tree cell whose whole fanout is early, so that one chain serves a gated branch or a subtree. The SRAM
# clock pins are aimed 25 ps ahead of the registers (flow/cts_trim.tcl).
source [file join [file dirname [info script]] cts_trim.tcl]

# SETUP REPAIR WITH PROPAGATED CLOCKS
# Hold is repaired after global routing, one corner a session (Makefile, HOLD BEFORE DETAILED ROUTING). With
# both corners loaded, as here, OpenSTA gives the divided clock the other corner's latency and the repair chases
# hold misses that neither corner has alone.
estimate_parasitics -placement
repair_timing_helper -setup

# GATE ENABLE DRIVERS
# Every copy of a gate hangs on its gate's enable net, so the net's driver can carry five gate pins with a slow
# edge. Where a gate enable keeps less than enable_margin of setup slack, the driver of its net takes its SLVT twin,
# then the next size of its function, for at most three rounds. The tree itself is never slowed for an enable.
set ::enable_margin 20.0
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set dont_use_patterns [split $::env(DONT_USE_CELLS)]

proc size_value {master_name} {
  if { ![regexp {x(\d+)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_S?L$} $master_name -> whole fraction] } {
    return -1
  }
  return [expr { $whole + ($fraction == "" ? 0.0 : "0.$fraction") }]
}

proc stronger_master {master_name dont_use_patterns} {
  if { [regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL twin] } {
    return $twin
  }
  if { ![regexp {^(.*?)x\d} $master_name -> function] } {
    return ""
  }
  set current [size_value $master_name]
  set best ""
  set best_size inf
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp "^${function}x\\d.*_ASAP7_75t_SL\$" $name] } {
        continue
      }
      set banned 0
      foreach pattern $dont_use_patterns {
        if { [string match $pattern $name] } {
          set banned 1
        }
      }
      set size [size_value $name]
      if { !$banned && $size > $current && $size < $best_size } {
        set best $name
        set best_size $size
      }
    }
  }
  return $best
}

set enable_changes 0
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set drivers [dict create]
  foreach path [find_timing_paths -to $gate_enables -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::enable_margin] {
    set net [get_nets -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst [string map {/ \\/} $name]]
    if { $inst == "NULL" } {
      set inst [$block findInst $name]
    }
    set stronger [stronger_master [[$inst getMaster] getName] $dont_use_patterns]
    if { $stronger == "" || [[ord::get_db] findMaster $stronger] == "NULL" } {
      puts "cts: enable driver $name ([[$inst getMaster] getName]) has no stronger cell"
      continue
    }
    puts "cts: enable driver $name [[$inst getMaster] getName] to $stronger"
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr changed
  }
  incr enable_changes $changed
  if { $changed == 0 } {
    break
  }
}
puts "cts: $enable_changes changes to gate enable drivers"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# GATE ENABLES
# Reported apart from the register paths: the specification keeps at least 15 ps of clock-gating setup slack at SS
# at this step
source [file join [file dirname [info script]] gate_enable_report.tcl]

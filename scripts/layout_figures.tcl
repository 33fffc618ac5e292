# Figures for layout_checks.py from one corner and one mode: prints "figure NAME VALUE" lines

set corner $::env(CORNER)
set mode $::env(MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    if { [llength $found] != 1 } {
      error "layout: no single $group $flavour library at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# CLOCK GATES IN SHIFT MODE
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, as shift mode holds them, so a case
# value of 0 on each test enable pin lets the clock through to the registers behind the gates
if { $mode == "shift" } {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
}

proc figure {name value} {
  puts [format "figure %s %.6g" $name $value]
}

# WORST SLACK
# Hold and setup in picoseconds, as the constraints are
foreach {kind delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    error "layout: no $kind path at $corner in $mode"
  }
  figure ${kind}_slack_ps $worst
}

# CELL SHARES
# Physical-only cells (taps, fill, decap) are no standard-cell logic and are left out of both shares
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_SL $name] } {
    incr slvt_cells
  }

  # Hold buffers carry the repair's instance prefix, delay cells their master's name
  if { [string match hold* [$inst getName]] || [regexp {^(HB|DLY)} $name] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
  }
}
figure cells $cells
figure slvt_pct [expr { 100.0 * $slvt_cells / $cells }]
figure hold_cells $hold_cells
figure hold_area_pct [expr { 100.0 * $hold_area / $cell_area }]

# CLOCK LATENCY AND SKEW
# Latency is the rising arrival at each register and macro clock pin, from the clock's source port. Skew is
# the spread of those arrivals within a clock, late against early.
# Rising arrival of one clock at a clock pin; a pin can see the master clock through a clock gate as well
proc clock_arrival {vertex clock side} {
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

if { $mode == "func" } {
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
      error "layout: no sinks on $clock"
    }
    figure ${clock}_sinks $sinks
    figure ${clock}_insertion_ps [expr { $late * 1e12 }]
    figure ${clock}_skew_ps [expr { ($late - $early) * 1e12 }]
  }

  # Skew on the paths between clk_adc and clk_cfg, both ways: late arrival of the capturing clock at the
  # endpoint's clock pin against that of the launching clock at the startpoint's
  set worst 0.0
  set count 0
  foreach {from to} {clk_adc clk_cfg clk_cfg clk_adc} {
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set start_cell [get_cells -of_objects [get_property $path startpoint]]
        set start_pin [get_pins -of_objects $start_cell -filter "name == CLK"]
        set end_pin [get_property $path endpoint_clock_pin]
        if { [llength $start_pin] != 1 || $end_pin == "" } {
          error "layout: no clock pins on the path to [get_full_name [get_property $path endpoint]]"
        }
        set launch [clock_arrival [lindex [$start_pin vertices] 0] $from max]
        set capture [clock_arrival [lindex [$end_pin vertices] 0] $to max]
        if { $launch == "" || $capture == "" } {
          error "layout: no clock arrival on the path to [get_full_name [get_property $path endpoint]]"
        }
        set skew [expr { abs($capture - $launch) * 1e12 }]
        if { $skew > $worst } {
          set worst $skew
        }
        incr count
      }
    }
  }
  if { $count == 0 } {
    error "layout: no paths between clk_adc and clk_cfg"
  }
  figure exchange_paths $count
  figure exchange_skew_ps $worst
}

# Figures for layout_checks.py from one corner and one mode: prints "figure NAME VALUE" lines

source [file join [file dirname [info script]] timing_session.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set spef ""
if { [info exists ::env(SPEF)] } {
  set spef $::env(SPEF)
}
open_timing_session $corner $mode $::env(DB) $::env(SDC) $spef

# WORST SLACK
slack_figures setup
slack_figures hold

# CELL SHARES
# Physical-only cells (taps, fill, decap) are no standard-cell logic and are left out of both shares
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set class [cell_class $inst]
  if { $class == "physical" } {
    continue
  }
  if { $class == "unknown_buffer" } {
    error "layout: buffer [$inst getName] has no known origin"
  }
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_SL [$master getName]] } {
    incr slvt_cells
  }
  if { $class == "hold" || $class == "delay" } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
  }
}
figure cells $cells
figure slvt_pct [expr { 100.0 * $slvt_cells / $cells }]
figure hold_cells $hold_cells
figure hold_area_pct [expr { 100.0 * $hold_area / $cell_area }]

# CLOCK LATENCY AND SKEW
if { $mode == "func" } {
  clock_figures_nominal_and_derated
}

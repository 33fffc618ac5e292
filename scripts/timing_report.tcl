# Timing of one corner and one mode on the routed database: "figure NAME VALUE" lines on stdout, worst paths
# and failing endpoints in the folder OUT

source [file join [file dirname [info script]] timing_session.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
open_timing_session $corner $mode $::env(DB) $::env(SDC) $::env(SPEF)
require_annotation

# SLACK
foreach kind {setup hold} {
  set failing [slack_figures $kind]
  set file [open $out/${kind}_failing.txt w]
  foreach {pin slack} $failing {
    puts $file [format "%.2f %s" $slack $pin]
  }
  close $file
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold.rpt
report_tns -max -digits 1 > $out/summary.rpt
report_tns -min -digits 1 >> $out/summary.rpt
report_wns -max -digits 1 >> $out/summary.rpt
report_wns -min -digits 1 >> $out/summary.rpt
report_worst_slack -max -digits 1 >> $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt

# CONSTRAINTS AS READ
# The port budgets' reference registers as this corner chose them, in plain SDC
if { [info exists ::env(WRITE_SDC)] && $::env(WRITE_SDC) != "" } {
  write_sdc -no_timestamp -digits 4 $::env(WRITE_SDC)
}

# CLOCKS
# The mean arrival at the registers, from which the port budgets count, as the constraints measure it
if { [info exists ::env(CLOCKS)] && $::env(CLOCKS) } {
  foreach clock [expr { $mode == "func" ? {clk_adc clk_cfg clk_host} : {scan_clk} }] {
    figure ${clock}_mean_ps [mean_clock_arrival $clock]
  }
  if { $mode == "func" } {
    clock_figures_nominal_and_derated
  }
}

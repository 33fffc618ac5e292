# Placed timing at the slow corner alone, with the committed SDC and placement parasitics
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

read_db $::env(RESULTS)/3_place.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SLACK BY CLOCK
foreach clock {clk_adc clk_cfg clk_host} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 200000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  puts [format "setup %-9s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area

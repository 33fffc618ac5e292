# REPAIR ON GLOBAL ROUTES
# Setup only. The platform's hold repair after global routing has no working bound on this design: its TNS fell
# to -139 ps in about 1,000 iterations and then held there for more than 1,000 while buffers came and went, with
# -max_passes and -max_iterations both passed by. Hold follows in sessions of one corner each (Makefile).
# Setup is repaired to 15 ps: full-3 went from -1.8 ps at SS on its global routes to -13.3 ps once extracted.
# Slew and capacitance are repaired to 10% inside their limits: run full-4's repair here left an INVx1 driving
# 22.7 fF of wire, whose load pin read 0.3211 ns against 0.32 ns once extracted (runs/full-4.rst).
# Nets of more than 64 loads are split as well. In run full-7 net3945, a BUFx6f driving 86 loads within 4.6 x 2.3
# um over 20 um of M2 to M4 and 268 vias, read 139 ps of slew at FF on the global routes and 323.5 ps extracted,
# against 320 ps. With the limit, trial fanout-64 met slew at every corner once extracted (runs/fanout-64.rst).
set_max_fanout 64 [current_design]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# GATE ENABLES
set ::enable_report_prefix grt
source [file join [file dirname [info script]] gate_enable_report.tcl]

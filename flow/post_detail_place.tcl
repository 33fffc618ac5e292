# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree. Repairing here, with ideal clocks at the slow
# corner, lets placement be judged on the timing it can reach: gate sizing, buffering and swaps to SLVT.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Cells that placement repair added take their supplies from the grid's connection rules
global_connect

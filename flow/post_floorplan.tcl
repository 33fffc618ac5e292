source [file join [file dirname [info script]] scan_insert.tcl]

# Flops become scan flops before placement sees them, so the floorplan's area and timing include them
scan_swap_flops

source [file join [file dirname [info script]] scan_insert.tcl]

# Chains are stitched by location once the first placement has spread the flops
scan_stitch_chains

# ABC buffers fanout against an estimated load, and timing-driven global placement removes every such buffer
# before it places. They are removed here instead, so the floorplan and the starting utilization count the
# netlist that placement starts from.
remove_buffers

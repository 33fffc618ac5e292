# Position of a clock pin in um, or of its instance where the pin has no shape
proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Name of a new copy of a clock gate: the gate's own name with the suffix _copy_N, the first N free, so that each
# copy traces back to the gate of the RTL
proc gate_copy_name {gate} {
  set block [ord::get_db_block]
  regsub {(_copy_\d+)+$} [$gate getName] {} base
  set index 1
  while { [$block findInst "${base}_copy_$index"] != "NULL" } {
    incr index
  }
  return "${base}_copy_$index"
}

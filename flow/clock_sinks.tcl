# Position of a clock pin in um, or of its instance where the pin has no shape
proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# M5 keep-outs over the macros' pin columns, for detailed routing

# Where an M5 track runs through a column of M4 pins, the router drops vias into pins that end
# 0.024 um from the macro's own M4 supply stripes, and their enclosures break the corner and
# end-of-line spacing to the stripes. Without M5 above them, the pins are left sideways on M4.
proc add_pin_keep_outs {block} {
  set keep_out [expr {round($::env(ROUTE_PIN_KEEP_OUT) * [$block getDbUnitsPerMicron])}]
  set layer [[ord::get_db_tech] findLayer M5]
  set obstructions {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set west 0
    set east 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        lassign [$iterm getAvgXY] found x y
        if {$x < ([$box xMin] + [$box xMax]) / 2} { incr west } else { incr east }
      }
    }
    set x0 [expr {$west > $east ? [$box xMin] : [$box xMax] - $keep_out}]
    lappend obstructions [odb::dbObstruction_create $block $layer $x0 [$box yMin] [expr {$x0 + $keep_out}] [$box yMax]]
  }
  return $obstructions
}

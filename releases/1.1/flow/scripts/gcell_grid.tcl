# GCELL GRID
# The router's checker cuts the die into tiles of seven gcells. set_gcell_step lays a grid of
# square gcells of STEP database units over the die, from its lower left corner, so that a check
# can choose where the tile edges lie (releases/1.1/flow/checks/route_drc.tcl, releases/1.1/flow/scripts/eco_check.tcl).
proc set_gcell_step {block step} {
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  }
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {int(ceil([$die dx] / double($step))) + 1}] $step
  $grid addGridPatternY [$die yMin] [expr {int(ceil([$die dy] / double($step))) + 1}] $step
}

read_lef $::env(ROUTE_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# The output pin of the first driving cell
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set pin $iterm
      break
    }
  }
  if {$pin ne ""} break
}
if {$pin eq ""} {
  error "no driven output pin in $::env(GOOD_DEF)"
}
lassign [lindex [$pin getGeometries] 0] layer rect
set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
set y [expr {([$rect yMin] + [$rect yMax]) / 2}]

# WINDOW
# The checker takes about a quarter of an hour on any layout the size of the block, whatever it
# holds, so the case keeps only the cells in a 6 um window around the pin, without wires.
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
set window [odb::new_Rect [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$window xMin] || [$box yMin] < [$window yMin] || [$box xMax] > [$window xMax] \
      || [$box yMax] > [$window yMax]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] == 0} {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
$block setDieArea $window

# SHORT
# A new net with one M1 wire along the pin
set net [odb::dbNet_create $block route_drc_short]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [$rect xMin] $y
$encoder addPoint [$rect xMax] $y
$encoder end
puts "route_drc_short: [$layer getName] wire over [$pin getName], [llength [$block getInsts]] cells kept"

write_def $::env(CHECK_DEF)

source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(NUM_CORES)

# Positions of a lattice line that reach from before 0 to beyond length
proc lattice {origin pitch length} {
  set positions {}
  for {set position [expr {$origin % $pitch - $pitch}]} {$position <= $length + $pitch} {incr position $pitch} {
    lappend positions $position
  }
  return $positions
}

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
check_macros $block $::env(MACRO_ORIENTATIONS)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# VDD and VSS straps alternate at half the pitch. The M7 pitch keeps at least one strap of each
# net under every bump pad.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps stand every 2.70 um for each net, so that no rail runs more than about 2.7 um to a
# via stack. At 5.40 um, the rows beside the SRAM field, where clock buffers cluster, dropped
# 20 mV on their rails alone (run 007).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.70 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 1.62
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 straps are spread to the deck's V6 spacing, which pdngen's own arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# M5 crosses the SRAMs' M4 supply pins, and M7 is denser over them because no rail runs under
# the field. M6 stays on the core grid, since pdngen would cut the core's M6 under a macro grid
# that has its own, and the buses that cross the field need the M6 tracks.
# Its halo (left, bottom, right, top) is the placement halo, so that every row next to the field
# keeps the core grid's via stacks. A halo of 1.08 um above and below left the last row under
# the field without any, and its rail dropped 23 mV (run 007). Below the SRAMs it is one row
# less than the placement halo, since at 0.54 um the rail at the halo's edge still had no stack,
# and the clock buffers that cluster under the south row dropped 19.4 mV on VSS at 833 ps (run 019).
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO_X) $::env(SRAM_GRID_HALO_BOTTOM) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_supplies $block -floorplanning

# BUMPS
# Each rail's bumps stand on a square lattice, the VSS lattice shifted by BUMP_RAIL_SHIFT in x and y.
# Of all registrations of the lattice on the die, the one with the fewest bumps over the block is
# taken, and among those the one whose bumps stay farthest from the die's edges.
set die [$block getDieArea]
set die_w [$die xMax]
set die_h [$die yMax]
set pitch [to_dbu $::env(BUMP_PITCH)]
set shift [to_dbu $::env(BUMP_RAIL_SHIFT)]
set pad [to_dbu $::env(BUMP_PAD)]
set step [to_dbu 0.5]

set best {}
for {set x0 0} {$x0 < $pitch} {incr x0 $step} {
  for {set y0 0} {$y0 < $pitch} {incr y0 $step} {
    set count 0
    set margin $pitch
    foreach {origin_x origin_y} [list $x0 $y0 [expr {$x0 + $shift}] [expr {$y0 + $shift}]] {
      set inside_x 0
      foreach x [lattice $origin_x $pitch $die_w] {
        if {$x > 0 && $x < $die_w} { incr inside_x }
        set margin [expr {min($margin, abs($x), abs($x - $die_w))}]
      }
      set inside_y 0
      foreach y [lattice $origin_y $pitch $die_h] {
        if {$y > 0 && $y < $die_h} { incr inside_y }
        set margin [expr {min($margin, abs($y), abs($y - $die_h))}]
      }
      incr count [expr {$inside_x * $inside_y}]
    }
    if {$best == "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $margin > [lindex $best 1])} {
      set best [list $count $margin $x0 $y0]
    }
  }
}
lassign $best count margin x0 y0
puts [format "bump registration (%.2f, %.2f) um: %d bumps over the block, nearest %.2f um from an edge" \
  [to_um $x0] [to_um $y0] $count [to_um $margin]]

file mkdir [file dirname $::env(BUMPS_CSV)]
set table [open $::env(BUMPS_CSV) w]
puts $table "net,bump_x_um,bump_y_um,layer,x0_um,y0_um,x1_um,y1_um"
foreach {net_name origin_x origin_y} [list VDD $x0 $y0 VSS [expr {$x0 + $shift}] [expr {$y0 + $shift}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $::env(TOP_LAYER)} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bumps 0
  foreach x [lattice $origin_x $pitch $die_w] {
    if {$x <= 0 || $x >= $die_w} continue
    foreach y [lattice $origin_y $pitch $die_h] {
      if {$y <= 0 || $y >= $die_h} continue
      set segments 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set cx0 [expr {max($sx0, $x - $pad / 2, 0)}]
        set cy0 [expr {max($sy0, $y - $pad / 2, 0)}]
        set cx1 [expr {min($sx1, $x + $pad / 2, $die_w)}]
        set cy1 [expr {min($sy1, $y + $pad / 2, $die_h)}]
        if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
        puts $table [format "%s,%.3f,%.3f,%s,%.3f,%.3f,%.3f,%.3f" $net_name [to_um $x] [to_um $y] \
          $::env(TOP_LAYER) [to_um $cx0] [to_um $cy0] [to_um $cx1] [to_um $cy1]]
        incr segments
      }
      if {$segments == 0} {
        error [format "no %s strap under the bump pad at (%.3f, %.3f)" $net_name [to_um $x] [to_um $y]]
      }
      incr bumps
    }
  }
  puts "$net_name: $bumps bumps"
}
close $table

file mkdir [file dirname $::env(PDN_ODB)]
write_db $::env(PDN_ODB)

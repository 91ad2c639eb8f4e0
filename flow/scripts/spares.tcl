source [file join [file dirname [info script]] pnr_util.tcl]

# SPARE CELLS
# Groups of spare cells for later fixes in metal alone, placed and fixed on the grid's database
# before global placement, so that the placer works around them. SPARE_GROUPS lists each group's
# centre, threshold voltage and clock. A group is two rows of cells side by side, in the two rows
# nearest its centre:
#   row 1: scan flop, NAND2, NOR2, AOI22, XOR2, inverter, TIEHI
#   row 2: scan flop, NAND2, NOR2, OAI22, buffer, inverter, TIELO
# Every input is held by the group's TIEHI or TIELO, each flop's D by the TIELO, and every output
# is left open. Each flop's CLK is on its clock's port net, so that the tree builder puts it on a
# leaf of that clock like any register. place.tcl puts the flops in the scan chains. Gates and
# ties are dont_touch from here on; the flops only after the clock tree and its hold repair
# (cts.tcl), since the tree builder and hold repair connect their pins.
read_db $::env(PDN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Cells of a group: name, master without its library suffix, row, and the tie of its inputs
set group_cells {
  dff0  SDFHx2   0 lo
  nand0 NAND2x2  0 lo
  nor0  NOR2x2   0 hi
  aoi0  AOI22x1  0 lo
  xor0  XOR2x2   0 lo
  inv0  INVx2    0 lo
  tiehi TIEHIx1  0 -
  dff1  SDFHx2   1 lo
  nand1 NAND2x2  1 lo
  nor1  NOR2x2   1 hi
  oai0  OAI22x1  1 hi
  buf0  BUFx3    1 lo
  inv1  INVx2    1 hi
  tielo TIELOx1  1 -
}
set suffix {LVT L SLVT SL RVT R}

# OCCUPIED SITES
# Each row's occupied stretches: fixed cells (taps), blockages (the SRAMs with their halos and the
# gap between the SRAM rows), and the spares as they are placed.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set site_w [[[lindex $rows 0 1] getSite] getWidth]
set row_h [[[lindex $rows 0 1] getSite] getHeight]
set row_ys [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]]
set busy [dict create]
proc mark_busy {y x0 x1} {
  global busy
  dict lappend busy $y [list $x0 $x1]
}
proc is_free {y x0 x1} {
  global busy
  if {![dict exists $busy $y]} {
    return 1
  }
  foreach stretch [dict get $busy $y] {
    lassign $stretch b0 b1
    if {$x0 < $b1 && $x1 > $b0} {
      return 0
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry y row
    if {$y >= [$box yMax] || $y + $row_h <= [$box yMin]} continue
    mark_busy $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $rows {
    lassign $entry y row
    if {$y >= [$box yMax] || $y + $row_h <= [$box yMin]} continue
    mark_busy $y [$box xMin] [$box xMax]
  }
}

# The first x of the free stretch of WIDTH in ROW nearest X, or "" if there is none within
# SPARE_MAX_SHIFT
proc find_place {row width x} {
  global site_w
  set box [$row getBBox]
  set y [$box yMin]
  set origin [$box xMin]
  set first [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site_w)) * $site_w}]
  set steps [expr {int([to_dbu $::env(SPARE_MAX_SHIFT)] / $site_w)}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach sign {1 -1} {
      set x0 [expr {$first + $sign * $step * $site_w}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < $origin || $x1 > [$box xMax]} continue
      if {[is_free $y $x0 $x1]} {
        return $x0
      }
    }
  }
  return ""
}

# GROUPS
set table [open $::env(SPARE_GROUPS)]
set groups {}
foreach line [split [read $table] \n] {
  if {$line == "" || [string match #* $line] || [string match group,* $line]} continue
  lappend groups [lrange [split $line ,] 0 4]
}
close $table
if {[llength $groups] == 0} {
  error "no spare groups in $::env(SPARE_GROUPS)"
}

set clock_nets [dict create]
foreach port {clk_core clk_cfg} {
  set net [[$block findBTerm $port] getNet]
  if {$net == "NULL"} {
    error "clock port $port has no net"
  }
  dict set clock_nets $port $net
}

set count 0
set area 0
foreach group $groups {
  lassign $group name x_um y_um vt clock
  if {![dict exists $suffix $vt]} {
    error "spare group $name: unknown threshold voltage $vt"
  }
  if {![dict exists $clock_nets $clock]} {
    error "spare group $name: unknown clock $clock"
  }
  set x [to_dbu $x_um]
  set y [to_dbu $y_um]

  # The two rows nearest the centre, the lower one first
  set pair ""
  set best ""
  for {set i 0} {$i < [llength $row_ys] - 1} {incr i} {
    set y0 [lindex $row_ys $i]
    if {[lindex $row_ys [expr {$i + 1}]] != $y0 + $row_h} continue
    set distance [expr {abs($y0 + $row_h - $y)}]
    if {$best == "" || $distance < $best} {
      set best $distance
      set pair [list $y0 [expr {$y0 + $row_h}]]
    }
  }

  set insts [dict create]
  foreach {cell base row_index tie} $group_cells {
    set master [$db findMaster ${base}_ASAP7_75t_[dict get $suffix $vt]]
    if {$master == "NULL"} {
      error "no master ${base}_ASAP7_75t_[dict get $suffix $vt]"
    }
    dict set insts $cell [odb::dbInst_create $block $master spare_${name}_$cell]
  }

  # Each row's cells side by side, at the free stretch nearest the centre. Rows of the same y in
  # the floorplan's split rows are tried in turn.
  foreach row_index {0 1} {
    set cells [lmap {cell base r tie} $group_cells {
      if {$r != $row_index} continue
      dict get $insts $cell
    }]
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set y_row [lindex $pair $row_index]
    set placed ""
    foreach entry $rows {
      lassign $entry y_candidate row
      if {$y_candidate != $y_row} continue
      set x0 [find_place $row $width $x]
      if {$x0 == ""} continue
      if {$placed == "" || abs($x0 + $width / 2 - $x) < abs([lindex $placed 0] + $width / 2 - $x)} {
        set placed [list $x0 $row]
      }
    }
    if {$placed == ""} {
      error "spare group $name: no free stretch of [to_um $width] um within $::env(SPARE_MAX_SHIFT) um of its centre in the row at [to_um $y_row] um"
    }
    lassign $placed x0 row
    mark_busy $y_row $x0 [expr {$x0 + $width}]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 $y_row
      $inst setPlacementStatus FIRM
      incr x0 [[$inst getMaster] getWidth]
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      incr count
    }
  }

  # Ties, inputs and clocks
  set tie_net(hi) [odb::dbNet_create $block spare_${name}_hi]
  set tie_net(lo) [odb::dbNet_create $block spare_${name}_lo]
  [[dict get $insts tiehi] findITerm H] connect $tie_net(hi)
  [[dict get $insts tielo] findITerm L] connect $tie_net(lo)
  foreach {cell base row_index tie} $group_cells {
    set inst [dict get $insts $cell]
    if {$tie == "-"} continue
    if {[string match SDF* $base]} {
      [$inst findITerm D] connect $tie_net(lo)
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net($tie)
      }
    }
  }
}
global_connect
check_supplies $block

# PROTECTION
# OpenDB skips a dont_touch instance in global connections too, so the supplies come first. The
# flops stay free until the clock tree has connected them.
protect_spares 0
puts [format "spares: %d groups, %d cells, %.1f um2" [llength $groups] $count [expr {$area / 1e6}]]

write_db $::env(SPARE_ODB)

source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(NUM_CORES)

# Nearest row at or beyond y (direction up or nearest) that puts the SRAM's M4 pins on M4 tracks
proc snap_macro_y {block master y {direction nearest}} {
  set core_y [[$block getCoreArea] yMin]
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL"} break
  }
  set pin_y [[[lindex [$mterm getMPins] 0] getBBox] yMin]
  set pin_y [expr {$pin_y + [[[ord::get_db_tech] findLayer M4] getWidth] / 2}]
  set row [expr {$direction == "up" ? int(ceil(($y - $core_y) / double($row_h))) : round(($y - $core_y) / double($row_h))}]
  for {set offset 0} {$offset < $step} {incr offset} {
    foreach candidate [expr {$direction == "up" ? [list [expr {$row + $offset}]] : [list [expr {$row + $offset}] [expr {$row - $offset}]]}] {
      set macro_y [expr {$core_y + $candidate * $row_h}]
      if {($macro_y + $pin_y - $origin) % $step == 0} {
        return $macro_y
      }
    }
  }
  error "no row puts the SRAM pins on M4 tracks"
}

# Pins in list order, evenly from one coordinate to the other along the edge
proc spread_pins {names layer_name edge from to} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [[ord::get_db_block] getDieArea]
  set width [$layer getWidth]
  set length [expr {max(int(ceil([$layer getArea] * pow([[ord::get_db_block] getDbUnitsPerMicron], 2) / $width)), 4 * [$layer getPitch])}]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list [$die xMin] $along]; set size [list $length $width] }
      east  { set location [list [$die xMax] $along]; set size [list $length $width] }
      north { set location [list $along [$die yMax]]; set size [list $width $length] }
      south { set location [list $along [$die yMin]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location [lmap value $location {to_um $value}] \
      -pin_size [lmap value $size {to_um $value}] -force_to_die_boundary
    incr index
  }
}

# TECHNOLOGY AND LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(TOP_LAYER)]
foreach name {V7 M8 V8 M9} {
  if {[$tech findLayer $name] != "NULL"} {
    error "$::env(TECH_LEF) still has layer $name"
  }
}

read_verilog $::env(SYNTH_NETLIST)
link_design erft_aut
set block [ord::get_db_block]

# AREA FROM THE NETLIST
set cell_area 0
set sram_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set srams [tile_buffer_srams $block]
if {[llength $srams] != 8} {
  error "expected 8 tile-buffer SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_w [$sram_master getWidth]
set sram_h [$sram_master getHeight]

# The welltap comes from the library that holds most of the netlist's cells.
set lib_use [dict create]
foreach inst [$block getInsts] {
  dict incr lib_use [[[$inst getMaster] getLib] getName]
}
set tap_master ""
foreach {lib_name count} [lsort -stride 2 -index 1 -integer -decreasing $lib_use] {
  foreach master [[[ord::get_db] findLib $lib_name] getMasters] {
    if {[$master getType] == "CORE_WELLTAP"} {
      set tap_master $master
      break
    }
  }
  if {$tap_master != ""} break
}
if {$tap_master == ""} {
  error "no CORE_WELLTAP master in the cell libraries"
}
set site [$tap_master getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]

# OUTLINE
# The die and core are fixed numbers from RTL freeze, so that a later netlist change cannot move
# the outline. They must lie on the site and row grid, with the first row on the common lattice of
# rows and M4 tracks.
set tap_distance $::env(TAP_DISTANCE)
set halo_x [expr {round([to_dbu $::env(MACRO_HALO_X)] / double($site_w)) * $site_w}]
set halo_y [expr {round([to_dbu $::env(MACRO_HALO_Y)] / double($row_h)) * $row_h}]
lassign [lmap value $::env(DIE_AREA) {to_dbu $value}] die_x0 die_y0 die_w die_h
lassign [lmap value $::env(CORE_AREA) {to_dbu $value}] core_x0 core_y0 core_x1 core_y1
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set margin $core_x0
set m4_pitch [[$tech findLayer M4] getPitch]
set lattice $row_h
while {$lattice % $m4_pitch != 0} {
  incr lattice $row_h
}
if {$die_x0 != 0 || $die_y0 != 0 || $core_y0 != $margin || $die_w - $core_x1 != $margin || $die_h - $core_y1 != $margin \
    || $margin % $lattice != 0 || $core_w % $site_w != 0 || $core_h % $row_h != 0} {
  error "die $::env(DIE_AREA) and core $::env(CORE_AREA) are not centred on the site, row and track lattice"
}
initialize_floorplan -site [$site getName] -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f" \
  [to_um $core_w] [to_um $core_h] [to_um $die_w] [to_um $die_h] [expr {double($core_h) / $core_w}]]

# TRACKS
# The platform's track script is run for the layers of this stack only.
set track_file [open $::env(TRACKS_TCL)]
foreach line [split [read $track_file] \n] {
  if {![regexp {^\s*make_tracks\s+(\S+)} $line -> layer_name]} continue
  set layer [$tech findLayer $layer_name]
  if {$layer == "NULL" || [$layer getType] != "ROUTING"} continue
  if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} continue
  eval $line
}
close $track_file

# SRAM FIELD
# A channel holds the registers for the signal pins of its pair's two SRAMs, with room for hold
# buffers on the inputs, and its rows must stay at least MIN_ROW_BESIDE_MACRO long to get a tap.
set register [[ord::get_db] findMaster $::env(CHANNEL_REGISTER)]
set hold_buffer [[ord::get_db] findMaster $::env(HOLD_BUFFER)]
set inputs 0
set outputs 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] != "SIGNAL" || [string match wmask* [$mterm getName]]} continue
  if {[$mterm getIoType] == "INPUT"} {
    incr inputs
  } else {
    incr outputs
  }
}
set channel_area [expr {2.0 * (($inputs + $outputs) * [$register getWidth] * [$register getHeight] \
  + $inputs * $::env(HOLD_BUFFERS_PER_INPUT) * [$hold_buffer getWidth] * [$hold_buffer getHeight])}]
set channel_rows [expr {$channel_area / ($::env(CHANNEL_DENSITY) * $sram_h)}]
set channel_w [expr {max($channel_rows, [to_dbu $::env(MIN_ROW_BESIDE_MACRO)]) + 2 * $halo_x}]
set channel_w [expr {int(ceil($channel_w / double($site_w))) * $site_w}]
set gap_h [expr {int(ceil([to_dbu $::env(MIN_ROW_GAP)] / double($row_h))) * $row_h}]

set core [$block getCoreArea]
set column_step [expr {int(ceil($sram_w / double($site_w))) * $site_w}]
set field_w [expr {3 * $column_step + $sram_w + 2 * $channel_w}]
set field_h [expr {2 * $sram_h + $gap_h}]
set field_x [expr {[$core xMin] + round(($core_w - $field_w) / 2.0 / $site_w) * $site_w}]
set south_y [snap_macro_y $block $sram_master [expr {[$core yMin] + ($core_h - $field_h) / 2}]]
set north_y [snap_macro_y $block $sram_master [expr {$south_y + $sram_h + $gap_h}] up]

# Columns step by whole sites, so every SRAM sits on the site grid.
# Banks 0-3 form the north row and 4-7 the south row, west to east. The west SRAM of each pair is
# mirrored so that both face their common channel, and the two pairs of a row stand back to back.
set column_x [list $field_x \
  [expr {$field_x + $column_step + $channel_w}] \
  [expr {$field_x + 2 * $column_step + $channel_w}] \
  [expr {$field_x + 3 * $column_step + 2 * $channel_w}]]
foreach sram $srams {
  set bank [bank_index $sram]
  set x [lindex $column_x [expr {$bank % 4}]]
  set y [expr {$bank < 4 ? $north_y : $south_y}]
  set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$sram getName] -location [list [to_um $x] [to_um $y]] -orientation $orient -exact
  $sram setPlacementStatus FIRM
  create_blockage -region [list [to_um [expr {$x - $halo_x}]] [to_um [expr {$y - $halo_y}]] \
    [to_um [expr {$x + $sram_w + $halo_x}]] [to_um [expr {$y + $sram_h + $halo_y}]]]
}

set grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$grid getGridPatternY 0] origin count step
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} continue
    set box [$iterm getBBox]
    if {([$box yMin] + [$box yMax]) / 2 % $step != $origin % $step} {
      error "pin [$iterm getName] of [$sram getName] is off the M4 tracks"
    }
  }
}

# The gap between the SRAM rows keeps every track free for the buses that cross the field.
set gap_x0 [expr {$field_x - $halo_x}]
set gap_x1 [expr {$field_x + $field_w + $halo_x}]
set gap_y0 [expr {$south_y + $sram_h}]
set gap_y1 $north_y
create_blockage -region [list [to_um $gap_x0] [to_um $gap_y0] [to_um $gap_x1] [to_um $gap_y1]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1} continue
  if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($gap_x0 - $x0) / $site_w}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $site_w
  }
  set east_x [expr {$x0 + int(ceil(($gap_x1 - $x0) / double($site_w))) * $site_w}]
  set east_sites [expr {($x1 - $east_x) / $site_w}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $site_w
  }
}
puts [format "channel %.3f um, gap %.3f um, field %.3f x %.3f um at (%.3f %.3f)" \
  [to_um $channel_w] [to_um [expr {$gap_y1 - $gap_y0}]] \
  [to_um $field_w] [to_um [expr {$north_y + $sram_h - $south_y}]] [to_um $field_x] [to_um $south_y]]

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master [$tap_master getName] \
  -endcap_master [$tap_master getName] \
  -halo_width_x [to_um $halo_x] \
  -halo_width_y [to_um $halo_y]

set min_row [to_dbu $::env(MIN_ROW_BESIDE_MACRO)]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    set macro [$sram getBBox]
    if {[$box yMax] <= [$macro yMin] - $halo_y || [$box yMin] >= [$macro yMax] + $halo_y} continue
    if {[$box xMax] - [$box xMin] < $min_row} {
      error [format "row %s beside %s is %.3f um long" [$row getName] [$sram getName] [to_um [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
}

# PINS
# Data lanes are stripes in lane order, lane 0 at the north. The handshake and row-address pins of
# each data interface sit above lane 0, beside the request generator and route unit.
set lanes [llength $srams]
set keepout [to_dbu $::env(PIN_CORNER_KEEPOUT)]
set edge_lo [expr {$margin + $keepout}]
set edge_hi [expr {$die_h - $margin - $keepout}]
foreach {edge interface} {west din east dout} {
  set data [port_names ${interface}_data*]
  set control [lmap name [port_names ${interface}_*] {
    if {[string match ${interface}_data* $name]} continue
    set name
  }]
  set pin_pitch [expr {($edge_hi - $edge_lo) / double([llength $data] + [llength $control])}]
  set control_lo [expr {$edge_hi - [llength $control] * $pin_pitch}]
  spread_pins $control $::env(PIN_LAYER_HORIZONTAL) $edge $edge_hi $control_lo
  set lane_h [expr {($control_lo - $edge_lo) / double($lanes)}]
  set lane_w [expr {[llength $data] / $lanes}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set top [expr {$control_lo - $lane * $lane_h}]
    spread_pins [lrange $data [expr {$lane * $lane_w}] [expr {($lane + 1) * $lane_w - 1}]] \
      $::env(PIN_LAYER_HORIZONTAL) $edge $top [expr {$top - $lane_h}]
  }
}

# Command pins go west of the centre of the north edge, AXI4-Lite east of it, clocks and resets between.
set edge_lo [expr {$margin + $keepout}]
set edge_hi [expr {$die_w - $margin - $keepout}]
set centre [expr {$die_w / 2}]
set clocks [concat [port_names clk_*] [port_names rst_*]]
set command [port_names cmd_*]
set axi [port_names axil_*]
set pin_pitch [expr {($edge_hi - $edge_lo) / double([llength $command] + [llength $axi] + [llength $clocks])}]
set clocks_lo [expr {$centre - [llength $clocks] * $pin_pitch / 2}]
set clocks_hi [expr {$centre + [llength $clocks] * $pin_pitch / 2}]
spread_pins $command $::env(PIN_LAYER_VERTICAL) north $edge_lo $clocks_lo
spread_pins $clocks $::env(PIN_LAYER_VERTICAL) north $clocks_lo $clocks_hi
spread_pins $axi $::env(PIN_LAYER_VERTICAL) north $clocks_hi $edge_hi

# Each scan chain has its input and output side by side, and the chains share the south edge in
# equal slots, with the enables at the centre.
set scan_in [port_names scan_in*]
set scan_out [port_names scan_out*]
set chains [llength $scan_in]
set slot_w [expr {($edge_hi - $edge_lo) / double($chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot_lo [expr {$edge_lo + $chain * $slot_w}]
  spread_pins [list [lindex $scan_in $chain] [lindex $scan_out $chain]] $::env(PIN_LAYER_VERTICAL) south \
    [expr {$slot_lo + 0.25 * $slot_w}] [expr {$slot_lo + 0.5 * $slot_w}]
}
spread_pins [port_names {scan_en scan_mode}] $::env(PIN_LAYER_VERTICAL) south \
  [expr {$centre - $slot_w / 8}] [expr {$centre + $slot_w / 8}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin on the die edge"
  }
}

# REPORT
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight]}]
set tap_total 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $tap_master} {
    set tap_total [expr {$tap_total + $tap_area}]
  }
}
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "utilization %.2f%% (cells %.1f, taps %.1f, SRAMs %.1f, core %.1f um2)" \
  [expr {100 * ($cell_area + $tap_total + $sram_area) / (double($core_w) * $core_h)}] \
  [expr {$cell_area / $dbu2}] [expr {$tap_total / $dbu2}] [expr {$sram_area / $dbu2}] \
  [expr {double($core_w) * $core_h / $dbu2}]]

file mkdir [file dirname $::env(FLOORPLAN_ODB)]
write_db $::env(FLOORPLAN_ODB)

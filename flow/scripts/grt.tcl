source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(NUM_CORES)

# Global route with the congestion and overflow reports captured
proc route_globally {args} {
  utl::teeStringBegin
  set status [catch {global_route -allow_congestion -verbose {*}$args} message]
  set log [utl::teeStringEnd]
  if {$status} {
    error $message
  }
  return $log
}

read_db $::env(CTS_ODB)
read_timing_after_tree
set block [ord::get_db_block]
set report_dir [file dirname $::env(GRT_ODB)]
set start [clock seconds]

# LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set log [route_globally -congestion_report_file $report_dir/congestion.rpt]

# ANTENNAS
set violations [check_antennas]
if {$violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  set violations [check_antennas]
}
puts "antenna violations: $violations"

# TIMING
# Paths that global routing made worse are repaired with the routes kept up to date. A round
# moves cells and reroutes their nets, so up to three rounds are run. The first round always
# repairs slew too, with a margin, since the route-bit nets of about 128 select pins each passed
# the library's 320 ps after extraction while the global-route estimate kept them below it.
# The port budgets count from a register near the mean clock arrival, which the SDC picks as it
# is read. It was read before any wire was estimated, so it is read again on the routes.
estimate_parasitics -global_routing
read_sdc_checked $::env(FUNC_SDC)
estimate_parasitics -global_routing
timing_report
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
set cells_before [llength [$block getInsts]]
for {set round 0} {$round < 3} {incr round} {
  set setup_slack [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
  set hold_slack [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
  if {$round > 0 && $setup_slack >= 0 && $hold_slack >= 0} break
  global_route -start_incremental
  if {$round == 0} {
    repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  free_spare_flops_for_hold $::env(HOLD_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  protect_spares
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  detailed_placement
  check_placement -verbose
  global_connect
  set log [route_globally -end_incremental -congestion_report_file $report_dir/congestion.rpt]
  estimate_parasitics -global_routing
  puts "repair round $round at global route"
  timing_report
}
puts "cells from repair at global route: [expr {[llength [$block getInsts]] - $cells_before}]"
check_supplies $block

# OVERFLOW BY LAYER
# The router's own table, then the share of each layer's capacity used over the SRAM field,
# gcell by gcell, from the routing heat map.
set table [open $report_dir/overflow.txt w]
set lines [split $log \n]
set first [lsearch -regexp $lines {Final congestion report}]
if {$first < 0} {
  error "no final congestion report from the global router"
}
set overflow 0
puts $table "Global route, whole block"
foreach line [lrange $lines [expr {$first + 1}] end] {
  puts $table $line
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} break
}

set field_x0 1e9
set field_y0 1e9
set field_x1 -1e9
set field_y1 -1e9
foreach sram [tile_buffer_srams $block] {
  set box [$sram getBBox]
  set field_x0 [expr {min($field_x0, [to_um [$box xMin]])}]
  set field_y0 [expr {min($field_y0, [to_um [$box yMin]])}]
  set field_x1 [expr {max($field_x1, [to_um [$box xMax]])}]
  set field_y1 [expr {max($field_y1, [to_um [$box yMax]])}]
}
set sram_boxes [lmap sram [tile_buffer_srams $block] {
  set box [$sram getBBox]
  list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}]
puts $table [format "\nSRAM field (%.2f %.2f) to (%.2f %.2f) um, from the routing heat map" \
  $field_x0 $field_y0 $field_x1 $field_y1]
puts $table "The map counts the grid's straps and the SRAMs' obstructions as used tracks, so a gcell under"
puts $table "a strap reads full. M2 to M4 have no capacity over the SRAMs."
puts $table [format "%-6s %-22s %8s %10s %10s %12s" layer region gcells "mean (%)" "max (%)" "full gcells"]
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set first_level [[[ord::get_db_tech] findLayer [lindex [split $::env(SIGNAL_LAYERS) -] 0]] getRoutingLevel]
set last_level [[[ord::get_db_tech] findLayer [lindex [split $::env(SIGNAL_LAYERS) -] 1]] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] != "ROUTING" || [$layer getRoutingLevel] < $first_level || [$layer getRoutingLevel] > $last_level} continue
  set name [$layer getName]
  gui::set_heatmap Routing Layer $name
  gui::set_heatmap Routing rebuild
  set csv $report_dir/congestion_$name.csv
  gui::dump_heatmap Routing $csv
  set file [open $csv]
  gets $file
  set stats [dict create]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$x1 <= $field_x0 || $x0 >= $field_x1 || $y1 <= $field_y0 || $y0 >= $field_y1} continue
    set region "channels and gap"
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach box $sram_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set region "over the SRAMs"
      }
    }
    dict lappend stats $region $value
  }
  close $file
  foreach region {"over the SRAMs" "channels and gap"} {
    if {![dict exists $stats $region]} continue
    set values [dict get $stats $region]
    set full 0
    foreach value $values {
      if {$value >= 100} {
        incr full
      }
    }
    puts $table [format "%-6s %-22s %8d %10.1f %10.1f %12d" $name $region [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] $full]
  }
}
close $table

# CONGESTION MAPS
# M6 alone over the SRAM field, where it is the one layer that crosses the macros east to west,
# and then every layer over the whole block.
gui::set_display_controls "Layers/*" visible false
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Layer $::env(FIELD_LAYER)
gui::set_heatmap Routing rebuild
set margin 2.0
save_image -area [list [expr {$field_x0 - $margin}] [expr {$field_y0 - $margin}] \
  [expr {$field_x1 + $margin}] [expr {$field_y1 + $margin}]] -width 1000 $report_dir/congestion.png
set die [$block getDieArea]
gui::set_heatmap Routing Layer ""
gui::set_heatmap Routing rebuild
save_image -area [list 0 0 [to_um [$die xMax]] [to_um [$die yMax]]] -width 1000 $report_dir/congestion_all.png

# JUDGEMENT
# Detailed routing starts only from a global route without overflow and with timing nearly met.
regexp {Total wirelength: ([0-9.]+) um} $log -> wire_length
set setup_slack [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
set hold_slack [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "global route: overflow %d, wire length %.0f um, setup %.1f ps, hold %.1f ps, %d s" \
  $overflow $wire_length $setup_slack $hold_slack [expr {[clock seconds] - $start}]]
write_db $::env(GRT_ODB)
write_def [file rootname $::env(GRT_ODB)].def
write_guides [file rootname $::env(GRT_ODB)].guide
if {$overflow > 0} {
  error "global route leaves $overflow overflow"
}
if {$setup_slack < -$::env(GRT_SETUP_LOSS) || $hold_slack < -$::env(GRT_HOLD_LOSS)} {
  error [format "timing at global route is short: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

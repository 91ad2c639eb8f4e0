source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(ROUTE_THREADS)

# TIMING ECO ON THE ROUTED DATABASE
# The routed layout is extracted and timed at SS, TT and FF. Slew, setup and hold misses are
# repaired with the routed cells held in place, and the block is then routed again from a new
# global route. The database keeps the router's copy of the technology, without V9 and Pad.
# Every signal wire is removed first, because no route over the kept wires has ended clean. In
# run 007 such a route read 838,443 violations in its first pass, since this session's own
# extraction drops the router's patches from the kept wires. Run 011 extracted in a separate
# session, kept guides only on the changed nets and set the clock nets' rule aside, and four M2
# shorts still stayed at the same places through four attempts, with the nets and new cells
# around them routed and placed again.
read_db [file rootname $::env(ROUTED_DEF)].odb
set corners {SS TT FF}
read_timing_after_tree $corners
set block [ord::get_db_block]
set eco_dir [file dirname $::env(ECO_DEF)]
file mkdir $eco_dir
set start [clock seconds]

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Pins over the library's slew limit at any corner, with the report kept for reading
proc slew_misses {report} {
  report_check_types -max_slew -violators > $report
  return [sta::max_slew_violation_count]
}

proc worst {side} {
  return [get_property [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0] slack]
}

extract $eco_dir/before.spef
puts "before the ECO:"
timing_report $corners
set slew_before [slew_misses $eco_dir/slew_before.rpt]
puts "slew misses before the ECO: $slew_before"

set setup_before [worst max]
set hold_before [worst min]
set repaired 0
if {$slew_before > 0 || $setup_before < $::env(ECO_SETUP_MARGIN) || $hold_before < $::env(ECO_HOLD_MARGIN)} {
  set repaired 1
  # Every cell as routed: master, location and status
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  remove_fillers
  set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  if {[worst max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

  # Cells that the repair left as they were are locked, so that legalisation moves only new and
  # resized ones, and get their status back afterwards.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      lassign [dict get $routed $name] master location status
      $inst setPlacementStatus $status
      if {$master == [[$inst getMaster] getName] && $location == [$inst getLocation]} continue
    }
    lappend changed $inst
  }
  check_placement -verbose

  # Every signal and clock wire is removed, and the block is routed again with the global-route
  # stage's layers and adjustments.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "ECO: [llength $changed] cells added or changed, $unrouted nets unrouted"
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $eco_dir/congestion.rpt
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
} else {
  puts "ECO: nothing to repair"
  file delete -force $eco_dir/drc.rpt
  close [open $eco_dir/drc.rpt w]
}
set drc_file [open $eco_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

write_db [file rootname $::env(ECO_DEF)].odb
write_def $::env(ECO_DEF)

if {$repaired} {
  extract $eco_dir/after.spef
  puts "after the ECO:"
  timing_report $corners
  puts "slew misses after the ECO: [slew_misses $eco_dir/slew_after.rpt]"
}
puts [format "eco: %d router violations, %d s" $violations [expr {[clock seconds] - $start}]]
if {$violations > 0} {
  error "the ECO's route leaves $violations violations"
}

source [file join [file dirname [info script]] pnr_util.tcl]
source [file join [file dirname [info script]] routed_timing.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
set_thread_count $::env(NUM_CORES)

# TIMING ECO ON THE ROUTED DATABASE: REPAIR
# The routed layout is timed at SS, TT and FF on the parasitics that a session of its own
# extracted before this one (extract.tcl), since extraction would drop the router's patches from
# this session's wires, and since that session reads the layout into the platform's technology. Slew, setup and hold misses are repaired with the routed cells held in
# place. The session writes the repaired DEF, every wire still in it, and the list of nets that
# the repair changed. eco_route.tcl then routes only those nets, over the others' wires, and
# eco_splice.py puts their new wiring into the repaired DEF.
read_db [file rootname $::env(ROUTED_DEF)].odb
protect_spares
set corners {SS TT FF}
read_timing_routed $corners $::env(EXTRACT_SPEF)
set block [ord::get_db_block]
set eco_dir [file dirname $::env(ECO_DEF)]
file mkdir $eco_dir
set start [clock seconds]

proc worst {side} {
  return [get_property [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0] slack]
}

# The pins of a net, as instance and terminal names, sorted
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

report_check_types -max_slew -max_capacitance -violators > $eco_dir/slew_before.rpt
set slew_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_before [worst max]
set hold_before [worst min]
set touched [dict create]

# A clock net whose pins read over ECO_CLOCK_SLEW is routed again. The route stage laid some leaf
# nets on M2 and M3 alone: one below u_exit.g_gate[3] had 38 um of M2 and 36 of M3 and 69.9 ps at
# TT at its pins in run 014, where run 012's full route of the same net gave 40 um over M2 to M6.
# The clock pass routes those nets alone, ahead of the repair pass, so that hold is repaired on
# the clock routes of the final layout. In run 023 a leaf routed after the repair moved a launch
# 9.6 ps earlier and left hold at FF with +0.3 ps.
set clock_nets [lsort -unique [lmap entry [clock_pins_over $::env(ECO_CLOCK_SLEW)] {lindex $entry 2}]]
foreach name $clock_nets {
  dict set touched $name [$block findNet $name]
}
puts "ECO $::env(ECO_PASS) pass: [llength $clock_nets] clock nets with pins over $::env(ECO_CLOCK_SLEW) ps: [lrange $clock_nets 0 9]"
if {$::env(ECO_PASS) == "clock"} {
  puts "ECO: clock pass, no repair"
} elseif {[llength $clock_nets] > 0 || $slew_before > 0 || $setup_before < $::env(ECO_SETUP_MARGIN) || $hold_before < $::env(ECO_HOLD_MARGIN)} {
  # Every cell and every signal net as routed
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set routed_nets [dict create]
  set routed_wires [dict create]
  foreach net [signal_nets $block] {
    dict set routed_nets [$net getName] [net_pins $net]
    if {[$net getWire] != "NULL"} {
      dict set routed_wires [$net getName] 1
    }
  }

  # REPAIR
  # The global router starts from the detailed routes, so that the repair's estimates of the new
  # nets come from global routes of their own.
  remove_fillers
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
  # Slew and capacitance are repaired only where the extraction misses the library's limits. The
  # repair times its new nets on wire-load estimates, so within the margin alone it put a BUFx24
  # beside the driver of the output select net (121 loads, 293 ps at 320) in runs 024 and 025,
  # which left the far pins' slew as it was and cost the output paths 23 ps of setup.
  if {$slew_before > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  }
  # The setup test also takes the extracted slack from before the slew repair, whose new nets are
  # on wire-load estimates.
  if {$setup_before < $::env(ECO_SETUP_MARGIN) || [worst max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  free_spare_flops_for_hold $::env(ECO_HOLD_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  protect_spares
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

  # CHANGED NETS
  # A net is routed again when it is new, when its pins changed, when it lost its wires, or when
  # one of its cells was added, resized or moved. The repair can rebuild a net and leave it with
  # its old pins but without its wires, as it did to scan_in[6] and one scan net in run 021.
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] != [net_pins $net]
        || ([dict exists $routed_wires $name] && [$net getWire] == "NULL")} {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  global_route -end_incremental
  puts "ECO: [llength $changed] cells added or changed, [dict size $touched] of [llength [signal_nets $block]] signal nets changed"
} else {
  puts "ECO: nothing to repair"
}
write_def $::env(ECO_REPAIRED_DEF)
set list [open $::env(ECO_ROUTE_NETS) w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
puts [format "ECO: repair %d s" [expr {[clock seconds] - $start}]]

source [file join [file dirname [info script]] pnr_util.tcl]
source [file join [file dirname [info script]] routed_timing.tcl]
set_thread_count $::env(NUM_CORES)

# Strap under a point, in dbu
proc strap_at {net layer x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $layer} continue
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error [format "no %s strap of %s at (%.3f, %.3f) um" $layer [$net getName] [to_um $x] [to_um $y]]
}

read_db $::env(IR_ODB)
set block [ord::get_db_block]

# TIMING AT TT
# PSM takes the wire and via resistances of the platform's RC settings, since the technology LEF
# has none, so RC_TCL is read in both cases. A placed database has ideal clocks and no clock
# buffers, whose power and hot spots it therefore misses: release 1.2's placed database read 21%
# less power and a third less drop than its final one.
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) != ""} {
  read_timing_routed {TT} $::env(IR_SPEF)
  set parasitics $::env(IR_SPEF)
} else {
  read_corners {TT}
  read_sdc_checked $::env(FUNC_SDC)
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ACTIVITY
# Every net but the clocks toggles 0.15 times per clk_core cycle, and the clocks at their SDC
# period, so the power follows the period. That gives release 1.2's final layout at 943 ps the
# 21.7 mW of logic that sign-off measured over its workload; OpenSTA's propagation from the inputs
# gave 42.5 mW on the XOR trees. A global activity runs every gated clock ungated, as the workload
# runs most of them, and toggles the nets held by case analysis or tie cells too, about 0.5 mW.
# It must come before any power is computed: OpenSTA keeps gated-clock activities that it has
# once propagated over a later -global.
set activity 0.15
set_power_activity -global -activity $activity -duty 0.5

# SRAM POWER
# The SRAM's Liberty copy has its power tables removed, so each SRAM draws a fixed IR_SRAM_MW.
set srams [tile_buffer_srams $block]
if {[llength $srams] == 0} {
  error "no $::env(SRAM_MASTER) in $::env(IR_ODB)"
}
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_SRAM_MW) * 1e-3}]
}

# LOGIC POWER
# design_power lists the total and then the sequential, combinational, clock, macro and pad
# groups, four figures each. The macro group, the nets that the SRAMs drive, is left out, since
# PSM takes the fixed power in its place.
report_power
set groups [sta::design_power [sta::cmd_scene]]
set logic_mw [expr {([lindex $groups 3] - [lindex $groups 19]) * 1e3}]
set sram_mw [expr {[llength $srams] * $::env(IR_SRAM_MW)}]

# VOLTAGE SOURCES
# Current enters each net only under its bumps. The grid stage's bumps.csv lists every top-layer
# strap under a bump pad, and sources stand along each strap at most 1 um apart. IR_SOURCES takes
# the points of a sign-off power file instead. Each source is a square as wide as its strap.
if {[info exists ::env(IR_BUMPS_CSV)] == [info exists ::env(IR_SOURCES)]} {
  error "give either IR_BUMPS_CSV or IR_SOURCES"
}
set points {}
if {[info exists ::env(IR_BUMPS_CSV)]} {
  # Points along the bump straps
  set sources_file $::env(IR_BUMPS_CSV)
  set table [open $sources_file]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line ,] net_name bump_x bump_y layer x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 >= $x1 - $x0}]
    set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
    set steps [expr {max(1, int(ceil($length)))}]
    for {set step 0} {$step <= $steps} {incr step} {
      set along [expr {$length * $step / $steps}]
      if {$vertical} {
        lappend points [list $net_name $layer [expr {($x0 + $x1) / 2}] [expr {$y0 + $along}]]
      } else {
        lappend points [list $net_name $layer [expr {$x0 + $along}] [expr {($y0 + $y1) / 2}]]
      }
    }
  }
  close $table
} else {
  # Lines of sources.NET = [[layer, x, y], ...]
  set sources_file $::env(IR_SOURCES)
  set table [open $sources_file]
  foreach line [split [read $table] \n] {
    if {![regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> net_name list]} continue
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]} $list] {
      lappend points [list $net_name $layer $x $y]
    }
  }
  close $table
}

# Supply nets
set supply 0.7
set supply_nets [lmap net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set net
}]

# Source files beside the report
set report_dir [file dirname $::env(IR_REPORT)]
file mkdir $report_dir
set source_files [dict create]
set source_counts [dict create]
foreach net $supply_nets {
  set net_name [$net getName]
  set voltage [expr {[$net getSigType] == "POWER" ? $supply : 0.0}]
  set source_file [file join $report_dir $net_name.vsrc]
  set table [open $source_file w]
  set count 0
  foreach point $points {
    lassign $point point_net layer x y
    if {$point_net != $net_name} continue
    if {$layer != $::env(TOP_LAYER)} {
      error "source of $net_name on $layer, where PSM feeds only the top layer $::env(TOP_LAYER)"
    }
    lassign [strap_at $net $layer [to_dbu $x] [to_dbu $y]] left bottom right top
    puts $table [format "%.3f,%.3f,%.3f,%g" $x $y [to_um [expr {min($right - $left, $top - $bottom)}]] $voltage]
    incr count
  }
  close $table
  if {$count == 0} {
    error "no sources for $net_name in $sources_file"
  }
  dict set source_files $net_name $source_file
  dict set source_counts $net_name $count
}

# STATIC IR DROP
set results {}
set warnings {}
foreach net $supply_nets {
  set net_name [$net getName]
  set voltage [expr {[$net getSigType] == "POWER" ? $supply : 0.0}]
  set voltage_file [file join $report_dir $net_name.voltage.csv]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  utl::teeStringBegin
  set status [catch {
    analyze_power_grid -net $net_name -vsrc [dict get $source_files $net_name] -voltage_file $voltage_file
  } message]
  set log [utl::teeStringEnd]
  if {$status} {
    error "analyze_power_grid on $net_name: $message"
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $log -> psm_watts]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> drop]} {
    error "no IR report for $net_name"
  }

  # PSM warnings, PSM-0021 among them
  lappend warnings {*}[lsearch -all -inline -regexp [split $log \n] {WARNING PSM|PSM-0021}]

  # Worst instance pin
  set worst ""
  set table [open $voltage_file]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line ,] inst pin layer x y node_voltage
    set node_drop [expr {abs($node_voltage - $voltage)}]
    if {$worst == "" || $node_drop > [lindex $worst 0]} {
      set worst [list $node_drop $x $y $inst]
    }
  }
  close $table
  if {$worst == ""} {
    error "no instance voltages in $voltage_file"
  }
  lappend results [list $net_name [expr {$drop * 1e3}] [expr {$drop / $supply * 100}] {*}[lrange $worst 1 3] \
    [expr {$psm_watts * 1e3}]]
  puts [format "ir %s: %.2f mV, %.2f%% of %.2f V, worst at (%s, %s) um %s" $net_name [expr {$drop * 1e3}] \
    [expr {$drop / $supply * 100}] $supply {*}[lrange $worst 1 3]]
}

# REPORT
set core_clock [get_clocks clk_core]
set table [open $::env(IR_REPORT) w]
puts $table "Static IR drop estimate at TT, for planning"
puts $table "database     $::env(IR_ODB)"
puts $table "parasitics   $parasitics"
puts $table [format "clock        clk_core %.0f ps, %s, from %s" [get_property $core_clock period] \
  [expr {[get_property $core_clock is_propagated] ? "propagated" : "ideal"}] $::env(FUNC_SDC)]
puts $table [format "activity     %.2f per clk_core cycle on every net but the clocks, duty 0.5" $activity]
puts $table [format "sources      %s from %s" [join [lmap {name count} $source_counts {list $name $count}] ", "] \
  $sources_file]
puts $table [format "power        %.2f mW: logic %.2f mW, %d SRAMs at %.2f mW, %.2f mW (PSM total %.2f mW)" \
  [expr {$logic_mw + $sram_mw}] $logic_mw [llength $srams] $::env(IR_SRAM_MW) $sram_mw [lindex $results 0 end]]
puts $table ""
puts $table [format "%-4s %8s %7s %10s %10s  %s" net drop_mV drop_% worst_x_um worst_y_um worst_instance]
foreach result $results {
  lassign $result net_name drop_mv drop_pct x y inst
  puts $table [format "%-4s %8.2f %7.2f %10.3f %10.3f  %s" $net_name $drop_mv $drop_pct $x $y $inst]
}
if {[llength $warnings] > 0} {
  puts $table ""
  puts $table [join $warnings \n]
}
close $table

# Summary for the log
puts [format "ir power: %.2f mW, logic %.2f mW, SRAMs %.2f mW" [expr {$logic_mw + $sram_mw}] $logic_mw $sram_mw]

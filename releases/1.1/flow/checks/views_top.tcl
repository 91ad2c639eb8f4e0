source [file join [file dirname [info script]] views_timing.tcl]

# TOP NETLIST
# The top has the block's ports and one instance of the block, wired port to pin, read from the
# port declarations of the view netlist.
set corner $::env(CHECK_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $::env(TOP_DIR)
set in [open $views/erft_aut.v]
set ports {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z_0-9]*)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $in
if {[llength $ports] == 0} {
  error "no port declarations in $views/erft_aut.v"
}
set top_netlist $::env(TOP_DIR)/erft_aut_top.v
set out [open $top_netlist w]
puts $out "module erft_aut_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  puts $out "  [join [lrange $port 0 2]];"
}
puts $out "  erft_aut u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $out "endmodule"
close $out

# VIEWS OF THE CORNER
# The main view gives the late clock-to-output arcs and the second view the early ones. The
# corner's cell libraries serve the driving cell of the SDC.
read_liberty -max $views/erft_aut_$corner.lib
read_liberty -min $views/erft_aut_${corner}_min.lib
foreach lib $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]) {
  read_liberty $lib
}
read_verilog $top_netlist
link_design erft_aut_top

# PORT BUDGETS AT THE TOP
# A port delay against a reference pin inside the block becomes a plain delay against the clock,
# shifted by the pin's clock arrival on the flat block at this corner, less the clock's source
# latency that the top adds again. set_max_delay -ignore_clock_latency keeps the unshifted value,
# so the reset paths are left out of the comparison. Derates on cells inside the block are dropped
# with the cells.
set references [dict get [read_figures $::env(FLAT_FIGURES)] references $corner]
set in [open $::env(VIEW_SDC)]
set text [read $in]
close $in
set source_latency {}
foreach {-> side value clock} [regexp -all -inline -line {^set_clock_latency -source -(early|late) (\S+) \[get_clocks \{(\S+)\}\]} $text] {
  dict set source_latency $clock [expr {$side == "early" ? "min" : "max"}] $value
}
set commands {}
set command ""
foreach line [split $text \n] {
  if {[regexp {^(.*)\\$} $line -> head]} {
    append command "$head "
    continue
  }
  append command $line
  if {![regexp {^\s*(#|$)} $command]} {
    lappend commands $command
  }
  set command ""
}
set counts {kept 0 shifted 0 dropped 0}
foreach command $commands {
  if {[regexp {^current_design\M} $command] || [regexp {^set_timing_derate .*\[get_lib_cells } $command]} {
    dict incr counts dropped
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\]) (.*)-(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
    $command -> name value clock_option clock before side between pin objects]} {
    if {![dict exists $references $pin $side]} {
      error "no clock arrival at $pin on the flat block at $corner"
    }
    set shift [dict get $references $pin $side]
    if {[dict exists $source_latency $clock $side]} {
      set shift [expr {$shift - [dict get $source_latency $clock $side]}]
    }
    set value [expr {$name == "set_input_delay" ? $value + $shift : $value - $shift}]
    eval "$name $value $clock_option $before-$side $between$objects"
    dict incr counts shifted
    continue
  }
  if {[string match *reference_pin* $command]} {
    error "unread reference pin in: $command"
  }
  eval $command
  dict incr counts kept
}
puts "top $corner: SDC commands [dict get $counts kept] kept, [dict get $counts shifted] port delays shifted, [dict get $counts dropped] dropped"
if {[dict get $counts shifted] == 0} {
  error "no port delay against a reference pin in $::env(VIEW_SDC)"
}

# FIGURES
write_figures $::env(FIGURES) [dict create corners [list $corner] clocked [dict create $corner [group_slacks "" 1]]]
report_checks -path_delay min_max -format full_clock -group_path_count 1 > $::env(TOP_DIR)/top_$corner.rpt

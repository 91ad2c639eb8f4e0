source [file join [file dirname [info script]] pnr_util.tcl]
source [file join [file dirname [info script]] gcell_grid.tcl]
set_thread_count $::env(ROUTE_THREADS)

# ECO: THE ROUTER'S CHECKER ON THE SPLICED LAYOUT
# The detailed router in the scratch session does not judge corner spacing between its new vias and
# the held nets' vias: run 014's first splice had two M3 corners 3 nm apart, a VIA34 of a routed
# net beside a VIA23 of a held one, which sign-off's deck found (M3.S.6, 20 nm) and the router's
# report did not. The spliced DEF, with every net a plain net again, is therefore checked with the
# router's own checker. Each held net that a marker names together with a routed net is listed in
# ECO_ROUTE_NETS_NEXT, so that the next attempt routes both. The checker's tiles give false markers
# along their edges, so the layout is checked twice, on the DEF's gcell grid and on a grid of
# ECO_CHECK_STEP, whose tile edges lie elsewhere, and a marker counts only when both checks give it
# with the same type and box. On run 015's first splice the DEF's grid (570 nm) gave 144 markers,
# grids of 600 and 630 nm gave 118 and 53, and the three had 7 in common, each a corner spacing
# between a routed and a held net; the other 137 lay along tile edges. A check of one tile does
# not have these false markers, but takes about 10 minutes on one thread. The final layout is
# judged again as one tile by flow/checks/route_drc.tcl.
read_lef $::env(ROUTE_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set start [clock seconds]

set listed [dict create]
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set listed $name 1
}
close $file

set report [file rootname $::env(ECO_SPLICED_DEF)]_drc.rpt
file delete -force $::env(ECO_ROUTE_NETS_NEXT)

proc read_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -inline -line {violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[llength $markers] / 7 != [regexp -all -line {^\s*violation type:} $text]} {
    error "the checker's report $report has markers that were not read"
  }
  return $markers
}

# {type names x0 y0 x1 y1} of every marker in a check on the current gcell grid
proc check {report} {
  file delete -force $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "the checker wrote no report $report"
  }
  set found {}
  foreach {-> type sources x0 y0 x1 y1} [read_markers $report] {
    set names [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    set cells [lmap {-> name} [regexp -all -inline {inst:(\S+)} $sources] {set name}]
    lappend found [list $type $names $x0 $y0 $x1 $y1 $cells]
  }
  return $found
}

# With ECO_CHECK_CELLS set, a marker also counts when it names a cell with a pin on a routed net.
# A functional ECO places new cells under held wires: in run 017 six M2 wires of held nets ended
# beside new count flops (Lef58EolKeepOut), and markers that named no routed net were passed over.
proc on_routed_net {block cell_name listed} {
  set inst [$block findInst $cell_name]
  if {$inst == "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [dict exists $listed [$net getName]]} {
      return 1
    }
  }
  return 0
}
set check_cells [expr {[info exists ::env(ECO_CHECK_CELLS)] && $::env(ECO_CHECK_CELLS)}]

set first [check $report]
set candidates {}
foreach marker $first {
  set routed [llength [lmap name [lindex $marker 1] {
    if {![dict exists $listed $name]} continue
    set name
  }]]
  if {$routed == 0 && $check_cells} {
    set routed [llength [lmap cell [lindex $marker 6] {
      if {![on_routed_net $block $cell $listed]} continue
      set cell
    }]]
  }
  if {$routed > 0} {
    lappend candidates $marker
  }
}

set again {}
if {[llength $candidates] > 0} {
  set step $::env(ECO_CHECK_STEP)
  set_gcell_step $block $step
  foreach marker [check [file rootname $report]_$step.rpt] {
    dict set again [list [lindex $marker 0] {*}[lrange $marker 2 5]] 1
  }
}

set confirmed 0
set held [dict create]
foreach marker $candidates {
  lassign $marker type names x0 y0 x1 y1
  set found [dict exists $again [list $type $x0 $y0 $x1 $y1]]
  puts "eco check: $type at ($x0, $y0) on [join $names {, }]: [expr {$found ? {in both checks} : {in the first check only}}]"
  if {!$found} continue
  incr confirmed
  foreach name $names {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed $name]} {
      dict set held $name 1
    }
  }
}
puts [format "eco check: %d markers, %d of them on routed nets, %d in both checks, %d held nets named there, %d s" \
  [llength $first] [llength $candidates] $confirmed [dict size $held] [expr {[clock seconds] - $start}]]
if {$confirmed > 0} {
  if {[dict size $held] == 0} {
    error "the checker finds $confirmed markers between routed nets alone"
  }
  set next [open $::env(ECO_ROUTE_NETS_NEXT) w]
  foreach name [lsort [concat [dict keys $listed] [dict keys $held]]] {
    puts $next $name
  }
  close $next
  error "the checker finds $confirmed markers on routed nets; [dict size $held] held nets are listed for the next attempt: [lrange [dict keys $held] 0 9]"
}

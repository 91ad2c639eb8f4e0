source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(ROUTE_THREADS)

# ECO: THE ROUTER'S CHECKER ON THE SPLICED LAYOUT
# The detailed router in the scratch session does not judge corner spacing between its new vias and
# the held nets' vias: run 014's first splice had two M3 corners 3 nm apart, a VIA34 of a routed
# net beside a VIA23 of a held one, which sign-off's deck found (M3.S.6, 20 nm) and the router's
# report did not. The spliced DEF, with every net a plain net again, is therefore checked with the
# router's own checker. Each held net that a marker names together with a routed net is listed in
# ECO_ROUTE_NETS_NEXT, so that the next attempt routes both. The checker's tiles give false markers
# along their edges, so a marker counts only when a check of its own box finds it again. The final
# layout is judged again as one tile by flow/checks/route_drc.tcl.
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
file delete -force $report $::env(ECO_ROUTE_NETS_NEXT)
drt::check_drc -output_file $report
# Each marker on a routed net is checked again in a box of its own, 1 um around it, with a gcell
# grid so coarse that the box lies in one tile, and only a marker found again counts.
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

set candidates {}
foreach {-> type sources x0 y0 x1 y1} [read_markers $report] {
  set names [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  if {[llength [lmap name $names {if {![dict exists $listed $name]} continue; set name}]] > 0} {
    lappend candidates [list $type $names $x0 $y0 $x1 $y1]
  }
}
set total [expr {[llength [read_markers $report]] / 7}]

set die [$block getDieArea]
set grid [$block getGCellGrid]
$grid resetGrid
set step [expr {int(ceil(max([$die dx], [$die dy]) / 7.0 / 1000.0)) * 1000}]
$grid addGridPatternX [$die xMin] [expr {int(ceil([$die dx] / double($step))) + 1}] $step
$grid addGridPatternY [$die yMin] [expr {int(ceil([$die dy] / double($step))) + 1}] $step
set confirmed 0
set held [dict create]
foreach candidate $candidates {
  lassign $candidate type names x0 y0 x1 y1
  set box [list [to_dbu [expr {$x0 - 1.0}]] [to_dbu [expr {$y0 - 1.0}]] [to_dbu [expr {$x1 + 1.0}]] [to_dbu [expr {$y1 + 1.0}]]]
  set again [file rootname $report]_box.rpt
  file delete -force $again
  drt::check_drc -box $box -output_file $again
  set found 0
  foreach {-> type2 sources2 bx0 by0 bx1 by1} [read_markers $again] {
    if {$type2 eq $type && abs($bx0 - $x0) < 0.001 && abs($by0 - $y0) < 0.001 && abs($bx1 - $x1) < 0.001 && abs($by1 - $y1) < 0.001} {
      set found 1
    }
  }
  puts "eco check: $type at ($x0, $y0) on [join $names {, }]: [expr {$found ? {found again} : {not found again in one tile}}]"
  if {!$found} continue
  incr confirmed
  foreach name $names {
    if {![dict exists $listed $name]} {
      dict set held $name 1
    }
  }
}
puts [format "eco check: %d markers, %d of them on routed nets, %d found again, %d held nets named there, %d s" \
  $total [llength $candidates] $confirmed [dict size $held] [expr {[clock seconds] - $start}]]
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

source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(ROUTE_THREADS)

# ECO ROUTE OF THE CHANGED NETS
# A scratch session reads the repaired DEF, removes the wires of the nets to be routed, which
# ECO_ROUTE_NETS lists, and holds every other signal net as a special net whose wires are special
# wires of the same shapes. The global and detailed routers route no special net and treat its
# wires as fixed, so the held nets keep their routed wires exactly, and the routers work on the
# listed nets alone. The session writes its DEF, from which the eco stage takes the listed nets'
# wiring into the repaired DEF.
read_lef $::env(ROUTE_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_REPAIRED_DEF)
set block [ord::get_db_block]
set start [clock seconds]

proc signal_nets {block} {
  lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

# The wire of a net as special wires: its segments and vias as the path iterator gives them, with
# their extensions, and the router's patches, which the iterator leaves out, from the decoder.
# Returns the number of boxes.
proc hold_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set boxes 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  # The router writes each patch as a path of its own, a layer and a point followed by the
  # rectangle's offsets from that point. The wire's codes give the rectangle, which the Tcl
  # decoder cannot return.
  set layer ""
  set point_only 0
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set op [expr {[$wire getOpcode $i] & 0x1f}]
    set data [$wire getData $i]
    switch $op {
      0 {
        set layer [dict get $::layers_by_id $data]
        set x ""
        set y ""
        set point_only 1
      }
      4 { set x $data }
      5 { set y $data }
      11 - 12 - 16 {}
      14 {
        if {!$point_only || $x == "" || $y == ""} {
          error "a patch of [$net getName] does not follow a path's first point"
        }
        set offsets [list $data]
        for {set k 1} {$k <= 3} {incr k} {
          if {([$wire getOpcode [expr {$i + $k}]] & 0x1f) != 11} {
            error "a patch of [$net getName] has [expr {$k}] offsets, not 4"
          }
          lappend offsets [$wire getData [expr {$i + $k}]]
        }
        incr i 3
        lassign $offsets dx0 dy0 dx1 dy1
        odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
          [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
        incr boxes
      }
      default { set point_only 0 }
    }
  }
  odb::dbWire_destroy $wire
  return $boxes
}

set layers_by_id [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layers_by_id [$layer getId] $layer
}

set listed [dict create]
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "net $name of the route list is not in the repaired DEF"
  }
  dict set listed $name $net
}
close $file

set unrouted 0
set held 0
set boxes 0
foreach net [signal_nets $block] {
  if {[dict exists $listed [$net getName]]} {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
    continue
  }
  if {[$net getWire] != "NULL"} {
    incr boxes [hold_as_special $net]
  }
  $net setNonDefaultRule NULL
  $net setSpecial
  incr held
}
puts "eco route: [dict size $listed] nets to route, $unrouted wires removed, $held nets held with $boxes special boxes"

if {[dict size $listed] == 0} {
  error "no net to route: the eco stage runs this session only after a repair"
}

# ROUTE
# The global router routes the listed nets alone, with the route stage's layers and adjustments,
# and the detailed router routes them over the held wires. A pin that has no access point left
# stops the detailed router with DRT-1231; the eco stage then routes the net that blocks it too.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set out_dir [file dirname $::env(ECO_ROUTE_DEF)]
file mkdir $out_dir
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion

# A held net that blocks a new pin, whose access point lies under its wire, gives a marker that
# the router cannot clear, since it may not move the held wire. A pin left without any access
# point stops the router with DRT-1231. The held nets named in the markers, or with wires over
# the cell of a pin without access, are listed for another attempt in ECO_ROUTE_NETS_NEXT.
utl::teeStringBegin
set status [catch {detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1} message]
set log [utl::teeStringEnd]
file delete -force $::env(ECO_ROUTE_NETS_NEXT)
set blocking [dict create]
if {$status} {
  set lines [lsearch -all -inline [split $log\n$message \n] *DRT-1231*]
  if {[llength $lines] == 0} {
    error "the ECO's detailed route stopped: $message"
  }
  foreach line $lines {
    foreach word [regexp -all -inline {[^\s,:()]+} $line] {
      set inst [$block findInst [lindex [split $word /] 0]]
      if {$inst == "NULL"} continue
      set box [$inst getBBox]
      foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox xMax] < [$box xMin] || [$sbox xMin] > [$box xMax] || [$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} continue
            dict set blocking [$net getName] 1
          }
        }
      }
    }
  }
  set cause "DRT-1231 on [llength $lines] pins"
} else {
  write_def $::env(ECO_ROUTE_DEF)
  set drc_file [open $out_dir/drc.rpt]
  set markers [read $drc_file]
  close $drc_file
  set violations [regexp -all -line {^\s*violation type:} $markers]
  puts [format "eco route: %d router violations, %d s" $violations [expr {[clock seconds] - $start}]]
  # A supply net is never routed again, so it is not listed. In run 026 a marker named VSS, which
  # went into the next list and stopped the splice.
  foreach {-> name} [regexp -all -inline -line {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set blocking $name 1
    }
  }
  set cause "$violations router violations"
}
if {!$status && $violations == 0} {
  puts "eco route: clean"
} elseif {[dict size $blocking] == 0} {
  error "the ECO's detailed route ends with $cause, and no held signal net is named there"
} else {
  set next [open $::env(ECO_ROUTE_NETS_NEXT) w]
  foreach name [lsort [concat [dict keys $listed] [dict keys $blocking]]] {
    puts $next $name
  }
  close $next
  error "the ECO's detailed route ends with $cause; [dict size $blocking] held nets are listed for the next attempt: [lrange [dict keys $blocking] 0 9]"
}

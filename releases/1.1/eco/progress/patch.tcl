source releases/1.1/flow/scripts/pnr_util.tcl
set_thread_count $::env(NUM_CORES)

# PROGRESS ECO: SPLICE AND PLACE
# The patch netlist, synthesized alone from aut_progress_patch.sv, is put into release 1.1's final
# database. Its ports are joined to the start's nets by register and port names, new cells take
# free sites near their logic while every start cell stays where it is, and the new flops become
# scan flops in the nearest clk_core chain. eco.tcl then repairs the result and lists the nets to
# route. The start cells are not held: with its setup margin met and no slew miss, the repair only
# adds hold buffers, and eco.tcl locks every unchanged cell while it legalises them. A held cell
# also takes no hold buffer ahead of its pins (RSZ-3009).
read_db $::env(PROGRESS_START_ODB)
set block [ord::get_db_block]
source $::env(PROGRESS_CELLS)

# Fill comes out first and goes back in after the route.
remove_fillers
set start_insts [$block getInsts]

# The pins of a net, as instance and terminal names, sorted
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# REGISTERS
# Synthesis appends the flop type to a register's name (u_regs.aw_held$_SDFF_PN0_), so a
# register is found by the name before the '$', with its bit brackets unescaped.
set registers [dict create]
foreach inst $start_insts {
  if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} [$inst getName] -> register]} {
    set register [string map {\\\[ \[ \\\] \]} $register]
    if {[dict exists $registers $register]} {
      error "register $register matches two cells"
    }
    dict set registers $register $inst
  }
}

proc register_pin {register pin} {
  if {![dict exists $::registers $register]} {
    error "no register $register in the start database"
  }
  set iterm [[dict get $::registers $register] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "register $register has no net on $pin"
  }
  return $iterm
}

# A port meets logic only through buffers, so an input binds to the net after its buffers (an input
# buffer and any hold buffers ahead of it) and an output to the net ahead of its output buffer.
proc is_buffer {inst} {
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "no net on port $name"
  }
  set net [$bterm getNet]
  set buffers 0
  if {[$bterm getIoType] == "INPUT"} {
    while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
      set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
      incr buffers
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set net [[[$iterm getInst] findITerm A] getNet]
        incr buffers
      }
    }
  }
  if {$buffers == 0} {
    error "port $name has no buffer"
  }
  return $net
}

# BINDINGS
# A patch input takes a port's net or the net on a register's pin. A cut register's D pin moves
# to the patch output, and its release 1.1 net becomes the patch input of the same name.
set bindings {
  dout_valid           port dout_valid
  dout_ready           port dout_ready
  core_in_reset        pin  {u_regs.u_core_reset_sync.first_stage D}
  descriptor_done_next pin  {u_out_stage.descriptor_done D}
  axil_arvalid         port axil_arvalid
  axil_arready         port axil_arready
  axil_awvalid         port axil_awvalid
  axil_awready         port axil_awready
  axil_wvalid          port axil_wvalid
  axil_wready          port axil_wready
  aw_held_n            pin  {u_regs.aw_held QN}
  w_held_n             pin  {u_regs.w_held QN}
}
foreach bit {2 3 4 5 6 7} {
  lappend bindings axil_araddr\[$bit\] port axil_araddr\[$bit\]
  lappend bindings axil_awaddr\[$bit\] port axil_awaddr\[$bit\]
  lappend bindings aw_addr_held_n\[$bit\] pin [list u_regs.aw_addr_held\[$bit\] QN]
}
set cuts {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend cuts rdata_next\[$bit\] u_regs.axil_rdata\[$bit\]
}
lappend cuts rresp_next u_regs.axil_rresp\[1\] bresp_next u_regs.axil_bresp\[1\]

set nets [dict create]
foreach {name kind target} $bindings {
  dict set nets $name [expr {$kind == "port" ? [port_net $target] : [[register_pin {*}$target] getNet]}]
}
foreach {name register} $cuts {
  set iterm [register_pin $register D]
  set patched [odb::dbNet_create $block [regsub {\$_.*$} [[$iterm getInst] getName] {}]_patched]
  dict set nets $name [$iterm getNet]
  dict set nets [string map {_next _next_patched} $name] $patched
  $iterm disconnect
  $iterm connect $patched
}

# CELLS
# Flops become the scan flop of the same drive, and keep the register's name under the output
# stage, where the changed RTL holds the count.
set new_insts {}
set new_flops {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  if {[regexp {^DFFHQNx([0-9]+)_(.*)$} $master_name -> drive library]} {
    set master_name SDFHx${drive}_$library
    set name u_out_stage.[string map {\[ \\\[ \] \\\]} $name]
  } else {
    set name progress_patch$name
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {$pin == "CLK"} {
      lappend new_flops $inst
      continue
    }
    if {![dict exists $nets $net_name]} {
      if {![regexp {^_[0-9]+_$} $net_name]} {
        error "patch port $net_name has no binding"
      }
      dict set nets $net_name [odb::dbNet_create $block progress_patch$net_name]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}
puts "progress: [llength $new_insts] cells, [llength $new_flops] flops"

# PLACEMENT
# Each new cell starts at the mean of the pins on its nets, the start's pins fixed and the new
# ones moving, and legalisation then takes the nearest free sites with every start cell locked.
proc pin_point {iterm positions} {
  set inst [$iterm getInst]
  if {[dict exists $positions $inst]} {
    return [dict get $positions $inst]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set positions [dict create]
foreach inst $new_insts {
  dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] == $inst} continue
        lassign [pin_point $other $positions] px py
        incr x $px
        incr y $py
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $positions $inst]
  $inst setPlacementStatus PLACED
}

set statuses [lmap inst $start_insts {$inst getPlacementStatus}]
foreach inst $start_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_insts status $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
set moved [lmap inst $new_insts {
  lassign [dict get $positions $inst] x y
  lassign [$inst getLocation] lx ly
  expr {abs($lx - $x) + abs($ly - $y)}
}]
puts [format "progress: cells legalised at most %.2f um from their targets" [to_um [tcl::mathfunc::max {*}$moved]]]

# CLOCK
# A new flop takes the nearest leaf net of the clk_core tree with no clock gate above it, so
# that a beat that leaves on the first edge after a stall is counted. Each leaf takes at most
# PROGRESS_SINKS_PER_LEAF of them.
proc ungated_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]] && \
        ![string match INV* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set flops [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] != "CLK" || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $flops] == 0 || [ungated_clock_root $net] != "clk_core"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [[$iterm getInst] getLocation]]
    }
  }
}
if {[llength $leaves] == 0} {
  error "no ungated clk_core leaf"
}
set taken [dict create]
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set best ""
  foreach leaf $leaves {
    lassign $leaf net location
    if {[dict exists $taken $net] && [dict get $taken $net] >= $::env(PROGRESS_SINKS_PER_LEAF)} continue
    lassign $location lx ly
    set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
    if {$best == "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best net distance
  [$flop findITerm CLK] connect $net
  dict incr taken $net
  puts [format "progress: %s on %s, %.1f um from its driver" [$flop getName] [$net getName] [to_um $distance]]
}

# SCAN
# The new flops enter the clk_core chain ahead of the nearest chain flop of that clock, in
# nearest-neighbour order, and take its scan enable.
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]
set next ""
foreach inst $start_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] == "NULL" || [source_port [$inst findITerm CLK]] != "clk_core"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$next == "" || $distance < [lindex $next 1]} {
    set next [list $inst $distance]
  }
}
set next [lindex $next 0]
set scan_net [[$next findITerm SI] getNet]
set enable_net [[$next findITerm SE] getNet]

set order {}
set remaining $new_flops
set driver_location ""
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver_location [[$iterm getInst] getLocation]
  }
}
if {$driver_location == ""} {
  set driver_location [$next getLocation]
}
lassign $driver_location px py
while {[llength $remaining] > 0} {
  set best ""
  foreach flop $remaining {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best == "" || $distance < [lindex $best 1]} {
      set best [list $flop $distance]
    }
  }
  set flop [lindex $best 0]
  lappend order $flop
  set remaining [lsearch -all -inline -not -exact $remaining $flop]
  lassign [$flop getLocation] px py
}
foreach flop $order {
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] connect $enable_net
  set scan_net [[$flop findITerm QN] getNet]
}
[$next findITerm SI] disconnect
[$next findITerm SI] connect $scan_net
puts "progress: [llength $order] flops enter the chain ahead of [$next getName]"

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] != [net_pins $net]} {
    lappend changed $name
  }
}
set list [open $::env(PROGRESS_PATCH_NETS) w]
puts $list [join [lsort $changed] \n]
close $list
puts "progress: [llength $changed] nets changed"

write_db $::env(PROGRESS_PATCHED_ODB)
write_def [file rootname $::env(PROGRESS_PATCHED_ODB)].def

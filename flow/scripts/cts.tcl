source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(NUM_CORES)

# Clock latency of a pin in ps at the slow corner, late side, counted from the input of the
# buffer at its clock's pin
proc latency {pin_name} {
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    error "no clock arrives at $pin_name"
  }
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  return [expr {$arrival - [get_property [get_pins $::reference_pin($clock)] arrival_max_rise]}]
}

# Rising arrival of a pin in ps by corner and side
proc arrivals {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} continue
      dict set times "$corner $side" [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  return $times
}

# Latency by corner, midway between early and late, as the port budgets count it
proc corner_latency {pin_name} {
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[llength $clocks] == 0} {
    return {}
  }
  set clock [get_full_name [lindex $clocks 0]]
  set reference [arrivals $::reference_pin($clock)]
  set times {}
  dict for {key time} [arrivals $pin_name] {
    dict lappend times [lindex $key 0] [expr {$time - [dict get $reference $key]}]
  }
  return [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pin objects one name at a time, since a list of escaped names does not survive as one pattern
proc pins_of {names} {
  return [lmap name $names {get_pins $name}]
}

proc is_buffer {inst} {
  return [expr {[[$inst getMaster] getType] == "CORE" && [regexp {^BUF} [[$inst getMaster] getName]]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# Register clock pins below a net, through buffers and clock gates
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return $sinks
}

proc registers_of {pins} {
  return [lmap pin $pins {
    if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] == $::env(SRAM_MASTER)} continue
    set pin
  }]
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay still wanted below a net: the least over its loads, each gate and each net's registers
# taken as one group at its mean latency.
proc wanted_below {net target} {
  set wanted {}
  set registers {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend wanted [wanted_below [[$inst findITerm Y] getNet] $target]
    } elseif {[is_gate $inst]} {
      lappend wanted [expr {max(0.0, $target - [mean_latency [sinks_below [[$inst findITerm GCLK] getNet]]])}]
    } else {
      lappend registers [pin_name $iterm]
    }
  }
  if {[llength $registers] > 0} {
    lappend wanted [expr {max(0.0, $target - [mean_latency $registers])}]
  }
  return [expr {[llength $wanted] ? [tcl::mathfunc::min {*}$wanted] : 0.0}]
}

# A chain of delay buffers in front of some loads of a net, placed at the first load
proc delay_loads {net iterms count} {
  global delay_buffers
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set pins [lmap iterm $iterms {pin_name $iterm}]
  for {set index 0} {$index < $count} {incr index} {
    incr delay_buffers
    insert_buffer -net [$net getName] -load_pins [pins_of $pins] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
      -location [list [to_um $x] [to_um $y]] -buffer_name clock_delay -net_name clock_delay_net
    set net [[lindex $iterms 0] getNet]
  }
  return $net
}

# Top-down, each load of a net gets the delay that its own subtree still wants beyond what was
# put in above it, in whole buffer steps.
proc balance_below {net target added} {
  set step $::env(CLOCK_DELAY_STEP)
  set registers {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set below [[$inst findITerm Y] getNet]
      set count [expr {int(floor(([wanted_below $below $target] - $added) / $step + 0.5))}]
      if {$count > 0} {
        delay_loads $net [list $iterm] $count
      }
      balance_below $below $target [expr {$added + max(0, $count) * $step}]
    } elseif {[is_gate $inst]} {
      set mean [mean_latency [sinks_below [[$inst findITerm GCLK] getNet]]]
      set count [expr {int(floor(($target - $mean - $added) / $step + 0.5))}]
      if {$count > 0} {
        delay_loads $net [list $iterm] $count
      }
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers] > 0} {
    set mean [mean_latency [lmap iterm $registers {pin_name $iterm}]]
    set count [expr {int(floor(($target - $mean - $added) / $step + 0.5))}]
    if {$count > 0} {
      delay_loads $net $registers $count
    }
  }
}

# Nets of a clock's tree above its clock gates, each with the latency at its driver's output
proc trunk_nets {root} {
  set driver [lindex [lmap iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set found [list [list $root [latency [pin_name $driver]] [[$driver getInst] getLocation]]]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        lappend found [list $output [latency [pin_name [$inst findITerm Y]]] [$inst getLocation]]
        lappend nets $output
      }
    }
  }
  return $found
}

# Connects a clock input to the trunk net whose latency comes nearest below the goal, among the
# nets whose driver lies within CLOCK_HANG_RADIUS (or twice that, and so on), with the distance
# counted at 1 ps per um.
proc hang {iterm trunk goal} {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  for {set radius $::env(CLOCK_HANG_RADIUS)} {$best == "" && $radius < 1000} {set radius [expr {2 * $radius}]} {
    foreach entry $trunk {
      lassign $entry net arrival location
      if {$arrival > $goal} continue
      set distance [to_um [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]]
      if {$distance > $radius} continue
      set cost [expr {$goal - $arrival + $distance}]
      if {$best == "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
  }
  if {$best == ""} {
    set best [lindex [lsort -real -index 1 $trunk] 0]
    puts [format "no trunk net of %s arrives before %.1f ps, the earliest arrives at %.1f ps" \
      [pin_name $iterm] $goal [lindex $best 1]]
    set best [list 0 [lindex $best 0]]
  }
  $iterm connect [lindex $best 1]
  return [lindex $best 1]
}

read_db $::env(PLACE_ODB)
read_corners
read_sdc_checked $::env(FUNC_SDC)
source $::env(RC_TCL)

# The platform estimates clock wires at 51 ohm/um. The trees route on M4 to M7, and M5's 19 ohm/um
# stands for them.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
set block [ord::get_db_block]
set start [clock seconds]
set cells_before [llength [$block getInsts]]

# SRAM CLOCKS OFF THE TREE
# The SRAM write clocks and the read gates are left out of the tree and hung ahead of it later,
# since the tree builder would balance them with the registers.
set srams [tile_buffer_srams $block]
set read_gates {}
foreach sram $srams {
  [$sram findITerm wclk] disconnect
  set gate [[lindex [lmap iterm [[[$sram findITerm rclk] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0] getInst]
  if {![is_gate $gate]} {
    error "rclk of [$sram getName] comes from [$gate getName], not a clock gate"
  }
  [$gate findITerm CLK] disconnect
  lappend read_gates $gate
}

# CLOCK TREES
clock_tree_synthesis -sink_clustering_enable -no_insertion_delay -dont_use_dummy_load -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)
set_propagated_clock [all_clocks]

# ROOT BUFFERS AT THE PINS
# The tree's root buffer sits at the centre of its sinks, which leaves the port's own driver a
# long wire and a slow edge, so each clock port first gets a buffer beside its pin.
set core [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port {clk_core clk_cfg} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$core yMax] - $row_h}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list [to_um $x] [to_um $y]] -buffer_name ${port}_pin_buffer -net_name ${port}_pin
  set pin_buffer [[lindex [loads [$bterm getNet]] 0] getInst]
  set root_net($port) [[$pin_buffer findITerm Y] getNet]
  set reference_pin($port) [pin_name [$pin_buffer findITerm A]]
}

# SUBTREE ROOTS BESIDE THEIR GATES
# The first buffer below a clock gate stands at the centre of the gate's registers. It moves
# beside the gate, so that the weak gate drives a short wire and the buffer the long one.
foreach inst [$block getInsts] {
  if {![is_gate $inst] || $inst in $read_gates} continue
  set gate_loads [loads [[$inst findITerm GCLK] getNet]]
  if {[llength $gate_loads] != 1 || ![is_buffer [[lindex $gate_loads 0] getInst]]} continue
  lassign [$inst getLocation] x y
  set buffer [[lindex $gate_loads 0] getInst]
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $buffer swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
}
detailed_placement
estimate_parasitics -placement

# SLOW TRUNK WIRES
# The tree builder leaves some trunk wires long enough to slow the edge well past the limit. The
# loads at the far end of such a net get a buffer of their own, halfway from the driver to them.
for {set pass 0} {$pass < 3} {incr pass} {
  set repaired 0
  foreach clock {clk_core clk_cfg} {
    set nets [list $root_net($clock)]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      set slow {}
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[get_property [get_pins [pin_name $iterm]] slew_max] > $::env(CLOCK_MAX_SLEW)} {
          lappend slow $iterm
        }
        if {[is_buffer $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[is_gate $inst] && [[$inst findITerm GCLK] getNet] != "NULL"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      }
      if {[llength $slow] == 0} continue
      set x 0
      set y 0
      foreach iterm $slow {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set driver [lindex [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }] 0]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set location [list [to_um [expr {($x / [llength $slow] + $driver_x) / 2}]] \
        [to_um [expr {($y / [llength $slow] + $driver_y) / 2}]]]
      insert_buffer -net [$net getName] -load_pins [pins_of [lmap iterm $slow {pin_name $iterm}]] \
        -buffer_cell $::env(CTS_ROOT_BUFFER) -location $location -buffer_name clock_repeater -net_name clock_repeater_net
      incr repaired
    }
  }
  puts "slow clock nets: $repaired"
  if {$repaired == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# BALANCE
# Each clock gate's registers and each net's own registers form a group. Delay buffers, put in
# as high in the tree as the groups below allow, bring every group near the target latency. The
# clk_cfg tree gets the same target as clk_core.
set delay_buffers 0
set latencies [lsort -real [lmap pin [sinks_below $root_net(clk_core)] {latency $pin}]]
set target [lindex $latencies [expr {int($::env(CLOCK_TARGET_QUANTILE) * ([llength $latencies] - 1))}]]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach clock {clk_core clk_cfg} {
    set latencies [lsort -real [lmap pin [sinks_below $root_net($clock)] {latency $pin}]]
    puts [format "balance pass %d: %s latency %.1f to %.1f ps, mean %.1f ps, target %.1f ps" $pass $clock \
      [lindex $latencies 0] [lindex $latencies end] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $target]
  }
  balance_below $root_net(clk_core) $target 0
  balance_below $root_net(clk_cfg) $target 0
  detailed_placement
  estimate_parasitics -placement
}
puts "delay buffers: $delay_buffers"

# SRAM CLOCKS AHEAD OF THEIR REGISTERS
# Each SRAM's clocks are hung on the clk_core trunk so that they lead the registers that drive
# the SRAM's inputs by CLOCK_SRAM_ADVANCE at the slow corner, which meets the SRAM's hold by
# skew. The write clock gets a buffer of its own beside the pin, and the read clock one after
# its gate, because an SRAM clock pin loads 25 fF.
set trunk [trunk_nets $root_net(clk_core)]
set step $::env(CLOCK_DELAY_STEP)
set hung {}
foreach sram $srams gate $read_gates {
  foreach clock_pin {wclk rclk} {
    set pins {}
    foreach iterm [$sram getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] == "NULL" || ![$iterm isInputSignal] || [string match wmask* $name]} continue
      if {[string match r* $name] == ($clock_pin == "rclk")} {
        lappend pins [pin_name $iterm]
      }
    }

    # Path ends go stale once the timer updates, so their names are read before any latency.
    set starts {}
    foreach path [find_timing_paths -unconstrained -path_delay min -to [pins_of $pins] \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
      set launch_pin [get_full_name [get_property $path startpoint]]
      if {[string first / $launch_pin] < 0 || [get_property $path startpoint_clock] == ""} continue
      lappend starts [file dirname $launch_pin]/CLK
    }
    set starts [lsort -unique $starts]
    if {[llength $starts] == 0} {
      error "no register drives the $clock_pin inputs of [$sram getName]"
    }
    set launch [lmap launch_pin $starts {latency $launch_pin}]
    set goal [expr {[tcl::mathfunc::min {*}$launch] - $::env(CLOCK_SRAM_ADVANCE)}]
    lappend hung [list $sram $gate $clock_pin $goal]
    set launch_pins([pin_name [$sram findITerm $clock_pin]]) $starts
  }
}

# Resizer edits come before the direct database edits, since the parasitics estimate does not
# follow the latter until it is run again.
set halo [to_dbu $::env(MACRO_HALO_X)]
set sram_buffer [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
set hooks {}
foreach phase {resizer database} {
  foreach entry $hung {
    lassign $entry sram gate clock_pin goal

    # The SRAM's clock buffer stands on the channel side of its pins.
    set box [$sram getBBox]
    set pin_box [[$sram findITerm $clock_pin] getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] - $halo - [$sram_buffer getWidth]}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set name [string map {. _ \\ {} [ {} ] {}} [$sram getName]]_$clock_pin
    if {$phase == "resizer" && $clock_pin == "rclk"} {
      insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $::env(CLOCK_SRAM_BUFFER) \
        -location [list [to_um $x] [to_um $y]] -buffer_name ${name}_buffer -net_name $name
    } elseif {$phase == "database" && $clock_pin == "rclk"} {
      set hook [$gate findITerm CLK]
      hang $hook $trunk [expr {$goal - 2 * $step}]
      lappend hooks [list [pin_name [$sram findITerm rclk]] $hook $goal]
    } elseif {$phase == "database"} {
      set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      [$sram findITerm wclk] connect $net
      set hook [$buffer findITerm A]
      hang $hook $trunk [expr {$goal - $step}]
      lappend hooks [list [pin_name [$sram findITerm wclk]] $hook $goal]
    }
  }
}

# Each SRAM clock is then trimmed to its goal, earlier by a nearer trunk net, later by delay buffers.
for {set pass 0} {$pass < 8} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set late {}
  set early {}
  foreach entry $hooks {
    lassign $entry pin hook goal

    # A hook far from its trunk driver gets a repeater beside it, and is trimmed with it.
    if {[get_property [get_pins [pin_name $hook]] slew_max] > $::env(CLOCK_MAX_SLEW)} {
      lassign [[$hook getInst] getLocation] x y
      insert_buffer -net [[$hook getNet] getName] -load_pins [get_pins [pin_name $hook]] \
        -buffer_cell $::env(CTS_ROOT_BUFFER) -location [list [to_um $x] [to_um $y]] \
        -buffer_name clock_repeater -net_name clock_repeater_net
      set hook [[lindex [lmap iterm [[$hook getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }] 0] getInst]
      set hook [$hook findITerm A]
      set hooks [lreplace $hooks [lsearch -exact $hooks $entry] [lsearch -exact $hooks $entry] [list $pin $hook $goal]]
    }
    set error [expr {[latency $pin] - $goal}]
    puts [format "sram clock %s: %+.1f ps from its goal" $pin $error]
    if {$error > $::env(CLOCK_SRAM_LATE)} {
      set driver [lindex [lmap iterm [[$hook getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }] 0]
      lappend late [list $hook [expr {[latency [pin_name $driver]] - $error}]]
    } elseif {$error < -$::env(CLOCK_SRAM_EARLY)} {
      lappend early [list $hook [expr {int(floor(-$error / $step + 0.5))}]]
    }
  }
  if {[llength $late] + [llength $early] == 0} break
  set trunk [trunk_nets $root_net(clk_core)]
  foreach entry $late {
    lassign $entry hook goal
    $hook disconnect
    hang $hook $trunk $goal
  }
  estimate_parasitics -placement
  foreach entry $early {
    lassign $entry hook count
    delay_loads [$hook getNet] [list $hook] $count
  }
}

# CLOCK REPORT
# Per clock and corner, the registers' latency, midway between early and late, and its spread
proc clock_report {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  foreach clock {clk_core clk_cfg} {
    set times {}
    foreach pin [registers_of [sinks_below $::root_net($clock)]] {
      dict for {corner time} [corner_latency $pin] {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set ::mean_latency($clock,$corner) $mean
      puts [format "latency %s %s: %d registers, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" $clock $corner \
        [llength $values] $mean [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }

  # Registers on port paths against their clock's mean
  set pins {}
  set inputs [get_ports -quiet [lmap port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[string match rst_* $name]} continue
    set name
  }]]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $end] >= 0} {
      lappend pins [file dirname $end]/CLK
    }
  }
  set pins [lmap pin $pins {
    if {[llength [get_pins -quiet $pin]] == 0} continue
    set pin
  }]
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] >= 0} {
      lappend pins $start
    }
  }
  set pins [lmap pin [registers_of [lsort -unique $pins]] {
    if {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} continue
    set pin
  }]
  set worst [dict create]
  foreach pin $pins {
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] == 0} {
      puts "port register $pin has no clock"
      continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    dict for {corner time} [corner_latency $pin] {
      set offset [expr {$time - $::mean_latency($clock,$corner)}]
      if {![dict exists $worst $corner] || abs($offset) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $offset $pin]
      }
      if {abs($offset) > $::env(PORT_REGISTER_OFFSET)} {
        dict incr outside $corner
      }
    }
  }
  dict for {corner entry} $worst {
    puts [format "port registers %s: %d, worst %+.1f ps from the mean at %s, %d beyond %s ps" $corner [llength $pins] \
      {*}$entry [expr {[info exists outside] && [dict exists $outside $corner] ? [dict get $outside $corner] : 0}] \
      $::env(PORT_REGISTER_OFFSET)]
  }

  # Lead of each SRAM clock over the earliest register that drives the SRAM's inputs
  set least [dict create]
  foreach {sram_pin starts} [array get ::launch_pins] {
    set sram_time [corner_latency $sram_pin]
    set earliest [dict create]
    foreach launch_pin $starts {
      dict for {corner time} [corner_latency $launch_pin] {
        if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
          dict set earliest $corner $time
        }
      }
    }
    dict for {corner time} $earliest {
      set lead [expr {$time - [dict get $sram_time $corner]}]
      if {![dict exists $least $corner] || $lead < [lindex [dict get $least $corner] 0]} {
        dict set least $corner [list $lead $sram_pin]
      }
    }
  }
  dict for {corner entry} $least {
    puts [format "sram clock lead %s: least %.1f ps at %s" $corner {*}$entry]
  }

  # Slew at every pin of the trees
  set worst_slew 0
  set nets [list $::root_net(clk_core) $::root_net(clk_cfg)]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [pin_name $iterm]
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_gate $inst])} {
        set output [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  puts [format "clock slew: worst %.1f ps at %s" $worst_slew $worst_pin]
}

# CLK_CFG TO CLK_CORE
# The clk_cfg tree's buffers differ from clk_core's, so its mean, midway between early and late,
# is trimmed to clk_core's at the slow corner by delay buffers at its root.
detailed_placement
estimate_parasitics -placement
clock_report
set shift [expr {$::mean_latency(clk_core,SS) - $::mean_latency(clk_cfg,SS)}]
set count [expr {int(floor($shift / $step + 0.5))}]
puts [format "clk_cfg trim: %.1f ps, %d delay buffers" $shift $count]
if {$count > 0} {
  set root_buffer [[lindex [loads $root_net(clk_cfg)] 0] getInst]
  delay_loads $root_net(clk_cfg) [list [$root_buffer findITerm A]] $count
  detailed_placement
  estimate_parasitics -placement
}
puts "clock tree cells: [expr {[llength [$block getInsts]] - $cells_before}]"
clock_report

# TIMING REPAIR
# With the tree built, the SDC is read again, so that the port budgets count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_sdc_checked $::env(FUNC_SDC)
estimate_parasitics -placement
timing_report

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
# Hold repair may use the platform's delay cells, which the synthesis list bars with the other
# fractional drives, since each holds an input port path longer than several plain buffers.
set cells_before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
puts "cells from setup repair: $setup_cells, hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $block

# The spare flops are on their leaves and past hold repair, so they are protected from here on.
protect_spares

# REPORTS
estimate_parasitics -placement
clock_report
timing_report
report_design_area
set report_dir [file dirname $::env(CTS_ODB)]
foreach scene {SS FF} {
  report_clock_skew -scenes $scene
  report_checks -scenes $scene -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_$scene.rpt
}
puts "cts stage: [expr {[clock seconds] - $start}] s"

write_db $::env(CTS_ODB)

source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(SPARE_ODB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc_checked $::env(FUNC_SDC)
source $::env(RC_TCL)

# Scan flops may be resized here, so SDF cells come off the synthesis dont-use list.
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]

set block [ord::get_db_block]

# INPUT CHECKS
check_macros $block $::env(MACRO_ORIENTATIONS)
check_constrained_endpoints

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Both have only QN, so the
# function is unchanged and each chain inverts at every stage. The reset synchronizers have no
# scan twin and stay out of the chains.
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_(.*)$} $master_name -> drive library]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_$library]
    if {$scan_master == "NULL"} {
      error "no scan twin SDFHx${drive}_$library for [$inst getName]"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] == "NULL"} continue
      list [[$iterm getMTerm] getName] [$iterm getNet]
    }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach connection $connections {
      lassign $connection pin net
      [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    lappend flops $inst
  } elseif {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]} {
    lappend unscanned [$inst getName]
  }
}
# The spare flops are scan flops already, and join the chains like the others.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    incr spare_flops
  }
}
puts "spare flops: $spare_flops"
if {[llength $unscanned] > 0} {
  error "[llength $unscanned] flops have no scan twin, first [lindex $unscanned 0]"
}
puts "scan flops: [llength $flops]"

# CLOCK DOMAINS
# A flop's domain is the clock port that its CLK pin traces back to.
set domains [dict create]
foreach flop $flops {
  set port [source_port [$flop findITerm CLK]]
  if {$port == ""} {
    error "no clock port found for [$flop getName]"
  }
  dict lappend domains $port $flop
}

# CHAINS
# Chains are divided between the domains by flop count. A domain's flops are cut into strips by
# x, one strip a chain, and each chain runs north up the west half of its strip and back south
# down the east half, so that both of its ends lie near its pins on the south edge.
set scan_in [port_names scan_in*]
set scan_out [port_names scan_out*]
set chain_count [llength $scan_in]
set total [llength $flops]
set groups {}
set remaining $chain_count
set domain_names [lmap entry [lsort -integer -index 0 [lmap domain [dict keys $domains] {
  list [llength [dict get $domains $domain]] $domain
}]] {lindex $entry 1}]
foreach domain $domain_names {
  set members [dict get $domains $domain]
  set share [expr {$domain == [lindex $domain_names end] ? $remaining :
    max(1, round(double($chain_count) * [llength $members] / $total))}]
  incr remaining -$share
  set members [lmap entry [lsort -integer -index 0 [lmap flop $members {
    list [lindex [$flop getLocation] 0] $flop
  }]] {lindex $entry 1}]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * [llength $members] / $share}]
    set last [expr {($strip + 1) * [llength $members] / $share - 1}]
    lappend groups [list $domain [lrange $members $first $last]]
  }
}
if {$remaining != 0 || [llength $groups] != $chain_count} {
  error "chains were not divided up: [llength $groups] of $chain_count"
}

proc centre_x {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  return [expr {$sum / [llength $insts]}]
}
set groups [lmap entry [lsort -real -index 0 [lmap group $groups {
  list [centre_x [lindex $group 1]] $group
}]] {lindex $entry 1}]
set pairs [lmap entry [lsort -integer -index 0 [lmap input $scan_in output $scan_out {
  list [[[lindex [[$block findBTerm $input] getBPins] 0] getBBox] xMin] [list $input $output]
}]] {lindex $entry 1}]

set scan_enable [[$block findBTerm scan_en] getNet]
foreach group $groups pair $pairs {
  lassign $group domain members
  lassign $pair input output
  set middle [centre_x $members]
  set west {}
  set east {}
  foreach flop $members {
    if {[lindex [$flop getLocation] 0] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set west [lsort -integer -index 0 [lmap flop $west {list [lindex [$flop getLocation] 1] $flop}]]
  set east [lsort -integer -decreasing -index 0 [lmap flop $east {list [lindex [$flop getLocation] 1] $flop}]]
  set chain [lmap entry [concat $west $east] {lindex $entry 1}]

  # A chain must not end on a synchronizer's first stage, so the last flop outside the
  # synchronizers moves to the end.
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    error "chain $input holds only synchronizer flops"
  }
  set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

  set input_term [$block findBTerm $input]
  set previous [$input_term getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block $input]
    $input_term connect $previous
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port's tie-off is replaced by the chain's last QN.
  set output_term [$block findBTerm $output]
  set tie_net [$output_term getNet]
  $output_term disconnect
  $output_term connect $previous
  while {$tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  puts [format "chain %s -> %s: %d flops on %s" $input $output [llength $chain] $domain]
}

# REPAIR
# Functional mode holds scan_en and scan_mode constant, and repair leaves constant nets alone, so
# scan_en would stay one net of 5,178 pins. Their case analysis is lifted for the repair of
# drive and load, since the tester switches both. Synthesis merged the tie cells, one TIEHI for
# the SRAMs' 512 write-mask pins, so every tie load gets its own. Fanout is bounded for this repair
# alone: unbounded, the output select net kept 121 loads on one buffer, and its route failed setup
# at the outputs (runs 025 and 026).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
repair_design
repair_tie_fanout -separation 1 $::env(TIE_HIGH)
repair_tie_fanout -separation 1 $::env(TIE_LOW)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies $block
check_constrained_endpoints

# REPORTS
file mkdir [file dirname $::env(PLACE_ODB)]
estimate_parasitics -placement
report_design_area
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP BLOCK}} {
    incr cells
  }
}
puts "placed cells: $cells"
report_worst_slack -max
report_tns
set report [file join [file dirname $::env(PLACE_ODB)] timing.rpt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report

# Worst setup slack from unit to unit, a unit being the first level of the instance name
set worst [dict create]
set endpoints [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set units {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      lappend units port
    } elseif {[string first . $name] < 0} {
      lappend units top
    } else {
      lappend units [lindex [split $name .] 0]
    }
  }
  set key [join $units " -> "]
  set slack [get_property $path slack]
  dict incr endpoints $key
  dict incr failing $key [expr {$slack < 0}]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
set table [open $report a]
puts $table "\nWorst setup slack (ps) by unit, start -> end, over the 5000 worst endpoints of each group"
puts $table [format "%-44s %8s %9s %8s" path slack endpoints failing]
foreach {key slack} [lsort -stride 2 -index 1 -real $worst] {
  puts $table [format "%-44s %8.1f %9d %8d" $key $slack [dict get $endpoints $key] [dict get $failing $key]]
}
close $table

write_db $::env(PLACE_ODB)
write_def [file rootname $::env(PLACE_ODB)].def

# SHIFT CONSTRAINTS
# The shift SDC is read last, over the func constraints that it redefines, so that a query of its
# own that matches nothing also stops the flow. The platform's clock gates pass the clock with SE
# held at 1, so every scan flop below a gate has a clock in shift as well.
read_sdc_checked $::env(SHIFT_SDC)
check_constrained_endpoints

source [file join [file dirname [info script]] .. scripts pnr_util.tcl]

set failures 0
proc fail {message} {
  global failures
  puts "spare_check: FAIL: $message"
  incr failures
}

# An input that cannot be read ends the check at once.
proc stop {message} {
  puts "spare_check: FAIL: $message"
  exit 1
}

proc note {message} {
  puts "spare_check: note: $message"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc net_name {net} {
  return [expr {$net == "NULL" ? "no net" : [$net getName]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc place_um {point} {
  return [format "(%.3f, %.3f) um" [to_um [lindex $point 0]] [to_um [lindex $point 1]]]
}

# INPUTS
foreach {variable label} {SPARE_GROUPS "group table" SPARE_MAP map CHECK_ODB layout} {
  if {![info exists ::env($variable)] || $::env($variable) == ""} {
    stop "no $label: $variable is not set"
  }
  if {![file isfile $::env($variable)]} {
    stop "no $label $::env($variable)"
  }
}
if {[catch {read_db $::env(CHECK_ODB)} message] || [ord::get_db_block] == "NULL"} {
  stop "cannot read the layout $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]

# GROUP TABLE
set groups [dict create]
set table [open $::env(SPARE_GROUPS)]
set number 0
foreach line [split [read $table] \n] {
  incr number
  if {$line == "" || [string match #* $line] || [string match group,* $line]} continue
  lassign [split $line ,] group x_um y_um vt clock
  if {![regexp {^[A-Z][0-9]+$} $group] || $vt ni {LVT SLVT} || $clock ni {clk_core clk_cfg}} {
    stop "unreadable line $number of $::env(SPARE_GROUPS): $line"
  }
  if {![string is double -strict $x_um] || ![string is double -strict $y_um]} {
    stop "unreadable line $number of $::env(SPARE_GROUPS): $line"
  }
  dict set groups $group [list $vt $clock $x_um $y_um]
}
close $table
if {[dict size $groups] == 0} {
  stop "no groups in $::env(SPARE_GROUPS)"
}

# MAP
# Cells of a group: master without its library suffix, and the tie of its inputs
set kinds {
  dff0  {SDFHx2 lo}   dff1  {SDFHx2 lo}
  nand0 {NAND2x2 lo}  nand1 {NAND2x2 lo}
  nor0  {NOR2x2 hi}   nor1  {NOR2x2 hi}
  aoi0  {AOI22x1 lo}  oai0  {OAI22x1 hi}
  xor0  {XOR2x2 lo}   buf0  {BUFx3 lo}
  inv0  {INVx2 lo}    inv1  {INVx2 hi}
  tiehi {TIEHIx1 -}   tielo {TIELOx1 -}
}
set suffix {LVT L SLVT SL}
set columns group,cell,master,x_um,y_um,orient,clock,vt,setup_slack_ss_ps

set map [dict create]
set table [open $::env(SPARE_MAP)]
set number 0
set header 0
foreach line [split [read $table] \n] {
  incr number
  if {$line == "" || [string match #* $line]} continue
  if {!$header} {
    if {$line != $columns} {
      stop "map line $number is not the header $columns"
    }
    set header 1
    continue
  }
  set fields [split $line ,]
  lassign $fields group cell master x_um y_um orient clock vt slack
  if {[llength $fields] != 9 || ![dict exists $kinds $cell] || ![string is double -strict $x_um]
      || ![string is double -strict $y_um] || $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}
      || $clock ni {clk_core clk_cfg} || $vt ni {LVT SLVT} || ($slack != "" && ![string is double -strict $slack])} {
    stop "unreadable map line $number: $line"
  }
  set name spare_${group}_$cell
  if {[dict exists $map $name]} {
    stop "map line $number repeats $name"
  }
  dict set map $name [list $group $cell $master [to_dbu $x_um] [to_dbu $y_um] $orient $clock $vt]
}
close $table
if {[dict size $map] == 0} {
  stop "no spares in the map $::env(SPARE_MAP)"
}

# The map must hold every cell of every group in the table, with the group's clock and
# threshold voltage.
dict for {name entry} $map {
  lassign $entry group cell master x y orient clock vt
  if {![dict exists $groups $group]} {
    fail "map holds $name of group $group, which is not in $::env(SPARE_GROUPS)"
    continue
  }
  lassign [dict get $groups $group] group_vt group_clock
  if {$vt != $group_vt || $clock != $group_clock} {
    fail "map gives $name $vt on $clock, the group table $group_vt on $group_clock"
  }
  set wanted [lindex [dict get $kinds $cell] 0]_ASAP7_75t_[dict get $suffix $group_vt]
  if {$master != $wanted} {
    fail "map gives $name master $master, not $wanted"
  }
}
dict for {group entry} $groups {
  foreach cell [dict keys $kinds] {
    if {![dict exists $map spare_${group}_$cell]} {
      fail "map lacks spare_${group}_$cell"
    }
  }
}

# LAYOUT CELLS
# One pass over the instances gathers the spares, the cells that the reach counts and the
# control units' registers.
set core [$block getCoreArea]
set units {u_cmd_queue. u_request. u_route. u_regs. u_out_stage. u_tile_buffer.}
set spares [dict create]
set cells {}
set registers [dict create]
set flagged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    set flagged 1
  }
  if {[string match spare_* $name]} {
    dict set spares $name $inst
    if {![dict exists $map $name]} {
      fail "$name is not in the map"
    }
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(FILL|DECAP|TAP)} [$master getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set point [centre $inst]
  lassign $point x y
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
  lappend cells [list $name {*}$point]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    foreach unit $units {
      if {[string match $unit* $name]} {
        dict lappend registers $unit [list $name {*}$point]
      }
    }
  }
}
if {[dict size $spares] == 0} {
  stop "no spare cells in $::env(CHECK_ODB)"
}

# PLACEMENT AND MASTERS
dict for {name entry} $map {
  lassign $entry group cell master x y orient
  if {![dict exists $spares $name]} {
    fail "$name of the map is missing"
    continue
  }
  set inst [dict get $spares $name]
  if {[master_of $inst] != $master} {
    fail "$name is [master_of $inst], not the map's $master"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != $x || $inst_y != $y} {
    fail "$name at [place_um [list $inst_x $inst_y]], not the map's [place_um [list $x $y]]"
  }
  if {[$inst getOrient] != $orient} {
    fail "$name in [$inst getOrient], not the map's $orient"
  }
}

# TIES, INPUTS AND OUTPUTS
# Each tie net holds its tie cell's output and the inputs wanted on it, and nothing else.
dict for {group entry} $groups {
  set wanted [dict create hi [list spare_${group}_tiehi/H] lo [list spare_${group}_tielo/L]]
  foreach cell [dict keys $kinds] {
    set name spare_${group}_$cell
    if {![dict exists $spares $name]} continue
    set inst [dict get $spares $name]
    lassign [dict get $kinds $cell] base tie
    if {$tie == "-"} continue
    if {[string match dff* $cell]} {
      set inputs [list [$inst findITerm D]]
    } else {
      set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
    }
    foreach iterm $inputs {
      if {$iterm == "NULL"} continue
      dict lappend wanted $tie [pin_name $iterm]
      if {[net_name [$iterm getNet]] != "spare_${group}_$tie"} {
        fail "[pin_name $iterm] on [net_name [$iterm getNet]], not spare_${group}_$tie"
      }
    }
    if {[string match dff* $cell]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} continue
      set net [$iterm getNet]
      set loads [concat [lmap load [$net getITerms] {
        if {$load == $iterm} continue
        pin_name $load
      }] [lmap bterm [$net getBTerms] {$bterm getName}]]
      if {[llength $loads] > 0} {
        fail "[pin_name $iterm] drives [join [lrange $loads 0 4] { }]"
      }
    }
  }
  foreach {tie pin} {hi H lo L} {
    set net [$block findNet spare_${group}_$tie]
    if {$net == "NULL"} {
      fail "no tie net spare_${group}_$tie"
      continue
    }
    set tie_cell spare_${group}_tie$tie
    if {[dict exists $spares $tie_cell] && [[dict get $spares $tie_cell] findITerm $pin] != "NULL"
        && [[[dict get $spares $tie_cell] findITerm $pin] getNet] != $net} {
      fail "spare_${group}_$tie is not driven by $tie_cell/$pin"
    }
    set strangers [concat [lmap iterm [$net getITerms] {
      if {[pin_name $iterm] in [dict get $wanted $tie]} continue
      pin_name $iterm
    }] [lmap bterm [$net getBTerms] {$bterm getName}]]
    if {[llength $strangers] > 0} {
      fail "spare_${group}_$tie reaches [join [lrange $strangers 0 4] { }] beside its group's pins"
    }
  }
}

# CLOCKS
# A clock has its tree once its port drives a buffer. Before that the spare flops sit on the port's
# own net, and after it on a leaf driven by a buffer, reached from the port through buffers and
# inverters alone.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set input [input_of $inst]
    if {![regexp {^(BUF|INV)} [master_of $inst]] || $input == "" || [$input getNet] == "NULL"} {
      return [pin_name $driver]
    }
    set net [$input getNet]
  }
  return "a loop of buffers"
}

foreach clock {clk_core clk_cfg} {
  set port [$block findBTerm $clock]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    fail "no clock port $clock"
    continue
  }
  set port_net($clock) [$port getNet]
  set tree($clock) 0
  foreach iterm [$port_net($clock) getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [master_of [$iterm getInst]]]} {
      set tree($clock) 1
    }
  }
  if {!$tree($clock)} {
    note "$clock has no clock tree yet, so its spare flops are checked on the port's net"
  }
}

# SCAN CHAINS
# Where a scan input comes from through buffers and hold delay cells: a scan_in port, another
# flop's QN, or what stopped the trace
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9])} [master_of $inst]]} {
      return [pin_name $driver]
    }
    set net [[input_of $inst] getNet]
  }
  return "no net"
}

# Loads of a scan output through buffers and hold delay cells
proc scan_sinks {iterm} {
  set sinks {}
  set nets {}
  if {[$iterm getNet] != "NULL"} {
    lappend nets [$iterm getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sinks [$bterm getName]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![regexp {^(BUF|HB[0-9])} [master_of $inst]]} {
        lappend sinks [pin_name $load]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Whether a pin is the given pin of a scan flop other than OWN
proc is_scan_flop_pin {block pin own wanted} {
  set slash [string last / $pin]
  if {$slash < 0 || [string range $pin [expr {$slash + 1}] end] != $wanted} {
    return 0
  }
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  return [expr {$inst != "NULL" && [$inst getName] != $own && [string match SDF* [master_of $inst]]}]
}

# The port above a scan enable, through buffers
proc enable_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver == "" || ![string match BUF* [master_of [$driver getInst]]]} {
      return [expr {$driver == "" ? "undriven net [$net getName]" : [pin_name $driver]}]
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  return "no net"
}

# SPARE FLOPS
set flops 0
set flops_flagged 0
set loose_flops {}
set on_leaves 0
dict for {name entry} $map {
  lassign $entry group cell master x y orient clock
  if {![string match dff* $cell] || ![dict exists $spares $name]} continue
  set inst [dict get $spares $name]
  incr flops
  incr flops_flagged [$inst isDoNotTouch]

  set net [[$inst findITerm CLK] getNet]
  if {![info exists tree($clock)]} continue
  if {$tree($clock) && ![$inst isDoNotTouch]} {
    lappend loose_flops $name
  }
  if {$net == "NULL"} {
    fail "$name/CLK has no net"
  } elseif {$net == $port_net($clock)} {
    if {$tree($clock)} {
      fail "$name/CLK on the port net of $clock, beside its tree"
    }
  } elseif {!$tree($clock)} {
    fail "$name/CLK on [$net getName], not the port net of $clock"
  } else {
    set driver [driver_of $net]
    set source [clock_source $net]
    if {$driver == "" || ![string match BUF* [master_of [$driver getInst]]]} {
      fail "$name/CLK on [$net getName], not a leaf driven by a clock buffer"
    } elseif {$source != $clock} {
      fail "$name/CLK traces back to $source, not to $clock through buffers"
    } else {
      incr on_leaves
    }
  }

  set source [scan_source [$inst findITerm SI]]
  if {![string match scan_in* $source] && ![is_scan_flop_pin $block $source $name QN]} {
    fail "$name/SI comes from $source, not a scan input or another flop's QN"
  }
  set sinks [scan_sinks [$inst findITerm QN]]
  if {[llength $sinks] != 1 || !([string match scan_out* [lindex $sinks 0]]
      || [is_scan_flop_pin $block [lindex $sinks 0] $name SI])} {
    fail "$name/QN reaches [expr {[llength $sinks] ? [join [lrange $sinks 0 4] { }] : {nothing}}],\
      not one scan output or another flop's SI"
  }
  set source [enable_source [$inst findITerm SE]]
  if {$source != "scan_en"} {
    fail "$name/SE comes from $source, not scan_en"
  }
}
if {$flops == 0} {
  fail "no spare flops in $::env(CHECK_ODB)"
}
puts "spare_check: $flops spare flops, $on_leaves of them on clock tree leaves"

# DONT_TOUCH
# Gates and ties carry the flag from the spares stage on, and flops once their clock has its tree.
# A layout read from DEF has lost every instance's flag, so the flags are held only when some
# instance carries one.
if {$flagged} {
  set loose {}
  dict for {name inst} $spares {
    if {![string match SDF* [master_of $inst]] && ![$inst isDoNotTouch]} {
      lappend loose $name
    }
  }
  if {[llength $loose] > 0} {
    fail "[llength $loose] spare gates and ties without dont_touch: [join [lrange [lsort $loose] 0 4] { }]"
  }
  if {[llength $loose_flops] > 0} {
    fail "[llength $loose_flops] spare flops on a clock tree without dont_touch: [join [lrange $loose_flops 0 4] { }]"
  }
} else {
  note "no instance is dont_touch, as in a layout read from DEF, so the spares' flags are not checked"
}
puts "spare_check: $flops_flagged of $flops spare flops dont_touch"

# FIGURES
set area 0.0
set members [dict create]
dict for {name inst} $spares {
  if {![dict exists $map $name]} continue
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  dict lappend members [lindex [dict get $map $name] 0] [centre $inst]
}
puts [format "spare_check: %d groups, %d cells, area %.1f um2" [dict size $members] \
  [llength [concat {*}[dict values $members]]] \
  [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]

set centres [dict map {group points} $members {
  set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}]
# Each group within the spare stage's shift of its centre in the group table, half a row allowed
set allowed [expr {$::env(SPARE_MAX_SHIFT) + 0.5}]
dict for {group point} $centres {
  if {![dict exists $groups $group]} continue
  lassign [dict get $groups $group] vt clock x_um y_um
  set shift [to_um [distance $point [list [to_dbu $x_um] [to_dbu $y_um]]]]
  if {$shift > $allowed} {
    fail [format "group %s lies %.1f um from its centre in the group table, over %.1f um" $group $shift $allowed]
  }
}

set spare_flops [lmap {name inst} $spares {
  if {![dict exists $map $name] || ![string match SDF* [master_of $inst]]} continue
  centre $inst
}]

# Reach: the farthest any counted cell lies from its nearest group
set reach ""
foreach entry $cells {
  lassign $entry name x y
  set nearest ""
  dict for {group point} $centres {
    set length [distance [list $x $y] $point]
    if {$nearest == "" || $length < [lindex $nearest 0]} {
      set nearest [list $length $group]
    }
  }
  if {$reach == "" || [lindex $nearest 0] > [lindex $reach 0]} {
    set reach [list {*}$nearest $name $x $y]
  }
}
if {$reach == ""} {
  note "no placed cells in the core, so no reach"
} else {
  lassign $reach length group name x y
  puts [format "spare_check: reach %.1f um, from %s at %s to group %s, over %d cells" [to_um $length] $name \
    [place_um [list $x $y]] $group [llength $cells]]
}

# Groups and spare flops within 20 um of each register of a control unit, the least over the unit
set radius [to_dbu 20]
foreach unit $units {
  if {![dict exists $registers $unit]} {
    note "no registers named $unit*"
    continue
  }
  set fewest_groups ""
  set fewest_flops ""
  foreach entry [dict get $registers $unit] {
    lassign $entry name x y
    set count 0
    dict for {group point} $centres {
      incr count [expr {[distance [list $x $y] $point] <= $radius}]
    }
    if {$fewest_groups == "" || $count < [lindex $fewest_groups 0]} {
      set fewest_groups [list $count $name]
    }
    set count 0
    foreach point $spare_flops {
      incr count [expr {[distance [list $x $y] $point] <= $radius}]
    }
    if {$fewest_flops == "" || $count < [lindex $fewest_flops 0]} {
      set fewest_flops [list $count $name]
    }
  }
  puts [format "spare_check: %s, %d registers: groups within 20 um at least %d (at %s), spare flops %d (at %s)" \
    [string trimright $unit .] [llength [dict get $registers $unit]] {*}$fewest_groups {*}$fewest_flops]
}

if {$failures > 0} {
  puts "spare_check: FAIL: $failures faults"
  exit 1
}
puts "spare_check: PASS"

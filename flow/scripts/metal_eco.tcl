source [file join [file dirname [info script]] pnr_util.tcl]

# METAL-ONLY ECO ON SPARE CELLS
# Moves a register and a few gates of its logic onto the cells of one spare group, in metal alone.
# The spare flop takes the register's D net and its functional loads, while the register keeps
# its place, its inputs and its scan chain. Each spare gate takes a gate's input nets and its
# output net, and the gate keeps its place with its output open. No cell is added, moved or
# resized. The session writes the edited DEF with every wire kept, and the list of nets whose pins
# changed, which eco_route.tcl routes alone over the others' wires.
read_db $::env(METAL_ECO_ODB)
set block [ord::get_db_block]
set group $::env(METAL_ECO_GROUP)
set changed [dict create]

proc pin_of {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "no spare $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

proc touch {net} {
  global changed
  dict set changed [$net getName] 1
  $net setDoNotTouch 0
}

# A load of the scan path only: a scan input, a scan output port, or a buffer or delay cell whose
# loads are all such
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] == "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[lindex [lmap pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set pin
  }] 0] getNet]
  if {$net == "NULL" || [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return [string match scan_out* [[lindex [$net getBTerms] 0] getName]]
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {![scan_load $load]} {
      return 0
    }
  }
  return 1
}

proc output_of {inst} {
  lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0
}

# REGISTER
set register [$block findInst $::env(METAL_ECO_REGISTER)]
if {$register == "NULL"} {
  error "no register $::env(METAL_ECO_REGISTER)"
}
set flop [spare spare_${group}_dff0]
set d_net [[$register findITerm D] getNet]
set q_net [[$register findITerm QN] getNet]
set spare_q_net [[$flop findITerm QN] getNet]
if {$d_net == "NULL" || $q_net == "NULL" || $spare_q_net == "NULL"} {
  error "the register or the spare flop lacks a D or QN net"
}
touch [[$flop findITerm D] getNet]
touch $d_net
touch $q_net
touch $spare_q_net
[$flop findITerm D] disconnect
[$flop findITerm D] connect $d_net
set moved 0
foreach iterm [$q_net getITerms] {
  if {[$iterm isOutputSignal] || [scan_load $iterm]} continue
  $iterm disconnect
  $iterm connect $spare_q_net
  incr moved
}
if {$moved == 0} {
  error "[$register getName] has no functional load"
}
puts "metal eco: [$register getName] -> [$flop getName], $moved loads moved"

# GATES
# Gates of the kinds that the group holds, taken in breadth-first order from the register's D
# and QN nets
set free [dict create NAND2 {nand0 nand1} NOR2 {nor0 nor1} AOI22 {aoi0} OAI22 {oai0} XOR2 {xor0} INV {inv0 inv1} BUF {buf0}]
set wanted $::env(METAL_ECO_GATES)
set gates {}
set seen [dict create]
set nets [list $d_net $q_net]
while {[llength $gates] < $wanted && [llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[llength [$net getITerms]] > 16} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name] || [string match spare_* $name]} continue
    dict set seen $name 1
    if {![regexp {^(NAND2|NOR2|AOI22|OAI22|XOR2|INV|BUF)x[0-9]} [[$inst getMaster] getName] -> kind]} {
      if {[[$inst getMaster] getType] == "CORE" && ![regexp {^(SDF|DFF|ICG|TIE)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin getNet] != "NULL" && [[$pin getNet] getSigType] == "SIGNAL"} {
            lappend nets [$pin getNet]
          }
        }
      }
      continue
    }
    if {[scan_load $iterm] || [llength [dict get $free $kind]] == 0} continue
    set output [output_of $inst]
    if {[$output getNet] == "NULL"} continue
    set cell [lindex [dict get $free $kind] 0]
    dict set free $kind [lrange [dict get $free $kind] 1 end]
    lappend gates [list $inst [spare spare_${group}_$cell]]
    if {[llength $gates] >= $wanted} break
  }
}
if {[llength $gates] < $wanted} {
  error "found [llength $gates] of $wanted gates for group $group"
}
foreach pair $gates {
  lassign $pair gate spare_gate
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set target [$spare_gate findITerm [[$iterm getMTerm] getName]]
    if {$target == "NULL"} {
      error "[$spare_gate getName] has no pin [[$iterm getMTerm] getName]"
    }
    if {[$target getNet] != "NULL"} {
      touch [$target getNet]
      $target disconnect
    }
    touch $net
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
    $target connect $net
  }
  puts "metal eco: [$gate getName] ([[$gate getMaster] getName]) -> [$spare_gate getName]"
}

# OUTPUTS
write_def $::env(ECO_REPAIRED_DEF)
set list [open $::env(ECO_ROUTE_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $list $name
}
close $list
puts "metal eco: [dict size $changed] nets changed"

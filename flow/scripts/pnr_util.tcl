proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Bank j of the tile buffer is the instance of the SRAM master whose name holds g_bank[j].
proc bank_index {inst} {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  return $bank
}

proc tile_buffer_srams {block} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $::env(SRAM_MASTER)} continue
    if {![string match u_tile_buffer* [$inst getName]]} {
      error "SRAM [$inst getName] lies outside u_tile_buffer"
    }
    lappend srams [list [bank_index $inst] $inst]
  }
  set srams [lsort -integer -index 0 $srams]
  set banks [lmap entry $srams {lindex $entry 0}]
  if {[llength [lsort -unique $banks]] != [llength $banks]} {
    error "two SRAMs share a bank index: $banks"
  }
  return [lmap entry $srams {lindex $entry 1}]
}

# The input port that drives a pin through buffers, inverters and clock gates
proc source_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm == "NULL"} {
      set inputs [lmap candidate [$driver getITerms] {
        if {![$candidate isInputSignal]} continue
        set candidate
      }]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# STAGE GUARDS
# Reads an SDC and stops if any of its object queries matched nothing.
proc read_sdc_checked {file} {
  utl::teeStringBegin
  set status [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    error $message
  }
  set misses [lsearch -all -inline -regexp [split $log \n] {not found|no valid objects}]
  if {[llength $misses] > 0} {
    error "[llength $misses] queries in $file match nothing, first: [lindex $misses 0]"
  }
}

# A pin driven by a cell without inputs, a tie cell that the timer's constants may not know yet
proc tied {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# check_setup counts every endpoint as constrained once a set_max_delay has only a -from, as the
# reset bounds do, so endpoints are read one by one. A pin held constant or carrying a clock is
# no data endpoint, nor is an open output (a spare flop's before the scan chains).
proc check_constrained_endpoints {} {
  set unconstrained {}
  set constrained 0
  foreach pin [sta::endpoints] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm != "NULL" && [$iterm isOutputSignal] && [$iterm getNet] == "NULL"} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr constrained
      continue
    }
    if {[sta::pin_sim_logic_value $pin] != "X" || [tied $pin]} continue
    if {[llength [get_property $pin clocks]] > 0} continue
    lappend unconstrained [get_full_name $pin]
  }
  if {[llength $unconstrained] > 0} {
    set unconstrained [lsort -dictionary $unconstrained]
    error "[llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 9] { }]"
  }
  puts "constrained endpoints: $constrained"
}

# Every macro is fixed in an allowed orientation, inside the core, on the site and row grid, and
# clear of every other macro.
proc check_macros {block orientations} {
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_w [[$row getSite] getWidth]
  set row_h [[$row getSite] getHeight]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_w != 0 || ([$box yMin] - [$core yMin]) % $row_h != 0} {
      lappend faults "$name is off the site and row grid at ([to_um [$box xMin]], [to_um [$box yMin]])"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults: [join $faults {; }]"
  }
  puts "macros: [llength $macros] fixed and legal"
}

# Every supply pin sits on a net of its own kind, and every supply net reaches all its pins
# through the grid.
proc supply_pin_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $faults
}

proc check_supplies {block args} {
  set faults [supply_pin_faults $block]
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins off their supply net, first: [lrange $faults 0 9]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    check_power_grid -net [$net getName] {*}$args
  }
}

# TIMING AT EACH CORNER
# The stages repair at SS and FF, and the ECO stage adds TT, where sign-off also reads hold. The
# SRAM's one typical view serves every corner.
proc read_corners {{corners {SS FF}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
    foreach lib $::env($libs) {
      read_liberty -corner $corner $lib
    }
  }
}

# Corners, propagated clocks, the functional SDC and the platform's wire RC, for the stages that
# run after the clock tree
proc read_timing_after_tree {{corners {SS FF}}} {
  read_corners $corners
  set ::clock_tree_built 1
  read_sdc_checked $::env(FUNC_SDC)
  source $::env(RC_TCL)
}

# Worst and total slack and the failing endpoints, by their pin, for setup and hold at each corner
proc timing_report {{scenes {SS FF}}} {
  foreach scene $scenes {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
      set total 0.0
      set kinds [dict create]
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
        set end [get_full_name [get_property $path endpoint]]
        dict incr kinds [expr {[string first / $end] < 0 ? "port" : [regsub {\[[0-9]+\]$} [file tail $end] {}]}]
      }
      if {[dict size $kinds] > 0} {
        puts "$label $scene failing endpoints by pin: $kinds"
      }
      set worst [get_property [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0] slack]
      puts [format "%s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $label $scene $worst $total [llength $paths]]
    }
  }
}

# SPARE CELLS
# Spare gates, ties and tie nets are dont_touch from the spare stage on, and spare flops from the
# clock tree on. The flops' scan nets stay free for hold repair. A DEF keeps no dont_touch, so
# stages that read one mark the spares again.
proc spare_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
  }
}

proc protect_spares {{flops 1}} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ($flops || ![string match SDF* [[$inst getMaster] getName]])} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_[A-Z][0-9]+_(hi|lo)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares protected: $count"
}

# Hold repair may want a delay cell before a spare flop's scan input, and OpenDB refuses to connect
# a pin of a dont_touch instance, so the spare flops whose scan input misses MARGIN (ps) are freed
# for the repair and protected again by protect_spares.
proc free_spare_flops_for_hold {margin} {
  set freed {}
  foreach inst [spare_flops] {
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      $inst setDoNotTouch 0
      lappend freed [$inst getName]
    }
  }
  puts "spare flops freed for hold repair: [llength $freed] [lrange $freed 0 4]"
}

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

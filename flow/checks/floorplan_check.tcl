source [file join [file dirname [info script]] .. scripts pnr_util.tcl]
source [file join [file dirname [info script]] verdict.tcl]

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc pin_centre {bterm axis} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {$axis == "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# Scan inputs and scan outputs reached from a net through buffers, hold delay cells and inverters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$pin == "SI"} {
        lappend sinks [list $inst SI]
      }
    }
  }
  return $sinks
}

# UTILIZATION AT FLOORPLAN
# The outline is fixed, so utilization is a figure and not a target.
set floorplan [odb::read_db [odb::dbDatabase_create] $::env(FLOORPLAN_ODB)]
if {$floorplan == "NULL"} {
  error "cannot read $::env(FLOORPLAN_ODB)"
}
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
puts [format "figure: utilization at floorplan %.2f%%" [expr {100 * $used / ([$core dx] * double([$core dy]))}]]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set manufacturing_grid [$tech getManufacturingGrid]

# OUTLINE
set wanted_die [lmap value $::env(DIE_AREA) {to_dbu $value}]
set wanted_core [lmap value $::env(CORE_AREA) {to_dbu $value}]
verdict [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] == $wanted_die}] \
  [format "die %.3f x %.3f um (fixed %s)" [to_um [$die dx]] [to_um [$die dy]] $::env(DIE_AREA)]
verdict [expr {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] == $wanted_core}] \
  [format "core from %.3f %.3f to %.3f %.3f um (fixed %s)" [to_um [$core xMin]] [to_um [$core yMin]] \
  [to_um [$core xMax]] [to_um [$core yMax]] $::env(CORE_AREA)]
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) <= $::env(ASPECT_TOLERANCE)}] \
  [format "core %.3f x %.3f um, aspect %.4f" [to_um [$core dx]] [to_um [$core dy]] $aspect]

# SRAM FIELD
set srams [tile_buffer_srams $block]
verdict [expr {[llength $srams] == 8}] "[llength $srams] tile-buffer SRAMs"
set boxes [dict create]
foreach sram $srams {
  set bank [bank_index $sram]
  set box [$sram getBBox]
  dict set boxes $bank $box
  set wanted_location [lmap value [lrange $::env(SRAM_FIELD) [expr {2 * $bank}] [expr {2 * $bank + 1}]] {to_dbu $value}]
  verdict [expr {[$sram getLocation] == $wanted_location}] \
    [format "bank %d at (%.3f, %.3f) um (fixed %s)" $bank {*}[lmap value [$sram getLocation] {to_um $value}] \
    [lrange $::env(SRAM_FIELD) [expr {2 * $bank}] [expr {2 * $bank + 1}]]]
  set orient [$sram getOrient]
  set wanted [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  verdict [expr {$orient == $wanted}] "bank $bank orientation $orient (wanted $wanted)"
  verdict [expr {[$sram getPlacementStatus] in {FIRM LOCKED COVER}}] "bank $bank is fixed"
  verdict [expr {[$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0 \
    && ([$box xMin] - [$core xMin]) % $site_w == 0 && ([$box yMin] - [$core yMin]) % $row_h == 0}] \
    [format "bank %d at (%.3f, %.3f) on the manufacturing grid, sites and rows" $bank [to_um [$box xMin]] [to_um [$box yMin]]]

  # Signal pins must face the pair's channel, east for the west SRAM and west for the east one.
  set side [expr {$bank % 2 == 0 ? "east" : "west"}]
  set facing 1
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {($side == "east" && [$pin xMax] != [$box xMax]) || ($side == "west" && [$pin xMin] != [$box xMin])} {
      set facing 0
    }
  }
  verdict $facing "bank $bank signal pins on its $side edge"
}

if {[dict size $boxes] == 8} {
  foreach row {0 4} name {north south} {
    for {set column 0} {$column < 3} {incr column} {
      set west [dict get $boxes [expr {$row + $column}]]
      set east [dict get $boxes [expr {$row + $column + 1}]]
      verdict [expr {[$west xMax] <= [$east xMin] && [$west yMin] == [$east yMin]}] \
        "banks [expr {$row + $column}] and [expr {$row + $column + 1}] side by side, west to east, in the $name row"
    }
    foreach column {0 2} {
      set width [expr {[[dict get $boxes [expr {$row + $column + 1}]] xMin] - [[dict get $boxes [expr {$row + $column}]] xMax]}]
      verdict [expr {$width >= [to_dbu $::env(MIN_CHANNEL)]}] \
        [format "channel of banks %d and %d is %.3f um" [expr {$row + $column}] [expr {$row + $column + 1}] [to_um $width]]
    }
  }
  set north_y [[dict get $boxes 0] yMin]
  set south_top [[dict get $boxes 4] yMax]
  set gap [expr {$north_y - $south_top}]
  verdict [expr {$gap >= [to_dbu $::env(MIN_ROW_GAP)]}] [format "gap between the SRAM rows %.3f um" [to_um $gap]]

  set field_x0 [[dict get $boxes 0] xMin]
  set field_x1 [[dict get $boxes 3] xMax]
  set field_y0 [[dict get $boxes 4] yMin]
  set field_y1 [[dict get $boxes 0] yMax]
  set offset_x [expr {($field_x0 + $field_x1) / 2 - ([$core xMin] + [$core xMax]) / 2}]
  set offset_y [expr {($field_y0 + $field_y1) / 2 - ([$core yMin] + [$core yMax]) / 2}]
  verdict [expr {abs($offset_x) <= $site_w && abs($offset_y) <= [to_dbu 2.16]}] \
    [format "SRAM field centred in the core (off by %.3f, %.3f um)" [to_um $offset_x] [to_um $offset_y]]

  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $field_x0 && [$box xMin] < $field_x1 && [$box yMax] > $south_top && [$box yMin] < $north_y} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$intruders cells in the gap between the SRAM rows"

  set short 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $south_top && [$box yMin] < $north_y && [$box xMax] > $field_x0 && [$box xMin] < $field_x1} {
      incr short
    }
    dict for {bank macro} $boxes {
      if {[$box yMax] <= [$macro yMin] - 2 * $row_h || [$box yMin] >= [$macro yMax] + 2 * $row_h} continue
      if {[$box dx] < [to_dbu $::env(MIN_ROW_BESIDE_MACRO)]} {
        incr short
      }
    }
  }
  verdict [expr {$short == 0}] "$short rows in the gap or shorter than $::env(MIN_ROW_BESIDE_MACRO) um beside an SRAM"
}

# PINS
set sides {din_* west dout_* east cmd_* north axil_* north clk_* north rst_* north scan_* south}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
    }
  }
  if {[llength [$bterm getBPins]] == 0 || [edge_of $bterm] != $wanted} {
    lappend misplaced $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [join [lrange $misplaced 0 4] {, }]"

foreach {interface edge} {din west dout east} {
  set data [port_names ${interface}_data*]
  set lane_w [expr {[llength $data] / 8}]
  set ordered 1
  for {set lane 0} {$lane < 7} {incr lane} {
    set lowest [tcl::mathfunc::min {*}[lmap name [lrange $data [expr {$lane * $lane_w}] [expr {($lane + 1) * $lane_w - 1}]] {
      pin_centre [$block findBTerm $name] y
    }]]
    set highest [tcl::mathfunc::max {*}[lmap name [lrange $data [expr {($lane + 1) * $lane_w}] [expr {($lane + 2) * $lane_w - 1}]] {
      pin_centre [$block findBTerm $name] y
    }]]
    if {$lowest <= $highest} {
      set ordered 0
    }
  }
  verdict $ordered "${interface}_data lanes in order on the $edge edge, lane 0 at the north"
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set far 0
foreach name [concat [port_names clk_*] [port_names rst_*]] {
  if {abs([pin_centre [$block findBTerm $name] x] - $centre) > [$die dx] / 10} {
    incr far
  }
}
verdict [expr {$far == 0}] "clocks and resets within a tenth of the width from the centre of the north edge"

# LAYERS
set lef [open $::env(TECH_LEF)]
set stray [regexp -all -line {^\s*LAYER\s+(V7|M8|V8|M9)\s*$} [read $lef]]
close $lef
verdict [expr {$stray == 0}] "technology LEF defines [expr {$stray ? {} : {no }}]V7, M8, V8 or M9"
set top [$tech findLayer $::env(TOP_LAYER)]
verdict [expr {$::env(TOP_LAYER) == "M7" && $top != "NULL"}] "routing ends at $::env(TOP_LAYER)"
set high {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
    lappend high [[$grid getTechLayer] getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer != "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        lappend high [$net getName]
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "no track, pin or grid shape above $::env(TOP_LAYER) [join [lsort -unique $high] {, }]"
set tracked [lmap grid [$block getTrackGrids] {[$grid getTechLayer] getName}]
set untracked [lmap level {2 3 4 5 6 7} {
  set name M$level
  if {$name in $tracked} continue
  set name
}]
verdict [expr {[llength $untracked] == 0}] "tracks on M2 to M7 [join $untracked {, }]"
set low {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] < 2} {
        lappend low [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $low] == 0}] "no port pin below M2 [join [lrange $low 0 4] {, }]"

# SUPPLIES
set unconnected [llength [supply_pin_faults $block]]
verdict [expr {$unconnected == 0}] "$unconnected supply pins off their supply net"

# SCAN CHAINS
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  puts "note: no scan flops yet, chains not checked"
} else {
  verdict [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flops left out of scan"
  set scan_in [port_names scan_in*]
  set scan_out [port_names scan_out*]
  verdict [expr {[llength $scan_in] == 8 && [llength $scan_out] == 8}] "[llength $scan_in] scan inputs, [llength $scan_out] scan outputs"
  set visited [dict create]
  foreach input $scan_in output $scan_out {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set clocks {}
    set last ""
    set ending ""
    while {$net != "NULL" && $length <= [llength $scan_flops]} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set ending "[llength $sinks] scan sinks after [expr {$last == {} ? $input : [$last getName]}]"
        break
      }
      set sink [lindex $sinks 0]
      if {[llength $sink] == 1} {
        set ending $sink
        break
      }
      set last [lindex $sink 0]
      if {[dict exists $visited [$last getName]]} {
        set ending "loop at [$last getName]"
        break
      }
      dict set visited [$last getName] 1
      lappend clocks [source_port [$last findITerm CLK]]
      incr length
      set net [[$last findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    verdict [expr {$ending == $output && $length > 0}] "chain $input -> $ending, $length flops"
    verdict [expr {[llength $clocks] == 1 && [lindex $clocks 0] != ""}] "chain $input on clocks {$clocks}"
    verdict [expr {$last != "" && ![string match *sync* [$last getName]]}] \
      "chain $input ends on [expr {$last == {} ? {nothing} : [$last getName]}]"
  }
  verdict [expr {[dict size $visited] == [llength $scan_flops]}] \
    "[dict size $visited] of [llength $scan_flops] scan flops in the chains"
  set unenabled 0
  foreach flop $scan_flops {
    if {[source_port [$flop findITerm SE]] != "scan_en"} {
      incr unenabled
    }
  }
  verdict [expr {$unenabled == 0}] "$unenabled scan flops whose SE is not driven from scan_en"
}

finish floorplan_check

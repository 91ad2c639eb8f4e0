read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block == "NULL"} {
  error "no block in $::env(CHECK_ODB)"
}

# CELL COUNTS
# Standard cells count whatever their class, except taps and fill (CORE SPACER also holds decaps).
set cells 0
set flavours [dict create L 0 SL 0]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type != "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavour]} {
    error "no threshold voltage in the name of [$master getName]"
  }
  incr cells
  dict incr flavours $flavour
}
if {$cells == 0} {
  error "no standard cells in $::env(CHECK_ODB)"
}

# SLVT SHARE
set share [expr {double([dict get $flavours SL]) / $cells}]
set summary [join [lmap {flavour count} $flavours {format "%s %d" $flavour $count}] ", "]
set core [$block getCoreArea]
puts [format "cells: %d standard cells (%s)" $cells $summary]
puts [format "utilization: %.1f%% of the core (cells, taps and SRAMs)" [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
if {$share > $::env(SLVT_MAX_SHARE)} {
  puts [format "FAIL: SLVT share %.1f%% (at most %.0f%%)" [expr {100 * $share}] [expr {100 * $::env(SLVT_MAX_SHARE)}]]
  puts "design_figures: FAIL"
  exit 1
}
puts [format "pass: SLVT share %.1f%% (at most %.0f%%)" [expr {100 * $share}] [expr {100 * $::env(SLVT_MAX_SHARE)}]]
puts "design_figures: PASS"

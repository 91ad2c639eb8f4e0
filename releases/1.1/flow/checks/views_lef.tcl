source [file join [file dirname [info script]] verdict.tcl]

proc box_text {box units} {
  return [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] [expr {double([$box xMin]) / $units}] \
    [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# ABSTRACT IN THE SEVEN-METAL TECHNOLOGY
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set lef_file $::env(CHECK_LEF)
utl::teeStringBegin
set status [catch {read_lef $lef_file} message]
set log [utl::teeStringEnd]
verdict [expr {!$status}] "[file tail $lef_file] read [expr {$status ? "with the error $message" : ""}]"
set unread [lsearch -all -inline -regexp [split $log \n] {WARNING|ERROR}]
verdict [expr {[llength $unread] == 0}] "[llength $unread] warnings reading [file tail $lef_file] [lrange $unread 0 2]"
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster erft_aut]
  if {$found != "NULL"} {
    set master $found
  }
}
if {$master == ""} {
  puts "FAIL: no MACRO erft_aut in $lef_file"
  puts "views_lef: FAIL"
  exit 1
}
set tech [ord::get_db_tech]
set top [$tech findLayer $::env(TOP_LAYER)]
set units [$tech getDbUnitsPerMicron]

# Every layer named in the macro must be in the technology, and none above the top layer.
set in [open $lef_file]
set text [read $in]
close $in
set named [lsort -unique [lmap {-> name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $text] {set name}]]
set unknown [lmap name $named {
  if {[$tech findLayer $name] != "NULL"} continue
  set name
}]
verdict [expr {[llength $named] > 0 && [llength $unknown] == 0}] \
  "layers of the abstract [join $named {, }] are in the technology [join $unknown {, }]"
set high [lmap name $named {
  set layer [$tech findLayer $name]
  if {$layer == "NULL" || [$layer getNumber] <= [$top getNumber]} continue
  set name
}]
verdict [expr {[llength $high] == 0}] "no shape above $::env(TOP_LAYER) [join $high {, }]"

# OBSTRUCTIONS
# The block fills M2 to M7 with its signals and grid, so each of M1 to M7 is blocked over the
# whole outline.
set width [$master getWidth]
set height [$master getHeight]
set uncovered {}
for {set level 1} {$level <= [$top getRoutingLevel]} {incr level} {
  set covered 0
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer == "NULL" || [$layer getRoutingLevel] != $level} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered M$level
  }
}
verdict [expr {[llength $uncovered] == 0}] "obstructions over the whole block on M1 to $::env(TOP_LAYER) [join $uncovered {, }]"

# PINS AGAINST THE FINAL DATABASE AND THE PLAN
# Data in on the west and data out on the east, on M4; command, AXI4-Lite, clocks and resets on
# the north and scan on the south, on M5.
set final_db [odb::dbDatabase_create]
if {[odb::read_db $final_db $::env(FINAL_ODB)] == "NULL"} {
  error "cannot read $::env(FINAL_ODB)"
}
set final [[$final_db getChip] getBlock]
set final_units [$final getDbUnitsPerMicron]
set die [$final getDieArea]
set size [format "%.4f x %.4f" [expr {double($width) / $units}] [expr {double($height) / $units}]]
set die_size [format "%.4f x %.4f" [expr {double([$die dx]) / $final_units}] [expr {double([$die dy]) / $final_units}]]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && $size == $die_size}] "size $size um, die $die_size um"
set sides {din_* west dout_* east cmd_* north axil_* north clk_* north rst_* north scan_* south}
set layers {west M4 east M4 north M5 south M5}
set misplaced {}
set moved {}
set missing {}
set ports 0
foreach bterm [$final getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm == "NULL"} {
    lappend missing $name
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
    }
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  set placed [expr {[llength $boxes] > 0 && $wanted != ""}]
  foreach box $boxes {
    set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : [$box yMax] == $height ? "north" : [$box yMin] == 0 ? "south" : "inside"}]
    if {$edge != $wanted || [[$box getTechLayer] getName] != [dict get $layers $wanted]} {
      set placed 0
    }
  }
  if {!$placed} {
    lappend misplaced $name
  }
  set final_boxes [lsort [lmap bpin [$bterm getBPins] {
    lmap box [$bpin getBoxes] {box_text $box $final_units}
  }]]
  set final_boxes [lsort [concat {*}$final_boxes]]
  set lef_boxes [lsort [lmap box $boxes {box_text $box $units}]]
  if {$final_boxes != $lef_boxes || [$mterm getIoType] != [$bterm getIoType]} {
    lappend moved $name
  }
}
set extra [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [$final findBTerm [$mterm getName]] != "NULL"} continue
  $mterm getName
}]
verdict [expr {$ports > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
  "$ports ports of the final database as pins of the abstract [join [lrange [concat $missing $extra] 0 4] {, }]"
verdict [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or layer [join [lrange $misplaced 0 4] {, }]"
verdict [expr {[llength $moved] == 0}] "[llength $moved] pins apart from the final database [join [lrange $moved 0 4] {, }]"
set supplies [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  $mterm getName
}]
verdict [expr {[lsort $supplies] == {VDD VSS}}] "supply pins [join [lsort $supplies] {, }]"

finish views_lef

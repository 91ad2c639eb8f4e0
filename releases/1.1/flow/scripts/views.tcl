source [file join [file dirname [info script]] pnr_util.tcl]
source [file join [file dirname [info script]] routed_timing.tcl]
set_thread_count $::env(NUM_CORES)

# HAND-OFF VIEWS OF THE FINAL LAYOUT
# VIEW=abstract writes the abstract LEF and the netlists, VIEW=sdc the constraints of one mode,
# VIEW_MODE, as plain SDC, and VIEW=liberty the timing models of one corner, VIEW_CORNER. A model is
# written in a session that loads its corner alone, since with several loaded a fast view can take
# the slow corner's clock-to-output and hide hold misses at the top. It is written from a copy of
# the functional SDC without set_driving_cell, which the Makefile passes as FUNC_SDC, since the
# driver would otherwise be counted into every arc of the clock port.
read_db $::env(FINAL_ODB)
file mkdir $::env(VIEWS_DIR)

# LIBERTY CHARACTERIZATION
# write_timing_model leaves out the derates and keeps only the longest clock-to-output path, which
# leaves a view optimistic at the top by tens of ps for the input checks and by over 100 ps for hold
# at some outputs. Its check and clock-to-output values are therefore measured again on the flat
# block with the SDC's input drivers, each from the first load of its port, so that the driver stays
# with the top. The checks keep the block's derates, since a top derates no check. The arcs are
# nominal, since a top derates them as cell delays, with the latest paths in the main view and the
# earliest in a second view, which a top reads for its minimum delays.

# The clock arrival at the single load of each clock port, rising edge, by clock and min or max
proc clock_load_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    if {$name != [get_full_name $port]} {
      error "clock $name is named apart from its port [get_full_name $port], which the model's arcs name"
    }
    set loads [fanout_pins $port]
    if {[llength $loads] != 1} {
      error "clock port [get_full_name $port] drives [llength $loads] pins, not one pin buffer"
    }
    set vertex [lindex [[lindex $loads 0] vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $name \\^ \\(clock prop\\)" [$path tag]]} {
          dict set arrivals $name $side [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
      if {![dict exists $arrivals $name $side]} {
        error "no $side arrival of $name at [get_full_name [lindex $loads 0]]"
      }
    }
  }
  return $arrivals
}

proc fanout_pins {pin} {
  set loads {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    lappend loads [[$edges next] to_pin]
  }
  $edges finish
  return [lsort -unique $loads]
}

# {port clock check rf} -> worst setup or hold constraint of a data input, with derates
proc input_checks {clock_arrivals} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set checks {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach rf {rise fall} {
      foreach {side capture} {max min min max} {
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1] {
          if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end check_role] ni {setup hold}} continue
          set points [get_property $path_end points]
          if {[llength $points] < 2} continue
          set clock [get_name [$path_end target_clk]]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
          set latency [expr {[sta::time_sta_ui [$path_end target_clk_delay]] - [dict get $clock_arrivals $clock $capture]}]
          set margin [sta::time_sta_ui [$path_end margin]]
          set check [$path_end check_role]
          set value [expr {$check == "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
          set key [list $name $clock $check $rf]
          if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
            dict set checks $key $value
          }
        }
      }
    }
  }
  return $checks
}

# {port clock side rf} -> {delays slews} of a clocked output over the loads, without derates
proc output_arcs {loads} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set sram [get_lib_cells -quiet */$::env(SRAM_MASTER)]
  if {[llength $sram] > 0} {
    set_timing_derate -early 1.0 -cell_delay $sram
    set_timing_derate -late 1.0 -cell_delay $sram
  }
  set arcs {}
  foreach load $loads {
    set_load -pin_load $load [all_outputs]
    set clock_arrivals [clock_load_arrivals]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      set found {}
      foreach rf {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) (\S+) } [$path tag] -> clock edge]} continue
            if {![dict exists $clock_arrivals $clock] || [regexp { input |\(clock} [$path tag]]} continue
            if {$edge != "^"} {
              error "$name is launched by a falling edge of $clock"
            }
            set delay [expr {[sta::time_sta_ui [$path arrival]] - [dict get $clock_arrivals $clock $side]}]
            set key [list $clock $side $rf]
            if {![dict exists $found $key] || ($side == "max") == ($delay > [dict get $found $key])} {
              dict set found $key $delay
            }
          }
          $paths finish
        }
      }
      dict for {key delay} $found {
        lassign $key clock side rf
        set slew [sta::time_sta_ui [$vertex slew $rf $side]]
        dict lappend arcs [list $name $clock $side $rf] [list $delay $slew]
      }
    }
  }
  dict for {key entries} $arcs {
    if {[llength $entries] != [llength $loads]} {
      error "[join $key { }] is timed at [llength $entries] of [llength $loads] loads"
    }
  }
  return $arcs
}

proc lib_values {numbers} {
  return "values(\"[join [lmap number $numbers {format %.5f $number}] {, }]\");"
}

# Copies the model with its check and clock-to-output values replaced, side max or min
proc write_patched_model {model file library side checks arcs} {
  set in [open $model]
  set out [open $file w]
  set pin ""
  set related ""
  set type ""
  set table ""
  set replaced 0
  set missing {}
  set used {}
  set kept {}
  set checked [lsort -unique [lmap key [dict keys $checks] {lindex $key 0}]]
  while {[gets $in line] >= 0} {
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(\w+)\s*\((\w+)\)\s*\{} $line -> table
    if {[regexp {^\s*library\s*\(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
      set rf [expr {[string match rise* $table] || [string match *_rise $table] ? "rise" : "fall"}]
      if {$type in {setup_rising hold_rising}} {
        set key [list $pin $related [string map {_rising {}} $type] $rf]
        if {[dict exists $checks $key]} {
          set line "$indent[lib_values [list [dict get $checks $key]]]"
          dict set used $key 1
          incr replaced
        } elseif {$pin in $checked} {
          lappend missing "$pin $type $related $rf"
        } else {
          dict set kept $pin 1
        }
      } elseif {$type == "rising_edge"} {
        set key [list $pin $related $side $rf]
        if {[dict exists $arcs $key]} {
          set column [expr {[string match *transition $table] ? 1 : 0}]
          set line "$indent[lib_values [lmap entry [dict get $arcs $key] {lindex $entry $column}]]"
          dict set used $key 1
          incr replaced
        } else {
          lappend missing "$pin $type $related $rf"
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {[llength $missing] > 0} {
    error "[llength $missing] model values not measured again, first: [lrange $missing 0 4]"
  }
  set extra [lmap key [concat [dict keys $checks] [lmap key [dict keys $arcs] {
    if {[lindex $key 2] != $side} continue
    set key
  }]] {
    if {[dict exists $used $key]} continue
    set key
  }]
  if {[llength $extra] > 0} {
    error "[llength $extra] measured values have no arc in the model, first: [lrange $extra 0 4]"
  }
  return [list $replaced [dict keys $kept]]
}

switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/erft_aut.lef
    write_verilog $::env(VIEWS_DIR)/erft_aut.v
    write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/erft_aut.pg.v
    puts "views: erft_aut.lef, erft_aut.v, erft_aut.pg.v"
  }
  sdc {
    # The port budgets take as reference the register nearest the mean clock arrival at every
    # corner that the session loads, so the SDC is read with all corners of the views, after the
    # final layout's parasitics.
    read_timing_routed $::env(VIEW_CORNERS) [file rootname $::env(FINAL_ODB)].spef
    set file $::env(VIEWS_DIR)/erft_aut_$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp $file
    set in [open $file]
    set text [read $in]
    close $in
    if {[regexp -line {^\s*source\s.*$} $text line] || [regexp -line {^.*[\s\{"]/[A-Za-z].*$} $text line]} {
      file delete $file
      error "[file tail $file] is not self-contained: $line"
    }
    puts "views: [file tail $file], [regexp -all -line {^set_(input|output)_delay } $text] port delays"
  }
  liberty {
    set corner $::env(VIEW_CORNER)
    # This session reads the SDC before the parasitics. Read after them, its clock-to-output arcs
    # at the two lightest loads came out equal to each other and to the value at the SDC's own 4 fF
    # load (run 016, 467.39 ps at 1.44 and 2.88 fF on axil_arready at SS, against 459.42 and 463.70
    # with this order), and the Liberty check failed at SS on output hold by 2.7 to 3.1 ps against
    # its 2.0 ps tolerance. The arcs are measured from the clock port, so the port budgets'
    # reference register does not enter them.
    read_timing_after_tree [list $corner]
    read_spef -corner $corner [file rootname $::env(FINAL_ODB)].spef
    set model [file dirname $::env(DRIVER_SDC)]/erft_aut_${corner}_model.lib
    write_timing_model -library_name erft_aut_$corner -cell_name erft_aut -scene $corner $model

    set in [open $model]
    set loads [lsort -unique [regexp -all -inline {index_1\("[^"]*"\)} [read $in]]]
    close $in
    if {[llength $loads] != 1} {
      error "the model's load tables use [llength $loads] indexes"
    }
    regexp {"([^"]*)"} [lindex $loads 0] -> loads
    set loads [lmap load [split $loads ,] {string trim $load}]

    read_sdc $::env(DRIVER_SDC)
    set checks [input_checks [clock_load_arrivals]]
    set arcs [output_arcs $loads]
    foreach side {max min} suffix {{} _min} {
      set file $::env(VIEWS_DIR)/erft_aut_$corner$suffix.lib
      lassign [write_patched_model $model $file erft_aut_$corner$suffix $side $checks $arcs] replaced kept
      puts "views: [file tail $file], $replaced values measured on the flat block, the model's checks kept on [join $kept {, }]"
    }
  }
  default {
    error "no view $::env(VIEW)"
  }
}

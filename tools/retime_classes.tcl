source flow/scripts/pnr_util.tcl
source flow/scripts/routed_timing.tcl
set_thread_count $::env(NUM_CORES)

# A routed layout timed with other constraints, one corner a session as sign-off reads it. Each
# endpoint's worst path goes into the first class whose start and end patterns it matches, and
# the table gives each class's failing endpoints and worst slack.
set corner $::env(RETIME_CORNER)
read_db $::env(RETIME_ODB)
read_timing_routed $corner $::env(RETIME_SPEF)

# CLASSES
# name, start patterns, end patterns ("-" is any)
set classes {
  command            {cmd_*}                                   -
  dout_ready         {dout_ready}                              -
  axil_ports         {axil_*}                                  -
  axil_outputs       -                                         {axil_*}
  regs               {u_regs.*}                                -
  route_bit_copies   {u_entry.*swap* u_exit.*swap*}            -
  sram_to_capture    {u_tile_buffer.*u_macro*}                 {u_tile_buffer.*capture*}
  capture_to_exit    {u_tile_buffer.*capture*}                 -
  sram_other         {u_tile_buffer.*u_macro*}                 -
  entry_levels_1_3   -                                         {u_entry.*middle*}
  entry_levels_4_5   -                                         {u_tile_buffer.*write_word*}
  exit_levels_1_3    -                                         {u_exit.*middle*}
  exit_levels_4_5    -                                         {u_out_stage.*output_word*}
  din_ports          {din_*}                                   -
  to_ports           -                                         {cmd_* din_* dout_* scan_*}
  control            -                                         -
}

proc matches {name patterns} {
  if {$patterns eq "-"} {
    return 1
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set out [open $::env(RETIME_TABLE) w]
foreach {side label} {max setup min hold} {
  if {$label eq "setup" && $corner eq "FF"} continue
  set counts [dict create]
  set groups_count [dict create]
  set worst [dict create]
  set example [dict create]
  # Endpoints up to the window's slack are read, so that a passing class still shows its worst.
  set window [dict get {setup 200 hold 50} $label]
  set paths [find_timing_paths -scenes $corner -path_delay $side -slack_max $window -group_path_count 1000000 \
    -endpoint_path_count 1]
  set failing_paths [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < 0 ? $path : ""}}] {}]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set slack [get_property $path slack]
    set found ""
    foreach {class starts ends} $classes {
      if {[matches $start_name $starts] && [matches $end_name $ends]} {
        set found $class
        break
      }
    }
    dict incr counts $found [expr {$slack < 0}]
    if {![dict exists $worst $found] || $slack < [dict get $worst $found]} {
      dict set worst $found $slack
      dict set example $found "$start_name to $end_name"
    }
  }
  foreach {class starts ends} $classes {
    if {[dict exists $counts $class]} {
      set line [format "%s %s %-18s %5d failing, worst %7.1f ps, %s" $label $corner $class \
        [dict get $counts $class] [dict get $worst $class] [dict get $example $class]]
    } else {
      set line [format "%s %s %-18s %5d failing, worst above %d ps" $label $corner $class 0 $window]
    }
    puts $line
    puts $out $line
  }
  set total [format "%s %s all                %5d failing" $label $corner [llength $failing_paths]]
  puts $total
  puts $out $total

  # The same endpoints by start and end register, without bit indices
  set groups [dict create]
  foreach path $failing_paths {
    set key [lmap point [list [get_property $path startpoint] [get_property $path endpoint]] {
      regsub {\$.*$} [regsub -all {\[[0-9]+\]} [get_full_name $point] {[]}] {}
    }]
    set slack [get_property $path slack]
    dict incr groups_count $key
    if {![dict exists $groups $key] || $slack < [dict get $groups $key]} {
      dict set groups $key $slack
    }
  }
  foreach key [lsort [dict keys $groups]] {
    set line [format "%s %s   %s to %s: %d failing, worst %.1f ps" $label $corner {*}$key \
      [dict get $groups_count $key] [dict get $groups $key]]
    puts $out $line
  }
}

# Endpoints below each setup slack at SS
if {$corner eq "SS"} {
  foreach limit {-25 0 25 50 100} {
    set count [llength [find_timing_paths -scenes $corner -path_delay max -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1]]
    puts $out [format "setup %s endpoints below %d ps: %d" $corner $limit $count]
  }
}

# The worst path of each group in full
report_checks -scenes $corner -path_delay [expr {$corner eq "FF" ? "min" : "max"}] -group_path_count 5 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > [file rootname $::env(RETIME_TABLE)]_paths.rpt
close $out

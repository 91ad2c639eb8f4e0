# PORT GROUPS
set port_groups {cmd din dout axil scan}

proc group_ports {group direction} {
  return [get_ports -quiet -filter "direction == $direction" ${group}_*]
}

# A session with one corner names no scene.
proc scene_option {scene} {
  return [expr {$scene == "" ? {} : [list -scenes $scene]}]
}

# SLACK BY PORT GROUP
# The worst setup and hold slack of the paths that start at a group's inputs or end at its
# outputs. With clocked set, the paths that a set_max_delay bounds are left out.
proc worst_slack {scene side key ports clocked} {
  if {[llength $ports] == 0} {
    return none
  }
  set worst none
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 {*}[scene_option $scene] $key $ports] {
    if {$clocked && ([$path_end is_path_delay] || [$path_end target_clk] == "NULL")} continue
    set slack [get_property $path_end slack]
    if {$worst == "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst == "none" ? "none" : [format %.3f $worst]}]
}

proc group_slacks {scene clocked} {
  set result {}
  foreach group $::port_groups {
    foreach {direction key} {input -from output -to} {
      set ports [group_ports $group $direction]
      foreach {side check} {max setup min hold} {
        dict set result $group $direction $check [worst_slack $scene $side $key $ports $clocked]
      }
    }
  }
  return $result
}

# PORT BUDGETS
# An input's budget as timed is its arrival at the port, an output's the required time at the
# port, both with the reference pin's clock arrival included.
proc input_arrivals {scene} {
  set arrivals {}
  foreach port [get_ports -filter "direction == input" *] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) \S+ clk_src .* input } [$path tag] -> tag_scene clock]} continue
          if {$tag_scene != $scene} continue
          dict set arrivals [get_full_name $port] $clock $side $rf [format %.4f [sta::time_sta_ui [$path arrival]]]
        }
        $paths finish
      }
    }
  }
  return $arrivals
}

proc output_requireds {scene} {
  set requireds {}
  foreach side {min max} {
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side {*}[scene_option $scene] \
      -group_path_count 100000 -endpoint_path_count 1] {
      if {![$path_end is_output_delay]} continue
      set port [get_full_name [get_property $path_end endpoint]]
      set clock [get_name [$path_end target_clk]]
      dict set requireds $port $clock $side [format %.4f [sta::time_sta_ui [$path_end data_required_time]]]
    }
  }
  return $requireds
}

# The clock arrival at each reference pin of a port delay, by scene, pin and min or max
proc reference_arrivals {scenes sdc_file} {
  set in [open $sdc_file]
  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $in]]]
  close $in
  set arrivals {}
  foreach reference $pins {
    regexp {\{([^\}]+)\}} $reference -> name
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene in $scenes} {
          dict set arrivals $scene $name $side [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
      foreach scene $scenes {
        if {![dict exists $arrivals $scene $name $side]} {
          error "no $side clock arrival at reference pin $name in $scene"
        }
      }
    }
  }
  return $arrivals
}

# FIGURES
proc write_figures {file figures} {
  set out [open $file w]
  dict for {key value} $figures {
    puts $out [list $key $value]
  }
  close $out
}

proc read_figures {file} {
  if {![file exists $file]} {
    error "no figures in $file"
  }
  set in [open $file]
  set figures [read $in]
  close $in
  return $figures
}

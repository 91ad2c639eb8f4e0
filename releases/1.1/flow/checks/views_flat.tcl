source [file join [file dirname [info script]] .. scripts pnr_util.tcl]
source [file join [file dirname [info script]] .. scripts routed_timing.tcl]
source [file join [file dirname [info script]] views_timing.tcl]
set_thread_count $::env(NUM_CORES)

# FLAT BLOCK
# CHECK_SDC=constraints reads the mode's constraints as the flow does, through FUNC_SDC. Any other
# value names a self-contained SDC, read as a cluster would read it.
read_db $::env(FINAL_ODB)
set corners $::env(CHECK_CORNERS)
if {$::env(CHECK_SDC) == "constraints"} {
  read_timing_routed $corners [file rootname $::env(FINAL_ODB)].spef
} else {
  read_corners $corners
  read_sdc_checked $::env(CHECK_SDC)
  source $::env(RC_TCL)
  foreach corner $corners {
    read_spef -corner $corner [file rootname $::env(FINAL_ODB)].spef
  }
}

# FIGURES
set figures [dict create corners $corners]
foreach corner $corners {
  dict set figures slacks $corner [group_slacks $corner 0]
  dict set figures clocked $corner [group_slacks $corner 1]
  dict set figures inputs $corner [input_arrivals $corner]
  dict set figures outputs $corner [output_requireds $corner]
}
if {$::env(CHECK_SDC) != "constraints"} {
  dict set figures references [reference_arrivals $corners $::env(CHECK_SDC)]
}
write_figures $::env(FIGURES) $figures
if {[info exists ::env(CHECK_WRITTEN_SDC)]} {
  write_sdc -no_timestamp $::env(CHECK_WRITTEN_SDC)
}
foreach corner $corners {
  puts "flat $corner: [dict size [dict get $figures inputs $corner]] inputs, [dict size [dict get $figures outputs $corner]] outputs timed"
}

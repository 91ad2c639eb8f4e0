source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(NUM_CORES)

# EXTRACTION OF A ROUTED DATABASE
# Extraction rewrites the wires of the session's database and drops the detailed router's
# patches, so it runs in a session of its own, which writes the SPEF and the timing at SS, TT and
# FF but never the database.
read_db $::env(EXTRACT_ODB)
set corners {SS TT FF}
read_timing_after_tree $corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
foreach corner $corners {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
puts "[file tail $::env(EXTRACT_SPEF)]:"
timing_report $corners
set report [file rootname $::env(EXTRACT_SPEF)]_slew.rpt
report_check_types -max_slew -violators > $report
puts "slew misses: [sta::max_slew_violation_count]"

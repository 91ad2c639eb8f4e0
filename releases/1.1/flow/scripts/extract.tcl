source [file join [file dirname [info script]] pnr_util.tcl]
source [file join [file dirname [info script]] routed_timing.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
set_thread_count $::env(NUM_CORES)

# EXTRACTION OF A ROUTED LAYOUT
# Extraction rewrites the wires of the session's database and drops the detailed router's
# patches, so it runs in a session of its own, which writes the SPEF and the timing at SS, TT and
# FF but never the database. The DEF is read into the platform's technology, as final.tcl reads
# it. Read into the router's copy, which ends at M7, the same wires extracted lighter: 2.67 fF
# against 3.31 fF on a leaf clock net of the tile buffer in run 014, and hold at SS read 4.5 ps
# better than in the final stage, whose figures equalled sign-off's in run 012.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set corners {SS TT FF}
read_corners $corners
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
read_timing_routed $corners $::env(EXTRACT_SPEF) 0
puts "[file tail $::env(EXTRACT_SPEF)]:"
timing_report $corners
set report [file rootname $::env(EXTRACT_SPEF)]_slew.rpt
report_check_types -max_slew -violators > $report
puts "slew misses: [sta::max_slew_violation_count]"
set clock_over [report_clock_slew $::env(ECO_CLOCK_SLEW)]
if {[info exists ::env(EXTRACT_CHECK_CLOCK_SLEW)] && $clock_over > 0} {
  error "$clock_over clock pins over $::env(ECO_CLOCK_SLEW) ps after the ECO"
}

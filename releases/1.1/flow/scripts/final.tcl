source [file join [file dirname [info script]] pnr_util.tcl]
source [file join [file dirname [info script]] routed_timing.tcl]
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set final_dir [file dirname $::env(FINAL_ODB)]
file mkdir $final_dir

# The DEF keeps the supply nets and their wires but not which cell pins they join.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies $block

# WIRE LENGTH
report_wire_length -net * -detailed_route -summary

# DATABASE
# Both are written before extraction, which drops the router's patches.
write_db $::env(FINAL_ODB)
write_def [file rootname $::env(FINAL_ODB)].def

# TIMING AFTER EXTRACTION
# The platform's rules hold one corner, so every corner reads the same parasitics.
read_corners {SS TT FF}
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final_dir/final.spef
read_timing_routed {SS TT FF} $final_dir/final.spef 0
timing_report
foreach scene {SS FF} {
  report_checks -scenes $scene -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $final_dir/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $final_dir/hold_$scene.rpt
}

source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(NUM_CORES)

# TIMING ECO: FILL
# The spliced DEF is read into the router's copy of the technology, as the routed database was,
# and filled again around the new cells. The supply pins are joined to their nets again, since a
# DEF keeps the supply wires but not which pins they join.
read_lef $::env(ROUTE_TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $block
write_db [file rootname $::env(ECO_DEF)].odb
write_def $::env(ECO_DEF)
puts "eco fill: [llength [$block getInsts]] cells"

source releases/1.1/flow/scripts/pnr_util.tcl
source releases/1.1/flow/scripts/routed_timing.tcl
set_thread_count $::env(NUM_CORES)

# PATHS OF THE CHANGE
# The worst setup and hold paths through the patch's cells and into the new and cut registers, at
# SS and FF, on release 1.2's final layout and its SPEF.
read_db $::env(FINAL_ODB)
set final_dir [file dirname $::env(FINAL_ODB)]
read_timing_routed {SS FF} $final_dir/final.spef

set new_cells [get_cells {progress_patch* u_out_stage.progress_count*}]
set cut_pins [get_pins {u_regs.axil_rdata*/D u_regs.axil_rresp*/D u_regs.axil_bresp*/D}]
if {[llength $new_cells] == 0 || [llength $cut_pins] == 0} {
  error "no cells of the change in [file tail $::env(FINAL_ODB)]"
}
# A search frees the paths of the one before, so each path is read out at once.
proc worst_line {label scene what args} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay [dict get {setup max hold min} $label] \
    -sort_by_slack {*}$args] 0]
  return [format "progress: %s %s %s: %.1f ps, %s to %s" $label $scene $what [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $final_dir/progress_paths.rpt w]
foreach scene {SS FF} {
  foreach label {setup hold} {
    foreach line [list [worst_line $label $scene "through the patch" -through $new_cells] \
        [worst_line $label $scene "into the response registers" -to $cut_pins]] {
      puts $line
      puts $report $line
    }
  }
}
close $report

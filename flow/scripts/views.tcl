source [file join [file dirname [info script]] pnr_util.tcl]
set_thread_count $::env(NUM_CORES)

# HAND-OFF VIEWS OF THE FINAL LAYOUT
# VIEW=abstract writes the abstract LEF and the netlists. VIEW=liberty writes the timing model of
# one corner, VIEW_CORNER, in a session that loads that corner alone: with several loaded, a fast
# view can take the slow corner's clock-to-output and hide hold misses at the top. The model is
# written from a copy of the functional SDC without set_driving_cell, which the Makefile passes
# as FUNC_SDC, since the driver would otherwise be counted into every arc of the clock port.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
file mkdir $::env(VIEWS_DIR)

switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/erft_aut.lef
    write_verilog $::env(VIEWS_DIR)/erft_aut.v
    write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/erft_aut.pg.v
    puts "views: erft_aut.lef, erft_aut.v, erft_aut.pg.v"
  }
  liberty {
    set corner $::env(VIEW_CORNER)
    read_timing_after_tree [list $corner]
    read_spef -corner $corner [file rootname $::env(FINAL_ODB)].spef
    set file $::env(VIEWS_DIR)/erft_aut_$corner.lib
    write_timing_model -library_name erft_aut_$corner -cell_name erft_aut -scene $corner $file
    puts "views: [file tail $file]"
  }
  default {
    error "no view $::env(VIEW)"
  }
}

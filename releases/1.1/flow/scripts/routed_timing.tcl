# TIMING OF A ROUTED LAYOUT
# Corners, propagated clocks, the layout's parasitics and then the functional SDC, for the sessions
# after the route (extraction, ECO, final, views). The SDC takes each port's delays at the clock
# pin of a register near the mean clock arrival (at_mean_arrival), which it picks from the arrivals
# as the SDC is read. The SDC is therefore read after the parasitics, as sign-off reads it. Read
# before them, as read_timing_after_tree does for the stages up to the route, it picked a register
# whose arrival on the routed wires lay far from the mean: on run 015's final layout the worst hold
# at FF read +8.0 ps that way and +5.0 ps with the SDC read after the SPEF, at scan_in[1], where
# sign-off read +5.2 ps. A session that extracts the layout reads its corners and the platform's
# RC settings before the extraction, since those set the via resistances that the extraction
# takes (without them, one input net of run 015's routed layout extracted at 49 ohms against 111),
# and passes read_libs 0.
proc read_timing_routed {corners spef {read_libs 1}} {
  if {$read_libs} {
    read_corners $corners
  }
  set ::clock_tree_built 1
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc_checked $::env(FUNC_SDC)
  source $::env(RC_TCL)
}

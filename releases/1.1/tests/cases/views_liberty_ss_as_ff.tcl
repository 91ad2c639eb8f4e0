# The fast views carry the slow corner's arcs, as if the SS session had been written under FF.
foreach suffix {{} _min} {
  set in [open $::env(GOOD_VIEWS)/erft_aut_SS$suffix.lib]
  set text [read $in]
  close $in
  set out [open $::env(CASE_DIR)/erft_aut_FF$suffix.lib w]
  puts -nonewline $out [string map [list erft_aut_SS$suffix erft_aut_FF$suffix] $text]
  close $out
}
file link -symbolic $::env(CASE_DIR)/erft_aut.v $::env(GOOD_VIEWS)/erft_aut.v

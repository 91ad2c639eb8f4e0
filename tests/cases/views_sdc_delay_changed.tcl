# One budget of the self-contained SDC drifts from the constraints: cmd_valid keeps 400 ps
# outside instead of 442 ps.
set in [open $::env(GOOD_VIEWS)/erft_aut_func.sdc]
set text [read $in]
close $in
set count [regsub -line {^set_input_delay 442\.0000 (.* -max .*\[get_ports \{cmd_valid\}\])$} $text {set_input_delay 400.0000 \1} text]
if {$count != 1} {
  error "no maximum input delay of cmd_valid in $::env(GOOD_VIEWS)/erft_aut_func.sdc"
}
set out [open $::env(CASE_DIR)/erft_aut_func.sdc w]
puts -nonewline $out $text
close $out

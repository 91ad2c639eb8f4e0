set in [open $::env(GOOD_VIEWS)/erft_aut.lef]
set text [read $in]
close $in
regexp {SIZE ([0-9.]+) BY} $text -> width

# din_data[70] keeps its height and layer but moves to the east edge.
set start [string first "PIN din_data\[70\]\n" $text]
set rect [regexp -inline -start $start -indices {RECT +[0-9.]+ ([0-9.]+) [0-9.]+ ([0-9.]+) ;} $text]
if {$start < 0 || [llength $rect] == 0} {
  error "no din_data\[70\] in $::env(GOOD_VIEWS)/erft_aut.lef"
}
lassign $rect whole low high
set y0 [string range $text {*}$low]
set y1 [string range $text {*}$high]
set moved [format "RECT  %.3f %s %s %s ;" [expr {$width - 0.192}] $y0 $width $y1]
set out [open $::env(CASE_DIR)/erft_aut.lef w]
puts -nonewline $out [string replace $text {*}$whole $moved]
close $out

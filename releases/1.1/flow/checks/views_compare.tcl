source [file join [file dirname [info script]] views_timing.tcl]
source [file join [file dirname [info script]] verdict.tcl]

proc difference {a b} {
  if {$a == "none" || $b == "none"} {
    return [expr {$a == $b ? 0.0 : "inf"}]
  }
  return [expr {abs($b - $a)}]
}

# Leaf values of two nested dicts of equal depth, as {path a b}, with a missing side as "missing"
proc leaves {a b depth {path {}}} {
  set found {}
  foreach key [lsort -unique [concat [dict keys $a] [dict keys $b]]] {
    set x [expr {[dict exists $a $key] ? [dict get $a $key] : "missing"}]
    set y [expr {[dict exists $b $key] ? [dict get $b $key] : "missing"}]
    if {$depth > 1 && $x != "missing" && $y != "missing"} {
      lappend found {*}[leaves $x $y [expr {$depth - 1}] [concat $path [list $key]]]
    } else {
      lappend found [list [concat $path [list $key]] $x $y]
    }
  }
  return $found
}

proc slack_table {corner reference check labels} {
  puts [format "%-4s %-6s %-7s %-6s %11s %11s %8s" corner group ports check {*}$labels diff]
  foreach group $::port_groups {
    foreach direction {input output} {
      foreach kind {setup hold} {
        set a [dict get $reference $group $direction $kind]
        set b [dict get $check $group $direction $kind]
        set diff [difference $a $b]
        puts [format "%-4s %-6s %-7s %-6s %11s %11s %8s" $corner $group $direction $kind $a $b \
          [expr {$diff == "inf" ? "-" : [format %.3f [expr {$a == "none" ? 0 : $b - $a}]]}]]
      }
    }
  }
}

set tolerance $::env(TOLERANCE)
switch $::env(COMPARE) {
  sdc {
    # SELF-CONTAINED SDC AGAINST THE CONSTRAINTS
    set reference [read_figures $::env(REFERENCE_FIGURES)]
    set check [read_figures $::env(CHECK_FIGURES)]
    set mode $::env(CHECK_MODE)
    verdict [expr {[dict get $reference corners] == [dict get $check corners]}] \
      "$mode read at [dict get $check corners] from both"
    foreach corner [dict get $reference corners] {
      foreach {part depth label} {slacks 3 "port group slacks" inputs 4 "input arrivals" outputs 3 "output required times"} {
        set compared 0
        set worst 0.0
        set off {}
        foreach leaf [leaves [dict get $reference $part $corner] [dict get $check $part $corner] $depth] {
          lassign $leaf path a b
          incr compared
          if {$a == "missing" || $b == "missing"} {
            lappend off "[join $path /] $a $b"
            continue
          }
          set diff [difference $a $b]
          if {$diff == "inf" || $diff > $tolerance} {
            lappend off "[join $path /] $a $b"
          }
          if {$diff != "inf" && $diff > $worst} {
            set worst $diff
          }
        }
        verdict [expr {$compared > 0 && [llength $off] == 0}] [format "%s %s %s: %d values, largest difference %.4f ps, %d beyond %s ps %s" \
          $mode $corner $label $compared $worst [llength $off] $tolerance [join [lrange $off 0 4] {; }]]
      }
      slack_table $corner [dict get $reference slacks $corner] [dict get $check slacks $corner] {constraints views}
    }

    # Both sessions write their constraints back, and the two must match line for line.
    set texts {}
    foreach file [list $::env(REFERENCE_WRITTEN_SDC) $::env(CHECK_WRITTEN_SDC)] {
      set in [open $file]
      lappend texts [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*(#|$)}]
      close $in
    }
    lassign $texts a b
    set differing 0
    foreach x $a y $b {
      if {$x != $y} {
        incr differing
      }
    }
    verdict [expr {[llength $a] > 0 && $differing == 0}] \
      "$mode written back as [llength $b] commands, [llength $a] from the constraints, $differing differ"
  }
  liberty {
    # LIBERTY VIEW AT THE TOP AGAINST THE FLAT BLOCK
    set corner $::env(CHECK_CORNER)
    set flat [dict get [read_figures $::env(FLAT_FIGURES)] clocked $corner]
    set top [dict get [read_figures $::env(TOP_FIGURES)] clocked $corner]
    slack_table $corner $flat $top {flat view}
    foreach group $::env(CHECK_GROUPS) {
      foreach direction {input output} {
        foreach kind {setup hold} {
          set a [dict get $flat $group $direction $kind]
          set b [dict get $top $group $direction $kind]
          set diff [difference $a $b]
          verdict [expr {$diff != "inf" && $diff <= $tolerance}] \
            "$corner $group $direction $kind flat $a view $b ps (tolerance $tolerance ps)"
        }
      }
    }
  }
  default {
    error "no comparison $::env(COMPARE)"
  }
}

finish views_check

# Pass and FAIL lines of a check, and its closing line and exit status
set failures 0
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc finish {name} {
  global failures
  if {$failures > 0} {
    puts "$name: FAIL ($failures)"
    exit 1
  }
  puts "$name: PASS"
}

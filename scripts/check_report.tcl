set report [open $::env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# The last line of a report is its verdict; a report without one has failed.
proc verdict {title failures figures} {
  say ""
  foreach failure $failures {
    say "  $failure"
  }
  if {[llength $failures]} {
    say "$title: FAIL: $figures; [llength $failures] faults"
    close $::report
    exit 1
  }
  say "$title: PASS: $figures"
  close $::report
}

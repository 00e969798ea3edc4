set check_name $::env(PHYSICAL_CHECK)
file mkdir [file dirname $::env(PHYSICAL_REPORT)]
set report [open $::env(PHYSICAL_REPORT) w]
set failures {}

proc say {line} {
  global report
  puts $line
  puts $report $line
  flush $report
}

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    say "PASS $name: $detail"
  } else {
    say "FAIL $name: $detail"
    lappend failures $name
  }
}

# A fault that leaves nothing to measure ends the session at once.
proc stop {name detail} {
  global check_name
  verdict $name 0 $detail
  say "FAIL $check_name: stopped at $name, $detail"
  exit 1
}

proc finish {detail} {
  global check_name failures report
  if {[llength $failures] > 0} {
    say "FAIL $check_name: [join $failures {, }] failed; $detail"
    close $report
    exit 1
  }
  say "PASS $check_name: $detail"
  close $report
}

# The first few names of a list, for a verdict's detail.
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])"
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      stop inputs "$file is missing"
    }
  }
}

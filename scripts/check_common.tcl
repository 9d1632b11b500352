# Shared check helpers

# Run one check, and count an error as a failure
proc check {name body} {
  global failures
  if {[catch {uplevel 1 $body} problems]} {
    set problems [list "check did not run: $problems"]
  }
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "     $problem"
    }
    if {[llength $problems] > 10} {
      puts "     and [expr {[llength $problems] - 10}] more"
    }
  } else {
    puts "PASS $name"
  }
}

# Convert database units to microns
proc microns {value} {
  ord::dbu_to_microns $value
}

set failures 0

proc check {name passed detail} {
  puts [format "%-4s %-18s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc record {name detail} {
  puts [format "%-4s %-18s %s" note $name $detail]
}

# a check that cannot run stops here and fails
proc stop {message} {
  puts "error: $message"
  exit 1
}

proc stamp {file} {
  return "$file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

proc finish {check} {
  if {$::failures} {
    puts "$check: $::failures failed"
    exit 1
  }
  puts "$check: passed"
  exit 0
}

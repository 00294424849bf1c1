# Result lines and exit status shared by the own checks; each sets check_name first

set failures 0
set lines {}

proc say {line} {
  puts $line
  lappend ::lines $line
}

proc result {ok item detail} {
  if {$ok} {
    say "PASS $item: $detail"
  } else {
    say "FAIL $item: $detail"
    incr ::failures
  }
}

proc finish {} {
  if {[info exists ::summary]} {
    set handle [open $::summary w]
    puts $handle [join $::lines "\n"]
    close $handle
  }
  if {$::failures > 0} {
    puts "$::check_name: $::failures failed"
    exit 1
  }
  puts "$::check_name: all passed"
  exit 0
}

proc stop {message} {
  result 0 run $message
  finish
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "missing file $path"
  }
  return $path
}

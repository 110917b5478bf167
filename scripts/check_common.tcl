set ::check_failures 0

proc check {name passed value limit} {
  if {!$passed} {
    incr ::check_failures
  }
  puts [format "CHECK %s %s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $value $limit]
}

proc finish_checks {} {
  if {$::check_failures > 0} {
    puts "$::check_failures checks failed"
    exit 1
  }
  exit 0
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc flow_setting {name} {
  # The project's flow config wins over the platform default, as in make.
  set platform [file join [required_env FLOW_HOME] platforms asap7 config.mk]
  foreach file [list [required_env FLOW_CONFIG] $platform] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
      return $value
    }
  }
  error "$name is set in neither $::env(FLOW_CONFIG) nor $platform"
}

# Hand-off constraints check

proc fail {message} {
  puts "FAIL: handoff sdc check: $message"
  exit 1
}

proc readable {slack} {
  regexp {^(INF|-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?)$} $slack
}

# Time every port with one SDC and write its worst slacks
# The project's SDC picks its reference pins in the session, so both SDCs are read after the
# parasitics, as sign-off reads them, and the parasitics are read again after the SDC.
if {$::env(CHECK_STEP) eq "time"} {
  set sdc $::env(CHECK_SDC)
  set role $::env(CHECK_ROLE)
  puts "handoff sdc check: $role SDC $sdc on $::env(CHECK_DB)"
  foreach file [concat $::env(CHECK_DB) $::env(CHECK_SPEF) $sdc $::env(CHECK_LEFS) $::env(CHECK_LIBS)] {
    if {![file isfile $file]} {
      fail "no $file"
    }
  }

  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)

  # Resolve every reference pin before the SDC is read, because get_pins only warns on no match
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set written [regexp -all -inline {\-reference_pin \[get_pins \{([^{}]*)\}\]} $text]
  if {[llength $written] / 2 != [regexp -all -- {-reference_pin} $text]} {
    fail "$sdc has a -reference_pin that is not written as \[get_pins {NAME}\]"
  }
  foreach {call pin} $written {
    set count [llength [get_pins -quiet $pin]]
    if {$count != 1} {
      fail "reference pin $pin in $sdc matches $count pins"
    }
  }
  if {$role eq "written"} {
    if {![llength $written]} {
      fail "$sdc names no reference pin"
    }
    if {[regexp -line {^\s*source\s|^[^#]*at_mean_arrival} $text found]} {
      fail "$sdc still holds '$found'"
    }
  }
  puts "handoff sdc check: [expr {[llength $written] / 2}] reference pins resolved"

  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $::env(CHECK_SPEF)

  # Write the worst setup and hold slack at each port, INF where untimed
  set lines {}
  set timed 0
  set ports [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]]
  foreach port $ports {
    lassign $port name object
    set line [list $name [get_property $object direction]]
    foreach side {max min} {
      set slack [get_property $object slack_$side]
      if {![readable $slack]} {
        fail "unreadable $side slack '$slack' at $name"
      }
      if {$slack ne "INF"} {
        incr timed
      }
      lappend line $slack
    }
    lappend lines [join $line \t]
  }
  if {!$timed} {
    fail "no port is timed"
  }
  set channel [open $::env(CHECK_SLACKS).new w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $::env(CHECK_SLACKS).new $::env(CHECK_SLACKS)
  puts "handoff sdc check: [llength $lines] ports, $timed port checks timed, written to $::env(CHECK_SLACKS)"
  exit 0
}

# Compare the slacks of each pair of runs, project's SDC first
proc slacks {file} {
  if {![file isfile $file]} {
    fail "no $file"
  }
  set channel [open $file]
  set found {}
  foreach line [split [string trimright [read $channel] \n] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![readable [lindex $fields 2]] || ![readable [lindex $fields 3]]} {
      fail "can't read '$line' in $file"
    }
    if {[dict exists $found [lindex $fields 0]]} {
      fail "[lindex $fields 0] twice in $file"
    }
    dict set found [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {![dict size $found]} {
    fail "$file is empty"
  }
  return $found
}

if {$::env(CHECK_STEP) ne "compare"} {
  fail "unknown step $::env(CHECK_STEP)"
}
set level $::env(CHECK_LEVEL)
if {![llength $::env(CHECK_PAIRS)] || [llength $::env(CHECK_PAIRS)] % 2} {
  fail "no pairs of runs to compare"
}
set limit 0.1
set compared 0
set worst 0.0
set worst_at ""
set failures 0
foreach {project written} $::env(CHECK_PAIRS) {
  set run [string map [list ${level}_ {} _project.tsv {}] [file tail $project]]
  set before [slacks $project]
  set after [slacks $written]
  set ports [lsort -unique [concat [dict keys $before] [dict keys $after]]]
  set run_worst 0.0
  foreach port $ports {
    if {![dict exists $before $port] || ![dict exists $after $port]} {
      puts "FAIL: $run: $port is in only one run"
      incr failures
      continue
    }
    foreach side {setup hold} old [lrange [dict get $before $port] 1 2] new [lrange [dict get $after $port] 1 2] {
      if {($old eq "INF") != ($new eq "INF")} {
        puts "FAIL: $run: $port $side slack $old with the project's SDC, $new with the written one"
        incr failures
        continue
      }
      if {$old eq "INF"} continue
      set difference [expr {abs($new - $old)}]
      if {$difference > $limit} {
        puts [format "FAIL: %s: %s %s slack %.3f with the project's SDC, %.3f with the written one" $run $port $side $old $new]
        incr failures
      }
      set run_worst [expr {max($run_worst, $difference)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_at ", at $port $side in $run"
      }
    }
  }
  incr compared [llength $ports]
  puts [format "handoff sdc check: %s %s, %d ports, worst difference %.4f ps" $level $run [llength $ports] $run_worst]
}

puts [format "handoff sdc check: %s, %d port bits compared in %d runs, worst difference %.4f ps%s, limit %.1f ps" \
  $level $compared [expr {[llength $::env(CHECK_PAIRS)] / 2}] $worst $worst_at $limit]
if {$failures} {
  fail "$level: $failures port checks differ"
}
puts "handoff sdc check: $level passed"

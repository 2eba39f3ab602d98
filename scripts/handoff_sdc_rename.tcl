# Lane copy without its reference register

proc fail {message} {
  puts "FAIL: handoff sdc rename: $message"
  exit 1
}

# Find the register that the SDC counts from
set channel [open $::env(RENAME_SDC)]
set text [read $channel]
close $channel
set pins [lsort -unique [lmap {call pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^{}]*)\}\]} $text] {set pin}]]
if {[llength $pins] != 1} {
  fail "$::env(RENAME_SDC) names [llength $pins] reference pins"
}
set name [regsub {/[^/]+$} [lindex $pins 0] {}]

# Rename its instance and save the copy
read_db $::env(RENAME_DB_IN)
# Match the name without the escapes that a database read from DEF keeps before brackets
proc find_register {name} {
  foreach instance [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$instance getName]] eq $name} {
      return $instance
    }
  }
  return NULL
}
set instance [find_register $name]
if {$instance eq "NULL"} {
  fail "no instance $name in $::env(RENAME_DB_IN)"
}
$instance rename [$instance getName]_renamed
if {[find_register $name] ne "NULL"} {
  fail "$name is still there"
}
write_db $::env(RENAME_DB_OUT)
puts "handoff sdc rename: $name renamed ${name}_renamed in $::env(RENAME_DB_OUT)"

# Tool hooks

# Run a hook of the installed router where it has one, so that stages stay portable.
proc run_hook {name} {
  if {![info exists ::env(HOOK_DIR)]} {
    return
  }
  set hook [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    puts "hook: $name"
    uplevel #0 [list source $hook]
  }
}

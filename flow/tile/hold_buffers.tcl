# Tile: where the buffers of a stage stand

# Follows every chain of hold buffers from the net that feeds it to the pins that it ends at, and
# counts the buffers by the kind of the chain's driver and of its loads: a lane pin, a top
# register, a clock gate or a port, with the register's pin.
source [file join $::env(FLOW_DIR) tile settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]

set pattern [expr {[info exists ::env(BUFFER_PATTERN)] ? $::env(BUFFER_PATTERN) : {^hold\d+$}}]
proc is_hold {inst} {
  return [regexp $::pattern [$inst getName]]
}
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master eq $::lane_master} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
    return "lane $index [regsub {\[\d+\]$} $pin {}]"
  }
  if {[string match ICG* $master]} {
    return "clock gate $pin"
  }
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    return "register $pin"
  }
  return "logic"
}
proc driver_kind {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [regsub {\[\d+\]$} [$bterm getName] {}]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set kind [pin_kind $iterm]
      if {$kind eq "logic" || [string match register* $kind]} {
        set box [[$iterm getInst] getBBox]
        append kind [format " at x %d" [expr {int([$box xMin] / 1000.0 / 100) * 100}]]
      }
      return $kind
    }
  }
  return "none"
}
# Walk down from a hold buffer through the chain, counting buffers and collecting the end pins
proc walk {inst} {
  set count 1
  set ends {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lassign [walk $load] more loads
      incr count $more
      lappend ends {*}$loads
    } else {
      lappend ends [pin_kind $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port [regsub {\[\d+\]$} [$bterm getName] {}]"
  }
  return [list $count $ends]
}
set table [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set net [[$inst findITerm A] getNet]
  set head 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set head 0
    }
  }
  if {!$head} continue
  lassign [walk $inst] count ends
  set from [driver_kind $net]
  set to [lindex [lsort -unique $ends] 0]
  if {[llength [lsort -unique $ends]] > 1} {
    set to "$to and others"
  }
  dict update table [list $from $to] entry {
    lassign [expr {[info exists entry] ? $entry : {0 0}}] chains buffers
    set entry [list [incr chains] [incr buffers $count]]
  }
}
puts "hold buffers: $total matching $pattern in the stage"
set rows [lsort -index 2 -integer -decreasing [lmap {key value} $table {list {*}$key [lindex $value 1] [lindex $value 0]}]]
foreach row $rows {
  lassign $row from to buffers chains
  puts [format "hold buffers: %6d in %5d chains from %-28s to %s" $buffers $chains $from $to]
}

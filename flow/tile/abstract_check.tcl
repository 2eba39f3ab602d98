# Tile abstract check

source [file join [file dirname [info script]] settings.tcl]
set lef_file $::env(ABSTRACT_LEF)
set def_file $::env(ABSTRACT_DEF)
set strap_layers {M8 M9}
set failures 0

proc fail {message} {
  puts "FAIL: abstract check: $message"
  exit 1
}

proc fault {message} {
  puts "abstract check: $message"
  incr ::failures
}

# Read the abstract after the technology
if {[catch {read_lef $::env(TECH_LEF)} message]} {
  fail "technology LEF: $message"
}
if {[catch {read_lef $lef_file} message]} {
  fail "$lef_file: $message"
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate isBlock]} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  fail "$lef_file holds no block"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "abstract check: read [$master getName] from $lef_file, [llength [$master getMTerms]] pins"

# Read the routed DEF's outline and ports
# Each port statement runs to its semicolon. Shapes are placed by the port's own location
# and orientation, so that both files are compared in the tile's coordinates.
proc place {shape x y orient} {
  lassign $shape x0 y0 x1 y1
  switch -- $orient {
    N {set box [list $x0 $y0 $x1 $y1]}
    S {set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
    FN {set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]}
    FS {set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]]}
    W {set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1]}
    E {set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]]}
    default {fail "orientation $orient of a DEF port is not handled"}
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

proc parse_port {text} {
  set words [regexp -all -inline {\S+} $text]
  set name [lindex $words 1]
  set port [dict create name $name direction "" use SIGNAL shapes {}]
  set pending {}
  set count [llength $words]
  for {set at 2} {$at < $count} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      DIRECTION {dict set port direction [lindex $words [incr at]]}
      USE {dict set port use [lindex $words [incr at]]}
      LAYER {
        set layer [lindex $words [incr at]]
        if {[lindex $words $at+1] eq "MASK"} {
          incr at 2
        }
        if {[lindex $words $at+1] ne "(" || [lindex $words $at+4] ne ")" || [lindex $words $at+5] ne "(" \
            || [lindex $words $at+8] ne ")"} {
          fail "unread LAYER in DEF port $name"
        }
        lappend pending [list $layer [list [lindex $words $at+2] [lindex $words $at+3] \
          [lindex $words $at+6] [lindex $words $at+7]]]
        incr at 8
      }
      POLYGON - VIA {fail "DEF port $name has a $word, which the check does not read"}
      FIXED - PLACED - COVER {
        if {[lindex $words $at+1] ne "(" || [lindex $words $at+4] ne ")"} {
          fail "unread location of DEF port $name"
        }
        set x [lindex $words $at+2]
        set y [lindex $words $at+3]
        set orient [lindex $words $at+5]
        foreach pair $pending {
          lassign $pair layer shape
          dict lappend port shapes [list $layer [place $shape $x $y $orient]]
        }
        set pending {}
        incr at 5
      }
    }
  }
  if {[llength $pending]} {
    fail "DEF port $name has shapes without a location"
  }
  return $port
}

# Find signal wiring on the strap layers by its segments and by the vias that reach them
set strap_vias {}
foreach via [$tech getVias] {
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    if {[$layer getName] in $strap_layers} {
      dict set strap_vias [$via getName] [$layer getName]
    }
  }
}
set wiring_pattern "(?:ROUTED|NEW) ([join $strap_layers |]) |\\m([join [dict keys $strap_vias] |])\\M"
puts "abstract check: looking for wiring on [join $strap_layers { }] and vias [join [dict keys $strap_vias] { }]"

set channel [open $def_file]
set def_ports {}
set die {}
set def_units ""
set section ""
set statement ""
set wiring {}
while {[gets $channel line] >= 0} {
  if {$section eq ""} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^PINS \d+} $line]} {
      set section pins
    } elseif {[regexp {^NETS \d+} $line]} {
      set section nets
    }
    continue
  }
  if {$section eq "pins"} {
    if {[string match "END PINS*" $line]} {
      set section ""
      continue
    }
    append statement " " $line
    if {[string first ";" $line] >= 0} {
      set port [parse_port [string map {; { }} $statement]]
      dict set def_ports [dict get $port name] $port
      set statement ""
    }
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp $wiring_pattern $line -> layer via]} {
    dict incr wiring [expr {$layer ne "" ? $layer : [dict get $strap_vias $via]}]
  }
}
close $channel
if {$def_units eq "" || ![llength $die] || ![dict size $def_ports]} {
  fail "$def_file gave no units, outline or ports"
}
if {$def_units != $dbu} {
  fail "$def_file counts $def_units units a micron, the technology $dbu"
}
set signal_ports [dict filter $def_ports script {name port} {expr {[dict get $port use] ni {POWER GROUND}}}]
puts "abstract check: $def_file has [dict size $def_ports] ports, [dict size $signal_ports] of them signals"

# Compare the outline
lassign $die die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fault "size [$master getWidth] by [$master getHeight] units, the DEF's outline $width by $height"
}
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}

# Compare every signal pin with its DEF port, and find it on the west edge
proc shapes_of {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box isVia]} {
        lappend shapes [list via {}]
        continue
      }
      lappend shapes [list [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] + $::die_x0}] [expr {[$box yMin] + $::die_y0}] \
          [expr {[$box xMax] + $::die_x0}] [expr {[$box yMax] + $::die_y0}]]]
    }
  }
  return [lsort -dictionary $shapes]
}

set lef_signals {}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  if {$use in {POWER GROUND}} {
    dict set supply $name [list $use [shapes_of $mterm]]
    continue
  }
  dict set lef_signals $name 1
  if {![dict exists $signal_ports $name]} {
    fault "pin $name is no signal port of the DEF"
    continue
  }
  set port [dict get $signal_ports $name]
  if {[$mterm getIoType] ne [dict get $port direction]} {
    fault "pin $name is [$mterm getIoType], the DEF port [dict get $port direction]"
  }
  set shapes [shapes_of $mterm]
  if {$shapes ne [lsort -dictionary [dict get $port shapes]]} {
    fault "pin $name has shapes $shapes, the DEF port [dict get $port shapes]"
  }
  foreach pair $shapes {
    lassign $pair layer box
    if {[lindex $box 0] != $die_x0} {
      fault "pin $name on $layer at $box does not stand on the west edge"
    }
  }
}
foreach name [dict keys $signal_ports] {
  if {![dict exists $lef_signals $name]} {
    fault "DEF port $name has no pin"
  }
}
puts "abstract check: [dict size $lef_signals] signal pins against [dict size $signal_ports] DEF signal ports"

# Find the supply pins on the strap layers
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $net]} {
    fault "no supply pin $net"
    continue
  }
  lassign [dict get $supply $net] kind shapes
  if {$kind ne $use} {
    fault "$net is $kind, not $use"
  }
  set counts {}
  foreach pair $shapes {
    dict incr counts [lindex $pair 0]
  }
  foreach layer $strap_layers {
    if {![dict exists $counts $layer]} {
      fault "$net has no shape on $layer"
    }
  }
  foreach layer [dict keys $counts] {
    if {$layer ni $strap_layers} {
      fault "$net has [dict get $counts $layer] shapes on $layer, outside the strap layers"
    }
  }
  puts "abstract check: $net ($use) with [join [lmap {layer count} $counts {string cat "$count on $layer"}] {, }]"
}
if {[dict size $supply] != 2} {
  fault "supply pins [dict keys $supply], expected VDD and VSS"
}

# Cover the outline on every layer up to the routing limit
# The area of each layer's obstructions within the outline is summed over a sweep in x, so that
# several rectangles count together.
proc covered {boxes x0 y0 x1 y1} {
  set edges [list $x0 $x1]
  foreach box $boxes {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      if {$a0 <= $left && $a1 >= $right} {
        lappend spans [list [expr {max($b0, $y0)}] [expr {min($b1, $y1)}]]
      }
    }
    set length 0
    set reach $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        incr length [expr {$high - $low}]
        set reach $high
      }
    }
    set area [expr {$area + wide($right - $left) * $length}]
  }
  return $area
}

set obstructions {}
foreach box [$master getObstructions] {
  if {[$box isVia]} continue
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [expr {[$box xMin] + $die_x0}] [expr {[$box yMin] + $die_y0}] [expr {[$box xMax] + $die_x0}] [expr {[$box yMax] + $die_y0}]]
}
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend blocked_layers [$layer getName]
  if {[$layer getName] eq $max_routing_layer} break
}
foreach layer $blocked_layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set area [covered $boxes $die_x0 $die_y0 $die_x1 $die_y1]
  set share [expr {100.0 * $area / (wide($width) * $height)}]
  if {$area != wide($width) * $height} {
    fault [format "obstructions on %s cover %.4f%% of the outline" $layer $share]
  }
}
puts "abstract check: obstructions on [join $blocked_layers { }] checked against the outline"

# Block the strap layers wherever the DEF routes signals on them
foreach layer $strap_layers {
  set routed [expr {[dict exists $wiring $layer] ? [dict get $wiring $layer] : 0}]
  set blocked [dict exists $obstructions $layer]
  puts "abstract check: $layer has $routed signal wire segments in the DEF, [expr {$blocked ? {} : {no }}]obstructions in the abstract"
  if {$routed && !$blocked} {
    fault "signals are routed on $layer, which the abstract leaves open"
  }
}

if {$failures} {
  puts "FAIL: abstract check: $failures faults in $lef_file"
  exit 1
}
puts "PASS: abstract check: $lef_file, [dict size $lef_signals] signal pins, supplies on [join $strap_layers { }]"

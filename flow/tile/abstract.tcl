# Tile abstract

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_THREADS)

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [$block getName]
set supply_nets {VDD VSS}
set strap_layers {M8 M9}

set digits [expr {int(ceil(log10($dbu)))}]
proc um {value} {
  set text [format %.${::digits}f [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text {}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grow {bounds box} {
  if {![llength $bounds]} {
    return $box
  }
  lassign $bounds x0 y0 x1 y1
  lassign $box a0 b0 a1 b1
  return [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}

# List the routing layers, bottom up
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set blocked_layers [lrange $routing_layers 0 [lsearch -exact $routing_layers $max_routing_layer]]
if {[llength $blocked_layers] < 2 || [lindex $blocked_layers 0] ne "M1"} {
  error "abstract: no layers M1 to $max_routing_layer in the technology"
}
puts "abstract: blocking [join $blocked_layers { }], supply pins on [join $strap_layers { }]"

# Collect the signal pins with their shapes
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [rect $box]]
    }
  }
  if {![llength $shapes]} {
    error "abstract: port [$bterm getName] has no shape"
  }
  dict set signal_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $shapes]
}
puts "abstract: [dict size $signal_pins] signal pins"

# Measure every layer's extent, and keep what signal wiring lies on the strap layers
set extent {}
set strap_layer_wiring {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes [list [list [[$via getBottomLayer] getName] [rect $shape]] \
        [list [[$via getTopLayer] getName] [rect $shape]]]
    } else {
      set boxes [list [list [[$shape getTechLayer] getName] [rect $shape]]]
    }
    foreach pair $boxes {
      lassign $pair layer box
      dict set extent $layer [grow [expr {[dict exists $extent $layer] ? [dict get $extent $layer] : {}}] $box]
      if {$layer in $strap_layers} {
        dict lappend strap_layer_wiring $layer $box
      }
    }
  }
}

# Collect the straps of each supply on the strap layers
# Via metal there that pokes out of the straps is added to the supply pins.
set straps {}
set via_boxes {}
set other_special {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] ni $strap_layers} continue
        foreach part [$box getViaBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          set layer [$layer getName]
          dict set extent $layer [grow [expr {[dict exists $extent $layer] ? [dict get $extent $layer] : {}}] [rect $part]]
          if {$layer in $strap_layers} {
            lappend via_boxes [list $name $layer [rect $part]]
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict set extent $layer [grow [expr {[dict exists $extent $layer] ? [dict get $extent $layer] : {}}] [rect $box]]
      if {$layer ni $strap_layers} continue
      if {$name in $supply_nets} {
        dict lappend straps $name $layer [rect $box]
      } else {
        dict lappend other_special $layer [rect $box]
      }
    }
  }
}
foreach net $supply_nets {
  if {![dict exists $straps $net]} {
    error "abstract: $net has no strap on [join $strap_layers { }]"
  }
}

# Index the straps across their width, so that each via box is found by bisection
# The straps of one net on one layer run parallel and never overlap.
set index {}
foreach net $supply_nets {
  foreach {layer box} [dict get $straps $net] {
    lassign $box x0 y0 x1 y1
    set across [expr {($x1 - $x0) > ($y1 - $y0) ? 1 : 0}]
    dict lappend index $net,$layer [list [lindex $box $across] $box]
    dict set strap_axis $net,$layer $across
  }
}
dict for {key entries} $index {
  dict set index $key [lsort -integer -index 0 $entries]
}

proc inside_strap {net layer box} {
  set key $net,$layer
  if {![dict exists $::index $key]} {
    return 0
  }
  set entries [dict get $::index $key]
  set across [dict get $::strap_axis $key]
  set at [lsearch -bisect -integer -index 0 $entries [lindex $box $across]]
  if {$at < 0} {
    return 0
  }
  lassign [lindex $entries $at 1] x0 y0 x1 y1
  lassign $box a0 b0 a1 b1
  return [expr {$a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1}]
}

set outside_vias 0
foreach entry $via_boxes {
  lassign $entry net layer box
  if {$net ni $supply_nets} {
    dict lappend other_special $layer $box
  } elseif {![inside_strap $net $layer $box]} {
    dict lappend straps $net $layer $box
    incr outside_vias
  }
}
puts "abstract: [llength $via_boxes] via boxes on the strap layers, $outside_vias outside the straps kept as pin shapes"

# Block the strap layers where anything but the supply straps lies there
set strap_obstructions {}
foreach layer $strap_layers {
  foreach source [list $strap_layer_wiring $other_special] {
    if {[dict exists $source $layer]} {
      foreach box [dict get $source $layer] {
        dict lappend strap_obstructions $layer $box
      }
    }
  }
}

# Block the strap layers over any cell or lane that draws on them
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set layers {}
    foreach obstruction [$master getObstructions] {
      if {![$obstruction isVia] && [[$obstruction getTechLayer] getName] in $strap_layers} {
        lappend layers [[$obstruction getTechLayer] getName]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {![$box isVia] && [[$box getTechLayer] getName] in $strap_layers} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    if {[llength $layers]} {
      dict set tall_masters [$master getName] [lsort -unique $layers]
    }
  }
}
if {[info exists tall_masters]} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $tall_masters $name]} {
      foreach layer [dict get $tall_masters $name] {
        dict lappend strap_obstructions $layer [rect [$inst getBBox]]
      }
    }
  }
}
dict for {layer boxes} $strap_obstructions {
  puts "abstract: [llength $boxes] obstructions on $layer"
}
if {![dict size $strap_obstructions]} {
  puts "abstract: nothing but the supply straps on [join $strap_layers { }], so no obstruction there"
}

# Write the abstract
# Each blocked layer is closed over the outline, and further where the tile's own metal on it
# reaches past the outline.
set outline [rect $die]
set lef [open $::env(ABSTRACT_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [um [expr {[$die xMax] - [$die xMin]}]] BY [um [expr {[$die yMax] - [$die yMin]}]] ;"

proc write_rect {channel box} {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - [$::die xMin]}]
  set x1 [expr {$x1 - [$::die xMin]}]
  set y0 [expr {$y0 - [$::die yMin]}]
  set y1 [expr {$y1 - [$::die yMin]}]
  puts $channel "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

foreach name [lsort -dictionary [dict keys $signal_pins]] {
  lassign [dict get $signal_pins $name] direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach pair $shapes {
    lassign $pair layer box
    puts $lef "      LAYER $layer ;"
    write_rect $lef $box
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

foreach net $supply_nets use {POWER GROUND} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set by_layer {}
  foreach {layer box} [dict get $straps $net] {
    dict lappend by_layer $layer $box
  }
  foreach layer $strap_layers {
    if {![dict exists $by_layer $layer]} {
      error "abstract: $net has no strap on $layer"
    }
    puts $lef "      LAYER $layer ;"
    foreach box [lsort -unique -dictionary [dict get $by_layer $layer]] {
      write_rect $lef $box
    }
    puts "abstract: $net pin, [llength [dict get $by_layer $layer]] shapes on $layer"
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer $blocked_layers {
  set box $outline
  if {[dict exists $extent $layer]} {
    set box [grow $box [dict get $extent $layer]]
  }
  puts $lef "    LAYER $layer ;"
  write_rect $lef $box
}
dict for {layer boxes} $strap_obstructions {
  puts $lef "    LAYER $layer ;"
  foreach box [lsort -unique -dictionary $boxes] {
    write_rect $lef $box
  }
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: wrote $::env(ABSTRACT_LEF)"

# Tile pin placement

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort a lane's stream as the lane sorts its pins: inputs first, bits rising
proc stream_of {lane} {
  set ports {}
  for {set bit [expr {96 * $lane}]} {$bit < 96 * ($lane + 1)} {incr bit} {
    lappend ports "nz_data\[$bit\]"
  }
  lappend ports "nz_valid\[$lane\]" "nz_ready\[$lane\]"
  return $ports
}

# Stack the interfaces along the west end, south to north
# Lane 0's stream lies nearest the lower row and lane 4's nearest the upper
# row, so that each stream peels off toward its lane without crossing the
# others. Each lane's bits run in the order of its own pins, west to east.
set bundles {}
set ports {}
foreach lane {0 1 2 3} {
  lappend ports {*}[stream_of $lane]
}
lappend bundles $ports
set ports {res_valid res_ready}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend ports "res_data\[$bit\]"
}
lappend bundles $ports
set ports {rst_n clk clk_axi axi_rst_n}
foreach pattern {axi_aw* axi_w* axi_b* axi_ar* axi_r* irq} {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
    if {$port ne "axi_rst_n"} {
      lappend ports $port
    }
  }
}
lappend bundles $ports
set ports {scan_en}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend bundles $ports
set ports {}
foreach lane {7 6 5 4} {
  lappend ports {*}[lreverse [stream_of $lane]]
}
lappend bundles $ports

# Stop on a port that no bundle takes
set placed [concat {*}$bundles]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] belongs to no bundle"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "pins: a port is in two bundles"
}

# List the pin sites across the spine
# Every second track of M4 and M6, and none within two tracks of an M6
# strap, whose width asks for more than the minimum spacing.
set rows [$block getRows]
set spine_bottom [expr {[tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]] / double($dbu)}]
set spine_top [expr {[tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]] / double($dbu)}]
set sites {}
foreach name $pin_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  set keepout [expr {2.0 * [$layer getPitch] / $dbu}]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] == 0} {
          lappend straps [expr {[$wire yMin] / double($dbu) - $keepout}] [expr {[$wire yMax] / double($dbu) + $keepout}]
        }
      }
    }
  }
  set count 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set y [expr {$y / double($dbu)}]
    if {$y < $spine_bottom || $y > $spine_top} continue
    if {[incr count] % $pin_track_step} continue
    set free 1
    foreach {low high} $straps {
      if {$y > $low && $y < $high} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend sites [list $y $name [expr {[$layer getWidth] / double($dbu)}]]
    }
  }
}
set sites [lsort -real -index 0 $sites]
if {[llength $placed] > [llength $sites]} {
  error "pins: [llength $placed] ports need more than the [llength $sites] pin sites"
}

# Spread each bundle over its share of the sites
set first 0
foreach ports $bundles {
  set share [expr {int(round(double([llength $ports]) / [llength $placed] * [llength $sites]))}]
  set share [expr {min($share, [llength $sites] - $first)}]
  set step [expr {double($share) / [llength $ports]}]
  for {set i 0} {$i < [llength $ports]} {incr i} {
    lassign [lindex $sites [expr {$first + int(($i + 0.5) * $step)}]] y layer width
    place_pin -pin_name [lindex $ports $i] -layer $layer -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length $width]
  }
  puts [format "pins: %4d ports from y %.3f to %.3f um" [llength $ports] \
    [lindex $sites $first 0] [lindex $sites [expr {$first + $share - 1}] 0]]
  incr first $share
}
puts [format "pins: %d ports on %d sites of %s" [llength $placed] [llength $sites] [join $pin_layers /]]

source $::env(FLOW_DIR)/common/save.tcl

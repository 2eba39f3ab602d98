# Tile port registers

# Name the cells on the tile's clk port paths
# A register whose D or enable is reached from a clk input port, or that drives a clk output port,
# is a port register, and so is a clock gate whose enable a clk input reaches. The lanes keep their
# own taps, and scan_en is left out, since it reaches every flop.
proc port_register_cells {} {
  set inputs [get_ports {rst_n nz_valid[*] nz_data[*] res_ready scan_in[*]}]
  set outputs [get_ports {nz_ready[*] res_valid res_data[*] scan_out[*]}]
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    dict set cells [string map {\\ {}} [get_full_name $cell]] $cell
  }
  return $cells
}

# List the register clock pins below a pin, through buffers and clock gates
proc clock_pins_below {pin} {
  set found {}
  foreach end [get_fanout -from $pin -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend found {*}[clock_pins_below [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $end is_clock]} {
      lappend found [get_full_name $end]
    }
  }
  return $found
}

# List the clock pins of the port registers, with every register behind a port clock gate
proc port_clock_pins {} {
  set found {}
  foreach cell [dict values [port_register_cells]] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend found {*}[clock_pins_below [get_pins -of_objects $cell -filter "direction == output"]]
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend found [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $found]
}

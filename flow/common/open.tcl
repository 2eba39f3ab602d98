# Open a saved stage

source [file join [file dirname [info script]] hooks.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $::env(NUM_THREADS)

read_db $::env(STAGE_IN)
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
source [file join [file dirname [info script]] constraints.tcl]

# Global routing layers

# Keep Metal2 and Metal3 free for pin access, which speeds up detailed routing at this size.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1

# Repair against every mode, as after the clock tree
source [file join [file dirname [info script]] modes.tcl]

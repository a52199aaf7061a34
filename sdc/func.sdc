# Godavari-BRC functional mode

set godavari_mode func

# Find the shared file beside this one. The flow reads a copy of this file from
# its results folder, and then GODAVARI_SDC_DIR names the folder of the original.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/godavari.tcl] && [info exists ::env(GODAVARI_SDC_DIR)]} {
  set sdc_dir $::env(GODAVARI_SDC_DIR)
}
source $sdc_dir/godavari.tcl

# test controls
# Functional mode holds both test inputs low, so the test clock mux passes
# ref_clk, the reset synchronizers are in use and no memory BIST runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

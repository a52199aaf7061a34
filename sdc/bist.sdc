# Godavari-BRC memory BIST mode

set godavari_mode bist

# Find the shared file beside this one. The flow reads a copy of this file from
# its results folder, and then GODAVARI_SDC_DIR names the folder of the original.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/godavari.tcl] && [info exists ::env(GODAVARI_SDC_DIR)]} {
  set sdc_dir $::env(GODAVARI_SDC_DIR)
}
source $sdc_dir/godavari.tcl

# test controls
# Memory BIST runs at the core clock with test_mode low and scan_en high, which
# requests BIST and holds the engines in reset while the clocks stay functional.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Godavari-BRC scan shift mode

set godavari_mode shift

# Find the shared file beside this one. The flow reads a copy of this file from
# its results folder, and then GODAVARI_SDC_DIR names the folder of the original.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/godavari.tcl] && [info exists ::env(GODAVARI_SDC_DIR)]} {
  set sdc_dir $::env(GODAVARI_SDC_DIR)
}
source $sdc_dir/godavari.tcl

# test controls
# Shift mode holds test_mode high, so core_clk reaches the ref_clk domain through
# the test clock mux, the clock gates stay open and the reset bypasses its
# synchronizers. scan_en stays free and carries an input delay.
set_case_analysis 1 [get_ports test_mode]

# Godavari-BRC 125 MHz grade, scan shift: the frozen chip's constraints with a core
# period of 8.0 ns in func and bist and mdc at core_clk / 52 (416 ns)

set godavari_core_period 8.0
set godavari_mdc_divide 52

# Find the frozen chip's mode file one folder up. The flow reads a copy of this
# file from its results folder, and then GODAVARI_SDC_DIR names this folder.
set grade_sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $grade_sdc_dir/../shift.sdc] && [info exists ::env(GODAVARI_SDC_DIR)]} {
  set grade_sdc_dir $::env(GODAVARI_SDC_DIR)
}
source $grade_sdc_dir/../shift.sdc

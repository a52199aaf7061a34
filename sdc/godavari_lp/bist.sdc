# Godavari-BRC low-power revision, memory BIST: the frozen chip's constraints, with
# the same core period (8.5106 ns) and mdc at core_clk / 48. The clock gates
# that the revision adds are integrated clock gate cells, whose Liberty models
# give the clock gating checks, so no line is added here.

# Find the frozen chip's mode file one folder up. The flow reads a copy of this
# file from its results folder, and then GODAVARI_SDC_DIR names this folder.
set lp_sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $lp_sdc_dir/../bist.sdc] && [info exists ::env(GODAVARI_SDC_DIR)]} {
  set lp_sdc_dir $::env(GODAVARI_SDC_DIR)
}
source $lp_sdc_dir/../bist.sdc

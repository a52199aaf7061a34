# Timing modes for repair

# Read every mode's constraints with the tree built. Scan shift and memory BIST
# get scenes at both corners beside the functional mode, because shift times
# hold paths from scan_en and the scan inputs that the functional mode cuts.
set ::clock_tree_built 1
foreach mode {func shift bist} {
  read_sdc -mode $mode $::env(GODAVARI_SDC_DIR)/$mode.sdc
}
foreach mode {shift bist} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func
puts "modes: [lmap scene [get_scenes] {get_name $scene}] scenes in [llength [get_modes]] modes"

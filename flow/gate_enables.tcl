# Clock gate enable paths

# Read the routed layout at the slow corner with its extraction
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(GATE_ENABLES_DEF)
read_spef $::env(GATE_ENABLES_SPEF)

# Worst enable path into the clock gates, in one mode a run
set mode $::env(GATE_ENABLES_MODE)
read_sdc $::env(GODAVARI_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
puts "gate_enables: $mode, [llength $gates] clock gate enables"
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -to $gates -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "gate_enables: FAIL, no $check path to a clock gate enable in $mode"
    exit 1
  }
  puts "gate_enables: $mode, worst $check slack at a clock gate enable [format %.3f [get_property [lindex $paths 0] slack]] ns"
  report_checks -to $gates -path_delay $delay -format full_clock_expanded -digits 3 -sort_by_slack -group_path_count 1
}

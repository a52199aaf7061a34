# Clock tree and power report

# Read the layout at its stage, with the typical corner's views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_def $::env(CLOCK_POWER_DEF)
read_sdc $::env(GODAVARI_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

# Wires from the extraction, or estimated from the placement before routing
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_POWER_SPEF)] && $::env(CLOCK_POWER_SPEF) ne ""} {
  read_spef $::env(CLOCK_POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Annotate the workload's activity where names match
set out $::env(CLOCK_POWER_OUT)
file mkdir $out/layout $out/power $out/activity
set annotated 0
if {[info exists ::env(CLOCK_POWER_ACTIVITY)] && $::env(CLOCK_POWER_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(CLOCK_POWER_ACTIVITY)
  file copy -force $::env(CLOCK_POWER_ACTIVITY) $out/activity/activity.tcl
  set annotated 1
}
puts "clock_power: activity annotated: $annotated"

# Write each instance's power and the netlist
write_verilog $out/layout/final.v
set table [open $out/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# Wire and pin capacitance of every net, for the tree's share
set nets [open $out/power/nets.tsv w]
puts $nets "net\twire_pf\tpin_pf"
set scene [sta::cmd_scene]
foreach net [get_nets -hierarchical *] {
  puts $nets [join [list [string map {\\ {}} [get_full_name $net]] [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] \t]
}
close $nets

report_power
puts "clock_power: written in $out"

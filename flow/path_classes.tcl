# Worst path by class

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report $::env(PATH_REPORT)

# Read the layout and the slow corner
read_db $::env(LAYOUT_ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the constraints as the stage sees them
# Before the tree the clocks are ideal; with the tree built they are propagated.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# Path classes of the setup budget, each as from and to objects
proc cells {pattern} {
  return [get_cells -quiet $pattern]
}
proc pins {pattern} {
  return [get_pins -quiet $pattern]
}
set classes {
  "SRAM capture, image banks" {-from {cells u_core.u_bank_port_*.u_sram.u_macro}}
  "SRAM capture, trunk buffers" {-from {cells u_core.u_trunk_buffers.u_sram_*.u_macro}}
  "register read" {-from {cells u_core.u_trunk_engine.reg_address*} -to {cells u_core.u_reg_file.reg_rdata*}}
  "register read data, any source" {-to {cells u_core.u_reg_file.reg_rdata*}}
  "window translation" {-to {cells {u_core.u_window_table.hit* u_core.u_window_table.offset* u_core.u_window_table.bank_word* u_core.u_window_table.branch* u_core.u_window_table.direction*}}}
  "bank address and control" {-to {pins u_core.u_bank_port_*.u_sram.u_macro/A_*}}
  "trunk buffer address and control" {-to {pins u_core.u_trunk_buffers.u_sram_*.u_macro/A_*}}
  "swap path with the hold gate" {-to {cells {u_core.u_swap_ctrl_*.bank_select* u_core.u_swap_ctrl_*.swap_pending*}}}
  "hold register to swap control" {-from {cells u_core.u_reg_file.g_branch*hold_q*} -to {cells u_core.u_swap_ctrl_*}}
  "CYCLE_AGE count" {-to {cells u_core.u_swap_ctrl_*.cycle_age*}}
  "CYCLE_AGE read" {-from {cells u_core.u_swap_ctrl_*.cycle_age*} -to {cells u_core.u_reg_file.reg_rdata*}}
  "MDIO" {-through {pins u_core.u_mdio_master.*/*}}
  "core_clk, any path" {-to {all_registers -clock core_clk}}
}

set stream [open $report w]
puts [format "%-34s %8s  %s" class slack "startpoint -> endpoint"]
foreach {name spec} $classes {
  set args {}
  foreach {option query} $spec {
    lappend args $option [eval $query]
  }
  if {[catch {find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack} ends] || ![llength $ends]} {
    puts [format "%-34s %8s  %s" $name - "no path"]
    continue
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts [format "%-34s %8.3f  %s -> %s" $name [get_property $end slack] $start $finish]
  puts $stream "==== $name"
  close $stream
  report_checks {*}$args -path_delay max -fields {fanout cap slew} -digits 3 >> $report
  set stream [open $report a]
}
close $stream

# Functional ECO on the frozen routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
puts "eco: [dict size $start_insts] instances in the frozen database"

# Remove the fill cells
source $::env(DESIGN_DIR)/global_route.tcl
remove_fillers

# Lock every cell of the frozen database
# After the fill cells are gone, since a locked fill cell stays in the rows.
# Spare cells are held too, by object, so that a spare flop renamed as a new
# register or a spare gate taken by the edits keeps its site.
set held {}
set ::eco_start_locs {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
    dict set ::eco_start_locs $inst [$inst getLocation]
  }
}
puts "eco: [llength $held] frozen cells locked"

# Report frozen cells that left their place
proc ::eco_report_moved {stage} {
  set moved {}
  dict for {inst loc} $::eco_start_locs {
    if {[$inst getLocation] ne $loc} {
      lappend moved [$inst getName]
    }
  }
  puts "eco: [llength $moved] frozen cells moved after $stage [lrange $moved 0 9]"
}

# Open an incremental global route before any edit
global_route -start_incremental

# Apply the edits that the cone comparison wrote
source $::env(ECO_EDITS)

# Legalize the new cells alone
detailed_placement
check_placement -verbose
puts "eco: [llength $::eco_new_insts] new cells legalized"
::eco_report_moved "legalization of the new cells"

# Repair the new logic alone
# Every frozen cell is dont_touch, spares taken by the edits included, so that
# repair sizes and buffers only the new cells and the nets that they load.
set frozen_cells {}
foreach inst $held {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
check_placement -verbose
::eco_report_moved "repair"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Drop the wiring of every net whose pins changed
# That is every net of the edits and every net on a cell that the edits or the
# repair added.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([dict exists $start_insts $name] && ![string match spare_* $name])
      || ([string match spare_* $name] && ([$inst isDoNotTouch] || [string match spare_*_ff* $name]))} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::eco_touched_nets [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $::eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route, then repair antennas on the new wires
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
::eco_report_moved "detailed routing"
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  ::eco_report_moved "antenna repair round [expr {$round + 1}]"
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
::eco_report_moved "fill"
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Count what changed against the frozen database
set added 0
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    incr kept
  } elseif {![string match FILLER* [$inst getName]]} {
    incr added
  }
}
puts "eco: $added instances added by name, $kept kept, [expr {[dict size $start_insts] - $kept}] gone by name (fill cells included)"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

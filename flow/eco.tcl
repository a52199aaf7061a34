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

# Lock every frozen cell from the start
# After the fill cells are gone, since a locked fill cell stays in the rows.
# Run 08 found three frozen cells shifted by one site with the cells locked
# only around legalization and routing, so they stay locked through repair too.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Report frozen cells that left their place
# Every stage below prints how many frozen cells stand away from their start.
set start_locs {}
foreach inst $held {
  dict set start_locs [$inst getName] [$inst getLocation]
}
proc ::eco_report_moved {stage} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name loc} $::eco_start_locs {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $loc} {
      lappend moved $name
    }
  }
  puts "eco: [llength $moved] frozen cells moved after $stage [lrange $moved 0 9]"
}
set ::eco_start_locs $start_locs

# Open an incremental global route before any edit
global_route -start_incremental

# Apply the edits that the cone comparison wrote
source $::env(ECO_EDITS)

# Legalize the new cells alone
# Every other cell is locked for the legalizer and released again after it, so
# that no frozen cell moves.
set new_names {}
foreach inst $::eco_new_insts {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $::eco_new_insts] new cells legalized, [llength $locked] cells held in place"
::eco_report_moved "legalization of the new cells"

# Repair the new logic alone
# Frozen cells are dont_touch, so that repair sizes and buffers only the new
# cells and the nets that they load, and locked again around legalization.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![string match spare_* [$inst getName]]
      && ![$inst isDoNotTouch]} {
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
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
check_placement -verbose
::eco_report_moved "repair"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold every frozen cell through routing
# The router shifts cells beside a crowded pin unless they are locked.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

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
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# Metal-only ECO on the late change's routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc
set block [ord::get_db_block]

# Record every cell, its master and its place
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco2: [dict size $start_cells] instances in the start database"

# Hold every cell where it stands
# Fill cells are held as well, since nothing is placed and none is removed.
# This keeps the router from shifting a cell beside a crowded pin.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco2: [llength $held] cells locked"

# Read the connections and check the spares they take
source $::env(ECO2_PLAN)
set spare_tie {^spare_.*_tie(hi|lo)_\d+_net$}
set spares {}
foreach {role name} $eco2_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 71 "ECO spare $name ($role) is not in the database."
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        utl::error FLW 72 "ECO spare $name ($role) already drives [$net getName]."
      }
    } elseif {$net eq "NULL" || ![regexp $spare_tie [$net getName]]} {
      utl::error FLW 73 "ECO spare $name ($role) pin [$mterm getName] is not on a spare tie net."
    }
  }
  dict set spares $name $role
}
foreach net $eco2_new_nets {
  if {[$block findNet $net] ne "NULL"} {
    utl::error FLW 74 "ECO net $net exists already."
  }
}
puts "eco2: [dict size $spares] spares free for the change"

# Open an incremental global route before any edit
source $::env(DESIGN_DIR)/global_route.tcl
global_route -start_incremental

# Move a pin to a net, and remember both nets
set touched {}
proc eco2_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 75 "ECO instance $inst_name is not in the database."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 76 "ECO pin $pin is not on $inst_name."
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    if {$net_name ni $::eco2_new_nets} {
      utl::error FLW 77 "ECO net $net_name is neither in the database nor a new net."
    }
    set net [odb::dbNet_create $::block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net_name 1
}

# Free the spares for their new nets
foreach name [dict keys $spares] {
  [$block findInst $name] setDoNotTouch 0
}

# Take the swap_ctrl inputs and the read bit off their old nets
foreach {inst pin net} $eco2_moved_pins {
  eco2_connect $inst $pin $net
}

# Wire the spares
foreach {inst pin net} $eco2_pins {
  eco2_connect $inst $pin $net
}

# Put each buffer between its run's driver and the run
foreach {buffer net} $eco2_buffers {
  set driver {}
  foreach iterm [[$block findNet $net] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    utl::error FLW 78 "ECO net $net has no driver for buffer $buffer."
  }
  eco2_connect [[$driver getInst] getName] [[$driver getMTerm] getName] ${net}_unbuffered
  eco2_connect $buffer A ${net}_unbuffered
  eco2_connect $buffer X $net
}

# Keep the taken spares as they are through routing
foreach {role name} $eco2_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}

# Drop the wires of every net whose pins changed
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco2: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt

# Count what changed against the start
proc eco2_changes {stage} {
  set moved 0
  set resized 0
  dict for {name entry} $::start_cells {
    lassign $entry master location orient
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  set added [expr {[llength [$::block getInsts]] - [dict size $::start_cells]}]
  puts "eco2: after $stage, $added cells added, $moved moved, $resized resized"
  return [expr {$added != 0 || $moved || $resized}]
}
if {[eco2_changes "global routing"]} {
  utl::error FLW 79 "The ECO changed cells."
}

if {[info exists ::env(ECO2_STOP_AFTER)] && $::env(ECO2_STOP_AFTER) eq "global_route"} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco2_global.odb
  puts "eco2: stopped after global routing"
  exit
}

# Route, and mend antennas by a change of layer alone
# Without -bridge_antennas the router may cure an antenna with a diode or a
# repeater, and repair_antennas takes -jumper_only for the same reason.
set route_args [list -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
if {[eco2_changes "detailed routing"]} {
  utl::error FLW 80 "Routing changed cells."
}

# Release the cells
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco2_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

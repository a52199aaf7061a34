# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTED_REPAIR_IN) $::env(ROUTED_REPAIR_SDC)
set block [ord::get_db_block]

# Read every mode, as the earlier repairs do
source $::env(DESIGN_DIR)/global_route.tcl

# Leave the pads to the port budgets
# The flow loads each pad with the board's 10 pF and fixed port delays, which
# the sign-off judges as port budgets instead. Output setup paths would hold
# every round at about -0.8 ns, and input hold paths such as mdio's would take
# delay cells that the budgets don't ask for.
foreach mode {func shift bist} {
  set_mode $mode
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
}
set_mode func

# Take the fill cells out for the repair
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
}
puts "routed_repair: $fillers fill cells taken out"

# Hold the cells of a frozen layout
# An ECO level names the frozen DEF. Its cells and spares keep their size and
# place, and so does every register and clock cell, while the cells that the
# ECO added may be sized. Nets may still get buffers. A spare that is sized
# and legalized counts as a moved cell.
set held 0
set ::routed_repair_touched {}
set ::routed_repair_locked {}
if {[info exists ::env(ROUTED_REPAIR_FROZEN_DEF)] && $::env(ROUTED_REPAIR_FROZEN_DEF) ne ""} {
  set frozen {}
  set inside 0
  set def [open $::env(ROUTED_REPAIR_FROZEN_DEF)]
  while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
      dict set frozen [string map {\\ {}} $name] 1
    }
  }
  close $def
  puts "routed_repair: [dict size $frozen] cells in the frozen layout"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set keep [expr {[dict exists $frozen $name] && ![string match spare_* $name]}]
    if {[$master isSequential] || [string match clkbuf_* $name] || [string match *slgcp* [$master getName]]} {
      set keep 1
    }
    if {[string match spare_* $name]} {
      set keep 1
    }
    if {$keep} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::routed_repair_touched $inst
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::routed_repair_locked $inst
      }
      incr held
    }
  }
}
puts "routed_repair: $held cells held"

# Read the ECO's own cells as the sign-off's slow corner does
# The sign-off extracts 11% more wire capacitance at the slow corner than the
# flow. The cells that an ECO adds or takes from the spares drive long wires,
# and their delays come out up to 10% later there, while the frozen paths
# agree within a few percent. Their late delays take the level's derate in
# place of the constraints' 1.05.
if {[info exists frozen] && [info exists ::env(ROUTED_ECO_DERATE)] && $::env(ROUTED_ECO_DERATE) ne ""} {
  set eco_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name] || [[$inst getMaster] isSequential]} {
      continue
    }
    if {![dict exists $frozen $name] || [string match spare_* $name]} {
      lappend eco_cells $name
    }
  }
  foreach mode {func shift bist} {
    set_mode $mode
    set_timing_derate -late -cell_delay $::env(ROUTED_ECO_DERATE) [get_cells $eco_cells]
  }
  set_mode func
  puts "routed_repair: late derate $::env(ROUTED_ECO_DERATE) on [llength $eco_cells] cells of the ECO"
}

# Repair on extracted wires, routing each round
source $::env(ROUTED_REPAIR_HOOK)

# Release the held cells
foreach inst $::routed_repair_locked {
  $inst setPlacementStatus PLACED
}
foreach inst $::routed_repair_touched {
  $inst setDoNotTouch 0
}

# Fill the rows again where they were filled
if {$fillers} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement
orfs_write_db $::env(ROUTED_REPAIR_OUT)

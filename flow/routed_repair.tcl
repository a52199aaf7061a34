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
# An ECO level names the frozen DEF. Its cells keep their size and place,
# and so does every register and clock cell, while spare gates that the ECO
# took and the cells that it added may be sized. Nets may still get buffers.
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
    if {[string match spare_* $name] && [$inst isDoNotTouch]} {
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

# Timing repair behind the clock tree

# Read the constraints again with the tree built, so that port budgets and
# scan exceptions see the propagated clocks and the swapped scan flops.
source [file join [file dirname [info script]] modes.tcl]

# Buffer the gated clocks that the tree builder left bare
# A clock gate that drives ten registers or fewer may get no tree cell at all,
# and a clock without a tree cell fails the sign-off's clock check.
set block [ord::get_db_block]
set bare 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name [$inst getName]_tree -net_name [$net getName]_tree
    incr bare
  }
}
puts "cts_repair: $bare gated clocks without a tree cell buffered"
estimate_parasitics -placement

# Repair and legalize
report_clock_skew -setup
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]

proc pad_net {block pad pin} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    utl::error FLW 21 "Pad $pad is missing."
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 22 "Pin $pad/$pin drives no net."
  }
  return $net
}

# Find the decoded scan enable, or decode it here
set scan_enable ""
foreach net [$block getNets] {
  if {[regexp {(^|[./])scan_enable$} [$net getName]] && [$net getFirstOutput] ne "NULL"} {
    set scan_enable $net
  }
}
if {$scan_enable eq ""} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_enable_and]
  [$gate findITerm A] connect [pad_net $block u_pad_scan_en p2c]
  [$gate findITerm B] connect [pad_net $block u_pad_test_mode p2c]
  [$gate findITerm X] connect $scan_enable
  puts "scan_swap: no scan_enable net in the netlist, decoded it in scan_enable_and"
} else {
  puts "scan_swap: scan enable net [$scan_enable getName]"
}

# Collect the flops, stopping at any that cannot be swapped
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(s?df|sdf)} $master] && ![string match sg13g2_sdfrbpq_* $master]} {
    utl::error FLW 23 "Flop [$inst getName] of $master has no scan twin in this flow."
  }
}
puts "scan_swap: [llength $flops] flops to swap"

# Swap each flop, keeping its name and nets
set inverters 0
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK RESET_B} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_q]
  }
  [$scan findITerm Q] connect [dict get $nets Q]
  if {[dict exists $nets Q_N]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] ${name}_qn]
    [$inverter findITerm A] connect [dict get $nets Q]
    [$inverter findITerm Y] connect [dict get $nets Q_N]
    incr inverters
  }
  [$scan findITerm SCE] connect $scan_enable

  # Hold SI on the own Q until stitching, so that no net of thousands of pins pulls the placement together.
  [$scan findITerm SCD] connect [dict get $nets Q]
}
puts "scan_swap: swapped [llength $flops] flops to [$scan_master getName], $inverters inverters for Q_N"

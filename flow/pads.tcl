# Pad ring

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_side [expr {double([$die dx]) / $dbu}]

# Pad order along each row, west to east and south to north
set pad_order {
  IO_NORTH {iovdd_n0 trunk_rxd_0 trunk_rxd_1 trunk_crs_dv vdd_n0 trunk_rx_er mdio iovss_n0
            ref_clk core_clk vss_n0 reset_n mdc vdd_n1 trunk_txd_0 trunk_txd_1 trunk_tx_en iovdd_n1}
  IO_EAST  {iovss_e0 branch1_rxd_0 branch1_rxd_1 branch1_crs_dv branch1_rx_er vss_e0 branch1_txd_0
            branch1_txd_1 branch1_tx_en branch0_tx_en branch0_txd_1 branch0_txd_0 vdd_e0 branch0_rx_er
            branch0_crs_dv branch0_rxd_1 branch0_rxd_0 iovdd_e0}
  IO_SOUTH {iovss_s0 led_link_0 led_link_1 vss_s0 led_link_2 led_link_3 iovdd_s0 sync_0 sync_1
            vdd_s0 sync_2 sync_3 vss_s1 test_mode scan_en bist_done bist_fail iovss_s1}
  IO_WEST  {iovss_w0 branch3_rxd_0 branch3_rxd_1 branch3_crs_dv branch3_rx_er vss_w0 branch3_txd_0
            branch3_txd_1 branch3_tx_en branch2_tx_en branch2_txd_1 branch2_txd_0 vdd_w0 branch2_rx_er
            branch2_crs_dv branch2_rxd_1 branch2_rxd_0 iovdd_w0}
}

# Find the pads
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict set pads [$inst getName] $inst
  }
}
set listed {}
dict for {row names} $pad_order {
  foreach name $names {
    lappend listed u_pad_$name
    if {![dict exists $pads u_pad_$name]} {
      utl::error FLW 1 "Pad u_pad_$name of row $row is not in the netlist."
    }
  }
}
foreach name [dict keys $pads] {
  if {[lsearch -exact $listed $name] < 0} {
    utl::error FLW 2 "Pad $name has no place in the pad order."
  }
}
puts "pads: [dict size $pads] pad instances found"

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the seal ring and bond pads
set pad_depth 180.0
set pad_width 80.0
set ring_offset 140.0
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# Spread each side evenly between the corners, on whole microns
set row_start [expr {$ring_offset + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
dict for {row names} $pad_order {
  set pitch [expr {$row_length / [llength $names]}]
  if {$pitch - $pad_width < 2.0} {
    utl::error FLW 3 "Row $row is too short for [llength $names] pads with fillers between them."
  }
  set index 0
  foreach name $names {
    set location [expr {round($row_start + $index * $pitch + ($pitch - $pad_width) / 2)}]
    place_pad -row $row -location $location u_pad_$name
    incr index
  }
  puts "pads: $row placed at a pitch of [format %.2f $pitch] um"
}

# Close the ring
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Put the bond pads outside the pads
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} {*}[dict keys $pads]
remove_io_rows

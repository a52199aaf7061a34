# Godavari-BRC clocks and interfaces

if {![info exists godavari_mode] || $godavari_mode ni {func shift bist}} {
  error "set godavari_mode to func, shift or bist before sourcing godavari.tcl"
}

# Core period in func and bist, and the MDC divider. These are the frozen chip's
# values; a speed grade sets both before its mode file sources this one.
if {![info exists godavari_core_period]} {
  set godavari_core_period 8.5106
}
if {![info exists godavari_mdc_divide]} {
  set godavari_mdc_divide 48
}
if {$godavari_mdc_divide % 2 != 0 || $godavari_mdc_divide < 4} {
  error "godavari_mdc_divide must be even and at least 4, not $godavari_mdc_divide"
}
# mdio_master drives mdio at count mdc_fall, where mdc falls, and samples it at
# count mdc_last, the last core cycle before mdc rises again
set mdc_fall [expr {$godavari_mdc_divide / 2}]
set mdc_last [expr {$godavari_mdc_divide - 1}]

# core_clk
set core_period [expr {$godavari_mode eq "shift" ? 40.0 : $godavari_core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ref_clk and mdc
if {$godavari_mode ne "shift"} {
  create_clock -name ref_clk -period 20.0 [get_ports ref_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks ref_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

  # Create mdc on its output port, where the PHY sees it. A generated clock on
  # the divider register's own output stops the tree builder.
  create_generated_clock -name mdc -source [get_ports core_clk] -divide_by $godavari_mdc_divide [get_ports mdc]
  set_clock_uncertainty -setup 0.3 [get_clocks mdc]
  set_clock_uncertainty -hold 0.05 [get_clocks mdc]
}

# propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
# Drive every input pad, clocks included, as a mid-size buffer on the board
# would. The pad cell itself drives the core side.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" *]
set_load 10.0 [all_outputs]
# mdio's board load stops at 9.5 pF in every mode, so that with the pad's own
# input capacitance the net stays inside the 10 pF that the kit's bidirectional
# pads are characterised to (Godavari-BRC specification, MDIO).
set_load 9.5 [get_ports mdio]

# mdio is bidirectional, so the board load sits on its input side too, where a
# mid-size buffer could not drive it. The PHY's driver is given as an edge of
# 1 ns at the pin.
set_input_transition 1.0 [get_ports mdio]

# rmii and sync
# Count port delays from the clock's edge at its own pin, as the board budgets
# do. A -reference_pin from at_mean_arrival would shift every budget by the
# latency of the tree.
set rmii_inputs [get_ports {trunk_rxd[*] trunk_crs_dv trunk_rx_er branch*_rxd[*] branch*_crs_dv branch*_rx_er}]
set rmii_outputs [get_ports {trunk_txd[*] trunk_tx_en branch*_txd[*] branch*_tx_en sync[*]}]
if {$godavari_mode ne "shift"} {
  set_input_delay -clock ref_clk -min 2.0 $rmii_inputs
  set_input_delay -clock ref_clk -max 14.0 $rmii_inputs
  set_output_delay -clock ref_clk -min -2.0 $rmii_outputs
  set_output_delay -clock ref_clk -max 8.0 $rmii_outputs
}

# mdio against mdc at its pin
if {$godavari_mode ne "shift"} {
  set_input_delay -clock mdc -min 0.0 [get_ports mdio]
  set_input_delay -clock mdc -max 300.0 [get_ports mdio]
  set_output_delay -clock mdc -min -10.0 [get_ports mdio]
  set_output_delay -clock mdc -max 10.0 [get_ports mdio]

  # mdio_master drives mdio in the core cycle where mdc falls (count mdc_fall,
  # 24 of 48 on the frozen chip), so the PHY's rising edge comes mdc_fall core
  # cycles after the launch. The next change follows mdc_fall cycles after that
  # edge, which the hold check takes. The assertions of mdio_master hold the
  # counts.
  set_multicycle_path -setup -start $mdc_fall -from [get_clocks core_clk] -to [get_clocks mdc]
  set_multicycle_path -hold -start $mdc_last -from [get_clocks core_clk] -to [get_clocks mdc]

  # mdio_master samples mdio in the last core cycle before mdc rises (count
  # mdc_last, 47 on the frozen chip), so data launched at an mdc rise has
  # mdc_last core cycles, and the previous sample lies one core cycle before
  # that rise.
  set_multicycle_path -setup -end $mdc_last -from [get_clocks mdc] -to [get_clocks core_clk]
  set_multicycle_path -hold -end $mdc_last -from [get_clocks mdc] -to [get_clocks core_clk]
}

# crossings between ref_clk and core_clk
if {$godavari_mode ne "shift"} {
  # The two clocks are asynchronous and every crossing ends in a synchronizer,
  # so each path gets one core period with the tree left out and no hold check.
  set_max_delay $godavari_core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
  set_max_delay $godavari_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
  set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
}

# link leds and bist status
set status_outputs [get_ports {led_link[*] bist_done bist_fail}]

# The board reads the link LEDs and the BIST result as levels, with no clock,
# so they only get a bound on their delay and no hold check.
set_max_delay 20.0 -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# reset_n
# The reset asserts asynchronously and is released through one reset_sync per
# clock domain, or held steady by the tester in test_mode, so it gets a bound
# on its delay and no hold or removal check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports reset_n]
set_false_path -hold -from [get_ports reset_n]

# scan inputs into the first scan flops
# In func and bist the scan-in pads carry RMII receive data timed against
# ref_clk, and the first flop of each chain may sit in the core_clk domain. The
# flop never takes its scan data there, because case analysis holds the scan
# enable at 0, but the path still needs a bound, which the board budget of
# 14 ns plus the pad meets. The pins exist once the layout flow has swapped in
# scan flops.
if {$godavari_mode ne "shift"} {
  set scan_data_pins [get_pins -quiet -hierarchical */SCD]
  if {[llength $scan_data_pins]} {
    set_max_delay 20.0 -from [get_ports {branch2_rxd[*] branch3_rxd[*]}] -to $scan_data_pins
  }
}

# scan shift at 25 MHz
if {$godavari_mode eq "shift"} {
  set shift_inputs [get_ports {trunk_rxd[*] trunk_crs_dv trunk_rx_er branch*_rxd[*] branch*_crs_dv branch*_rx_er mdio scan_en}]
  set shift_outputs [get_ports {trunk_txd[*] trunk_tx_en branch*_txd[*] branch*_tx_en sync[*] mdc mdio}]
  set_input_delay -clock core_clk -min 2.0 $shift_inputs
  set_input_delay -clock core_clk -max 20.0 $shift_inputs
  set_output_delay -clock core_clk -min -2.0 $shift_outputs
  set_output_delay -clock core_clk -max 20.0 $shift_outputs
}

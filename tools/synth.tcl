# Godavari-BRC synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
if {$out_dir eq "" || $sdc_file eq "" || ![llength $rtl_files]} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES.."
}
file mkdir $out_dir
set_thread_count 8

# read libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# keep pads out of the logic
set_dont_use sg13g2_IOPad*

# keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read the design
puts "synth: reading [llength $rtl_files] RTL files"
read_rtl -top godavari_chip {*}$rtl_files
link_design godavari_chip

# Keep every instantiated clock gate, the always-enabled ones too, because
# synthesis removes a gate whose enable it proves constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# read constraints
read_sdc $sdc_file

# Cut the loop from the mdio driver back through its own bidirectional pad.
# gatesyn times it as one core cycle through the 10 pF board load and then
# relaxes the whole core clock (FLOW-042), while OpenSTA, and so the layout and
# sign-off, never time paths through a bidirectional instance pin.
set_false_path -through [get_pins u_pad_mdio/c2p*] -through [get_pins u_pad_mdio/p2c]

# synthesize
puts "synth: synthesizing"
synthesize -seed 0 -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/godavari_chip.v

# check pads and scan muxes
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
if {[llength $pads] != 72} {
  error "synth: [llength $pads] pads in the netlist, where the ring has 72"
}
set scan_muxes [get_cells -quiet -filter "ref_name =~ sg13g2_mux2_*" u_scan_out_mux_*]
puts "synth: 72 pads and [llength $scan_muxes] scan_out muxes kept"
if {[llength $scan_muxes] != 4} {
  flow_warning "synth: the scan stitching needs the four kit mux cells u_scan_out_mux_0 to u_scan_out_mux_3"
}

# count cells
set flops 0
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro] && ![string match sg13g2_*gcp_* [get_property $cell ref_name]]} {
    incr flops
  }
}
set cells 0
set logic_cells 0
set area 0.0
set cell_area 0.0
foreach cell [get_cells -hierarchical *] {
  set kind [get_property $cell ref_name]
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match sg13g2_IOPad* $kind] || [get_property $cell is_macro]} {
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $kind]} {
    incr logic_cells
  }
}
set counts [open $out_dir/cell_counts.txt w]
puts $counts [format "%-28s %12s" figure value]
puts $counts [format "%-28s %12d" cells $cells]
puts $counts [format "%-28s %12d" flops $flops]
puts $counts [format "%-28s %12.1f" area_um2 $area]
puts $counts [format "%-28s %12.1f" std_cell_area_um2 $cell_area]
puts $counts [format "%-28s %12d" cells_without_buffers_ties $logic_cells]
close $counts
puts "synth: $cells cells, $flops flops, $logic_cells without buffers and ties, [format %.0f $cell_area] um2 of standard cells"

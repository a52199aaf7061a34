# Godavari-BRC constraint check

set netlist $::env(NETLIST)
set mode $::env(MODE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}

# read views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design godavari_chip

puts "sdc_check: $mode mode on $netlist"
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "sdc"}]
read_sdc $sdc_dir/$mode.sdc
set failures 0

# check the setup
# Leave out -multiple_clock, which ignores the case analysis on the test clock
# mux and lists every ref_clk register in func and bist, though no path passes
# the mux's core_clk input. Sign-off leaves that check out too.
set bounded [get_ports {reset_n led_link[*] bist_done bist_fail}]
set exempt [lmap port $bounded { get_full_name $port }]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend exempt [get_full_name $source] }
}
if {$mode eq "shift"} {
  lappend exempt ref_clk
}
with_output_to_variable problems {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
}
set heading ""
set found 0
foreach line [split $problems "\n"] {
  if {[string match "Warning:*" $line]} {
    set heading $line
  } elseif {[set name [string trim $line]] ne "" && $name ni $exempt} {
    # Pass an endpoint that only the bounded ports reach, such as a reset
    # synchronizer's input once test mode bypasses the release flops.
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set starts [lmap start [get_fanin -to $pins -startpoints_only] { get_full_name $start }]
      if {[llength $starts] && [llength [lmap start $starts { expr {$start in $exempt ? [continue] : $start} }]] == 0} {
        puts "sdc_check: $name is reached only from bounded ports"
        continue
      }
    }
    puts "sdc_check: $heading $name"
    incr found
  }
}
if {$found} {
  incr failures
} else {
  puts "sdc_check: check_setup is clean, apart from [llength $exempt] clock and bounded ports"
}

# list clocks
report_clock_properties

# match each exception to paths
set exceptions {
  {func bist} {-from core_clk -to mdc}
  {func bist} {-from mdc -to core_clk}
  {func bist} {-from ref_clk -to core_clk}
  {func bist} {-from core_clk -to ref_clk}
  {func bist shift} {-to {led_link[*] bist_done bist_fail}}
  {func bist shift} {-from reset_n}
}
foreach {modes words} $exceptions {
  if {$mode ni $modes} continue
  set query {}
  foreach {option value} $words {
    switch -- $option {
      -from {
        set objects [expr {$value in {core_clk ref_clk mdc} ? [get_clocks $value] : [get_ports $value]}]
      }
      -to {
        set objects [expr {$value in {core_clk ref_clk mdc} ? [get_clocks $value] : [get_ports $value]}]
      }
    }
    lappend query $option $objects
  }
  foreach side {max min} {
    set paths [find_timing_paths {*}$query -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    puts [format "sdc_check: %-55s %s %4d paths, worst slack %s" $words $side [llength $paths] $worst]
    if {$side eq "max" && ![llength $paths]} {
      incr failures
    }
  }
}

# report the worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -from [get_clocks *] -to [get_clocks *] -format full_clock_expanded -fields {slew cap fanout} -digits 3

if {$failures} {
  puts "sdc_check: $mode FAILED, $failures problems"
  exit 1
}
puts "sdc_check: $mode passed"

# Placed-design check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def $::env(PLACED_DEF)
set sdc $::env(CHECK_SDC)
set failures 0

# Print the first misses of each kind and count the rest
proc fail {message {kind other}} {
  incr ::failures
  if {[incr ::shown($kind)] <= 20} {
    puts "check_placed: FAIL $message"
  }
}

proc report_hidden {} {
  foreach kind [lsort [array names ::shown]] {
    if {$::shown($kind) > 20} {
      puts "check_placed: FAIL and [expr {$::shown($kind) - 20}] more of the kind $kind"
    }
  }
}

# Read the views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the layout
puts "check_placed: reading $def"
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_placed: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the constraints, counting every warning as a miss
# A constraint whose object query matches nothing is only a warning in the
# timer, so the whole read is captured and its warnings are counted here.
puts "check_placed: reading $sdc"
set sdc_error [catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} message]
if {$sdc_error} {
  fail "the constraints did not read: $message"
}
set sdc_warnings 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[?(WARNING|ERROR)|^Warning:|^Error:} $line]} {
    fail "constraint read: $line"
    incr sdc_warnings
  }
}
if {!$sdc_error && $sdc_warnings == 0} {
  puts "check_placed: constraints read without a warning, [llength [all_clocks]] clocks"
}

# Find unconstrained endpoints
# A clock's own source port, such as the forwarded mdc, is listed as an
# unconstrained endpoint, though no data path ends there.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set heading ""
set unconstrained 0
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Warning:|^\[WARNING} $line]} {
    regsub {^.*There (is|are) [0-9]+ (.*?)\.?$} $line {\2} heading
    puts "check_placed: $line"
  } elseif {$name in $sources} {
    puts "check_placed: $name is a clock source, not a data endpoint"
  } else {
    fail "$heading: $name" setup
    incr unconstrained
  }
}
if {$unconstrained == 0} {
  puts "check_placed: no unconstrained endpoint, unclocked register or loop"
}

# Check the standard-cell placement
if {[catch {tee -quiet -variable placement_log {check_placement -verbose}} message]} {
  fail "check_placement: $message"
  foreach line [lrange [split $placement_log "\n"] 0 20] {
    puts "check_placed:   $line"
  }
} else {
  puts "check_placed: check_placement is clean"
}

# Check the macros and pads
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set row [lindex [$block getRows] 0]
set row_origin [$row getOrigin]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set hard {}
set macro_count 0
foreach inst [$block getInsts] {
  set class [[$inst getMaster] getType]
  if {![string match BLOCK* $class] && ![string match PAD* $class]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
    continue
  }
  if {$x % $grid || $y % $grid} {
    fail "$name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  if {[string match BLOCK* $class]} {
    incr macro_count
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {($x - [lindex $row_origin 0]) % $site_width || ($y - [lindex $row_origin 1]) % $row_height} {
      fail "macro $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the site and row grid"
    }
  }
  if {$class ne "PAD SPACER" && $class ne "PAD AREAIO"} {
    lappend hard [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Check the macros and pads for overlaps
set hard [lsort -integer -index 1 $hard]
for {set i 0} {$i < [llength $hard]} {incr i} {
  lassign [lindex $hard $i] name left bottom right top
  for {set j [expr {$i + 1}]} {$j < [llength $hard]} {incr j} {
    lassign [lindex $hard $j] other other_left other_bottom other_right other_top
    if {$other_left >= $right} {
      break
    }
    if {$other_bottom < $top && $other_top > $bottom} {
      fail "$name overlaps $other" overlap
    }
  }
}
puts "check_placed: $macro_count macros and [expr {[llength $hard] - $macro_count}] pads checked for grid, core, die and overlaps"
if {$macro_count == 0} {
  fail "the layout holds no macro"
}

# Check the supply pins
set supplies {vdd VDD vss VSS iovdd IOVDD iovss IOVSS vddarray VDD}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set pin [[$iterm getMTerm] getName]
    set key [string tolower [string trimright $pin !]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/$pin is not connected" "supply $pin"
      continue
    }
    set net_name [$net getName]
    if {[dict exists $supplies $key]} {
      set expected [dict get $supplies $key]
      if {$net_name ne $expected} {
        fail "[$inst getName]/$pin is on $net_name, not $expected" "supply $pin"
      }
    } elseif {$net_name ni {VDD VSS IOVDD IOVSS}} {
      fail "[$inst getName]/$pin is on $net_name, no supply net"
    }
    if {[$net getSigType] ne $type} {
      fail "[$inst getName]/$pin ($type) is on $net_name of type [$net getSigType]"
    }
  }
}
puts "check_placed: $supply_pins supply pins checked"
if {$supply_pins == 0} {
  fail "the layout has no supply pin"
}

# Time setup at the slow corner with placement parasitics and ideal clocks
# The constraints name the scan-in flops' SCD pins, which exist only once the
# chains are stitched, so they are read again here on the placed layout.
source $platform/setRC.tcl
estimate_parasitics -placement
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
puts [format "check_placed: setup WNS %.3f ns, TNS %.2f ns at the slow corner, ideal clocks" $setup_wns $setup_tns]
if {$setup_wns < -0.43} {
  fail [format "setup WNS %.3f ns is worse than -0.43 ns (5%% of the period)" $setup_wns] timing
}

if {$failures} {
  report_hidden
  puts "check_placed: FAILED, $failures misses"
  exit 1
}
puts "check_placed: PASS"

# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set scan_in_pads {u_pad_branch2_rxd_0 u_pad_branch2_rxd_1 u_pad_branch3_rxd_0 u_pad_branch3_rxd_1}
set scan_out_pads {u_pad_branch2_txd_0 u_pad_branch2_txd_1 u_pad_branch3_txd_0 u_pad_branch3_txd_1}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc add_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Trace a clock back through buffers, inverters and clock gates to the root of its tree
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [$net getName]
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set input A
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set input CLK
    } else {
      return [$net getName]
    }
    set net [[[$iterm getInst] findITerm $input] getNet]
  }
  return [$net getName]
}

# Trace a net back through buffers and inverters that placement may have added
proc buffered_root {net cells_name} {
  upvar $cells_name cells
  set inverted 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return [list $net $inverted]
    }
    set inst [$iterm getInst]
    dict set cells [$inst getName] $inst
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Collect the scan flops with their places and clock roots
set scan_enable ""
set old_buffers {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [buffered_root [[$inst findITerm SCE] getNet] old_buffers] root inverted
  if {$inverted} {
    utl::error FLW 34 "Flop [$inst getName] sees its scan enable inverted."
  }
  if {$scan_enable eq ""} {
    set scan_enable $root
  } elseif {$root ne $scan_enable} {
    set theirs [driver $root]
    set ours [driver $scan_enable]
    utl::error FLW 31 "Flop [$inst getName] has its scan enable from [$root getName]\
      ([expr {$theirs eq "NULL" ? "no driver" : [[[$theirs getInst] getMaster] getName]}]),\
      not [$scan_enable getName] ([expr {$ours eq "NULL" ? "no driver" : [[[$ours getInst] getMaster] getName]}])."
  }
  lassign [center $inst] x y
  lappend flops [list $inst $x $y [clock_root [[$inst findITerm CLK] getNet]]]
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops, scan enable [$scan_enable getName]"

# Mark first synchronizer stages: D straight from a pad, a tie cell or a flop of another tree
set root_of {}
foreach flop $flops {
  dict set root_of [[lindex $flop 0] getName] [lindex $flop 3]
}
set first_stages {}
foreach flop $flops {
  lassign $flop inst x y root
  set passed {}
  set source [driver [lindex [buffered_root [[$inst findITerm D] getNet] passed] 0]]
  if {$source eq "NULL"} {
    continue
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[regexp {^sg13g2_(IOPad|tie)} $source_master]
      || ([dict exists $root_of [$source_inst getName]]
          && [dict get $root_of [$source_inst getName]] ne $root)} {
    dict set first_stages [$inst getName] 1
  }
}
puts "scan_stitch: [dict size $first_stages] first synchronizer stages kept off the ends of each clock tree's run"

# Cut the die into bands of equal flop count, north to south
set flops [lsort -integer -decreasing -index 2 $flops]
set chains {}
for {set n 0} {$n < $chain_count} {incr n} {
  set first [expr {$n * $flop_count / $chain_count}]
  set last [expr {($n + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]

  # Run east along the upper half of the band and back west along the lower half
  set half [expr {[llength $band] / 2}]
  set order [concat [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  # Group by clock tree so that each chain crosses between trees as seldom as possible
  set roots {}
  foreach flop $order {
    if {[lsearch -exact $roots [lindex $flop 3]] < 0} {
      lappend roots [lindex $flop 3]
    }
  }
  set grouped {}
  foreach root $roots {
    set run {}
    foreach flop $order {
      if {[lindex $flop 3] eq $root} {
        lappend run $flop
      }
    }

    # End each tree's run on a flop that is no first synchronizer stage
    # A lockup latch or the scan-out mux follows the run, and a first stage
    # must feed its own second stage alone.
    for {set k [expr {[llength $run] - 1}]} {$k >= 0} {incr k -1} {
      if {![dict exists $first_stages [[lindex [lindex $run $k] 0] getName]]} {
        break
      }
    }
    if {$k < 0} {
      utl::error FLW 32 "Chain $n has a run of first synchronizer stages alone on one clock tree."
    }
    lappend grouped {*}[lreplace $run $k $k] [lindex $run $k]
  }
  lappend chains $grouped
}

# Stitch each chain from its scan-in pad to its scan-out mux
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain position kind instance clock_root"
set lockups 0
for {set n 0} {$n < $chain_count} {incr n} {
  set pad [$block findInst [lindex $scan_in_pads $n]]
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 33 "Scan input pad [lindex $scan_in_pads $n] drives no net."
  }
  set previous ""
  set position 0
  foreach flop [lindex $chains $n] {
    lassign $flop inst x y root

    # Add a lockup latch where the chain moves to another clock tree
    if {$previous ne "" && [lindex $previous 3] ne $root} {
      set name scan_lockup_${n}_$position
      lassign [center [lindex $previous 0]] px py
      set latch [add_cell $block sg13g2_dllrq_1 $name [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]]
      set tie [add_cell $block sg13g2_tiehi ${name}_tie [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]]
      set tie_net [odb::dbNet_create $block ${name}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      $latch setDoNotTouch 1
      $tie setDoNotTouch 1
      puts $chain_file "$n $position lockup $name [lindex $previous 3]"
      incr position
      incr lockups
    }

    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$inst findITerm Q] getNet]
    puts $chain_file "$n $position flop [$inst getName] $root"
    incr position
    set previous $flop
  }

  # Hang the chain on the scan-out mux in front of the pad, adding one if synthesis left none
  set pad [$block findInst [lindex $scan_out_pads $n]]
  set c2p [$pad findITerm c2p]
  set functional [$c2p getNet]
  set passed {}
  set mux_pin [driver [lindex [buffered_root $functional passed] 0]]
  set mux [expr {$mux_pin eq "NULL" ? "NULL" : [$mux_pin getInst]}]
  if {$mux ne "NULL" && [string match sg13g2_mux2_* [[$mux getMaster] getName]]
      && [buffered_root [[$mux findITerm S] getNet] passed] eq [list $test_mode 0]} {
    set a1 [$mux findITerm A1]
    set tied [$a1 getNet]
    $a1 disconnect
    $a1 connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    puts "scan_stitch: chain $n ends on [$mux getName]"
  } else {
    lassign [center $pad] px py
    set core [$block getCoreArea]
    set mx [expr {min(max($px, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set my [expr {min(max($py, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    set mux [add_cell $block sg13g2_mux2_1 scan_out_mux_$n $mx $my]
    set out [odb::dbNet_create $block scan_out_$n]
    $c2p disconnect
    $c2p connect $out
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $net
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $out
    puts "scan_stitch: chain $n ends on the added scan_out_mux_$n"
  }
  $mux setDoNotTouch 1
  puts "scan_stitch: chain $n from [lindex $scan_in_pads $n] to [lindex $scan_out_pads $n],\
    [llength [lindex $chains $n]] flops"
}
close $chain_file
puts "scan_stitch: $lockups lockup latches, order in $::env(RESULTS_DIR)/scan_chains.txt"

# Cluster sinks by location into full groups, splitting across the wider side
proc cluster {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {$size * (($groups + 1) / 2)}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster [lrange $sorted $half end] $size]]
}

# Take out the buffers and inverters that placement put on the scan enable
set sinks {}
set nets [list $scan_enable 0]
while {[llength $nets]} {
  set nets [lassign $nets net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $old_buffers [$inst getName]]} {
      lappend nets [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] \
        [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
    } elseif {$inverted} {
      utl::error FLW 35 "Pin [$inst getName]/[[$iterm getMTerm] getName] takes the scan enable inverted."
    } else {
      lassign [center $inst] x y
      lappend sinks [list $iterm $x $y]
    }
  }
}
foreach cell [dict values $old_buffers] {
  set output [expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? "Y" : "X"}]
  set net [[$cell findITerm $output] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}
puts "scan_stitch: scan enable drives [llength $sinks] pins, [dict size $old_buffers] earlier buffers and inverters removed"

# Build the scan enable tree level by level
set level 0
while {[llength $sinks] > 8} {
  set next {}
  set index 0
  foreach group [cluster $sinks 8] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set buffer [add_cell $block sg13g2_buf_4 scan_enable_buffer_${level}_$index $x $y]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_stitch: scan enable level $level, $index buffers"
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $scan_enable
}

# Tie the new buffers, latches and ties to the supplies
global_connect
puts "scan_stitch: supplies connected to the added cells"

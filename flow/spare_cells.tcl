# Spare cells for the late change
#
# Placed after global placement, before legalization: one group in each bank
# channel, beside the branch's swap control, and one beside the register read
# mux. Their sizes are derived in Godavari-BRC floorplan, "Spare cells".
# Every input is tied: data and scan inputs low, resets high. Gates and tie
# cells are dont_touch, so that no repair removes or resizes them. Flops stay
# free, and their clock pins join the clock net of the registers beside them,
# so that the tree builder balances them with the rest.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Gate mix of one group: master and count
set channel_gates {
  sg13g2_xor2_1 6  sg13g2_xnor2_1 6  sg13g2_nand2_1 8  sg13g2_nor2_1 8
  sg13g2_and2_1 6  sg13g2_or2_1 4    sg13g2_a21oi_1 6  sg13g2_o21ai_1 6
  sg13g2_nand3_1 3 sg13g2_nor3_1 3   sg13g2_nand4_1 2  sg13g2_inv_1 6
  sg13g2_mux2_1 4  sg13g2_buf_4 2
}
set channel_flops 12
set read_gates {
  sg13g2_a22oi_1 12 sg13g2_a21oi_1 8 sg13g2_nand2_1 10 sg13g2_nor2_1 8
  sg13g2_and2_1 6   sg13g2_or2_1 6   sg13g2_nand4_1 4  sg13g2_inv_1 4
  sg13g2_mux2_1 4   sg13g2_buf_4 4
}
set read_flops 4
set spare_flop sg13g2_dfrbpq_1
set tie_fanout 8
set pitch_x 12.0
set pitch_y 3.78

proc spare_find_inst {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tie nets: a new tie cell once the current one drives its fanout
set ::spare_tie_state {}
proc spare_tie {block group level x y} {
  set key $group/$level
  set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$level ? "L_HI" : "L_LO"}]
  if {![dict exists $::spare_tie_state $key] || [lindex [dict get $::spare_tie_state $key] 1] >= $::spare_tie_fanout} {
    set index [expr {[dict exists $::spare_tie_state $key.n] ? [dict get $::spare_tie_state $key.n] : 0}]
    dict set ::spare_tie_state $key.n [expr {$index + 1}]
    set name "spare_${group}_tie[expr {$level ? "hi" : "lo"}]_$index"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    dict set ::spare_tie_state $key [list $net 0]
    incr ::spare_cell_count
  }
  lassign [dict get $::spare_tie_state $key] net count
  dict set ::spare_tie_state $key [list $net [expr {$count + 1}]]
  return $net
}

# Place one group of spares in a lattice around (x, y), inside box
proc spare_group {block group gates flops flop_master clock_net x y box} {
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  for {set i 0} {$i < $flops} {incr i} {
    lappend cells $flop_master ff$i
  }
  foreach {master count} $gates {
    set short [string map {sg13g2_ ""} $master]
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $master ${short}_$i
    }
  }
  set total [expr {[llength $cells] / 2}]
  set columns [expr {int(ceil(sqrt($total * 2.0)))}]
  set rows [expr {int(ceil(double($total) / $columns))}]
  set step_x [expr {round($::spare_pitch_x * $dbu)}]
  set step_y [expr {round($::spare_pitch_y * $dbu)}]
  set x0 [expr {$x - $columns * $step_x / 2}]
  set y0 [expr {$y - $rows * $step_y / 2}]
  lassign $box bx0 by0 bx1 by1
  set x0 [expr {max($bx0, min($x0, $bx1 - $columns * $step_x))}]
  set y0 [expr {max($by0, min($y0, $by1 - $rows * $step_y))}]
  set n 0
  foreach {master suffix} $cells {
    set cx [expr {$x0 + ($n % $columns) * $step_x}]
    set cy [expr {$y0 + ($n / $columns) * $step_y}]
    set name "spare_${group}_$suffix"
    set m [[ord::get_db] findMaster $master]
    if {$m eq "NULL"} {
      utl::error FLW 61 "Spare master $master is not in the library."
    }
    set inst [odb::dbInst_create $block $m $name]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr ::spare_cell_count
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$master eq $flop_master && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "RESET_B"} {
        $iterm connect [spare_tie $block $group 1 $cx $cy]
      } else {
        $iterm connect [spare_tie $block $group 0 $cx $cy]
      }
    }
    if {$master ne $flop_master} {
      $inst setDoNotTouch 1
    } else {
      incr ::spare_flop_count
    }
    incr n
  }
}

set ::spare_pitch_x $pitch_x
set ::spare_pitch_y $pitch_y
set ::spare_tie_fanout $tie_fanout
set ::spare_cell_count 0
set ::spare_flop_count 0

# Bank channels: between bank 2k (MX, below) and bank 2k+1 (R0, above)
for {set k 0} {$k < 4} {incr k} {
  set lower [spare_find_inst $block "*u_bank_port_[expr {2 * $k}]?u_sram?u_macro"]
  set upper [spare_find_inst $block "*u_bank_port_[expr {2 * $k + 1}]?u_sram?u_macro"]
  set gate [spare_find_inst $block "*u_swap_ctrl_$k?u_clock_gate?u_cell"]
  if {[llength $lower] != 1 || [llength $upper] != 1 || [llength $gate] != 1} {
    utl::error FLW 62 "Branch $k: found [llength $lower] lower banks, [llength $upper] upper banks and [llength $gate] swap clock gates, not one each."
  }
  set lbox [[lindex $lower 0] getBBox]
  set ubox [[lindex $upper 0] getBBox]
  if {[$lbox yMax] >= [$ubox yMin]} {
    utl::error FLW 63 "Branch $k: the lower bank does not lie below the upper one."
  }
  set margin [expr {round(8.0 * $dbu)}]
  set box [list [expr {max([$lbox xMin], [$ubox xMin]) + $margin}] [expr {[$lbox yMax] + $margin}] \
                [expr {min([$lbox xMax], [$ubox xMax]) - $margin}] [expr {[$ubox yMin] - $margin}]]
  set gclk [[[lindex $gate 0] findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    utl::error FLW 64 "Branch $k: the swap clock gate drives no net."
  }
  lassign [spare_center [lindex $gate 0]] gx gy
  set gx [expr {max([lindex $box 0], min($gx, [lindex $box 2]))}]
  set gy [expr {max([lindex $box 1], min($gy, [lindex $box 3]))}]
  spare_group $block b$k $channel_gates $channel_flops $spare_flop $gclk $gx $gy $box
  puts "spare_cells: branch $k channel group at ([expr {double($gx) / $dbu}], [expr {double($gy) / $dbu}]) um on [$gclk getName]"
}

# Register read mux: beside the low byte of the read data register
set read_regs {}
foreach inst [$block getInsts] {
  if {[regexp {u_reg_file[./]reg_rdata\\?\[[0-7]\\?\]} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    set clk [$inst findITerm CLK]
    if {$clk ne "NULL"} {
      lappend read_regs $inst
    }
  }
}
if {[llength $read_regs] != 8} {
  utl::error FLW 65 "Found [llength $read_regs] registers of the read data's low byte, not 8."
}
set sx 0
set sy 0
foreach inst $read_regs {
  lassign [spare_center $inst] x y
  incr sx $x
  incr sy $y
}
set rx [expr {$sx / 8}]
set ry [expr {$sy / 8}]
set core [$block getCoreArea]
set rclk [[[lindex $read_regs 0] findITerm CLK] getNet]
spare_group $block rd $read_gates $read_flops $spare_flop $rclk $rx $ry \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
puts "spare_cells: read mux group at ([expr {double($rx) / $dbu}], [expr {double($ry) / $dbu}]) um on [$rclk getName]"
puts "spare_cells: $::spare_cell_count cells, $::spare_flop_count of them flops"

# Join the new cells' supply pins
global_connect

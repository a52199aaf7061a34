# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_side [expr {double([$core dx]) / $dbu}]

set halo 25.0
set keepout 5.0
set channel 100.0
set frame_gap 100.0
set mouth 20.0
set site_width 0.48
set row_height 3.78

# Find the SRAMs by master and name
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set patterns {
  frame_0 *u_trunk_buffers?u_sram_0?u_macro
  frame_1 *u_trunk_buffers?u_sram_1?u_macro
  bank_0 *u_bank_port_0?u_sram?u_macro
  bank_1 *u_bank_port_1?u_sram?u_macro
  bank_2 *u_bank_port_2?u_sram?u_macro
  bank_3 *u_bank_port_3?u_sram?u_macro
  bank_4 *u_bank_port_4?u_sram?u_macro
  bank_5 *u_bank_port_5?u_sram?u_macro
  bank_6 *u_bank_port_6?u_sram?u_macro
  bank_7 *u_bank_port_7?u_sram?u_macro
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set role ""
  dict for {key pattern} $patterns {
    if {[string match $pattern [$inst getName]]} {
      set role $key
    }
  }
  if {$role eq ""} {
    utl::error FLW 11 "SRAM [$inst getName] matches no planned name."
  }
  if {[dict exists $srams $role]} {
    utl::error FLW 12 "SRAMs [[dict get $srams $role] getName] and [$inst getName] both match $role."
  }
  dict set srams $role $inst
}
if {[dict size $srams] != [dict size $patterns]} {
  utl::error FLW 13 "Found [dict size $srams] of the [dict size $patterns] planned SRAMs."
}
set master [[dict get $srams frame_0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Work out the positions in core coordinates
set frame_y [expr {$core_side - $halo - $height}]
set frame_0_x [expr {$core_side / 2 - $frame_gap / 2 - $width}]
set frame_1_x [expr {$core_side / 2 + $frame_gap / 2}]
set east_x [expr {$core_side - $halo - $width}]
set west_x $halo
set south_lower_y $halo
set north_upper_y [expr {$frame_y - $keepout - $halo - $height}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Snap the banks onto the rows, keeping the channel as near its height as the rows allow
set south_lower_y [snap $south_lower_y $row_height]
set south_upper_y [snap [expr {$south_lower_y + $height + $channel}] $row_height]
set north_upper_y [expr {floor($north_upper_y / $row_height + 1e-6) * $row_height}]
set north_lower_y [snap [expr {$north_upper_y - $channel - $height}] $row_height]

set placements [list \
  frame_0 $frame_0_x $frame_y R0 \
  frame_1 $frame_1_x $frame_y R0 \
  bank_0 $east_x $north_lower_y MX \
  bank_1 $east_x $north_upper_y R0 \
  bank_2 $east_x $south_lower_y MX \
  bank_3 $east_x $south_upper_y R0 \
  bank_4 $west_x $north_lower_y MX \
  bank_5 $west_x $north_upper_y R0 \
  bank_6 $west_x $south_lower_y MX \
  bank_7 $west_x $south_upper_y R0]

# Place the SRAMs on the site and row grid
# The database call keeps the macro exactly there, where place_macro would
# shift it by up to a site to bring a few of its pins onto tracks.
foreach {role x y orientation} $placements {
  set inst [dict get $srams $role]
  set x [expr {$core_x + [snap $x $site_width]}]
  set y [expr {$core_y + [snap $y $row_height]}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-8s %-45s %s at (%.2f, %.2f)" $role [$inst getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Block the halos, leaving only the keep-out on the pin edge
proc block_area {block dbu x1 y1 x2 y2 soft} {
  set core [$block getCoreArea]
  set x1 [expr {max(int(round($x1 * $dbu)), [$core xMin])}]
  set y1 [expr {max(int(round($y1 * $dbu)), [$core yMin])}]
  set x2 [expr {min(int(round($x2 * $dbu)), [$core xMax])}]
  set y2 [expr {min(int(round($y2 * $dbu)), [$core yMax])}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  if {$soft} {
    $blockage setSoft
  }
}

dict for {role inst} $srams {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    block_area $block $dbu [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $keepout}] 0
  } else {
    block_area $block $dbu [expr {$x1 - $halo}] [expr {$y1 - $keepout}] [expr {$x2 + $halo}] [expr {$y2 + $halo}] 0
  }
}

# Keep the global placer out of the channel mouths
foreach {lower upper} {bank_0 bank_1 bank_2 bank_3 bank_4 bank_5 bank_6 bank_7} {
  set lower_box [[dict get $srams $lower] getBBox]
  set upper_box [[dict get $srams $upper] getBBox]
  set x1 [expr {double([$lower_box xMin]) / $dbu}]
  set x2 [expr {double([$lower_box xMax]) / $dbu}]
  set y1 [expr {double([$lower_box yMax]) / $dbu + $keepout}]
  set y2 [expr {double([$upper_box yMin]) / $dbu - $keepout}]
  block_area $block $dbu [expr {$x1 - $halo}] $y1 [expr {$x1 + $mouth}] $y2 1
  block_area $block $dbu [expr {$x2 - $mouth}] $y1 [expr {$x2 + $halo}] $y2 1
  puts [format "floorplan: channel %s/%s %.2f um between pin edges" $lower $upper [expr {$y2 - $y1 + 2 * $keepout}]]
}

# Pad ring

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_side [expr {double([$die dx]) / $dbu}]

# Read the pad order from the pad table, slots west to east and south to north
set rows {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST}
set table [file join [file dirname [info script]] pads.csv]
set stream [open $table]
set lines [split [string trim [read $stream]] \n]
close $stream
set slots {}
set seen {}
foreach line [lrange $lines 1 end] {
  lassign [split [string trim $line] ,] side slot name
  if {![dict exists $rows $side] || ![string is integer -strict $slot] || $name eq ""} {
    utl::error FLW 4 "Pad table line \"$line\" is not a side, a slot and a name."
  }
  if {[dict exists $slots $side $slot] || [dict exists $seen $name]} {
    utl::error FLW 5 "Pad table gives $side slot $slot or pad $name twice."
  }
  dict set slots $side $slot $name
  dict set seen $name 1
}

# Refuse gaps in the slots, since the spacing counts the pads of a side
set pad_order {}
dict for {side row} $rows {
  set names {}
  if {![dict exists $slots $side]} {
    utl::error FLW 7 "Pad table gives no pad on the $side side."
  }
  set count [dict size [dict get $slots $side]]
  for {set slot 1} {$slot <= $count} {incr slot} {
    if {![dict exists $slots $side $slot]} {
      utl::error FLW 6 "Pad table has no $side slot $slot, though it gives $count pads on that side."
    }
    lappend names [dict get $slots $side $slot]
  }
  dict set pad_order $row $names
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

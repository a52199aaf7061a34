# Spare cells after the late change

# Check the inputs
foreach name {SPARE_ODB FROZEN_DEF SPARE_RST SPARE_PLAN} {
  if {![info exists ::env($name)]} {
    puts "spare_budget: FAIL, $name is not set"
    exit 1
  }
}
foreach name {SPARE_ODB FROZEN_DEF} {
  if {![file readable $::env($name)]} {
    puts "spare_budget: FAIL, $::env($name) cannot be read"
    exit 1
  }
}

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare_budget: read $::env(SPARE_ODB), [llength [$block getInsts]] instances"

# Wire load estimate
# Signal wire capacitance of the platform's RC settings, a detour factor for
# routed against bounding-box length, and the Liberty output limit of the
# _1 cells. A run needs a buffer above half of that limit, which leaves room
# for the detour around macros and for slew.
set wire_ff_per_um 0.173
set detour 1.25
set pin_ff 3.0
set max_load_ff 300.0
set buffer_above_ff [expr {$max_load_ff / 2}]

proc fail {message} {
  puts "spare_budget: FAIL, $message"
  exit 1
}

proc dict_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {point} {
  return [format "(%.0f, %.0f)" {*}$point]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc signal_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [signal_iterms $net] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc net_points {net} {
  set points {}
  foreach iterm [signal_iterms $net] {
    set inst [$iterm getInst]
    if {![dict exists $::moved_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      lappend points [centre $inst]
    }
  }
  return $points
}

proc nearest {point points} {
  set best {}
  foreach other $points {
    set d [distance $point $other]
    if {$best eq {} || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc spare_group_of {name} {
  if {[regexp {^spare_(b[0-3]|rd)_} $name -> group]} {
    return $group
  }
  return ""
}

# Spare cells of the frozen level
# Only the COMPONENTS section is read.
set frozen {}
set channel [open $::env(FROZEN_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {$inside && [regexp {^\s*-\s+(spare_\S+)\s+(\S+)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
    dict set frozen $name [list $master $x $y]
  }
}
close $channel
if {[dict size $frozen] == 0} {
  fail "no spare cell in the COMPONENTS of $::env(FROZEN_DEF)"
}
puts "spare_budget: [dict size $frozen] spare cells, tie cells included, in $::env(FROZEN_DEF)"

# Index the late change's cells by place, for the renamed spare flops
set by_place {}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  dict lappend by_place "[lindex $location 0] [lindex $location 1]" $inst
}

# Classify every spare of the frozen level
# A spare is free while each input sits on a spare tie net and its output
# drives nothing.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [signal_iterms $net]] > 1} {
        return 0
      }
    } elseif {[$mterm getName] eq "CLK"} {
      continue
    } elseif {$net eq "NULL" || ![regexp {^spare_.*_tie(hi|lo)_\d+_net$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

set status {}
set free_cells {}
set taken_by {}
dict for {name entry} $frozen {
  lassign $entry master x y
  if {[string match *_tie* $name]} {
    continue
  }
  set group [spare_group_of $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set renamed ""
    if {[dict exists $by_place "$x $y"]} {
      foreach other [dict get $by_place "$x $y"] {
        if {[[$other getMaster] getName] eq $master} {
          set renamed [$other getName]
        }
      }
    }
    if {$renamed eq ""} {
      fail "$name ($master) is neither in the database nor replaced at its place"
    }
    dict set status $name taken
    dict set taken_by $name $renamed
  } elseif {[[$inst getMaster] getName] ne $master} {
    fail "$name changed master from $master to [[$inst getMaster] getName]"
  } elseif {[$inst getLocation] ne [list $x $y]} {
    fail "$name moved from ($x, $y) to ([join [$inst getLocation] {, }])"
  } elseif {[spare_is_free $inst]} {
    dict set status $name free
    lappend free_cells $inst
  } else {
    dict set status $name taken
  }
}

# Count by group and master
set groups {b0 b1 b2 b3 rd}
set counts {}
dict for {name state} $status {
  set group [spare_group_of $name]
  set master [lindex [dict get $frozen $name] 0]
  dict incr counts "$group $master placed"
  dict incr counts "$group $master $state"
}
set masters [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
foreach group $groups {
  set free 0
  set taken 0
  foreach master $masters {
    incr free [dict_or $counts "$group $master free" 0]
    incr taken [dict_or $counts "$group $master taken" 0]
  }
  puts "spare_budget: group $group: $taken taken by the late change, $free free"
}

# Needs of the swap hold
# Each row: role, masters in order of preference, groups, and pins. A pin's
# target is {net NAME...} to join the nearest of these existing nets that has
# room for one more load, {new NAME} for a net among new cells, or
# {drive NAME INST/PIN...} for a new net that takes over these existing pins.
# Each net was matched to its signal of the register file's RTL by its
# function over every value of its inputs.
set max_fanout 8
set wdata2_nets {net13885 net13883 net13886 {u_core.u_trunk_engine.reg_wdata\[2\]}}
set reset_nets {net18900 net18690 net18417 net18418 net18414 net18424 net18389}
set unit_nets {
  {_005019_ net14738 net14736}
  {net7315 net22585 _005622_}
  {net7317 net14758 net21628}
  {net20676 net27960}
}
set strobe_n_nets {_016533_ _018644_ _020767_ _040706_}
set swap_loads {
  {_042686_/B}
  {_042685_/B}
  {_042507_/B eco_cell_139/A}
  {_042506_/B}
}

# Synthesis shares NOR(swap_pending, swap_request) between swap_ctrl and the
# branch engine's cycle start, which must keep seeing the ungated request. The
# shared gate takes the held request, so these loads move to a gate of their own.
set engine_start_loads {
  {_057393_/D}
  {_057814_/B}
  {_058241_/D}
  {_058236_/C}
}

set needs {}
for {set k 0} {$k < 4} {incr k} {
  lappend needs [list mux$k {sg13g2_mux2_1} {rd} [list \
    [list S [list net [lindex $strobe_n_nets $k]]] \
    [list A0 [list net {*}$wdata2_nets]] \
    [list A1 [list new swap_hold_$k]] \
    [list X [list new swap_hold_next_$k]]]]
}
for {set k 0} {$k < 4} {incr k} {
  lappend needs [list hold$k {sg13g2_dfrbpq_1} {rd} [list \
    [list D [list new swap_hold_next_$k]] \
    [list RESET_B [list net {*}$reset_nets]] \
    [list Q [list new swap_hold_$k]]]]
}
for {set k 0} {$k < 4} {incr k} {
  lappend needs [list hold_n$k {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1} [list rd b$k] [list \
    [list A [list new swap_hold_$k]] \
    [list Y [list new swap_hold_n_$k]]]]
  lappend needs [list gate$k {sg13g2_and2_1} [list rd b$k] [list \
    [list A [list net "u_core.u_branch_engine_$k.swap_request"]] \
    [list B [list new swap_hold_n_$k]] \
    [list X [list drive swap_request_held_$k {*}[lindex $swap_loads $k]]]]]
  lappend needs [list engine_idle$k {sg13g2_nor2_1} [list rd b$k] [list \
    [list A [list net "u_core.u_swap_ctrl_$k.swap_pending"]] \
    [list B [list net "u_core.u_branch_engine_$k.swap_request"]] \
    [list Y [list drive engine_swap_idle_$k {*}[lindex $engine_start_loads $k]]]]]
}
lappend needs [list read01 {sg13g2_a22oi_1} {rd} [list \
  [list A1 {new swap_hold_0}] [list A2 [list net {*}[lindex $unit_nets 0]]] \
  [list B1 {new swap_hold_1}] [list B2 [list net {*}[lindex $unit_nets 1]]] \
  [list Y {new swap_hold_read_01_n}]]]
lappend needs [list read23 {sg13g2_a22oi_1} {rd} [list \
  [list A1 {new swap_hold_2}] [list A2 [list net {*}[lindex $unit_nets 2]]] \
  [list B1 {new swap_hold_3}] [list B2 [list net {*}[lindex $unit_nets 3]]] \
  [list Y {new swap_hold_read_23_n}]]]
lappend needs [list control_read {sg13g2_nand2_1} {rd} [list \
  [list A {net net22953 net14770 net14769}] [list B {net _009654_ _009722_}] \
  [list Y {new control_read_n}]]]
lappend needs [list read_hold {sg13g2_a21oi_1} {rd} [list \
  [list A1 {new swap_hold_read_01_n}] [list A2 {new swap_hold_read_23_n}] [list B1 {new control_read_n}] \
  [list Y {new swap_hold_read}]]]
lappend needs [list read_join {sg13g2_or2_1} {rd} [list \
  [list A {net eco_net_21}] [list B {new swap_hold_read}] \
  [list X {drive read_bit_2 eco_cell_18/B_N}]]]

# Pick spares in order, each the free one nearest to what it joins
set chosen {}
set chosen_at {}
set used {}
set added_loads {}
set picks {}
set missing {}

proc new_net_points {name {except ""}} {
  set points {}
  foreach {role pins} $::role_pins {
    if {![dict exists $::chosen $role] || $role eq $except} {
      continue
    }
    foreach pin $pins {
      if {[lindex $pin 1 0] in {new drive} && [lindex $pin 1 1] eq $name} {
        lappend points [dict get $::chosen_at $role]
      }
    }
  }
  return $points
}

proc pin_cost {point target} {
  set kind [lindex $target 0]
  switch $kind {
    net {
      set best {}
      foreach name [lrange $target 1 end] {
        set net [find_net $name]
        set loads [expr {[load_count $net] + [dict_or $::added_loads $name 0]}]
        if {$loads >= $::max_fanout} {
          continue
        }
        set d [nearest $point [net_points $net]]
        if {$best eq {} || $d < [lindex $best 1]} {
          set best [list $name $d]
        }
      }
      if {$best eq {}} {
        fail "every net of [lrange $target 1 end] has $::max_fanout loads"
      }
      return $best
    }
    new {
      set points [new_net_points [lindex $target 1]]
      if {$points eq {}} {
        return [list [lindex $target 1] 0]
      }
      return [list [lindex $target 1] [nearest $point $points]]
    }
    drive {
      set d 0
      foreach pin [lrange $target 2 end] {
        lassign [split $pin /] inst_name pin_name
        set d [expr {max($d, [distance $point [centre [find_inst $inst_name]]])}]
      }
      return [list [lindex $target 1] $d]
    }
  }
  fail "unknown target $target"
}

set role_pins {}
set moved_pins {}
foreach need $needs {
  lassign $need role kinds allowed pins
  dict set role_pins $role $pins
  foreach pin $pins {
    if {[lindex $pin 1 0] eq "drive"} {
      foreach sink [lrange [lindex $pin 1] 2 end] {
        dict set moved_pins $sink [lindex $pin 1 1]
      }
    }
  }
}

set moved_pins_by_net {}
dict for {sink net} $moved_pins {
  dict lappend moved_pins_by_net $net [centre [find_inst [lindex [split $sink /] 0]]]
}

# Stand-ins for an inverter take the same net on both inputs
set joined_inputs {sg13g2_nor2_1 {A B} sg13g2_nand2_1 {A B}}

# A stand-in master counts as this much farther away
set stand_in_um 100.0

foreach need $needs {
  lassign $need role kinds allowed pins
  set best {}
  foreach inst $free_cells {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set rank [lsearch $kinds [[$inst getMaster] getName]]
    if {$rank < 0 || [spare_group_of [$inst getName]] ni $allowed} {
      continue
    }
    set point [centre $inst]
    set cost [expr {$rank * $stand_in_um}]
    foreach pin $pins {
      set cost [expr {$cost + [lindex [pin_cost $point [lindex $pin 1]] 1]}]
    }
    if {$best eq {} || $cost < [lindex $best 2]} {
      set best [list $inst $rank $cost]
    }
  }
  if {$best eq {}} {
    lappend missing "$role: no free [join $kinds { or }] in [join $allowed { or }]"
    continue
  }
  set inst [lindex $best 0]
  set master [[$inst getMaster] getName]
  set point [centre $inst]
  dict set used [$inst getName] 1
  dict set chosen $role [$inst getName]
  dict set chosen_at $role $point
  set joined {}
  set longest 0
  foreach pin $pins {
    lassign [pin_cost $point [lindex $pin 1]] net d
    if {[lindex $pin 1 0] eq "net"} {
      dict incr added_loads $net
    }
    set names [list [lindex $pin 0]]
    if {[lindex $best 1] > 0 && [lindex $pin 0] eq "A" && [dict exists $joined_inputs $master]} {
      set names [dict get $joined_inputs $master]
    }
    foreach name $names {
      lappend joined [list $name $net $d]
    }
    set longest [expr {max($longest, $d)}]
  }
  if {[lindex $best 1] > 0} {
    lappend missing "$role: [string map {sg13g2_ ""} $master] [$inst getName] stands in for [string map {sg13g2_ ""} [lindex $kinds 0]], with its inputs joined"
  }
  lappend picks [list $role [$inst getName] $master $point $joined $longest]
}

# Measure the new nets again once every cell has its place
set measured {}
foreach pick $picks {
  lassign $pick role name master point joined longest
  set longest 0
  set again {}
  foreach entry $joined {
    lassign $entry pin net d
    if {[$block findNet $net] eq "NULL"} {
      set points [new_net_points $net $role]
      if {[dict exists $moved_pins_by_net $net]} {
        lappend points {*}[dict get $moved_pins_by_net $net]
      }
      set d 0
      foreach other $points {
        set d [expr {max($d, [distance $point $other])}]
      }
    }
    lappend again [list $pin $net $d]
    set longest [expr {max($longest, $d)}]
  }
  lappend measured [list $role $name $master $point $again $longest]
}
set picks $measured

# Every net that the change adds to or makes
# An existing net keeps its pins, less those that move to a new net, and
# gains the spare pins. A new net driven by a spare gets a spare buffer above
# half the load limit. An existing net only has its load compared with the
# limit, since no spare lies beside most of their drivers.
proc span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc load_of {span pins} {
  return [expr {$span * $::detour * $::wire_ff_per_um + $pins * $::pin_ff}]
}

set net_cells {}
set net_driver {}
foreach pick $picks {
  lassign $pick role name master point joined longest
  foreach entry $joined {
    lassign $entry pin net d
    dict lappend net_cells $net $point
    if {$pin in {X Y Q}} {
      dict set net_driver $net $name
    }
  }
}
dict for {sink net} $moved_pins {
  dict lappend net_cells $net [centre [find_inst [lindex [split $sink /] 0]]]
}

set runs {}
dict for {net points} $net_cells {
  set existing [$block findNet $net]
  if {$existing ne "NULL"} {
    set old_points {}
    foreach iterm [signal_iterms $existing] {
      lappend old_points [centre [$iterm getInst]]
    }
    set old_load [load_of [span_of $old_points] [expr {[llength $old_points] - 1}]]
    set kept [net_points $existing]
    set all [concat $kept [lrange $points 0 end]]
    set span [span_of $all]
    set load [load_of $span [expr {[llength $all] - 1}]]
    lappend runs [list $net existing $span $old_load $load [expr {$load > $max_load_ff}]]
  } else {
    set span [span_of [lsort -unique $points]]
    set load [load_of $span [expr {[llength $points] - 1}]]
    lappend runs [list $net new $span {} $load [expr {$load > $buffer_above_ff}]]
  }
}

# Buffers for the runs above the limit, beside their driver
set buffers {}
foreach run $runs {
  lassign $run net kind span old_load load needed
  if {!$needed} {
    continue
  }
  if {$kind eq "existing" || ![dict exists $net_driver $net]} {
    lappend missing "$net: [format %.0f $load] fF over the limit, with no spare driver to buffer"
    continue
  }
  set driver [dict get $net_driver $net]
  set driver_point [centre [find_inst $driver]]
  set best {}
  foreach inst $free_cells {
    if {[dict exists $used [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} {
      continue
    }
    set d [distance $driver_point [centre $inst]]
    if {$best eq {} || $d < [lindex $best 1]} {
      set best [list $inst $d]
    }
  }
  if {$best eq {}} {
    lappend missing "$net: no free buf_4 left for a run of [format %.0f $span] um"
    continue
  }
  set inst [lindex $best 0]
  dict set used [$inst getName] 1
  lappend buffers [list $net $driver [$inst getName] [centre $inst] [lindex $best 1]]
}

# The architecture's first plan: hold gates in the bank channels
# The four hold registers stay beside the read mux, so the hold runs to the
# channel, and the gated request runs back to where swap_ctrl takes it.
set channel_rows {}
for {set k 0} {$k < 4} {incr k} {
  set best {}
  foreach inst $free_cells {
    if {[spare_group_of [$inst getName]] ne "b$k" || [[$inst getMaster] getName] ne "sg13g2_mux2_1"} {
      continue
    }
    set point [centre $inst]
    set sinks [lmap pin [lindex $swap_loads $k] {centre [find_inst [lindex [split $pin /] 0]]}]
    set d [expr {[nearest $point $sinks]}]
    if {$best eq {} || $d < [lindex $best 1]} {
      set best [list $inst $d]
    }
  }
  if {$best eq {}} {
    lappend channel_rows [list $k - - - - - -]
    continue
  }
  set inst [lindex $best 0]
  set point [centre $inst]
  set hold_point [dict get $chosen_at hold$k]
  set hold_span [span_of [list $hold_point $point]]
  set hold_load [load_of $hold_span 1]
  set request [find_net "u_core.u_branch_engine_$k.swap_request"]
  set request_point {}
  foreach iterm [signal_iterms $request] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set request_point [centre [$iterm getInst]]
    }
  }
  set sinks [lmap pin [lindex $swap_loads $k] {centre [find_inst [lindex [split $pin /] 0]]}]
  set detour_um [expr {[distance $request_point $point] + [span_of [concat [list $point] $sinks]] - [span_of [concat [list $request_point] $sinks]]}]
  set input_point [lindex $sinks 0]
  lappend channel_rows [list $k [$inst getName] $point $hold_span $hold_load $detour_um $input_point]
}

# Write the table
proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap w $widths {string repeat = $w}] "  "]
  set lines [list $rule]
  set format [join [lmap w $widths {format "%%-%ds" $w}] "  "]
  lappend lines [string trimright [format $format {*}$header]] $rule
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set count_rows {}
foreach master $masters {
  set row [list [string map {sg13g2_ ""} $master]]
  foreach group $groups {
    set placed [dict_or $counts "$group $master placed" 0]
    set free [dict_or $counts "$group $master free" 0]
    lappend row [expr {$placed ? "$free of $placed" : "-"}]
  }
  lappend count_rows $row
}
set total_row [list total]
foreach group $groups {
  set placed 0
  set free 0
  foreach master $masters {
    incr placed [dict_or $counts "$group $master placed" 0]
    incr free [dict_or $counts "$group $master free" 0]
  }
  lappend total_row "$free of $placed"
}
lappend count_rows $total_row

set taken_rows {}
foreach group $groups {
  foreach master $masters {
    set names {}
    dict for {name state} $status {
      if {$state eq "taken" && [spare_group_of $name] eq $group && [lindex [dict get $frozen $name] 0] eq $master} {
        lappend names [string range $name [string length "spare_${group}_"] end]
      }
    }
    if {$names eq {}} {
      continue
    }
    set names [lsort -dictionary $names]
    lappend taken_rows [list "spare_$group" [string map {sg13g2_ ""} $master] [llength $names] [join $names ", "]]
  }
}

set pick_rows {}
foreach pick $picks {
  lassign $pick role name master point joined longest
  set joins [join [lmap entry $joined {format "%s %s" [lindex $entry 0] [lindex $entry 1]}] ", "]
  lappend pick_rows [list $role $name [um $point] $joins [format %.0f $longest]]
}

set run_rows {}
foreach run [lsort -index 4 -real -decreasing $runs] {
  lassign $run net kind span old_load load needed
  set buffer -
  foreach entry $buffers {
    if {[lindex $entry 0] eq $net} {
      set buffer "[lindex $entry 2] at [um [lindex $entry 3]]"
    }
  }
  if {$needed && $buffer eq "-"} {
    set buffer "needed, none free"
  }
  set before [expr {$old_load eq {} ? "new" : [format %.0f $old_load]}]
  lappend run_rows [list $net [format %.0f $span] $before [format %.0f $load] $buffer]
}

set alt_rows {}
foreach row $channel_rows {
  lassign $row k name point hold_span hold_load detour_um input_point
  if {$name eq "-"} {
    lappend alt_rows [list $k - "no free mux2_1" - - - - -]
    continue
  }
  set buffer [expr {$hold_load > $buffer_above_ff ? "yes" : "no"}]
  lappend alt_rows [list $k [um $input_point] $name [um $point] [format %.0f $hold_span] [format %.0f $hold_load] $buffer [format %.0f $detour_um]]
}

set out [open $::env(SPARE_RST) w]
puts $out "Spare cells after the late change"
puts $out "---------------------------------"
puts $out ""
puts $out "[rst_table {Cell {spare_b0} {spare_b1} {spare_b2} {spare_b3} {spare_rd}} $count_rows]"
puts $out ""
puts $out "Each entry gives the free spares of the group out of those placed. The"
puts $out "late change took these:"
puts $out ""
puts $out "[rst_table {Group Cell Taken Instances} $taken_rows]"
puts $out ""
set renamed [lsort -dictionary [dict values $taken_by]]
puts $out "The [llength $renamed] flops among them carry the names of the late change's"
puts $out "registers, from \`\`[string map {\\ ""} [lindex $renamed 0]]\`\` to \`\`[string map {\\ ""} [lindex $renamed end]]\`\`."
puts $out ""
puts $out "The swap hold takes these spares, each the free one nearest to the pins it"
puts $out "joins. The distance is its longest connection in um, from cell centre to"
puts $out "the nearest pin of an existing net it joins, or to the farthest cell on a"
puts $out "new net."
puts $out ""
puts $out "[rst_table {Role Spare Place {Pins and nets} Distance} $pick_rows]"
puts $out ""
puts $out "For branch k, holdk is the hold register, muxk reloads it unless byte 0"
puts $out "of the branch's \`\`BRANCH_CONTROL\`\` is written, hold_nk inverts it and gatek"
puts $out "gates the branch's registered swap request where \`\`swap_ctrl\`\` takes it."
puts $out "Synthesis shares one NOR of \`\`swap_pending\`\` and the request between"
puts $out "\`\`swap_ctrl\`\` and the branch engine's cycle start, so engine_idlek rebuilds"
puts $out "that NOR from the ungated request for the cycle start alone."
puts $out "read01 and read23 select the hold bit of the unit read, control_read and"
puts $out "read_hold limit it to reads of \`\`BRANCH_CONTROL\`\`, and read_join ORs it into"
puts $out "read data bit 2 ahead of the read strobe's gate."
puts $out ""
puts $out "Each net that the change makes or joins is estimated from its bounding"
puts $out "box (um), with $detour times that length at $wire_ff_per_um fF/um and $pin_ff fF a pin."
puts $out "A new net above [format %.0f $buffer_above_ff] fF, half of the [format %.0f $max_load_ff] fF output limit of"
puts $out "the _1 cells, gets a spare buffer beside its driver. An existing net is"
puts $out "held to the limit itself."
puts $out ""
puts $out "[rst_table {Net {Length} {Load before (fF)} {Load after (fF)} Buffer} $run_rows]"
puts $out ""
puts $out "The request gates take spares beside the read mux because \`\`swap_ctrl\`\`"
puts $out "takes its request near the core's centre, not in the bank channel. With"
puts $out "the gates in the channels instead, as first planned (one MUX2 each, the"
puts $out "hold bit on its select), each hold bit runs from the read mux to the"
puts $out "channel (um, fF), and the swap request takes a detour (um) through the"
puts $out "channel on its way back:"
puts $out ""
puts $out "[rst_table {Branch {swap_ctrl input} {Channel spare} Place {Hold run} {Hold load} Buffer {Request detour}} $alt_rows]"
puts $out ""
if {$missing ne {}} {
  puts $out "Shortfalls:"
  puts $out ""
  foreach line $missing {
    puts $out "* $line"
  }
  puts $out ""
}
puts $out "Written by \`\`scripts/spare_budget.tcl\`\` from the late change's routed"
puts $out "database and the frozen level's final DEF."
close $out
puts "spare_budget: table written to $::env(SPARE_RST)"

# Write the connections for the ECO
set out [open $::env(SPARE_PLAN) w]
puts $out "# Swap hold connections, written by scripts/spare_budget.tcl"
puts $out ""
puts $out "set eco2_cells {"
foreach pick $picks {
  lassign $pick role name master point joined longest
  puts $out "  $role $name"
}
foreach entry $buffers {
  lassign $entry net driver name point d
  puts $out "  buffer_$net $name"
}
puts $out "}"
puts $out ""
puts $out "set eco2_pins {"
foreach pick $picks {
  lassign $pick role name master point joined longest
  foreach entry $joined {
    lassign $entry pin net d
    puts $out "  [list $name $pin $net]"
  }
}
puts $out "}"
puts $out ""
puts $out "set eco2_moved_pins {"
foreach {role pins} $role_pins {
  foreach entry $pins {
    lassign $entry pin target
    if {[lindex $target 0] eq "drive"} {
      foreach sink [lrange $target 2 end] {
        puts $out "  [list {*}[split $sink /] [lindex $target 1]]"
      }
    }
  }
}
puts $out "}"
puts $out ""
set new_nets {}
foreach pick $picks {
  foreach entry [lindex $pick 4] {
    set net [lindex $entry 1]
    if {[$block findNet $net] eq "NULL"} {
      dict set new_nets $net 1
    }
  }
}
foreach entry $buffers {
  dict set new_nets "[lindex $entry 0]_unbuffered" 1
}
puts $out "set eco2_new_nets {"
foreach net [dict keys $new_nets] {
  puts $out "  $net"
}
puts $out "}"
puts $out ""
puts $out "set eco2_buffers {"
foreach entry $buffers {
  lassign $entry net driver name point d
  puts $out "  [list $name $net]"
}
puts $out "}"
close $out
puts "spare_budget: connections written to $::env(SPARE_PLAN)"

foreach line $missing {
  puts "spare_budget: note: $line"
}
puts "spare_budget: [llength $picks] cells picked, [llength $buffers] buffers, [llength $missing] notes"

# Kit update ECO on the signed-off slice: banned cells swapped, timing repaired with allowed cells

source flow/stages/load.tcl
source scripts/kept_layout.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set stage $::env(STAGE_OUT)

set_propagated_clock [all_clocks]
source flow/stages/tree_constraints.tcl

# Signed-off layout on the updated kit
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(STAGE_IN)_extracted.spef
}
puts "signed-off slice on the updated kit"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_before.txt

# Outline, pins and macros must come out of the ECO as they went in.
set kept [kept_layout $block]

# Gcell grid of the global router, as in the slice's own ECO
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set step [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / 2}]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {([$die dx] + $step - 1) / $step}] $step
$grid addGridPatternY [$die yMin] [expr {([$die dy] + $step - 1) / $step}] $step

remove_fillers

# Placement before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Banned cells
set banned {}
set listing [open $::env(BANNED_CELLS)]
foreach line [split [read $listing] "\n"] {
  set pattern [string trim [lindex [split $line "#"] 0]]
  if {$pattern ne ""} {
    lappend banned $pattern
  }
}
close $listing
if {![llength $banned]} {
  error "no banned cells read from $::env(BANNED_CELLS)"
}

proc is_banned {name} {
  global banned
  foreach pattern $banned {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swaps
# Inverters and buffers keep their flavour and take the next drive, one site
# wider, since the only cells of their footprint are banned too. SLVT flops,
# latches and clock gates take the LVT cell, which has the same footprint.
proc replacement {name} {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)$} $name -> base flavour]} {
    error "no replacement rule for $name"
  }
  switch -- $base {
    INVxp33 - INVxp67 - INVx1 { return INVx2_ASAP7_75t_$flavour }
    BUFx2 - HB1xp67 { return BUFx3_ASAP7_75t_$flavour }
  }
  if {$flavour eq "SL" && [regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} {
    return ${base}_ASAP7_75t_L
  }
  error "no replacement rule for $name"
}

set db [ord::get_db]
set swaps {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![is_banned $name]} {
    continue
  }
  set target [replacement $name]
  set master [$db findMaster $target]
  if {$master eq "NULL" || [is_banned $target]} {
    error "$target for $name is missing or banned"
  }
  $inst swapMaster $master
  dict incr swaps "$name -> $target"
}
set swapped 0
dict for {pair count} $swaps {
  puts "swapped $count $pair"
  incr swapped $count
}
puts "swapped $swapped instances"
puts "after the swaps"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair
# The flow's own list stays barred next to the banned cells. Margins are the
# slice ECO's, for the same reasons.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} $banned]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -repair_tns 100
puts "after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Legalisation
# Cells that the ECO left alone are locked, so that only swapped and new
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Rerouted nets
# Wires of every net on a new, swapped, resized or moved cell are rerouted,
# and so are those of the cells that abut one in its row. The router stopped
# with DRT-1231 on an untouched cell beside moved ones when their old wires
# were kept.
set moved {}
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![[$inst getMaster] isCore]} {
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  dict set moved $name 1
}
set rerouted $moved
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x_min x_max inst
    if {![dict exists $moved [$inst getName]]} {
      continue
    }
    foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
      if {$j < 0 || $j >= [llength $cells]} {
        continue
      }
      lassign [lindex $cells $j] other_min other_max other
      if {$other_max >= $x_min && $other_min <= $x_max} {
        dict set rerouted [$other getName] 1
      }
    }
  }
}
# The router also stopped with DRT-1231 on this cell, untouched and with no
# changed cell nearby, while its nets kept their old wires.
dict set rerouted {u_blend/u_blender/g_lane\[2\].u_source_round/u_divide/u_carry_save/_51_} 1
set changed {}
foreach name [dict keys $rerouted] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "[dict size $moved] instances new, changed or moved, [expr {[dict size $rerouted] - [dict size $moved]}] abutting them, [dict size $changed] nets to reroute"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# Results
set left 0
foreach inst [$block getInsts] {
  if {[is_banned [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "$left banned instances left after the ECO"
}
set differences [kept_layout_differences $kept [kept_layout $block]]
if {[llength $differences]} {
  error "the ECO changed the outline, a pin or a macro: [lrange $differences 0 9]"
}
puts "outline, [llength [dict get $kept pins]] pin shapes and [llength [dict get $kept macros]] macros unchanged"
write_db $build/$stage.odb

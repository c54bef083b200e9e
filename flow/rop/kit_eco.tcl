# Kit update ECO on the frozen top: banned cells swapped, timing repaired with allowed cells

source flow/rop/kit_load.tcl
source scripts/kept_layout.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set stage $::env(STAGE_OUT)

set_propagated_clock [all_clocks]
source flow/stages/tree_constraints.tcl

proc report_corners {label} {
  puts [format "%s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps (TNS %.1f ns) at FF" $label \
    [sta::worst_slack -max -scene slow] [expr {[sta::total_negative_slack -max -scene slow] / 1000.0}] \
    [sta::worst_slack -min -scene fast] [expr {[sta::total_negative_slack -min -scene fast] / 1000.0}]]
}

# Frozen layout on the updated kit
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(STAGE_IN)_extracted.spef
}
report_corners "frozen top on the updated kit"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_before.txt

# Outline, pins and macros must come out of the ECO as they went in.
set kept [kept_layout $block]

# Gcell grid
# The detailed route doubled the global router's gcells for its own workers,
# so the global router's are set again for the global route.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set step [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / 2}]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {([$die dx] + $step - 1) / $step}] $step
$grid addGridPatternY [$die yMin] [expr {([$die dy] + $step - 1) / $step}] $step

# Net names
# A Verilog netlist cannot hold an instance and a net of one name in one
# module, so such a pair stops the ECO before it writes a database.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share their name with an instance: [lrange $clashes 0 9]"
}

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
# The slice's rules. Inverters and buffers keep their flavour and take the
# next drive, one site wider, since the only cells of their footprint are
# banned too. SLVT flops, latches and clock gates take the LVT cell, which
# has the same footprint.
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
report_corners "after the swaps"

# Repair
# The flow's own list stays barred next to the banned cells. Range,
# capacity and margins are those of the top's timing ECO, for the same
# reasons: the margins cover the estimates of the changed nets, and hold
# inside a slice reads a few picoseconds worse in flat timing.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} $banned]
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.16
set_global_routing_layer_adjustment M7 0
set_global_routing_layer_adjustment M8 1.0

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 1 -max_iterations 3 -verbose

# Hold repair in steps of at most 0.5% of the instances in buffers, until a
# step gains less than 1% of the total, as in the top's timing ECO, where
# neither the iteration nor the pass bound stopped a repair that had stalled.
set hold_total [sta::total_negative_slack_cmd min]
for {set step 0} {$step < 20 && $hold_total < 0} {incr step} {
  if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 0.5 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
  }
  set total [sta::total_negative_slack_cmd min]
  puts [format "hold step %d: total %.1f ps" $step [expr {$total * 1e12}]]
  set gain [expr {$total - $hold_total}]
  set hold_total $total
  if {$gain < 0.01 * abs($total)} {
    break
  }
}
report_corners "after repair"

# Legalisation
# Cells that the ECO left alone are locked, so that only swapped, resized
# and new cells move. Should those find no room with their neighbours
# locked, legalisation runs again with every cell free.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement; check_placement} message]} {
  puts "legalisation with [llength $locked] cells locked failed ($message), again with them free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Rerouted nets
# Wires of every net on a new, swapped, resized or moved cell are rerouted,
# and so are those of the cells that abut one in its row, against DRT-1231
# on untouched neighbours. The nets on slice pins whose shape changed with
# the kit slice are rerouted too.
set moved {}
set rows {}
set cells_moved 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {![dict exists $before $name]} {
    dict set moved $name 1
    incr new_cells
    continue
  }
  lassign [dict get $before $name] location master
  if {$location ne [$inst getLocation]} {
    incr cells_moved
  }
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
    dict set moved $name 1
  }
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
set changed {}
foreach name [dict keys $rerouted] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set listing [open $build/slice_pin_nets.txt]
set pin_nets [lsearch -all -inline -not -exact [split [read $listing] "\n"] ""]
close $listing
foreach name $pin_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of a changed slice pin is not in the database"
  }
  dict set changed $name $net
}
puts "$new_cells cells new, $cells_moved moved, [dict size $moved] new, swapped, resized or moved,\
  [expr {[dict size $rerouted] - [dict size $moved]}] abutting them, [llength $pin_nets] nets on changed slice pins"
puts "[dict size $changed] nets to reroute"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Global route
# A global route of the whole top keeps the wires of the nets left alone and
# took 23 minutes in the top's timing ECO, where the incremental one spent
# over an hour in maze routing.
global_route -allow_congestion -verbose -critical_nets_percentage 0 \
  -congestion_report_file $reports/${stage}_congestion.rpt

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
puts "no banned instance left; outline, [llength [dict get $kept pins]] pin shapes and [llength [dict get $kept macros]] macros unchanged"

# The detailed route runs in a session of its own, because this one's
# extracted parasitics and timing graph would take it past the flow's memory.
write_db $build/$stage.odb

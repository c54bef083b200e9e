# Slice clock tree, balanced against the top's tree
#
# The tree builder stops with CTS-0065 when it is called a second time in one
# session, so the slices' tree is built in a session of its own.

source flow/stages/load.tcl
source flow/stages/timing_report.tcl

set block [ord::get_db_block]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set clock_net [[$block findBTerm clk] getNet]
set slice_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      error "[$inst getName]/clk is not off the clock net"
    }
    lappend slice_clocks $iterm
  }
}
if {[llength $slice_clocks] != 8} {
  error "expected the clock pins of 8 slices, found [llength $slice_clocks]"
}
set divider {}
foreach inst [$block getInsts] {
  if {[string match u_clock_div/* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend divider [$inst findITerm CLK]
  }
}
if {[llength $divider] != 1 || [[lindex $divider 0] getNet] ne "NULL"} {
  error "expected one divider flop off the clock net"
}

# Slice tree
# The tree builder, given the eight slice pins alone, kept only two of them
# and did not finish, so the slices' tree is built here. It is an H over the
# two rows: a root buffer beside the clock port, a centre buffer in the
# channel between the rows, a trunk buffer for each row, one for each pair
# of slices, and a leaf buffer below each slice's clock pin. The leaves are
# then balanced against each other by buffers ahead of the early ones.
# Each buffer's output net takes the buffer's name with _net, since one
# Verilog module cannot hold an instance and a net of one name.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc clock_buffer {name x y input} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

set core [$block getCoreArea]
set port_box [[$block findBTerm clk] getBBox]
set root_x [ord::dbu_to_microns [$port_box xMin]]
set root_y [expr {[ord::dbu_to_microns [$core yMax]] - 2.16}]
set root_net [clock_buffer slice_clock_root $root_x $root_y $clock_net]
set slice_root [$block findInst slice_clock_root]

# Divider tree
# The divider flop gets a buffer of its own on the port net, and a delay
# chain ahead of it below brings the register block to the core registers.
lassign [[$divider getInst] getLocation] divider_x divider_y
set divider_net [clock_buffer divider_clock [ord::dbu_to_microns $divider_x] [ord::dbu_to_microns $divider_y] $clock_net]
$divider connect $divider_net

set pins {}
foreach iterm $slice_clocks {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
}
set columns [lsort -real -unique [lmap pin $pins { lindex $pin 0 }]]
set rows [lsort -real -unique [lmap pin $pins { lindex $pin 1 }]]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  error "slice clock pins not on four columns and two rows: $columns, $rows"
}
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2.0}]
set channel_y [expr {[lindex $rows 1] - 5.0}]
set centre_net [clock_buffer slice_clock_centre $centre_x $channel_y $root_net]
foreach row $rows side {bottom top} {
  set trunk_y [expr {$row - 2.16}]
  set trunk_net [clock_buffer slice_clock_$side $centre_x $trunk_y $centre_net]
  foreach pair {{0 1} {2 3}} half {west east} {
    set left [lindex $columns [lindex $pair 0]]
    set right [lindex $columns [lindex $pair 1]]
    set pair_x [expr {($left + $right) / 2.0}]
    set pair_net [clock_buffer slice_clock_${side}_$half $pair_x $trunk_y $trunk_net]
    foreach column [list $left $right] {
      foreach pin $pins {
        lassign $pin x y iterm
        if {$x == $column && $y == $row} {
          set slice [[$iterm getInst] getName]
          regexp {g_slice\\?\[(\d+)\\?\]} $slice -> index
          set leaf_net [clock_buffer slice_clock_leaf_$index $x $trunk_y $pair_net]
          $iterm connect $leaf_net
        }
      }
    }
  }
}
detailed_placement

# Balance between the slices' flops and the top's registers
# A slice's flops are clocked at its pin's arrival plus its view's clock tree
# path. The two trees are brought together by buffers ahead of the root of
# whichever is early: ahead of the slice tree's root buffer, or ahead of the
# top tree's roots on the port net. The target is the mean arrival of the
# top's registers at SS.
set_propagated_clock [all_clocks]
source flow/stages/tree_constraints.tcl
estimate_parasitics -placement

proc is_register {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF|DHL|DLL)} $name]}]
}

proc view_tree_path {} {
  set file [open build/rop_slice/views/rop_slice_slow.lib]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path in the slice's slow view"
    }
    lappend paths $value
  }
  return $paths
}

proc clock_arrival {pin_name} {
  set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
  if {$arrival eq "" || [string is double -strict $arrival] == 0} {
    error "no clock arrival at $pin_name"
  }
  return $arrival
}

proc register_mean {{clock_name clk}} {
  global block
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![is_register $clock_pin]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_property $clock name]
    }
    if {$names ne $clock_name} {
      continue
    }
    set sum [expr {$sum + [clock_arrival "[$inst getName]/CLK"]}]
    incr count
  }
  if {$count == 0} {
    error "no register on $clock_name"
  }
  return [list [expr {$sum / $count}] $count]
}

proc slice_mean {} {
  global slice_clocks
  set sum 0.0
  foreach iterm $slice_clocks {
    set sum [expr {$sum + [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  }
  return [expr {$sum / [llength $slice_clocks]}]
}

# The offset is the slices' flops' mean arrival less the top registers'.
proc balance_offset {} {
  global path_mean
  lassign [register_mean] register_arrival register_count
  set pins [slice_mean]
  set offset [expr {$pins + $path_mean - $register_arrival}]
  puts [format "registers on clk %.1f ps (%d), slice pins %.1f ps, slice flops %.1f ps, offset %+.1f ps" \
    $register_arrival $register_count $pins [expr {$pins + $path_mean}] $offset]
  return $offset
}

# Leaves
# A leaf more than 15 ps ahead of the latest, about half a buffer's delay,
# gets one buffer ahead of it, and the slices' arrivals are read again.
set leaf_delays 0
for {set round 0} {$round < 12} {incr round} {
  set arrivals {}
  foreach iterm $slice_clocks {
    set slice [[$iterm getInst] getName]
    regexp {g_slice\\?\[(\d+)\\?\]} $slice -> index
    lappend arrivals [list $index [clock_arrival "$slice/clk"]]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 1 }]]
  puts "leaf round $round: [join [lmap entry $arrivals { format "%d %.1f" {*}$entry }] {, }] ps"
  set early {}
  foreach entry $arrivals {
    if {$latest - [lindex $entry 1] > 15.0} {
      lappend early [lindex $entry 0]
    }
  }
  if {![llength $early]} {
    break
  }
  foreach index $early {
    lassign [[$block findInst slice_clock_leaf_$index] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin slice_clock_leaf_$index/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slice_clock_delay_$leaf_delays -net_name slice_clock_delay_net_$leaf_delays
    incr leaf_delays
  }
  estimate_parasitics -placement
}
puts "$leaf_delays buffers ahead of the slices' leaves"

lassign [view_tree_path] path_min path_max
set path_mean [expr {($path_min + $path_max) / 2.0}]
puts "slice view clock tree path $path_min to $path_max ps"
set top_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $slice_root && [[$iterm getInst] getName] ne "divider_clock"} {
    lappend top_roots $iterm
  }
}
puts "top tree roots on the port net: [lmap iterm $top_roots { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]"

# The early tree gets one buffer to measure a buffer's delay, then the rest
# of the chain at once, then at most two more rounds of one buffer.
set delay_cell BUFx4_ASAP7_75t_L
set tolerance 10
set delays 0
proc add_delay {count early} {
  global block delays delay_cell top_roots root_x root_y
  if {$early eq "slices"} {
    set loads [list [[$block findInst slice_clock_root] findITerm A]]
  } elseif {$early eq "divider"} {
    set loads [list [[$block findInst divider_clock] findITerm A]]
  } else {
    set loads $top_roots
  }
  set master [[ord::get_db] findMaster $delay_cell]
  for {set i 0} {$i < $count} {incr i} {
    set input [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block $master clock_balance_$delays]
    set net [odb::dbNet_create $block clock_balance_net_$delays]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    $buffer setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
    $buffer setPlacementStatus PLACED
    incr delays
  }
  estimate_parasitics -placement
}

set offset [balance_offset]
set early [expr {$offset < 0 ? "slices" : "top"}]
if {abs($offset) > $tolerance} {
  add_delay 1 $early
  set after [balance_offset]
  set step [expr {abs($offset - $after)}]
  if {$step < 1.0} {
    error "a balance buffer changed the offset by [format %.1f $step] ps only"
  }
  puts [format "one balance buffer: %.1f ps" $step]
  set more [expr {int(round(abs($after) / $step))}]
  if {($after < 0) == ($offset < 0) && $more > 0} {
    add_delay $more $early
    set after [balance_offset]
  }
  for {set round 0} {$round < 2 && abs($after) > $tolerance && ($after < 0) == ($offset < 0)} {incr round} {
    add_delay 1 $early
    set after [balance_offset]
  }
}
puts "$delays balance buffers ahead of the $early tree"

# Register block
proc divider_offset {} {
  lassign [register_mean clk_reg] register_arrival register_count
  lassign [register_mean clk] core_arrival core_count
  set offset [expr {$register_arrival - $core_arrival}]
  puts [format "registers on clk_reg %.1f ps (%d), on clk %.1f ps, offset %+.1f ps" $register_arrival $register_count $core_arrival $offset]
  return $offset
}
set divider_delays $delays
set offset [divider_offset]
if {$offset > $tolerance} {
  puts "the register block is late, with no delay ahead of its divider"
}
if {$offset < -$tolerance} {
  add_delay 1 divider
  set after [divider_offset]
  set step [expr {abs($offset - $after)}]
  if {$step < 1.0} {
    error "a balance buffer changed the register block's offset by [format %.1f $step] ps only"
  }
  set more [expr {int(round(abs($after) / $step))}]
  if {$after < 0 && $more > 0} {
    add_delay $more divider
    set after [divider_offset]
  }
  for {set round 0} {$round < 3 && $after < -$tolerance} {incr round} {
    add_delay 1 divider
    set after [divider_offset]
  }
}
puts "[expr {$delays - $divider_delays}] balance buffers ahead of the divider"
detailed_placement

# Timing with the tree
# The SDC is read again once the trees are balanced, so that the port budgets
# count from a register at the new mean arrival.
estimate_parasitics -placement
source flow/stages/tree_constraints.tcl
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The trees are written here, and repair runs in a session of its own
# (flow/rop/cts_repair.tcl), so that a change to repair does not build the
# trees again.
detailed_placement
check_placement -verbose
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share their name with an instance: [lrange $clashes 0 9]"
}
write_db $build/$::env(STAGE_OUT).odb

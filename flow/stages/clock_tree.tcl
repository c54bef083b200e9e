# Clock tree, macro clocks on the register tree, setup and hold repair at both corners

source flow/stages/load.tcl
source flow/stages/timing_report.tcl

set block [ord::get_db_block]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Macro clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off the net for the
# build and hung on the register tree's leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "[expr {[llength $macro_clocks] / 2}] macro clock pins off the tree"

# Tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Register tree leaves
# Walking down from each macro's old clock net through buffers only, and so
# past no clock gate, gives the leaf buffers of the register tree. Each macro
# gets a leaf buffer of its own beside its clock pin, a copy of the leaf
# buffer nearest to it and fed from the same net, so that it is clocked with
# the registers around it.
proc is_register {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF|DHL|DLL)} $name]}]
}

proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend pending $output
      foreach load [$output getITerms] {
        if {[is_register $load]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach {iterm root} $macro_clocks {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no register leaf for [$macro getName]"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x [expr {[[$macro getBBox] yMin] - 8 * $row_height}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on its own copy of %s, %.1f um away" [$macro getName] [[$iterm getMTerm] getName] \
    [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
  incr index
}
detailed_placement

# Constraints with the tree
set_propagated_clock [all_clocks]
source flow/stages/tree_constraints.tcl
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
# The hold margin covers the change from placement estimates to extracted
# wires, and the few picoseconds that the top's flat timing loses against
# the slice timed alone.
set hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100

# Clock gate skew
# A clock gate sits high in the tree, about 170 ps ahead of its registers at
# SS, so an enable that comes from the input pins (the request buffer's write
# enables) can miss setup. Such a gate first takes the LVT cell, whose setup
# time is about 15 ps shorter. If that is not enough, it gets one buffer
# ahead of its clock pin, when its registers' outputs have the slack for it.
# One buffer only, because those registers take the input pins and must stay
# within 30 ps of the tree's mean arrival. A gate counts as late below a
# 15 ps margin, because routed wires cost those enables up to 10 ps against
# the placement estimates here (slice-route-4).
set gate_margin 15
proc enable_slack {gate} {
  return [get_property [sta::find_pin "[$gate getName]/ENA"] slack_max]
}

set late_gates {}
foreach gate [$block getInsts] {
  set name [[$gate getMaster] getName]
  if {[string match ICG* $name] && [enable_slack $gate] < $gate_margin} {
    puts [format "%s: enable slack %.1f ps" [$gate getName] [enable_slack $gate]]
    lappend late_gates $gate
    if {[string match *_R $name]} {
      $gate swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]L]
    }
  }
}
estimate_parasitics -placement

proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend registers {*}[gated_registers $output]
      }
    } elseif {[is_register $iterm]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc output_slack {insts} {
  set worst 1e30
  foreach inst $insts {
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set output_reserve 100
set delays 0
foreach gate $late_gates {
  set slack [enable_slack $gate]
  if {$slack >= $gate_margin || [output_slack [gated_registers [[$gate findITerm GCLK] getNet]]] < $output_reserve} {
    continue
  }
  puts [format "%s: enable slack %.1f ps in LVT" [$gate getName] $slack]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin "[$gate getName]/CLK"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_gate_delay_$delays -net_name clock_gate_delay_$delays
  incr delays
}
puts "$delays buffers ahead of clock gates"
detailed_placement
estimate_parasitics -placement
foreach gate $late_gates {
  puts [format "%s: enable slack %.1f ps after" [$gate getName] [enable_slack $gate]]
}
report_worst_slack -max -digits 1

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
source flow/stages/vt_balance.tcl

# Legalization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/$::env(STAGE_OUT).odb

report_stage $::env(STAGE_OUT)

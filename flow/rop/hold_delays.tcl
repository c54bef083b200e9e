# Delay chains at hold misses
#
# Repair on the global route's parasitics takes about four seconds a move at
# the top, and after the tree about 4,900 endpoints miss hold at FF (total
# -73 ns), so the stage would spend hours in it (top-route-2). Each pin that
# misses instead gets a chain of delay buffers sized from its slack, with one
# timing update a round, and repair takes what is left. A data pin gets only
# as many buffers as its setup slack at SS leaves room for. SI pins have no
# setup check in func, because their paths are timed in shift at 10 ns.

proc add_hold_delays {margin rounds begin end} {
  # The kit's delay cell HB4xp67 gives about 28 ps at FF and at most 62 ps
  # at SS on one pin's load, against 10 and 25 ps for BUFx2, in 1.4 times
  # BUFx2's width, so a chain takes about a third of the cells and half the
  # area, and its setup cost for a given hold gain is lower. The flow's list
  # bars it with every xp cell, so it is freed for the inserts alone. The
  # kit update bans BUFx2 and HB1xp67, and not HB4xp67.
  set cell HB4xp67_ASAP7_75t_L
  set fast_delay 28.0
  set slow_delay 62.0
  set chain_limit 3
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The path ends are read before any pin's slack, since a query of a
    # slack can update the timing and free them.
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      lappend misses [get_property $path endpoint] [get_property $path slack]
    }
    set late_pins {}
    foreach {pin slack} $misses {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set count [expr {min($chain_limit, int(ceil(($margin - $slack) / $fast_delay)))}]
      if {[[$iterm getMTerm] getName] ne "SI"} {
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < 1e6} {
          set count [expr {min($count, int(floor(($setup - $margin) / $slow_delay)))}]
        }
      }
      if {$count > 0} {
        lappend late_pins [list $pin $iterm $count]
      }
    }
    puts "hold round $round: [llength $late_pins] pins get delay buffers"
    if {![llength $late_pins]} {
      break
    }
    # With the global route as the source of parasitics, every insert_buffer
    # routes the nets it changes, so the buffers go in on placement estimates
    # and the caller's end script routes them together.
    uplevel #0 $begin
    estimate_parasitics -placement
    unset_dont_use $cell
    foreach entry $late_pins {
      lassign $entry pin iterm count
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
          -buffer_name hold_delay_$added -net_name hold_delay_net_$added
        incr added
      }
    }
    set_dont_use $cell
    uplevel #0 $end
  }
  puts "$added hold delay buffers"
}

# Hold repair with the kit's delay cells
# repair_timing takes its hold buffer from the cells that it may use, and
# under the flow's list, which bars every xp cell, it took BUFx2. The delay
# cells HB2xp67 to HB4xp67, in LVT and RVT, are freed for the command alone.
# HB1xp67 stays barred, since the kit update bans it. With the delay cells
# freed, a hold repair on asap7 needed about half the buffers ('signoff help
# closing', asap7 at 20,000 cells and more).
set hold_delay_cells {}
foreach flavour {L R} {
  foreach size {2 3 4} {
    lappend hold_delay_cells HB${size}xp67_ASAP7_75t_$flavour
  }
}

proc repair_hold_with_delay_cells {args} {
  global hold_delay_cells
  set before [hold_cell_counts]
  unset_dont_use $hold_delay_cells
  set status [catch {uplevel 1 [list repair_timing -hold {*}$args]} message options]
  set_dont_use $hold_delay_cells
  set after [hold_cell_counts]
  set added {}
  dict for {master count} $after {
    set gain [expr {$count - ([dict exists $before $master] ? [dict get $before $master] : 0)}]
    if {$gain != 0} {
      lappend added "$master $gain"
    }
  }
  puts "hold repair cells: [expr {[llength $added] ? [join $added {, }] : {none}}]"
  return -options $options $message
}

# Instances of the buffers and delay cells that hold repair can use, by cell
proc hold_cell_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB* $master] || [string match BUF* $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

# Slice floorplan: outline from the synthesized area, SRAM row, pins and taps

source flow/stages/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc microns {value} { return [ord::dbu_to_microns $value] }
proc snap {value grid} { return [expr {round(floor($value / $grid + 1e-6)) * $grid}] }

# Cells and macros
set sram_master [[ord::get_db] findMaster rop_sram_128x64_2p]
set srams {}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $sram_master} {
    lappend srams $inst
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  error "expected four SRAMs, found [llength $srams]"
}

# Core size
# Scan flops, then 15% for repair and the clock tree, and the four macros must
# fill 54% of the core. Placement repair downsizes more than it adds, and left
# the cells 2.4% under the synthesized area with scan (slice-place-3), so the
# core is sized from 97% of that area. The width is set by the SRAM row, so the
# area gives the height.
set utilization 0.54
set placement_factor 0.97
set growth 1.15
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set macro_area [expr {4 * $sram_width * $sram_height}]
set placed_area [expr {($cell_area + $scan_growth) * $placement_factor * $growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]

# The top's 2:1 die holds four slices, three 10 um channels and 5 um edges
# across, and two slices, a channel, the 55 um band, a 15 um north strip and
# the edges up, so a slice must be 35 um wider than tall. The SRAM row, with
# gaps of about 2 um between the macros and at both ends, sets the least width.
set site_width 0.054
set row_height 0.27
set macro_pitch_x 0.432
set gap 2.16
set excess 35.0
set fitted_height [expr {(sqrt($excess * $excess + 4 * $core_area) - $excess) / 2}]
set fitted_width [expr {$fitted_height + $excess}]
set row_width [expr {4 * $sram_width + 5 * $gap}]
set core_width [snap [expr {max($fitted_width, $row_width)}] $site_width]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set margin_x 0.864
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM row
# Sample 0 to 3 from west to east along the north edge, unmirrored, so that
# their pin edges face south toward the logic, spread evenly across the width.
# Each stretch of row beside the macros must hold a whole pair of the grid's M5
# straps, because a strap that overhangs the end of a short rail gets no via and
# leaves that stretch's rails off the grid. A macro is moved by up to half a
# strap pitch from its even place to find one.
set core_top [expr {$margin_y + $core_height}]
set sram_y [snap [expr {$core_top - $sram_height}] 0.048]
set spread [expr {($core_width - 4 * $sram_width) / 5}]
set first_x [snap [expr {$margin_x + $spread}] $macro_pitch_x]
set step [expr {floor(($sram_width + $spread) / $macro_pitch_x) * $macro_pitch_x}]

set row_halo 2.0
set strap_pitch 5.4
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072
set via_margin 0.1
proc stretch_holds_straps {west east} {
  global margin_x site_width strap_pitch strap_offset strap_width strap_spacing via_margin
  set row_west [expr {$margin_x + ceil(($west - $margin_x) / $site_width - 1e-6) * $site_width}]
  set row_east [expr {$margin_x + floor(($east - $margin_x) / $site_width + 1e-6) * $site_width}]
  set first [expr {$row_west + $via_margin + $strap_width / 2}]
  set index [expr {ceil(($first - $margin_x - $strap_offset) / $strap_pitch - 1e-6)}]
  set centre [expr {$margin_x + $strap_offset + $index * $strap_pitch}]
  set pair_east [expr {$centre + $strap_width * 1.5 + $strap_spacing}]
  return [expr {$pair_east + $via_margin <= $row_east}]
}

set stretch_west $margin_x
set index 0
foreach inst $srams {
  set even_x [expr {$first_x + $index * $step}]
  set sram_x ""
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set x [expr {$even_x + $shift * $macro_pitch_x}]
    if {[stretch_holds_straps $stretch_west [expr {$x - $row_halo}]]} {
      set sram_x $x
      break
    }
  }
  if {$sram_x eq ""} {
    error "no place for [$inst getName] leaves a whole strap pair west of it"
  }
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu $sram_y]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$inst getName] $sram_x $sram_y]
  set stretch_west [expr {$sram_x + $sram_width + $row_halo}]
  incr index
}
if {![stretch_holds_straps $stretch_west [expr {$margin_x + $core_width}]]} {
  error "the row east of the last SRAM holds no whole strap pair"
}

# Pins on the south edge
# Every pin is on M6, which runs east to west, so the pin placer would put
# them on the east and west edges. We draw them ourselves instead, each a short
# horizontal bar on the lowest M6 track. Its centre lies on an M7 track, where
# the top drops onto it from M7, and the slice reaches it from M5 below. The
# pitch is four M7 tracks. The groups run from west to east as the band feeds
# them: request channel, its credits, clock, reset and scan, response, resolve
# and tile state.
set m7_offset 0.016
set m7_pitch 0.064
set pin_pitch [expr {4 * $m7_pitch}]
set pin_length 0.128
set pin_height 0.032
set groups {
  {req_valid req_op req_port req_pixel req_mask req_tag req_color}
  {req_credit entry_credit idle store_drop}
  {clk rst_n scan_en scan_in scan_out}
  {rsp_valid rsp_port rsp_tag rsp_color rsp_first rsp_credit}
  {rsv_valid rsv_data rsv_credit}
  {sweep_format state_format state_write_mask state_blend state_const state_clear}
}
set ordered {}
foreach group $groups {
  foreach stem $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $stem} {
        lappend bits [list 0 $bterm]
      } elseif {[regexp "^${stem}\\\[(\\d+)\\\]$" $name -> bit]} {
        lappend bits [list $bit $bterm]
      }
    }
    if {![llength $bits]} {
      error "no port matches $stem"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $entry 1]
    }
  }
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {[llength $ordered] != $signal_count} {
  error "pin groups hold [llength $ordered] ports of $signal_count"
}
set span [expr {([llength $ordered] - 1) * $pin_pitch}]
set first_track [expr {round(($die_width - $span) / 2.0 / $m7_pitch)}]
set pin_x [expr {$m7_offset + $first_track * $m7_pitch}]
set m6 [$tech findLayer M6]
foreach bterm $ordered {
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  set pin [odb::dbBPin_create $bterm]
  set x1 [ord::microns_to_dbu [expr {$pin_x - $pin_length / 2}]]
  set x2 [ord::microns_to_dbu [expr {$pin_x + $pin_length / 2}]]
  odb::dbBox_create $pin $m6 $x1 0 $x2 [ord::microns_to_dbu $pin_height]
  $pin setPlacementStatus FIRM
  set pin_x [expr {$pin_x + $pin_pitch}]
}
puts [format "%d pins over %.1f um of the south edge" [llength $ordered] $span]

# Taps
# Rows stop 2 um short of each macro so that every short row still gets taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build/floorplan.odb

# Top power grid: rails and straps for the top's own cells, M7 straps onto the
# slices' M6, and an M8 and M9 mesh

source flow/stages/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# M7 runs north to south over every slice at 10.8 um, so each slice's M6 straps
# meet about 16 of them. pdngen's default vias between M6 and M7 stand too close
# for the deck, and those between M8 and M9 break the GDS wires check, so both
# take a cut pitch.
# The M9 straps are the block's supply pins, where the chip's bumps land.
# M8 and M9 carry no signal wires (the global router gives M8 no capacity),
# so their straps cost no routing. With M8 at 21.6 um and M9 1.6 um wide the
# drop reached 2.30% on VDD and 2.25% on VSS against the top's 2%
# (top-route-7). A probe of OpenROAD's
# drop analysis with sign-off's resistances read 1.07% and 1.13% there with
# M8 at a 7.2 um pitch and M9 4.8 um wide (top-route-8 record, grid probe).
# pdngen refuses M8 straps over 2.0 um wide (PDN-0107), so M8 takes more
# straps of 1.6 um. Each pair of M9 straps keeps its centre, where the bumps'
# columns stand, so the VDD strap starts at 5.6 um less its width.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 4.8 -spacing 1.6 -pitch 21.6 -offset 0.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# The slices' supply pins are their M6 straps, which the M7 straps cross.
# The top row's halo is 1.9 um on its south side. With 2 um its edge stood
# 8 nm above the row channel's top VSS rail, and pdngen placed only 7 of
# that rail's via stacks to M5 along its 732 um. The top half of the slices'
# clock tree sits on that rail, and VSS dropped 44.7 mV against 16.0 mV on
# VDD (top-route-4). With the 130 missing stacks added, VSS dropped 15.5 mV.
set bottom_row {}
set top_row {}
set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&} pattern
    if {[[$inst getBBox] yMin] > $middle} {
      lappend top_row "^$pattern\$"
    } else {
      lappend bottom_row "^$pattern\$"
    }
  }
}
define_pdn_grid -name slice_bottom -voltage_domains CORE -macro -instances $bottom_row -halo {2 2 2 2}
add_pdn_connect -grid slice_bottom -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name slice_top -voltage_domains CORE -macro -instances $top_row -halo {2 1.9 2 2}
add_pdn_connect -grid slice_top -layers {M6 M7} -cut_pitch 0.078

pdngen

# Strap gaps over the slices' pins
# Each slice's signal pins stand in one row along its south edge, and the top
# reaches every pin from M7 through V6. Where a pair of M7 straps crossed that
# row, the router could not reach the pins under it, and about 95% of the
# detailed route's misses at the slice edges lay under the straps
# (top-route-4). The M7 straps are cut from 1 um below each slice's edge to
# 0.4 um above it, under the slice's lowest M6 strap, and the vias in the gap
# go with them. Both parts of a strap stay on the M8 mesh.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set gap_below [ord::microns_to_dbu 1.0]
set gap_above [ord::microns_to_dbu 0.4]
set cut_straps 0
set cut_vias 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set slice [$inst getBBox]
  set gap_low [expr {[$slice yMin] - $gap_below}]
  set gap_high [expr {[$slice yMin] + $gap_above}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] <= [$slice xMin] || [$sbox xMin] >= [$slice xMax]} {
          continue
        }
        if {[$sbox yMax] <= $gap_low || [$sbox yMin] >= $gap_high} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via ne "NULL" && ([$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7)} {
            odb::dbSBox_destroy $sbox
            incr cut_vias
          }
          continue
        }
        if {[$sbox getTechLayer] ne $m7} {
          continue
        }
        if {[$sbox yMin] >= $gap_low || [$sbox yMax] <= $gap_high} {
          error "M7 strap of $net_name at x [$sbox xMin] ends inside the pin gap of [$inst getName]"
        }
        set shape [$sbox getWireShapeType]
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $gap_low $shape
        odb::dbSBox_create $swire $m7 $x1 $gap_high $x2 $y2 $shape
        incr cut_straps
      }
    }
  }
}
puts "$cut_straps M7 straps cut over the slices' pin rows, $cut_vias vias removed"
if {$cut_straps == 0} {
  error "no M7 strap crosses a slice's pin row"
}

write_db $build/grid.odb

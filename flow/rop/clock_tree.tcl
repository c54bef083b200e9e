# Top clock tree, with the slices' clock pins off the net

source flow/stages/load.tcl
source flow/stages/timing_report.tcl

set block [ord::get_db_block]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Slice clock pins
# The tree builder puts every sink with an insertion delay on a macro tree of
# its own, and every clock gate with it. With the slices on the clock net, the
# 218 clock gates shared the slices' tree, which reached them at about 925 ps,
# and the register tree's root was delayed to about 1,040 ps to balance the
# slices' flops. That left the gated registers 300 ps and more ahead of the
# free ones, and repair ran for over two hours. The slices' clock pins
# therefore come off the net while the top's own tree is built, and get a
# tree of their own afterwards.
set clock_net [[$block findBTerm clk] getNet]
set slice_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_clocks $iterm
  }
}
foreach iterm $slice_clocks {
  $iterm disconnect
}
puts "[llength $slice_clocks] slice clock pins off the tree"
if {[llength $slice_clocks] != 8} {
  error "expected the clock pins of 8 slices, found [llength $slice_clocks]"
}

# Divider clock
# The register clock starts at the divider flop, so the register block is
# clocked after the divider's own clock path. Hung on the top's tree, that
# put the register block about 400 ps after the core registers. The divider
# flop comes off the net as well, and is fed early in the next session.
set divider {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match u_clock_div/* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend divider $iterm
  }
}
if {[llength $divider] != 1} {
  error "expected one divider flop on the clock net, found [llength $divider]"
}
$divider disconnect

# Top tree
# The tree's nets take no non-default rule. With double spacing on its 3,500
# nets the band overflowed, and the global router kept taking the rules off a
# few nets at a time and starting its passes again.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The clock gates form the tree builder's macro tree, whose clusters spanned
# up to 347 um by default and spread the gates' arrivals over 120 ps, so
# they are clustered within 30 um.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none

detailed_placement
write_db $build/$::env(STAGE_OUT).odb

# Abstract LEF and timing view of the routed slice for the top, one corner a session

source flow/stages/load.tcl

set corner $::env(CORNER)
set views $build/views
file mkdir $views

# The SDC given here has no set_driving_cell, because the timing model would
# count the input ports' driving cell into every arc and so hide hold misses
# at the top. Scan enable is left free so that the view keeps the shift arcs
# of the scan ports as well.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
read_spef $build/final_$corner.spef

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -scene $corner -library_name rop_slice_$corner -cell_name rop_slice $views/rop_slice_$corner.lib
# The abstract obstructs each occupied layer whole. On the pins' layer that
# obstruction also covers the pins, so flow/rop_slice/pin_clearance.py then
# opens a window round each pin with the slice's real shapes in it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rop_slice_occupied.lef
}

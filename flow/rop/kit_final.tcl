# Final stage of the top's kit ECO, as the stages' own on the kit's views

source flow/rop/kit_load.tcl
source flow/stages/timing_report.tcl

set reports $build/reports
file mkdir $reports

# Filler
# Each flavour fills beside its own cells, since the placer matches their
# implants. Decaps are left out, since those placed after routing can break
# spacing to the wires.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def

# Netlist without the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# Parasitics
# The platform's rules hold one model, so every corner gets the same
# extracted file under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $build/final_$corner.spef
}
file delete [file tail $level].totCap

# Timing on the extracted wires
set_propagated_clock [all_clocks]
source flow/stages/tree_constraints.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
report_stage final

# Stream-out technology
# KLayout reads a relative LEF path from the DEF's folder, and a GDS streamed
# with a wrong one silently loses its vias, so every LEF is named absolutely.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs macros/rop_sram_128x64_2p/rop_sram_128x64_2p.lef $slice_views/rop_slice.lef
set entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
set template [open $platform/KLayout/asap7.lyt]
set technology [regsub {<lef-files>.*</lef-files>} [read $template] $entries]
close $template
set output [open $build/final.lyt w]
puts -nonewline $output $technology
close $output

# Annotation and boundary wire delay of the SPEF join case

set case tests/cases/checks/join_spef
set failed 0

proc result {passed item text} {
  global failed
  puts "[expr {$passed ? "PASS" : "FAIL"}] join_spef_case $item $text"
  if {!$passed} { set failed 1 }
}

# Cells and netlists
set library $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $library/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $library/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $case/case_slice.v
read_verilog $case/case_top.v
link_design case_top

# Parasitics, read as flat_timing.tcl reads them at the top
sta::redirect_string_begin
set spef_failed [catch {
  read_spef -reduce $::env(JOINED_SPEF)
  foreach slice [get_cells -filter "ref_name == case_slice" *] {
    read_spef -reduce -path [get_full_name $slice] $::env(INTERNAL_SPEF)
  }
} spef_error]
set spef_report [sta::redirect_string_end]
puts -nonewline $spef_report
if {$spef_failed} {
  puts "FAIL join_spef_case parasitics read_spef failed: $spef_error"
  exit 1
}
set spef_warnings [regexp -all -line {^Warning} $spef_report]

create_clock -name clk -period 500 [get_ports clk]
set_input_delay 0 -clock clk [get_ports in_a]
set_output_delay 0 -clock clk [all_outputs]

# Annotation
# Every driver of the case has a load, so none may be listed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  result 0 parasitics "report not understood"
} else {
  result [expr {$unannotated == 0 && $partial == 0 && $spef_warnings == 0}] parasitics \
    "$unannotated unannotated, $partial partly annotated drivers, $spef_warnings read_spef warnings"
}

# Wire delay across a slice pin, one net into a slice and one out of it
foreach {driver load} {drive_buf/Y {g_slice[0].u_slice/u_in/buf_0/A} {g_slice[0].u_slice/out_buf/Y} {capture$reg/D}} {
  report_checks -through [get_pins $load] -fields {cap slew input_pins} -digits 2
  set arrival {}
  foreach point [get_property [find_timing_paths -through [get_pins $load]] points] {
    dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $arrival $driver] || ![dict exists $arrival $load]} {
    result 0 wire "no path from $driver to $load"
  } else {
    set wire [expr {[dict get $arrival $load] - [dict get $arrival $driver]}]
    result [expr {$wire > 1.0}] wire [format "%.2f ps from %s to %s" $wire $driver $load]
  }
}

puts "[expr {$failed ? "FAIL" : "PASS"}] join_spef_case"
exit $failed

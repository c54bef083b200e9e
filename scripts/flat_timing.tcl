# Flat timing of one mode and corner, with every slice linked from its own netlist

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set name "$level $mode $corner"
set failed 0

proc result {passed item text} {
  global name failed
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $item $text"
  if {!$passed} { set failed 1 }
}

proc stop {item text} {
  result 0 $item $text
  exit 1
}

proc first {items {count 5} {separator {, }}} {
  if {$items eq ""} { return "" }
  return " [join [lrange $items 0 [expr {$count - 1}]] $separator]"
}

proc corner_file {pattern} {
  global corner
  return [string map [list % $corner] $pattern]
}

# Inputs
# At the top both SPEFs are those of scripts/join_spef.py: the top's, with
# every net across a slice pin joined with the slice's half, and the slice's
# nets on no port.
set netlists [list $::env(SLICE_NETLIST)]
if {$level eq "rop"} {
  lappend netlists $::env(TOP_NETLIST)
  set top_spef [corner_file $::env(JOINED_SPEF)]
  set slice_spef [corner_file $::env(INTERNAL_SPEF)]
  set spefs [list $top_spef $slice_spef]
} else {
  set slice_spef [corner_file $::env(SLICE_SPEF)]
  set spefs [list $slice_spef]
}
set sdc constraints/${level}_$mode.sdc
foreach file [concat $netlists $spefs [list $sdc]] {
  if {![file exists $file]} { stop inputs "missing $file" }
}

# Cells of the corner
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set library_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
foreach flavour {LVT RVT SLVT} {
  foreach group $library_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $kit_corner]
  }
}
read_liberty macros/rop_sram_128x64_2p/rop_sram_128x64_2p_${kit_corner}.lib

# Netlists
# No slice view is read, so each slice instance links to the slice's own
# netlist, and a module that is found nowhere stops the link.
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes $level} linked] || $linked != 1} {
  stop link "$level not linked: a module or cell is missing, see the log"
}
set slices [get_cells -quiet -hierarchical -filter "ref_name == rop_slice" *]
if {$level eq "rop" && [llength $slices] != 8} {
  stop link "[llength $slices] rop_slice instances, 8 expected"
}
result 1 link "[llength $netlists] netlists, [llength $slices] slice instances"

# Parasitics
# Each network is reduced as it is read, which keeps the flat top in memory.
# A net across a slice pin is one network of the joined top SPEF. Read with
# -path, the slice's half of such a net would stay a network of its own,
# which sta joins nowhere. Any warning of read_spef names an element that was
# dropped, so it fails the parasitics item. The output is caught by sta's own
# redirect, because with_output_to_variable runs its body in a procedure and
# discards its errors.
sta::redirect_string_begin
set spef_failed [catch {
  if {$level eq "rop"} {
    read_spef -reduce $top_spef
    foreach slice $slices {
      read_spef -reduce -path [get_full_name $slice] $slice_spef
    }
  } else {
    read_spef -reduce $slice_spef
  }
} spef_error]
set spef_report [sta::redirect_string_end]
puts -nonewline $spef_report
if {$spef_failed} { stop parasitics "read_spef failed: $spef_error" }
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_report]

# Constraints after the tree
# At the top the port budgets count from the mean arrival over every register
# of the flat design, the slices' too, not only over the top's own.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which in shift would leave every gated register untimed. Each gate's SE is
# held at 0 instead, so that its clock passes as in function mode. Its enable
# is then timed in shift too, which can only add checks.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {$gates ne ""} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# Annotation
# An unannotated driver whose net has no load, such as the tree's dummy clock
# loads, has no wire to annotate and is left out of the count. A partly
# annotated driver is followed by its loads without wire, indented by two
# spaces, and always fails.
# Loads are found in the timing graph, since a net that leaves a slice has
# its loads on the far side of the slice's pin.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [sta::get_port_pin [get_ports $name]] }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set found {}
set kind ""
set listed 0
set unannotated {}
set partial {}
set strange {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set found $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $kind ne ""} {
    incr listed
    if {$kind eq "partially unannotated"} {
      lappend partial $pin
    } elseif {[loaded $pin]} {
      lappend unannotated $pin
    }
  } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
    lappend strange $line
  }
}
if {[dict size $found] != 2 || $strange ne "" || $listed != [tcl::mathop::+ {*}[dict values $found]]} {
  result 0 parasitics "report not understood: [string range $annotation 0 400]"
} else {
  set idle [expr {[dict get $found unannotated] - [llength $unannotated]}]
  set text "[llength $unannotated] loaded drivers unannotated[first $unannotated] ($idle drive no load),"
  append text " [llength $partial] partly annotated[first $partial],"
  append text " [llength $spef_warnings] read_spef warnings[first $spef_warnings 2 {; }]"
  result [expr {$unannotated eq "" && $partial eq "" && $spef_warnings eq ""}] parasitics $text
}

# Unconstrained endpoints
# check_setup also lists an endpoint that only a set_max_delay times (the
# divider's reset synchronizer) and the forwarded clock's port, which carries
# no data. An endpoint with a constrained path or a clock defined on it is
# left out. The warnings that the gates' SE pins are held against their
# propagated value are the only other lines expected.
proc constrained {endpoint} {
  set port [get_ports -quiet $endpoint]
  if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} { return 1 }
  set object [expr {$port ne "" ? $port : [get_pins -quiet $endpoint]}]
  return [expr {$object ne "" && [llength [find_timing_paths -to $object]] > 0}]
}

with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set lines [split [string trim $report] \n]
set lines [lsearch -all -inline -not -regexp $lines {^Warning 1521: propagated logic value 1 differs}]
if {$lines eq ""} {
  result 1 endpoints "0 unconstrained"
} elseif {[regexp {There are (\d+) unconstrained endpoints} [lindex $lines 0] -> count] && $count == [llength $lines] - 1} {
  set unconstrained {}
  foreach line [lrange $lines 1 end] {
    set endpoint [string trim $line]
    if {![constrained $endpoint]} { lappend unconstrained $endpoint }
  }
  result [expr {$unconstrained eq ""}] endpoints \
    "[llength $unconstrained] unconstrained [join [lrange $unconstrained 0 4] {, }] ($count listed by check_setup)"
} else {
  result 0 endpoints "report not understood: [lrange $lines 0 2]"
}

# Slack
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {abs($worst) > 1e9} {
    result 0 $check "no constrained path"
  } else {
    result [expr {$worst >= 0}] $check [format "wns %.1f ps tns %.1f ps" $worst $total]
  }
}

puts "[expr {$failed ? "FAIL" : "PASS"}] $name flat_timing"
exit $failed

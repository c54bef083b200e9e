# Setup and hold repair of the top after its trees
#
# Reads the trees of flow/rop/clock_tree.tcl and flow/rop/slice_tree.tcl and
# repairs on placement estimates with the clocks propagated.

source flow/stages/load.tcl
source flow/stages/timing_report.tcl

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use

# Port buffer of the forwarded clock
# The tree stage takes it out so that the tree builder finds the register
# tree through the port's net (flow/rop/clock_tree.tcl); with the trees
# built it goes back in, beside the port as the other port buffers are, and
# the register tree's root and the clock mux move to a net of their own.
set block [ord::get_db_block]
set forwarded [$block findBTerm reg_clk]
set port_net [$forwarded getNet]
if {[llength [$port_net getBTerms]] != 1} {
  error "the net of reg_clk has [llength [$port_net getBTerms]] ports"
}
set root_net [odb::dbNet_create $block reg_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] reg_clk_port_buffer]
[$port_buffer findITerm A] connect $root_net
[$port_buffer findITerm Y] connect $port_net
set box [$forwarded getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
detailed_placement
puts "reg_clk_port_buffer at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] drives reg_clk"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The port budgets count from the trees' mean arrival.
source flow/stages/tree_constraints.tcl
puts "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Electrical repair
repair_design -slew_margin 10 -cap_margin 10

# Setup repair
# Each move of repair costs a timing update of the whole top, 2 to 10 s. On
# this stage's input at commit 6033ead (worst -204.4 ps, total -17.5 ns,
# 1,792 endpoints), probes with -verbose gave:
#   every endpoint, no bound         750 moves in 30 minutes: -72.5 ps, -11.5 ns
#   worst fifth, -max_iterations 5    274 moves in 20 minutes: -208.0 ps, -14.7 ns
#   worst 1%, -max_iterations 3       19 moves and a swap of 559 cells to a
#                                     faster threshold voltage, 2 minutes:
#                                     -202.4 ps, -12.2 ns
# The last gives most of the total for its time, so the stage runs it, and
# the misses left go on to global route and the routed ECO.
repair_timing -setup -setup_margin 0 -repair_tns 1 -max_iterations 3 -verbose
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Hold margin
# It covers the change from placement estimates to extracted wires, and the
# few picoseconds that the top's flat timing loses against the slice timed
# alone.
set hold_margin 5

# Scan data hold
# After the trees 7,214 endpoints missed hold at FF (total -173 ns), 5,411 of
# them SI pins (-101 ns), most by 10 to 30 ps: a chain's next flop is often
# on another leaf, and the 5% derates on about 690 ps of insertion leave
# little to the common part of the two clock paths. Repair inserted about 1.3
# buffers a move and slowed to about one move a second (top-probe-3), so
# each SI pin that misses first gets delay buffers by script, one at a time
# in up to three rounds, with one timing update a round. The shift paths have
# a 10 ns period, and in func their setup is not timed (flow/rop/tree_func.sdc).
# The delay cell is the kit's HB4xp67 (about 28 ps at FF), which the flow's
# list bars with every xp cell, so it is freed for these inserts alone
# (flow/rop/hold_delays.tcl).
set si_delay_cell HB4xp67_ASAP7_75t_L
set si_delays 0
for {set round 0} {$round < 3} {incr round} {
  set late_pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend late_pins [list $pin $iterm]
    }
  }
  puts "scan hold round $round: [llength $late_pins] SI pins within the margin"
  if {![llength $late_pins]} {
    break
  }
  unset_dont_use $si_delay_cell
  foreach entry $late_pins {
    lassign $entry pin iterm
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $si_delay_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name scan_hold_$si_delays -net_name scan_hold_net_$si_delays
    incr si_delays
  }
  set_dont_use $si_delay_cell
  estimate_parasitics -placement
}
puts "$si_delays delay buffers on SI pins"
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Hold repair
# After about 1,000 moves the rest of the misses stay put. From move 1,000
# to 1,150 the total stood at -24.6 ns, and the worst, an SI pin of the
# register block, at -118.0 ps. The bound leaves the rest to the global
# route and the ECO.
source flow/rop/hold_delays.tcl
repair_hold_with_delay_cells -hold_margin $hold_margin -max_iterations 1000 -verbose
source flow/stages/vt_balance.tcl

# Legalization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/$::env(STAGE_OUT).odb

report_stage $::env(STAGE_OUT)

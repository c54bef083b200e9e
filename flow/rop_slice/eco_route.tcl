# Detailed route of the slice's ECO
#
# The slice's detailed route stage (flow/stages/detail_route.tcl) on the ECO's
# database, with the top's handling of a stop on DRT-1231 (a pin without an
# access point) or DRT-0206 (checkConnectivity). slice-route-3's ECO route
# stopped with DRT-1231 in its second pass, on u_interlock/entry_credit[1], a
# cell that the ECO left alone. The recipe runs this script through
# flow/stages/route_attempts.sh, which lists the cell or net that the error
# names in ACCESS_CELLS and starts it again, and the wires of every net on a
# listed cell, and of every listed net, are destroyed before the route.

source flow/stages/load.tcl

set reports $build/reports
file mkdir $reports
set stage $::env(STAGE_OUT)
set block [ord::get_db_block]

# Cells and nets of earlier attempts' errors, a line 'cell NAME' or 'net NAME'
# each. Every net on a listed cell, and every listed net, loses its wires.
set access_file $::env(ACCESS_CELLS)
set access_cells {}
set access_nets {}
if {[file exists $access_file]} {
  set listing [open $access_file]
  foreach line [split [read $listing] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    lassign [split $line " "] kind name
    switch -- $kind {
      cell { lappend access_cells $name }
      net { lappend access_nets $name }
      default { error "unknown line '$line' in $access_file" }
    }
  }
  close $listing
}
set cleared {}
foreach name [lsort -unique $access_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name from $access_file is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set cleared [$net getName] $net
    }
  }
}
foreach name [lsort -unique $access_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name from $access_file is not in the database"
  }
  dict set cleared $name $net
}
set destroyed 0
dict for {name net} $cleared {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "[llength [lsort -unique $access_cells]] cells and [llength [lsort -unique $access_nets]] nets of earlier errors, wires of $destroyed nets destroyed"

# Router workers at twice the global route's gcells, as in the route stage
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set step [expr {2 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {([$die dx] + $step - 1) / $step}] $step
$grid addGridPatternY [$die yMin] [expr {([$die dy] + $step - 1) / $step}] $step

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1

set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.txt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

write_db $build/$stage.odb

# Frozen top with the kit slice's abstract

source flow/rop/kit_slice.tcl

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build build/$level
set slice_lef $::env(KIT_SLICE_VIEWS)/rop_slice.lef

read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Kit slice abstract
# read_db brings the libraries stored with the database, so the frozen top's
# slices still have the frozen slice's abstract. A second library named
# rop_slice is refused, so the kit slice's LEF is read under a name of its
# own, the slices are moved onto it and the frozen abstract is removed.
set frozen_slice [$db findMaster rop_slice]
if {$frozen_slice eq "NULL"} {
  error "$::env(START_DB) holds no rop_slice"
}
set frozen [slice_abstract $frozen_slice]
set kit [kit_slice_abstract $platform $slice_lef]
if {[dict get $frozen size] ne [dict get $kit size]} {
  error "the kit slice is [dict get $kit size], the frozen one [dict get $frozen size]"
}
if {[lsort [dict keys [dict get $frozen pins]]] ne [lsort [dict keys [dict get $kit pins]]]} {
  error "the kit slice's pins differ in name from the frozen slice's"
}
file copy -force $slice_lef $build/rop_slice_kit.lef
read_lef $build/rop_slice_kit.lef
set kit_slice [[$db findLib rop_slice_kit] findMaster rop_slice]

# Nets on changed pins
# The kit slice's pins carry its own new wire ends, so some pin shapes
# differ from the frozen slice's. The top's nets on those pins are listed
# for the ECO, which reroutes them.
set changed_pins {}
dict for {pin boxes} [dict get $kit pins] {
  if {$boxes ne [dict get $frozen pins $pin]} {
    lappend changed_pins $pin
  }
}
set pin_nets {}
set slices 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $frozen_slice} {
    continue
  }
  foreach pin $changed_pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pin_nets [$net getName] 1
    }
  }
  set placed [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  $inst swapMaster $kit_slice
  if {$placed ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    error "[$inst getName] moved when it took the kit slice's abstract"
  }
  incr slices
}
set frozen_lib [$frozen_slice getLib]
odb::dbMaster_destroy $frozen_slice
if {[llength [$frozen_lib getMasters]] == 0} {
  odb::dbLib_destroy $frozen_lib
}
if {[$db findMaster rop_slice] ne $kit_slice || [slice_abstract $kit_slice] ne $kit} {
  error "the database's rop_slice is not the kit slice's abstract"
}
set obstructions [expr {[dict get $frozen obstructions] eq [dict get $kit obstructions] ? "the same" : "changed"}]
puts "$slices slices on the kit slice's abstract: [llength $changed_pins] of [dict size [dict get $kit pins]] pins\
  changed shape, on [dict size $pin_nets] nets of the top, obstructions $obstructions"
set listing [open $build/slice_pin_nets.txt w]
foreach name [lsort [dict keys $pin_nets]] {
  puts $listing $name
}
close $listing

write_db $build/signed_off.odb

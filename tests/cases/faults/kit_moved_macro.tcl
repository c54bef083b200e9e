# deliberate test bug: one SRAM of the kit ECO's slice is moved one site east
read_db build/kit_update/rop_slice/final.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    break
  }
}
write_db build/kit_update/rop_slice/final.odb

# deliberate test bug: one slice of the top's kit ECO is moved one site east
read_db build/kit_update/rop/final.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    break
  }
}
write_db build/kit_update/rop/final.odb

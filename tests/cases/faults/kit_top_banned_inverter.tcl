# deliberate test bug: one inverter of the top's kit ECO goes back to the banned INVx1
read_db build/kit_update/rop/final.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "INVx2_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
    break
  }
}
write_db build/kit_update/rop/final.odb

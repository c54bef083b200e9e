# Pin shapes and obstructions of the slice's abstract, and the kit slice's LEF in a database of its own

proc slice_abstract {master} {
  set abstract [dict create size [list [$master getWidth] [$master getHeight]] pins {} obstructions {}]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set abstract pins [$mterm getName] [lsort $boxes]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box isVia]} {
      error "a via in the obstructions of [$master getName] is not compared"
    }
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set abstract obstructions [lsort $boxes]
  return $abstract
}

proc kit_slice_abstract {platform lef} {
  set scratch [odb::dbDatabase_create]
  odb::read_lef $scratch $platform/lef/asap7_tech_1x_201209.lef
  odb::read_lef $scratch $lef
  set master [$scratch findMaster rop_slice]
  if {$master eq "NULL"} {
    error "$lef holds no rop_slice"
  }
  set abstract [slice_abstract $master]
  odb::dbDatabase_destroy $scratch
  return $abstract
}

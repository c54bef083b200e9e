# Outline, pin shapes and macro placements of a block, and their differences

proc kept_layout {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set layout [dict create \
    outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    pins {} macros {}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend layout pins [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend layout macros [list [$inst getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  dict set layout pins [lsort [dict get $layout pins]]
  dict set layout macros [lsort [dict get $layout macros]]
  return $layout
}

proc kept_layout_differences {start final} {
  set differences {}
  foreach key {outline core} {
    if {[dict get $start $key] ne [dict get $final $key]} {
      lappend differences "$key [dict get $start $key] -> [dict get $final $key]"
    }
  }
  foreach key {pins macros} {
    set before [dict get $start $key]
    set after [dict get $final $key]
    foreach item $before {
      if {[lsearch -exact -sorted $after $item] < 0} {
        lappend differences "$key: [lindex $item 0] lost or changed ($item)"
      }
    }
    foreach item $after {
      if {[lsearch -exact -sorted $before $item] < 0} {
        lappend differences "$key: [lindex $item 0] added or changed ($item)"
      }
    }
  }
  return $differences
}

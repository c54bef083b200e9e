# Outline, pins and macros of an ECO's database (DB) against its start (START)

source scripts/kept_layout.tcl

set layouts {}
foreach key {START DB} {
  set path $::env($key)
  if {![file exists $path]} {
    puts "FAIL kept_layout: $path not found"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL kept_layout: $path holds no block"
    exit 1
  }
  dict set layouts $key [kept_layout [$chip getBlock]]
}

set start [dict get $layouts START]
set pins [llength [dict get $start pins]]
set macros [llength [dict get $start macros]]
if {$pins == 0 || $macros == 0} {
  puts "FAIL kept_layout: $::env(START) has $pins pin shapes and $macros macros"
  exit 1
}
set differences [kept_layout_differences $start [dict get $layouts DB]]
foreach difference [lrange $differences 0 19] {
  puts "kept_layout: $difference"
}
if {[llength $differences]} {
  puts "FAIL kept_layout: [llength $differences] differences between $::env(START) and $::env(DB)"
  exit 1
}
puts "PASS kept_layout: die, core, $pins pin shapes and $macros macros of $::env(DB) equal those of $::env(START)"

# Scan chains of a stitched netlist, traced from each scan_in to its scan_out

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set netlists $::env(NETLISTS)
set chains_file $::env(CHAINS_FILE)

foreach netlist $netlists {
  if {![file exists $netlist]} {
    puts "FAIL scan_chains missing $netlist"
    exit 1
  }
}

# Views and netlists
# Without the slice's LEF the slice instances link to the slice's netlist, so
# the chains are traced flat through every level.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef macros/rop_sram_128x64_2p/rop_sram_128x64_2p.lef
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]

# Scan path ends of a net
# A net is followed through buffers and inverters, since repair puts hold
# buffers on the shift paths. The result holds each scan input (SI) or
# scan_out port reached, with the parity of the inverters on the way.
proc scan_ends {net parity} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend ends [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDFH} $cell] && $pin eq "SI"} {
      lappend ends [list flop $inst $parity]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set inverts [regexp {^(INV|CKINV)} $cell]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[scan_ends [$output getNet] [expr {$parity ^ $inverts}]]
        }
      }
    }
  }
  return $ends
}

# Loads of a scan_in port
# Function mode leaves the setup of paths from scan_in untimed, because such a
# path ends only on SI pins. Any other load behind a scan_in port, through
# buffers and inverters, fails the check.
proc other_loads {net} {
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDFH} $cell] && $pin eq "SI"} {
      continue
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend others {*}[other_loads [$output getNet]]
        }
      }
    } else {
      lappend others "[$inst getName]/$pin"
    }
  }
  return $others
}

# Chains
set count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if {$count == 0} {
  puts "FAIL scan_chains no scan_in port in $level"
  exit 1
}
set flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^SDFH}]]
set output [open $chains_file w]
set failed 0
set stitched 0
for {set chain 0} {$chain < $count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set others [other_loads $net]
  if {[llength $others]} {
    puts "FAIL scan_chains scan_in\[$chain\] also reaches [llength $others] pins other than SI: [lrange $others 0 4]"
    set failed 1
  }
  set length 0
  set parity 0
  set end "an unconnected pin after $length flops"
  while {$net ne "NULL"} {
    if {$length > $flops} {
      set end "a loop"
      break
    }
    set ends [scan_ends $net $parity]
    if {[llength $ends] != 1} {
      set end "[llength $ends] scan ends after $length flops on net [$net getName]"
      break
    }
    lassign [lindex $ends 0] kind object parity
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
    set end "an unconnected pin after $length flops"
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL scan_chains scan_in\[$chain\] does not reach scan_out\[$chain\]: $end"
    set failed 1
    continue
  }
  puts "chain $chain: $length flops, [expr {$parity ? "inverting" : "not inverting"}]"
  puts $output "$chain $length $parity"
  incr stitched $length
}
close $output

# Flops off the chains
if {$stitched != $flops} {
  puts "FAIL scan_chains $stitched of $flops scan flops on the chains"
  set failed 1
}
exit $failed

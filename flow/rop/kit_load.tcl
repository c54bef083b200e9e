# Kit, views and design of the top on the updated kit

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build build/$level
set slice_views $::env(KIT_SLICE_VIEWS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef macros/rop_sram_128x64_2p/rop_sram_128x64_2p.lef

# Corners
# As in the stages' own load, with the kit slice's Liberty in place of the
# frozen slice's. A session that writes timing views loads one corner only.
set kit_corners {slow SS fast FF typical TT}
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER) [dict get $kit_corners $::env(CORNER)]]
}
define_corners {*}[dict keys $corners]
set library_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
foreach {corner kit_corner} $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach group $library_groups {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $kit_corner]
    }
  }
  read_liberty -corner $corner macros/rop_sram_128x64_2p/rop_sram_128x64_2p_${kit_corner}.lib
  read_liberty -corner $corner $slice_views/rop_slice_${corner}.lib
}

# Design
read_db $build/$::env(STAGE_IN).odb

# Kit slice abstract
# read_db takes the libraries stored with the database in place of those
# read above. The kit start stage (flow/rop/kit_start.tcl) gives the slices
# the kit slice's abstract, and every stage checks that its database still
# holds exactly that abstract.
source flow/rop/kit_slice.tcl
set slice_master [[ord::get_db] findMaster rop_slice]
if {$slice_master eq "NULL" || [slice_abstract $slice_master] ne [kit_slice_abstract $platform $slice_views/rop_slice.lef]} {
  error "the slices of $build/$::env(STAGE_IN).odb do not have the abstract of $slice_views/rop_slice.lef"
}

read_sdc $::env(SDC_FILE)

# Parasitic estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Extracted parasitics of a stage of the top's kit ECO, in a session that writes no database

# Extraction drops the router's patches from the database in memory, so this
# session must not save it.
source flow/rop/kit_load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE_IN)_extracted.spef
file delete [file tail $level].totCap

# ---------------------------------------------------------------------------
# extract.tcl    Parasitics of the routed database
# ---------------------------------------------------------------------------

# A session of its own, which writes no database: extract_parasitics drops
# the router's wire patches from the database that it works on. One SPEF
# serves both corners, as the kit's extraction rules have one model.

source flow/common.tcl

read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to $build/route.spef"

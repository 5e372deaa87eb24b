set design $::env(DESIGN)
source flow/settings/common.tcl
read_db $::env(DATABASE)

# The platform has one set of extraction rules, model 0, which every corner takes. The
# cuts' resistances come with the database.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)

# Jackdaw-PRC ECO extraction

source flow/lib/common.tcl

# Extract one database to a SPEF
# This session never writes a database, because extract_parasitics drops the router's patches
# (minimum-area and similar) from the wires that it reads.
read_db $::env(ECO_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "extract: $::env(ECO_SPEF) written"

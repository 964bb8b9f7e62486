# Finishing stage

source flow/lib/common.tcl
open_stage route
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $constraint_file

# Fill the rows and connect supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the views
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
exec klayout -zz -rd design_name=$design_name -rd in_def=$out_dir/final.def \
    -rd in_files=[join [concat $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds] " "] \
    -rd seal_file= -rd out_file=$out_dir/final.gds -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd layer_map= -rd config_file= -rd allow_empty=fake.* \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Detailed routing stage

source flow/lib/common.tcl
set corners {slow fast}
open_stage grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route in detail on the global routes
# r06 fell from 30,917 markers to 6 by its sixth pass, and the last six, at SRAM pins next to the macro
# below, did not move in eleven more; twenty passes leave room for the rest and stop before that.
detailed_route -output_drc $out_dir/reports/route.drc.rpt -drc_report_iter_step 4 -droute_end_iter 20 -verbose 1

# Report antennas left after the global-route repair
check_antennas -report_file $out_dir/reports/route.antenna.txt
estimate_parasitics -global_routing

save_stage route

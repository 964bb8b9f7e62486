# Clock tree stage

source flow/lib/common.tcl
open_stage place
estimate_parasitics -placement

# Build the tree
source $block_dir/clock.tcl
detailed_placement

# Time port budgets against the built tree
# The constraints are read again once the tree exists, so that port delays count from its mean arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $constraint_file
report_cts -out_file $out_dir/reports/cts.txt

# Repair setup, then hold with a margin
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts

# Clock tree stage

source flow/lib/common.tcl
source flow/lib/clock_report.tcl

# Time the slow and fast corners from the tree on
set corners {slow fast}
open_stage place
estimate_parasitics -placement

# Build the tree
source $block_dir/clock.tcl
detailed_placement

# Time port budgets against the built tree
# The constraints are read again once the tree exists, so that port delays count from its mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Bring the port registers to the mean arrival, then read the constraints again against the new mean
if {[file exists $block_dir/clock_balance.tcl]} {
    source $block_dir/clock_balance.tcl
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
report_cts -out_file $out_dir/reports/cts.txt
report_clock_skew -digits 1 > $out_dir/reports/cts.skew.txt
report_clock_latency_at_ports cts

# Repair setup before hold
repair_timing -setup -verbose -repair_tns 100

# Repair hold with a margin, with the delay cells freed
# The platform's *xp* pattern also bars the HB delay cells, which cost far less area than buffers here.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Join the supplies of every cell added in this stage
global_connect

save_stage cts

# Placement stage

source flow/lib/common.tcl
open_stage pdn

# Place globally, timing and routing driven
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding -timing_driven \
    -routability_driven

# Stitch the scan chains by location
source $block_dir/scan_stitch.tcl

# Buffer every port that switches
# buffer_ports leaves out inputs under case analysis, so the scan enable gets its buffer by name.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check that every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report the cell mix by threshold flavour
set flavour_count [dict create L 0 R 0 SL 0]
set cell_total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr flavour_count $flavour
        incr cell_total
    }
}
puts [format "place: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cell_total \
    [dict get $flavour_count L] [dict get $flavour_count R] [dict get $flavour_count SL] \
    [expr {100.0 * [dict get $flavour_count SL] / max(1, $cell_total)}]]

save_stage place

# Route globally to judge congestion, without keeping the routes
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $out_dir/reports/place.congestion.rpt

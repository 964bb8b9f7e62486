# Layout pictures

source flow/lib/common.tcl
set stage place
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
read_platform
read_db $out_dir/$stage.odb

# Draw cells, macros and pins, with and without the grid
# The web renderer needs no display, so the pictures come out on a machine without one.
save_image -web -width 1600 $out_dir/images/$stage.grid.png
save_image -web -width 1600 -display_option {special_nets 0} -display_option {net_power 0} \
    -display_option {net_ground 0} -display_option {phys_welltap 0} -display_option {phys_endcap 0} \
    $out_dir/images/$stage.png

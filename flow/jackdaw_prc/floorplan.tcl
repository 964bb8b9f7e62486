# Jackdaw-PRC floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
    return [expr {round(double($value) / $grid) * $grid}]
}

# Sum cell and macro area from synthesis
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Keep the synthesized cell area for the floorplan check
odb::dbDoubleProperty_create $block start_cell_area $cell_area

# Size the core for the starting utilization and aspect
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] 0.54]
set core_width [snap [expr {$core_height * $core_aspect}] 0.54]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros by their place in the hierarchy
set page_rams {}
set count_rams {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_half\\?\[(\d+)\\?\].*u_ram\\?\[(\d+)\\?\]} $name -> half slice]} {
        dict set page_rams $half $slice $inst
    } elseif {[regexp {u_count_bank\\?\[(\d+)\\?\]} $name -> bank] && [[$inst getMaster] isBlock]} {
        dict set count_rams $bank $inst
    }
}
if {[dict size $page_rams] != 2 || [dict size [dict get $page_rams 0]] != 4 || [dict size [dict get $page_rams 1]] != 4} {
    error "floorplan: expected page-buffer SRAMs u_half\[0..1\].u_ram\[0..3\], found [dict size $page_rams] halves"
}
if {[dict size $count_rams] != 4} {
    error "floorplan: expected count-bank SRAMs u_count_bank\[0..3\], found [dict size $count_rams]"
}

# Place the page buffer as two columns facing a channel on the west
# Half 0 stands in the outer column mirrored, so that both halves have their pins in the channel.
set ram_master [[dict get $page_rams 0 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set ram_pitch [expr {$ram_height + $stacked_macro_gap}]
set page_buffer_bottom [snap [expr {$core_y + ($core_height - 4 * $ram_height - 3 * $stacked_macro_gap) / 2}] 0.54]
set outer_x $core_x
set inner_x [expr {$outer_x + $ram_width + $page_buffer_channel}]
foreach {half column_x orientation} [list 0 $outer_x MY 1 $inner_x R0] {
    foreach slice {0 1 2 3} {
        set inst [dict get $page_rams $half $slice]
        place_macro -macro_name [$inst getName] -orientation $orientation \
            -location [list $column_x [expr {$page_buffer_bottom + $slice * $ram_pitch}]]
    }
}

# Place the count banks as two facing columns east of the classifier lanes
set bank_master [[dict get $count_rams 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_bottom [snap [expr {$core_y + ($core_height - 2 * $bank_height - $stacked_macro_gap) / 2}] 0.54]
set bank_west_x [snap [expr {$inner_x + $ram_width + $classifier_width}] 0.054]
set bank_east_x [expr {$bank_west_x + $bank_width + $count_bank_channel}]
foreach {bank column_x orientation row} [list 0 $bank_west_x MY 0 1 $bank_west_x MY 1 2 $bank_east_x R0 0 3 $bank_east_x R0 1] {
    place_macro -macro_name [[dict get $count_rams $bank] getName] -orientation $orientation \
        -location [list $column_x [expr {$bank_bottom + $row * ($bank_height + $stacked_macro_gap)}]]
}
foreach inst [concat [dict values [dict get $page_rams 0]] [dict values [dict get $page_rams 1]] [dict values $count_rams]] {
    $inst setPlacementStatus FIRM
}

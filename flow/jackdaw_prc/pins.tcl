# Jackdaw-PRC pin placement

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# North and south pins stay where the narrow revision still reaches, so both outlines share them.
if {![info exists base_die_width]} {
    set base_die_width $die_width
}
set base_core_width [expr {$base_die_width - 2 * $core_margin}]
set reach [expr {$core_margin + $base_core_width * $narrow_ratio - $pin_corner_margin}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spread pins evenly along one edge, in list order from south or west
proc place_edge_pins {names edge layer from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set depth 0.4
    # An M6 shape must not be an even multiple of its 32 nm minimum width across (M6.W.3), so its pins take the minimum.
    set thickness [expr {$layer eq "M6" ? 0.032 : 0.064}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along]; set size [list $depth $thickness] }
            east  { set location [list $die_width $along]; set size [list $depth $thickness] }
            south { set location [list $along 0]; set size [list $thickness $depth] }
            north { set location [list $along $die_height]; set size [list $thickness $depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Page-in, west, crossing the outer SRAM column on M6
set west_pins [concat [bus in_data 256] [bus in_page 28] in_last in_valid in_ready]
place_edge_pins $west_pins west $west_pin_layer $pin_corner_margin [expr {$die_height - $pin_corner_margin}]

# Page-out, east
set east_pins [concat [bus out_data 256] out_last out_abort out_valid out_ready]
place_edge_pins $east_pins east $east_pin_layer $pin_corner_margin [expr {$die_height - $pin_corner_margin}]

# Write notices, north, over the notice registers beside the count banks
set north_pins [concat wn_valid [bus wn_page 28]]
place_edge_pins $north_pins north $edge_pin_layer [expr {0.40 * $base_die_width}] [expr {0.62 * $base_die_width}]

# APB, clocks, resets and scan, south
set south_pins [concat psel penable pwrite [bus paddr 12] [bus pwdata 32] [bus prdata 32] pready pslverr presetn \
    pclk clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]]
place_edge_pins $south_pins south $edge_pin_layer [expr {0.30 * $base_die_width}] $reach

# Stop on a port that no list names
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {FIXED PLACED LOCKED FIRM}} {
        error "pins: port [$bterm getName] has no place"
    }
}

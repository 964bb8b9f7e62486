# Floorplan and scan check

set block_name jackdaw_prc
if {[info exists ::env(FLOW_BLOCK)]} {
    set block_name $::env(FLOW_BLOCK)
}
source flow/$block_name/setup.tcl
set database build/$block_name/place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Open the placed database
puts "check_floorplan: reading $database"
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    puts "0 passed, 1 failed"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Look up the outline targets of the revision
# The narrow revision gives up an east strip at the base's height, so its aspect is that of its core.
set outline_targets {
    jackdaw_prc {utilization 51.0 aspect 1.6}
    jackdaw_prc_narrow {utilization 55.0 aspect 1.479 height 127.44}
}
if {![dict exists $outline_targets $block_name]} {
    puts "FAIL settings: no outline targets for $block_name"
    puts "0 passed, 1 failed"
    exit 1
}
set target_utilization [dict get $outline_targets $block_name utilization]
set target_aspect [dict get $outline_targets $block_name aspect]
puts "check_floorplan: $block_name targets [dict get $outline_targets $block_name]"

# Check the settings against the targets
verdict settings/utilization [expr {abs(100 * $core_utilization - $target_utilization) <= 1.0}] "core_utilization $core_utilization"
verdict settings/aspect [expr {abs($core_aspect - $target_aspect) <= 0.02}] "core_aspect $core_aspect"

# Check the starting utilization from the synthesized cell area kept by the floorplan
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set property [odb::dbDoubleProperty_find $block start_cell_area]
if {$property eq "NULL" || $property eq ""} {
    verdict utilization 0 "the database keeps no start_cell_area from the floorplan"
} else {
    set start [expr {100.0 * ([$property getValue] + $macro_area) / ($core_width * $core_height)}]
    verdict utilization [expr {abs($start - $target_utilization) <= 1.0}] \
        [format "starting utilization %.2f%% (%.0f +- 1)" $start $target_utilization]
}

# Check the aspect of the core
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $target_aspect) <= 0.02}] \
    [format "core %.2f x %.2f um, aspect %.3f (%s +- 0.02)" $core_width $core_height $aspect $target_aspect]
if {[dict exists $outline_targets $block_name height]} {
    set target_height [dict get $outline_targets $block_name height]
    verdict height [expr {abs($core_height - $target_height) < 0.001}] \
        [format "core height %.2f um (the base's %.2f)" $core_height $target_height]
}

# Check macro count and orientation
set page_rams {}
set count_rams {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_half\\?\[(\d+)\\?\].*u_ram\\?\[(\d+)\\?\]} $name -> half slice]} {
        dict set page_rams $half,$slice $inst
    } elseif {[regexp {u_count_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set count_rams $bank $inst
    }
}
verdict macros/count [expr {[dict size $page_rams] == 8 && [dict size $count_rams] == 4 && [llength $macros] == 12}] \
    "[dict size $page_rams] page-buffer and [dict size $count_rams] count-bank SRAMs of [llength $macros] macros"
dict for {key inst} $page_rams {
    lassign [split $key ,] half slice
    set wanted [expr {$half == 0 ? "MY" : "R0"}]
    verdict macros/orientation [expr {[$inst getOrient] eq $wanted}] "[$inst getName] [$inst getOrient] (half $half wants $wanted)"
}
dict for {bank inst} $count_rams {
    set wanted [expr {$bank < 2 ? "MY" : "R0"}]
    verdict macros/orientation [expr {[$inst getOrient] eq $wanted}] "[$inst getName] [$inst getOrient] (bank $bank wants $wanted)"
}
if {[dict exists $page_rams 0,0] && [dict exists $page_rams 1,0]} {
    set outer [[dict get $page_rams 0,0] getBBox]
    set inner [[dict get $page_rams 1,0] getBBox]
    verdict macros/columns [expr {[$outer xMax] < [$inner xMin]}] "half 0 stands west of half 1"
}

# Check that stacked macros stand apart, so that the lowest pin of each has M4 spacing and access
# The macro placer puts each macro's pins on the M4 tracks, which can take up to one M4 pitch (48 nm)
# off the gap that the floorplan asks for (r08: 1.056 um for 1.08).
set gap_dbu [expr {round(($stacked_macro_gap - 0.048) * $dbu)}]
set closest {}
foreach macro $macros {
    set box [$macro getBBox]
    foreach other $macros {
        set below [$other getBBox]
        if {$other eq $macro || [$below xMax] <= [$box xMin] || [$below xMin] >= [$box xMax] || [$below yMax] > [$box yMin]} {
            continue
        }
        set gap [expr {[$box yMin] - [$below yMax]}]
        if {$closest eq "" || $gap < [lindex $closest 0]} {
            set closest [list $gap [$macro getName] [$other getName]]
        }
    }
}
if {$closest eq ""} {
    verdict macros/stack_gap 0 "no stacked macros found"
} else {
    lassign $closest gap upper lower
    verdict macros/stack_gap [expr {$gap >= $gap_dbu}] \
        [format "closest stacked macros %.3f um apart (at least %.3f): %s over %s" [um $gap] [um $gap_dbu] $upper $lower]
}

# Check keep-outs: no cell inside a macro's halo, and room where pins face
set halo_x [expr {round([lindex $row_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $row_halo 1] * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
verdict keepout/halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"
foreach macro $macros {
    set box [$macro getBBox]
    set pin_x {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set west [expr {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin]) < abs([tcl::mathfunc::max {*}$pin_x] - [$box xMax])}]
    set room [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $macros {
        set facing [$other getBBox]
        if {$other eq $macro || [$facing yMax] <= [$box yMin] || [$facing yMin] >= [$box yMax]} {
            continue
        }
        if {$west && [$facing xMax] <= [$box xMin]} {
            set room [expr {min($room, [$box xMin] - [$facing xMax])}]
        } elseif {!$west && [$facing xMin] >= [$box xMax]} {
            set room [expr {min($room, [$facing xMin] - [$box xMax])}]
        }
    }
    set side [expr {$west ? "west" : "east"}]
    verdict keepout/channel [expr {[um $room] >= 10.0}] [format "%s pins face %s with %.2f um of room (10 at least)" [$macro getName] $side [um $room]]
}

# Check the edge of every pin
# North and south pins stay within the narrow revision's reach of the base's core.
set base_core_width $core_width
if {[info exists base_die_width]} {
    set base_core_width [expr {$base_die_width - 2 * $core_margin}]
}
set reach [expr {[um [$core xMin]] + $base_core_width * $narrow_ratio}]
set on_edge {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set layer_names {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend layer_names [[$shape getTechLayer] getName]
        }
    }
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    switch -glob $name {
        in_* { set wanted west }
        wn_* { set wanted north }
        out_* { set wanted east }
        default { set wanted south }
    }
    if {$edge ne $wanted} {
        verdict pins/side 0 "$name is on the $edge edge, not $wanted"
    }
    if {$edge in {north south} && [um [$box xMax]] > $reach} {
        verdict pins/reach 0 [format "%s at x %.2f lies beyond the narrow outline (%.2f)" $name [um [$box xMax]] $reach]
    }
    foreach layer $layer_names {
        if {$layer in {M8 M9}} {
            verdict pins/layer 0 "$name is on $layer, which carries only power"
        }
    }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        lappend on_edge [list $bus $bit $along]
    }
}
set before $failed
set buses [dict create]
foreach entry $on_edge {
    dict lappend buses [lindex $entry 0] $entry
}
dict for {bus entries} $buses {
    set ordered [lsort -integer -index 1 $entries]
    set positions [lmap entry $ordered {lindex $entry 2}]
    if {$positions ne [lsort -integer $positions]} {
        verdict pins/order 0 "$bus is not placed in bit order"
    }
}
verdict pins [expr {$failed == $before && [llength [$block getBTerms]] > 0}] "[llength [$block getBTerms]] pins checked for side, reach, layer and bit order"

# Check routing layers: signals on M1 to M7, M8 and M9 for power only
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
verdict layers/settings [expr {$top_signal ni {M8 M9} && $top_clock ni {M8 M9}}] "signals $signal_layers, clocks $clock_layers"
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        if {[llength [$net getSWires]]} {
            verdict layers/signal 0 "[$net getName] has special wires"
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL"} {
                dict set power_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
verdict layers/power [expr {[dict exists $power_layers M8] && [dict exists $power_layers M9]}] "power on [lsort [dict keys $power_layers]]"

# Check scan chains once scan flops exist
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    puts "NOTE scan: no scan flops yet, chains not checked"
} else {
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set length 0
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set reached 0
        set last_flop ""
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]] && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
                set reached 1
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {$length == 0} {
                    set last_flop [$inst getName]
                }
                incr length
                set net [[$inst findITerm SI] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        verdict scan/chain$chain $reached "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
        verdict scan/end$chain [expr {![string match *_sync.first* $last_flop]}] "chain ends on $last_flop"
        lappend lengths $length
    }
    set core_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    verdict scan/balance [expr {$spread <= 1}] "clk chains hold $core_lengths flops"
    verdict scan/count [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "[tcl::mathop::+ {*}$lengths] of $scan_flops scan flops on 8 chains"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

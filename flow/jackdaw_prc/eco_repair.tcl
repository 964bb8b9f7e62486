# Jackdaw-PRC ECO repair

source flow/lib/common.tcl
source flow/lib/flavours.tcl
set corners {slow fast typical}
set corner_flavour(typical) TT
set round $::env(ECO_ROUND)
open_stage [file rootname [file tail $::env(ECO_DATABASE)]]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Time on the extraction at every corner
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Print the time of each step, so that the log shows where a round's minutes go
set eco_clock [clock seconds]
proc eco_step {name} {
    global eco_clock
    puts [format "eco: %s at %d s" $name [expr {[clock seconds] - $eco_clock}]]
}
eco_step "extraction read"

# Limits and margins (ps)
# Pins within the slew margin of the Liberty limit of 320 ps are repaired too, and the timer lists them
# through a tighter design limit. Clock pins are held to sign-off's 60 ps at TT.
# Each routed round routes every net again, so the next extraction differs from the one repaired on.
# On r12, between round 0's repaired database (on round 0's extraction) and round 1's extraction: slews
# at SS rose by 15 ps at the 95th percentile of the pins over 250 ps, and by 36 ps on one net whose nine
# pins stood at 293 ps and ended at 329.5 ps; setup at SS fell by up to 10.7 ps on the paths within
# 40 ps; hold at FF fell by more than 6 ps on 121 of 16,647 endpoints within 40 ps, by up to 11.6 ps
# where no clock changed (up to 27.6 ps behind the round's clock edits). The margins (slew 310 ps, hold
# 6 ps, setup 5 ps until then) are set to cover the rises that routing alone made.
set data_slew_limit 320
set data_slew_target 290
set clock_slew_limit 60
set clock_slew_target 56
set eco_hold_margin 8
set eco_setup_margin 10
set port_window 27e-12
set_max_transition $data_slew_target [current_design]
set_global_routing_layer_adjustment M2-M7 $route_adjustment
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]

# List the pins over the design's slew limit at one corner, with their slews
proc slew_misses {corner} {
    global out_dir
    set report $out_dir/reports/eco_slew_$corner.txt
    report_check_types -max_slew -violators -corner $corner -digits 1 > $report
    set misses [dict create]
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
            dict set misses $pin $slew
        }
    }
    close $channel
    return $misses
}

# Collect the clock pins of registers, macros and clock gates
proc clock_sinks {} {
    global block
    set pins [all_registers -clock_pins]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

# List the clock pins over the target at TT, with their slews
proc clock_slew_misses {target} {
    set scene [sta::find_scene typical]
    set misses [dict create]
    foreach pin [clock_sinks] {
        set worst 0.0
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                set worst [expr {max($worst, [$vertex slew_scenes_string $transition [list $scene] max false 3])}]
            }
        }
        if {$worst > $target} {
            dict set misses [get_full_name $pin] $worst
        }
    }
    return $misses
}

proc worst_slack {corner side} {
    set worst 1e6
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Read the extraction again after the balance step's trials on estimates
# Once estimate_parasitics has run, every database edit (a swapped master, a moved pin) marks its net
# for the estimator, and the next resizer command (insert_buffer, repair_timing) stops with EST-0104
# while any net is marked. A fresh estimate clears the marks; the extraction read over it then serves
# every net that it holds, and a net that the edits made keeps its placement estimate. (A scratch run
# of this session on r09's global-route database stopped with EST-0104 at the first clock buffer after
# the balance had edited the tree.)
proc eco_restore_parasitics {} {
    global corners
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}
source $block_dir/eco_balance.tcl
source $block_dir/eco_reference.tcl

# Report the figures and tell whether every target is met
# Paths from the data inputs and to the outputs count with their clock's reference offset taken off
# (eco_reference.tcl), so that a port path is met here only where sign-off's budget meets it too.
proc eco_status {label} {
    global corners data_slew_limit clock_slew_limit port_window eco_failures reference_offsets
    set clean 1
    set eco_failures {}
    set reference_offsets [reference_offsets]
    set line "eco: $label:"
    foreach corner $corners {
        set setup [expr {min([worst_slack $corner max], [worst_port_slack $corner max $reference_offsets])}]
        set hold [expr {min([worst_slack $corner min], [worst_port_slack $corner min $reference_offsets])}]
        set data 0
        set worst_data 0.0
        dict for {pin slew} [slew_misses $corner] {
            if {$slew > $data_slew_limit} {
                incr data
                set worst_data [expr {max($worst_data, $slew)}]
            }
        }
        append line [format " %s setup %.1f hold %.1f slew misses %d (worst %.1f)," $corner $setup $hold $data $worst_data]
        foreach {name failed} [list setup [expr {$setup < 0}] hold [expr {$hold < 0}] slew [expr {$data > 0}]] {
            if {$failed} {
                set clean 0
                lappend eco_failures "$corner $name"
            }
        }
    }
    set port_worst [eco_port_worst [eco_port_offsets clk [eco_port_cells]]]
    append line [format " port registers within %.1f ps of the mean," [expr {$port_worst * 1e12}]]
    if {$port_worst > $port_window} {
        set clean 0
        lappend eco_failures port
    }
    set clocks [dict values [clock_slew_misses $clock_slew_limit]]
    append line [format " clock-slew misses at typical %d (worst %.1f)" [llength $clocks] [tcl::mathfunc::max 0.0 {*}$clocks]]
    if {[llength $clocks] > 0} {
        set clean 0
        lappend eco_failures "clock slew"
    }
    puts $line
    return $clean
}

# Record each instance's master and place, and each net's pin count, before a round's edits
proc take_snapshot {} {
    global block snapshot_instances snapshot_nets
    set snapshot_instances [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot_instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set snapshot_nets [dict create]
    foreach net [$block getNets] {
        dict set snapshot_nets [$net getName] [llength [$net getITerms]]
    }
}

proc changed_instance {inst} {
    global snapshot_instances
    set name [$inst getName]
    if {![dict exists $snapshot_instances $name]} {
        return 1
    }
    expr {[dict get $snapshot_instances $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}

# Legalize new and resized cells with every other cell locked
proc place_changed_cells {} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![changed_instance $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Remove the wires of every signal net whose pins changed or moved
proc destroy_changed_wires {} {
    global block snapshot_nets
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![changed_instance $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $snapshot_nets $name] || [dict get $snapshot_nets $name] != [llength [$net getITerms]])} {
            dict set nets $name $net
        }
    }
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: [dict size $nets] nets touched, $destroyed wires removed"
}

# Find the next drive of a cell's family: at least twice the drive, else the largest
proc larger_master {master} {
    global db dont_use_cells
    if {![regexp {^([A-Z0-9]+?)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> family size flavour]} {
        return ""
    }
    set sizes [dict create]
    foreach library [$db getLibs] {
        foreach cell [$library getMasters] {
            set name [$cell getName]
            if {![regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_${flavour}\$" $name -> other] || $other <= $size} {
                continue
            }
            set barred 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                dict set sizes $other $cell
            }
        }
    }
    set larger ""
    foreach other [lsort -integer [dict keys $sizes]] {
        set larger [dict get $sizes $other]
        if {$other >= 2 * $size} {
            break
        }
    }
    return $larger
}

# Upsize the driver of each listed pin, or buffer the pins where the driver cannot grow
# Database objects are taken from the timer's by sta::sta_to_db_*, never by name: the timer's full
# name of a net or cell such as upd_value[113] lacks the escapes of the database's (upd_value\[113\]),
# so a lookup by name found nothing (the release run's first round 0 stopped so at the 290 ps target).
proc strengthen_drivers {pins kind} {
    global round
    set loads [dict create]
    set drivers [dict create]
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        set key [expr {$driver eq "" ? "port:[get_full_name [get_nets -of_objects $pin]]" : [get_full_name [get_cells -of_objects $driver]]}]
        if {$driver ne ""} {
            dict set drivers $key [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        }
        # Take every load of a driver whose own pin is over
        if {[get_property $pin direction] ne "output"} {
            dict lappend loads $key $name
        } else {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                dict lappend loads $key [get_full_name $load]
            }
        }
    }
    set upsized 0
    set buffered 0
    set unsized [dict create]
    dict for {key names} $loads {
        set inst [expr {[dict exists $drivers $key] ? [dict get $drivers $key] : "NULL"}]
        set larger [expr {$inst eq "NULL" ? "" : [larger_master [[$inst getMaster] getName]]}]
        if {$larger ne ""} {
            $inst swapMaster $larger
            incr upsized
            continue
        }
        dict set unsized $key $names
    }
    # Swaps are database edits, so the estimator is settled before the resizer inserts a buffer
    if {$upsized > 0} {
        eco_restore_parasitics
    }
    dict for {key names} $unsized {
        if {$names eq ""} {
            puts "eco: $kind slew at $key left, no larger cell"
            continue
        }
        set names [lsort -unique $names]
        set cell [expr {$kind eq "clock" ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -buffer_name eco${round}_${kind}_$buffered \
            -net_name eco${round}_${kind}_net_$buffered
        incr buffered
    }
    puts "eco: $kind slew, $upsized drivers upsized, $buffered buffers added"
}

# Give the SRAMs' clock pins a leaf buffer of their own where they share a leaf with registers
# n06's clock-pin misses at TT (up to 75.1 ps at u_count_bank[3].compare_value[28] CLK) lay on three
# leaves of clk_classify, each a BUFx16f with two count-bank SRAM clock pins of 25 fF (rclk and wclk)
# beside four to eight registers: about 57 fF, of which 5 fF is wire. The SRAM pins read up to 110 ps
# and the registers on the same wire up to 75 ps; the driver could grow no further. The SRAM pins move
# behind a BUFx16f at their pins, which leaves the registers a light leaf.
set macro_clock_buffer BUFx16f_ASAP7_75t_L
proc isolate_macro_clock_pins {pins} {
    global round block db macro_clock_buffer
    set nets [dict create]
    set others {}
    foreach name $pins {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
        set macro_pins {}
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_pins $iterm
            } else {
                incr registers
            }
        }
        if {[llength $macro_pins] > 0 && $registers > 0} {
            dict set nets [$net getName] [list $net $macro_pins]
        } else {
            lappend others $name
        }
    }
    set count 0
    dict for {name entry} $nets {
        lassign $entry net macro_pins
        set x 0
        set y 0
        foreach iterm $macro_pins {
            set box [$iterm getBBox]
            incr x [$box xCenter]
            incr y [$box yCenter]
        }
        set inst [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] eco${round}_macro_clock_$count]
        set output [odb::dbNet_create $block eco${round}_macro_clock_net_$count]
        $output setSigType CLOCK
        foreach iterm $macro_pins {
            $iterm disconnect
            $iterm connect $output
        }
        $inst setLocation [expr {$x / [llength $macro_pins]}] [expr {$y / [llength $macro_pins]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        puts "eco: clock leaf $name: [llength $macro_pins] SRAM clock pins behind $macro_clock_buffer [$inst getName]"
        incr count
    }
    if {$count > 0} {
        eco_restore_parasitics
    }
    return $others
}

# Split the loads of a wide data net by place, each group behind a buffer of its own at its centre
# n06's data-slew misses at every corner lay on two nets of 80 and 96 loads (net4970, net3967), driven
# by BUFx12f and BUFx24 placement buffers: 56 to 66 fF, and 354 ps of slew at SS on the routed wire. The
# drive was not what limited it, so upsizing the driver or one buffer ahead of all the listed pins could
# not mend it. The loads are halved along the longer side of their bounding box until each group has
# at most split_loads of them; the groups' buffers then share the old net, placed at their groups' centres.
set split_loads 12
set split_buffer BUFx4_ASAP7_75t_R
proc split_groups {loads} {
    global split_loads
    if {[llength $loads] <= $split_loads} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}
proc split_net_by_place {net} {
    global round block db split_buffer split_count
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set groups [split_groups $loads]
    foreach group $groups {
        set name eco${round}_split_$split_count
        set inst [odb::dbInst_create $block [$db findMaster $split_buffer] $name]
        set output [odb::dbNet_create $block eco${round}_split_net_$split_count]
        $output setSigType SIGNAL
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $output
        }
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        incr split_count
    }
    puts "eco: data net [$net getName] split, [llength $loads] loads behind [llength $groups] $split_buffer by place"
}
# Take the nets with more than split_loads loads out of a list of slew-miss pins and split them;
# return the other pins
proc split_wide_nets {pins} {
    global block split_loads split_count
    set split_count 0
    set nets [dict create]
    set others {}
    foreach name $pins {
        # A port over the target has no pin; strengthen_drivers takes it
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [set net [sta::sta_to_db_net [get_nets -of_objects $pin]]] eq "NULL"} {
            lappend others $name
            continue
        }
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {$loads > $split_loads} {
            dict set nets [$net getName] $net
        } else {
            lappend others $name
        }
    }
    dict for {name net} $nets {
        split_net_by_place $net
    }
    if {[dict size $nets] > 0} {
        eco_restore_parasitics
    }
    return $others
}

# Take out the hold buffers of earlier stages that sit on a path below the setup margin, where hold
# allows it
# An earlier stage's hold repair judged its buffer on its own parasitics. r11's global routing ended at
# -32.2 ps on one endpoint, u_sequencer.enc_page[3] D, behind a tree-stage hold buffer (hold7739, HB4xp67,
# 107 ps at SS), where the worst hold path through that buffer then had 51.1 ps of slack at FF and the
# buffer gave 34.5 ps of it. A buffer goes only if every corner's worst hold path through it keeps the
# hold margin (over the reference offset on a path from a data input) once the buffer's own delay on that
# path is taken off, and none that drives a port.
proc remove_needless_hold_buffers {} {
    global block corners eco_setup_margin eco_hold_margin reference_offsets
    # A path search frees the paths of the one before, so the setup paths are read out first
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 100 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        foreach point [get_property $path points] {
            set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
            if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
                lappend candidates [list $inst $endpoint $slack]
            }
        }
    }
    set names {}
    foreach candidate $candidates {
        lassign $candidate inst endpoint slack
        set name [$inst getName]
        if {[lsearch -exact $names $name] >= 0} {
            continue
        }
        set keep 0
        set margins {}
        foreach corner $corners {
            set hold [find_timing_paths -path_delay min -through [get_pins $name/Y] -corner $corner -group_path_count 1 -endpoint_path_count 1]
            if {$hold eq ""} {
                continue
            }
            set arrival_a ""
            set arrival_y ""
            foreach hold_point [get_property $hold points] {
                set pin_name [get_full_name [get_property $hold_point pin]]
                if {$pin_name eq "$name/A"} {
                    set arrival_a [get_property $hold_point arrival]
                } elseif {$pin_name eq "$name/Y"} {
                    set arrival_y [get_property $hold_point arrival]
                }
            }
            if {$arrival_a eq "" || $arrival_y eq "" || [llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} {
                set keep 1
                continue
            }
            set left [expr {[get_property $hold slack] - ($arrival_y - $arrival_a)}]
            set target $eco_hold_margin
            set clock [get_property $hold startpoint_clock]
            if {[[get_property $hold startpoint] is_top_level_port] && $clock ne "" && $clock ne "NULL"} {
                set target [expr {$target + [dict get $reference_offsets [get_name $clock] $corner]}]
            }
            lappend margins [format "%s %.1f" $corner $left]
            if {$left < $target} {
                set keep 1
            }
        }
        puts "eco: hold buffer $name ([[$inst getMaster] getName]) on a setup path to $endpoint ([format %.1f $slack] ps): hold without it [join $margins {, }] ps, [expr {$keep ? {kept} : {taken out}}]"
        if {!$keep} {
            lappend names $name
        }
    }
    # The resizer's remove_buffers refuses the HB cells (RSZ-0097), so each goes by database edits:
    # its output net's loads join its input net
    foreach name $names {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return [llength $names]
}

# Delay each hold endpoint that repair_timing leaves, where setup allows it
# A path from a data input must keep the margin over its clock's reference offset at the corner, which
# repair_timing's one margin does not see.
proc buffer_hold_leftovers {round} {
    global eco_hold_margin corners reference_offsets
    set added 0
    # A path search frees the paths of the one before, so the endpoints are read out first
    set endpoints [dict create]
    set worst_offset [tcl::mathfunc::max {*}[dict values [reference_offset_worst $reference_offsets]]]
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$eco_hold_margin + $worst_offset}] \
            -group_path_count 1000 -endpoint_path_count 1] {
            set target $eco_hold_margin
            set clock [get_property $path startpoint_clock]
            if {[[get_property $path startpoint] is_top_level_port] && $clock ne "" && $clock ne "NULL"} {
                set target [expr {$target + [dict get $reference_offsets [get_name $clock] $corner]}]
            }
            set pin [get_property $path endpoint]
            if {[get_property $path slack] < $target && ![$pin is_top_level_port]} {
                dict set endpoints [get_full_name $pin] $pin
            }
        }
    }
    foreach pin [dict values $endpoints] {
        set setup 1e6
        foreach other [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
            set setup [expr {min($setup, [get_property $other slack])}]
        }
        if {$setup < 60} {
            puts "eco: hold at [get_full_name $pin] left, setup slack [format %.1f $setup] ps"
            continue
        }
        insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco${round}_hold_$added \
            -net_name eco${round}_hold_net_$added
        incr added
    }
    puts "eco: $added hold delay cells added by hand"
}

# Swap to RVT ahead of the first repairs
# The tree stage set the flavours on placement estimates (flow/lib/flavours.tcl); round 0 runs the same
# pass on the routed extraction with the ECO's setup margin, ahead of the repairs so that they see the
# final flavours, and reports how many cells it changed. It takes only masters that the routed block
# already holds, so that it brings the router no new master; a new master was release 1.1's issue's
# first guess at the cause of DRT-1231, which r14 ruled out (see route_changes in eco.tcl).
if {$round == 0} {
    flavour_report "eco: before the swap"
    lassign [flavour_swap_to_rvt eco $eco_setup_margin $data_slew_target 1] first kept
    flavour_report "eco: after the swap"
}
eco_step "flavours set"
set clean [eco_status "round $round, [file tail $::env(ECO_DATABASE)]"]
eco_step "figures read"

# Stop on a clean database or at the last round
# The last round routes nothing, so a clock pin still over the slew target stays missed there. The tree
# is LVT, and SLVT is kept out of clock buffers and inverters, so only a larger driver in a round that
# routes can mend it (ECO_ROUNDS).
set channel [open $::env(ECO_STATUS) w]
if {$clean || $::env(ECO_LAST)} {
    puts $channel [expr {$clean ? "clean" : "missed"}]
    close $channel
    report_timing_summary eco
    write_db $::env(ECO_OUTPUT)
    exit
}
puts $channel repaired
close $channel

# Repair slews, hold and setup on the extracted wires
# The resizer estimates no wire for a net that it creates or changes, so the next round's extraction
# judges these repairs.
take_snapshot
global_route -start_incremental
eco_balance_ports
eco_step "port registers balanced"
eco_move_trunk_slew_pins [dict keys [clock_slew_misses $clock_slew_target]]
strengthen_drivers [isolate_macro_clock_pins [dict keys [clock_slew_misses $clock_slew_target]]] clock
eco_step "clock slews repaired"
set pins {}
foreach corner $corners {
    lappend pins {*}[dict keys [slew_misses $corner]]
}
strengthen_drivers [split_wide_nets [lsort -unique $pins]] data
eco_step "data slews repaired"
if {[worst_slack slow max] < $eco_setup_margin && [remove_needless_hold_buffers] > 0} {
    eco_restore_parasitics
}
# The resizer's buffer removal judges the merged net's slews on global routes, which the routed
# database's nets do not give it: on rel2's narrow eco_1.odb it stopped with RSZ-0074 on place3428
# (found route to 1 of 35 pins), with or without a fresh global route, and crashed in
# getPinGridPositions with none. The setup repair therefore removes no buffer.
if {[worst_slack slow max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
}
eco_step "setup repaired"
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 -verbose
buffer_hold_leftovers $round

# Place the new and resized cells and route them globally
eco_step "hold repaired"
place_changed_cells
global_connect
destroy_changed_wires
global_route -end_incremental
eco_step "changed cells placed and routed globally"
write_db $::env(ECO_OUTPUT)

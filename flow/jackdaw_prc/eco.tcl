# Jackdaw-PRC changes on the routed database

source flow/lib/common.tcl
set corners {slow fast}
open_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time on extracted parasitics
# extract_parasitics keeps its result to itself, so the timer reads it back from a SPEF, once for each corner.
# Without that, r07's ECO timed the routed database with no wire at all (+175 ps where sign-off found
# -241 ps) and kept every swap.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/eco.spef
}
report_timing_summary eco_start

# Collect the tree's buffers, gates and dummy loads, which keep their flavour so that the tree stays as built
set block [ord::get_db_block]
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

# Swap every LVT and SLVT logic cell and flop to RVT
# The three flavours share one layout but for the implants, so the routing stays as it is. At SS the
# LVT scan flops alone leak several times their RVT twins, which decides the idle ratio. Cells on paths
# that then fail setup go back below, which is quicker than asking the slack of every cell first.
set db [ord::get_db]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
        continue
    }
    if {[dict exists $clock_cells [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL"} {
        continue
    }
    dict set swapped [$inst getName] [list $inst $master]
    $inst swapMaster $twin
}
puts "eco: [dict size $swapped] cells swapped to RVT"

# Take back the swaps on every path within the setup margin (ps)
set setup_margin 10
for {set round 1} {$round <= 12} {incr round} {
    set restored 0
    set failing 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 20000 -endpoint_path_count 1] {
        incr failing
        foreach point [get_property $path points] {
            set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
            if {$inst eq "NULL"} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $swapped $name]} {
                lassign [dict get $swapped $name] inst master
                $inst swapMaster $master
                dict unset swapped $name
                incr restored
            }
        }
    }
    puts "eco: round $round, $failing paths within the margin, $restored swaps taken back"
    if {$restored == 0} {
        break
    }
}

# Take back the swaps that drive a pin beyond the slew margin (ps); the Liberty limit is 320 ps
set slew_margin 300
set restored 0
foreach name [dict keys $swapped] {
    lassign [dict get $swapped $name] inst master
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]]] {
            foreach property {slew_max_rise slew_max_fall} {
                set worst [expr {max($worst, [get_property $pin $property])}]
            }
        }
    }
    if {$worst > $slew_margin} {
        $inst swapMaster $master
        dict unset swapped $name
        incr restored
    }
}
puts "eco: $restored swaps taken back for slew"
puts "eco: [dict size $swapped] cells stay RVT"
report_timing_summary eco_swapped

save_stage eco

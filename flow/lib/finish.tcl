# Finishing stage

source flow/lib/common.tcl
set corners {slow fast}
open_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill the rows and connect supplies
# Each threshold implant needs fillers of its own flavour, so every filler comes in all three.
set fillers {}
foreach cell $fill_cells {
    foreach flavour $flavours {
        lappend fillers [regsub {_L$} $cell _$flavour]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, DEF and netlist
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Copy a DEF with each routed run that holds an explicit extension cut into two-point runs
# KLayout joins the points of a straight run into one path and keeps only the extensions at its ends,
# so an inner point loses its default extension where a run ends on a short stub with extension 0.
# r07's GDS missed 14 such M2 wire ends that the database has.
proc split_extended_runs {source target} {
    set input [open $source]
    set output [open $target w]
    set in_nets 0
    set statement ""
    set split 0
    while {[gets $input line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        }
        if {!$in_nets} {
            puts $output $line
            continue
        }
        append statement $line \n
        if {![regexp {;\s*$} $line]} {
            continue
        }
        if {[regexp {\(\s+\S+\s+\S+\s+\S+\s+\)} $statement]} {
            set statement [split_statement $statement]
            incr split
        }
        puts -nonewline $output $statement
        set statement ""
    }
    close $input
    close $output
    puts "finish: $split nets with extended runs split for streaming"
}

proc split_statement {statement} {
    set tokens [regexp -all -inline {\S+} $statement]
    set result {}
    set layer ""
    set points 0
    set x ""
    set y ""
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED FIXED COVER NOSHIELD NEW}} {
            set layer [lindex $tokens [incr index]]
            lappend result $token $layer
            set points 0
        } elseif {$token eq "RECT" || $token eq "VIRTUAL"} {
            set end [lsearch -start $index $tokens )]
            lappend result {*}[lrange $tokens $index $end]
            set index $end
        } elseif {$token eq "(" && $layer ne ""} {
            set end [lsearch -start $index $tokens )]
            set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
            set index $end
            if {[lindex $values 0] ne "*"} {
                set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
                set y [lindex $values 1]
            }
            set extension [lrange $values 2 end]
            # Start a new two-point run at the previous point
            if {$points >= 2} {
                lappend result NEW $layer ( {*}$previous )
            }
            lappend result ( {*}$values )
            set previous [list $x $y {*}$extension]
            incr points
        } elseif {[regexp {^VIA([0-9])([0-9])} $token -> lower upper] && $layer ne ""} {
            lappend result $token
            set layer [expr {$layer eq "M$lower" ? "M$upper" : "M$lower"}]
            set previous [list $x $y]
            set points 1
        } else {
            lappend result $token
        }
    }
    return "[join $result " "]\n"
}

# Write a DEF for streaming
split_extended_runs $out_dir/final.def $out_dir/final.stream.def

# Write a layer technology whose LEF paths count from the DEF's folder
# KLayout finds LEFs relative to the DEF, and a DEF streamed with the platform's own paths loses its vias.
set lyt $out_dir/final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $lyt --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $out_dir >@ stdout 2>@ stderr

# Stream the GDS with the platform's layer map
# The fakeram and fakeregfile views have no layout, so their cells may stay empty. The streamer
# reads that pattern from the environment, not from its -rd arguments.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set cell_gds {}
foreach flavour $flavours {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
exec klayout -zz -rd design_name=$design_name -rd in_def=$out_dir/final.stream.def -rd in_files=[join $cell_gds " "] \
    -rd seal_file= -rd out_file=$out_dir/final.gds -rd tech_file=$lyt -rd layer_map= -rd config_file= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

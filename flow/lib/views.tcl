# Hand-off views

source flow/lib/common.tcl

set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
# Files take the revision's name (block_name), and the cell keeps the block's (design_name) in both revisions
set spef $view_dir/$block_name.spef
set report_dir [file join [file dirname $view_dir] reports]
set corner_flavour(typical) TT
file mkdir $view_dir $report_dir

# Stop on a missing or empty file
proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
}

# Report a written view
proc finish_view {path} {
    require_file $path
    puts "views: wrote $path ([file size $path] bytes)"
}

# Open the database at the session's corners
# The database's name gives its stage, so a placed database is timed with ideal clocks and
# estimated wires, and a routed one with the built tree and extracted wires.
set database $::env(VIEW_DB)
require_file $database
set stage [file rootname [file tail $database]]
set tree_built [expr {$stage in {cts grt route final eco}}]
set routed [expr {$stage in {route final eco}}]
set corners $::env(VIEW_CORNERS)
read_platform
read_db $database

switch $view {
    lef {
        # Write the abstract with every occupied layer obstructed
        set full_abstract $view_dir/$block_name.full.lef
        write_abstract_lef -bloat_occupied_layers $full_abstract
        set file [open $full_abstract]
        set lines [split [read $file] \n]
        close $file
        file delete $full_abstract

        # Keep obstructions on M1 to M8 only
        # M9 holds nothing but the supply pins, and a block-wide obstruction there would cover the pins
        # that the parent's grid must join. The threshold implants mean nothing to a router.
        set kept_layers {M1 M2 M3 M4 M5 M6 M7 M8}
        set abstract {}
        set in_obstruction 0
        set keep 1
        set obstructed {}
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstruction 1
            } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
                set in_obstruction 0
                set keep 1
            } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set keep [expr {$layer in $kept_layers}]
                if {$keep} {
                    lappend obstructed $layer
                }
            }
            if {$keep} {
                lappend abstract $line
            }
        }

        # Check pins, supplies and obstructions against the database
        set block [ord::get_db_block]
        set text [join $abstract \n]
        set pin_count [regexp -all -line {^\s*PIN\s} $text]
        set port_count [llength [$block getBTerms]]
        if {$pin_count != $port_count} {
            error "views: the abstract has $pin_count pins for $port_count ports"
        }
        foreach {supply use} {VDD POWER VSS GROUND} {
            if {![regexp "PIN $supply\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT\\s+LAYER M9" $text]} {
                error "views: the abstract has no $supply pin on M9"
            }
        }
        if {[lsort $obstructed] ne [lsort $kept_layers]} {
            error "views: the abstract obstructs only $obstructed"
        }

        # Write the trimmed abstract
        set lef $view_dir/$block_name.lef
        set file [open $lef w]
        puts -nonewline $file $text
        close $file
        finish_view $lef
    }

    netlist {
        # Write the netlist without physical-only cells
        # Taps, fillers and decaps have no Liberty or simulation model, and the finish stage places them in
        # every flavour, so they are found by their LEF class rather than by name.
        set physical_only {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
                    lappend physical_only [$master getName]
                }
            }
        }
        set netlist $view_dir/$block_name.v
        write_verilog -remove_cells $physical_only $netlist
        finish_view $netlist
    }

    spef {
        # Extract the routed wires, or estimate them on a placed database
        # The kit has one rule set, so a single SPEF serves every corner.
        if {$routed} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            write_spef $spef
        } else {
            puts "views: $stage.odb is not routed, so its wires are estimated from placement"
            source $platform_dir/setRC.tcl
            set_wire_rc -clock -layer $clock_wire_layer
            estimate_parasitics -placement -spef_file $spef
        }
        require_file $spef

        # Check that every routed net has its parasitics
        set routed_nets 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                incr routed_nets
            }
        }
        set file [open $spef]
        set nets [regexp -all -line {^\*D_NET } [read $file]]
        close $file
        puts "views: $nets nets in $spef, $routed_nets routed nets in $stage.odb"
        if {$nets == 0} {
            error "views: $spef holds no net"
        }
        if {$nets < $routed_nets} {
            error "views: $spef lacks the parasitics of [expr {$routed_nets - $nets}] routed nets"
        }
        finish_view $spef
    }

    lib {
        # Read the wires
        require_file $spef
        read_spef $spef

        # Read the functional constraints without the input drivers
        # write_timing_model keeps the driving cell of the clock port and adds its delay into every arc,
        # so the model is made from a copy of the constraints without set_driving_cell.
        set corner [lindex $corners 0]
        set model_constraints $report_dir/views_model_$corner.sdc
        set file [open $constraint_file]
        set lines [split [read $file] \n]
        close $file
        set file [open $model_constraints w]
        foreach line $lines {
            if {![regexp {^\s*set_driving_cell\s} $line]} {
                puts $file $line
            }
        }
        close $file
        set ::clock_tree_built $tree_built
        read_sdc $model_constraints
        if {$tree_built} {
            set_propagated_clock [all_clocks]
        }

        # Check that no driver was left
        set constraints_read $report_dir/views_model_${corner}_read.sdc
        write_sdc -no_timestamp $constraints_read
        set file [open $constraints_read]
        set driven [regexp -all -line {^set_driving_cell} [read $file]]
        close $file
        if {$driven} {
            error "views: $driven set_driving_cell commands remain in $constraints_read"
        }

        # Write the timing model
        set library $view_dir/${block_name}_$corner.lib
        write_timing_model -library_name ${block_name}_$corner -cell_name $design_name $library
        finish_view $library
    }

    sdc {
        # Read the wires at both corners
        require_file $spef
        foreach corner $corners {
            read_spef -corner $corner $spef
        }

        # Read one mode as sign-off does, then write it out resolved
        set mode $::env(VIEW_MODE)
        set ::clock_tree_built $tree_built
        read_sdc constraints/$mode.sdc
        if {$tree_built} {
            set_propagated_clock [all_clocks]
        }
        set constraints $view_dir/${block_name}_$mode.sdc
        write_sdc -no_timestamp $constraints
        finish_view $constraints
    }

    default {
        error "views: no view named $view"
    }
}

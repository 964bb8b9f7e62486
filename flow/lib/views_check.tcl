# Liberty view check

# VIEW_DESIGN names the revision's files, VIEW_CELL the block's cell (the same in both revisions)
set view_name $::env(VIEW_DESIGN)
set design_name $::env(VIEW_CELL)
set view_dir $::env(VIEW_DIR)
set corners $::env(VIEW_CORNERS)

# Write a wrapper around one instance of the block
set wrapper [file join [file dirname $view_dir] reports views_check.v]
set file [open $wrapper w]
puts $file "module ${design_name}_check (input clk, input in_valid, output out_valid);"
puts $file "  $design_name u_block (.clk(clk), .in_valid(in_valid), .out_valid(out_valid));"
puts $file "endmodule"
close $file

# Read each view as a corner of its own
define_corners {*}$corners
foreach corner $corners {
    set library $view_dir/${view_name}_$corner.lib
    if {![file isfile $library] || [file size $library] == 0} {
        error "views: $library is missing or empty"
    }
    read_liberty -corner $corner $library
}
read_verilog $wrapper
link_design ${design_name}_check

# Time the arcs with the clock propagated
# With an ideal clock the timer takes the block's own clock insertion off every arc.
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports in_valid]
set_output_delay 0 -clock clk [get_ports out_valid]
set_load 5 [get_ports out_valid]

# Report clock to out_valid and the setup of in_valid, from fast to slow
# The model's arcs start at the clock port, so with no input or output delay the slack gives each figure.
set previous {}
foreach corner $corners {
    set output_path [find_timing_paths -to [get_ports out_valid] -path_delay max -scenes $corner]
    if {[llength $output_path] != 1} {
        error "views: the $corner view has no arc from clk to out_valid"
    }
    set clock_to_output [expr {$period - [get_property $output_path slack]}]

    # Take each figure before the next search, which frees the paths of the last one
    set input_path [find_timing_paths -to [get_pins u_block/in_valid] -path_delay max -scenes $corner]
    if {[llength $input_path] != 1} {
        error "views: the $corner view has no setup check on in_valid"
    }
    set setup [expr {$period - [get_property $input_path slack]}]
    puts [format "views: %-8s clock to out_valid %6.1f ps, in_valid setup %6.1f ps" $corner $clock_to_output $setup]

    if {[llength $previous] && $clock_to_output <= [lindex $previous 1]} {
        error "views: clock to out_valid is not longer at $corner than at [lindex $previous 0]"
    }
    set previous [list $corner $clock_to_output]
}
puts "views: every Liberty view loads, and clock to out_valid grows from [lindex $corners 0] to [lindex $corners end]"

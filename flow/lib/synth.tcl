# Synthesis at the slow corner

yosys -import
source flow/$::env(FLOW_BLOCK)/setup.tcl
set out_dir build/$design_name
file mkdir $out_dir/reports

# Read cells and macros as black boxes
set slow_libraries [corner_libraries SS]
foreach library [concat $slow_libraries $macro_libraries] {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}

# Elaborate with the hierarchy kept
set slang_arguments [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name]
foreach macro $macro_names {
    lappend slang_arguments --blackboxed-module $macro
}
read_slang {*}$slang_arguments {*}$rtl_files

# Drop the power-up values that the reader gives every variable, because no flop here has one.
setattr -unset init
hierarchy -check -top $design_name

# Optimize each unit on its own
synth -top $design_name -run :fine
synth -top $design_name -run fine:check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt_clean -purge

# Name every flop after its register bit
splitnets
yosys rename -wire t:*DFF*

# Map flops to plain flops that have a scan twin
set dont_use_arguments {}
foreach pattern $dont_use_cells {
    lappend dont_use_arguments -dont_use $pattern
}
dfflibmap -liberty $synth_flop_library {*}$dont_use_arguments
opt

# Map logic for delay
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load"
close $constraints
set library_arguments {}
foreach library $slow_libraries {
    lappend library_arguments -liberty $library
}
setundef -zero
abc -D $synth_period {*}$library_arguments {*}$dont_use_arguments -constr $out_dir/abc.constr
opt_clean -purge

# Report each unit before flattening
tee -o $out_dir/reports/synth_units.txt stat -top $design_name {*}$library_arguments

# Flatten and write
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$library_arguments
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

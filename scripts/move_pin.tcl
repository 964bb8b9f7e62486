# Floorplan check fault: a page-in pin on the north edge

source flow/jackdaw_prc/setup.tcl
set source_db build/$design_name/place.odb
set fault_db build/$design_name/fault/place.odb
file mkdir [file dirname $fault_db]

# Open the placed database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $source_db

# Move in_data[0] from the west edge to the north edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {0.45 * [$die xMax] / $dbu}]
set y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name {in_data[0]} -layer M5 -location [list $x $y] -pin_size {0.064 0.4} -force_to_die_boundary
puts "move_pin: in_data\[0\] moved to the north edge in $fault_db"
write_db $fault_db

# Power grid stage

source flow/lib/common.tcl
open_stage floorplan

# Build the grid
source $block_dir/pdn.tcl
pdngen

save_stage pdn

# Jackdaw-PRC limits, base outline

include = "signoff/jackdaw_prc_common.limits.toml"

# Outline at 51% starting utilization and an aspect of 1.6, from the frozen netlist
# (9,205 um2 of cells and 4,012.8 um2 of macros give a die of 208.44 x 131.76 um)
[[goal]]
figure = "die_area_um2"
min = 27140
max = 27790

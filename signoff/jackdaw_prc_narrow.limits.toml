# Jackdaw-PRC limits, narrow revision

include = "signoff/jackdaw_prc_common.limits.toml"

# Outline at 55% starting utilization at the base's height, from the frozen netlist
# (a die of 192.78 x 131.76 um)
[[goal]]
figure = "die_area_um2"
min = 25100
max = 25700

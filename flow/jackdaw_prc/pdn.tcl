# Jackdaw-PRC power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps over the core, fed from block pins on M9
# M5 and M6 straps stand evenly spread rather than in pairs, and M6 at twice the kit's pitch, because M6
# is the only layer on which the page-in bus and the read data cross the SRAM columns.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$lower_strap_pitch / 2 - 0.12}] \
    -pitch $lower_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$upper_strap_pitch / 2 - 0.288}] \
    -pitch $upper_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$top_strap_pitch / 2 - 0.544}] \
    -pitch $top_strap_pitch -offset [expr {2.0 + ($top_strap_width - 0.544) / 2}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
    -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
    -pitch $top_strap_pitch -offset 2.0

# Connect the layers
# M6 and M8 both run across, so narrow M7 straps under the M9 straps join them. The vias from M6 to
# M7 and from M8 to M9 keep the cut pitches that the kit's via spacing rules allow, since the
# generator's default arrays break V6 spacing and the merged wires of V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each SRAM on M5 to M7 at a finer pitch than the core
# Each SRAM draws 8 to 12 mA at SS from M4 pins only. Over the page-buffer columns the M6 straps stay at
# 5.4 um, because the page-in bus crosses there on M6.
define_pdn_grid -name macros -macro -cells $macro_names -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}] \
    -pitch $macro_m5_pitch -offset 0.4
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing [expr {$macro_upper_pitch / 2 - 0.288}] \
    -pitch $macro_upper_pitch -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing [expr {$macro_upper_pitch / 2 - 0.544}] \
    -pitch $macro_upper_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

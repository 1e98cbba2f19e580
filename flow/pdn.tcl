source flow/common.tcl
load_stage 2_3_place_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse M5 and M6 straps that leave the bus band's M6 tracks mostly free,
# and an M8 and M9 mesh whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stacked vias from M5 to M8 and the M8 to M9 arrays need wider cut pitches than pdngen's
# defaults, which break the V6 and V8 spacing rules. The M5 to M8 stacks are also held to
# eight rows, because a stack across the whole M8 strap leaves an M6 landing over the 640 nm
# width limit and V7 end cuts outside their M7 landing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs bring VDD and VSS out as M4 stripes across their whole width. Dense M5 straps
# over each macro pick them up and join the core grid's M6 and M8 straps above.
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen

save_stage 2_4_pdn.odb

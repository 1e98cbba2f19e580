source flow/common.tcl
load_stage 2_1_floorplan.odb

lassign [core_box] core_left core_bottom core_right core_top
set channel $::env(MACRO_CHANNEL)

# Macro origins snap to the 48 nm M4 track grid, so each top edge is rounded down to stay in the core.

# CAPTURE SRAMS
# Both capture SRAMs sit at the west end of the north edge, mirrored so that their pins face
# east, each into a channel that holds its own capture logic.
set txcap [find_macro fakeram7_256x32 u_txcap_ram]
set rescap [find_macro fakeram7_256x32 u_rescap_ram]
set capture_width [um [[$txcap getMaster] getWidth]]
set capture_height [um [[$txcap getMaster] getHeight]]
set txcap_x $core_left
set rescap_x [expr {$txcap_x + $capture_width + $channel}]
set capture_y [expr {floor(($core_top - $capture_height) / 0.048) * 0.048}]
place_macro -macro_name [$txcap getName] -location [list $txcap_x $capture_y] -orientation MY
place_macro -macro_name [$rescap getName] -location [list $rescap_x $capture_y] -orientation MY

# GRAM SRAM
# Flush with the north-east corner, pins facing west to the MAC lane.
set gram [find_macro fakeram_256x128 u_gram_ram]
set gram_width [um [[$gram getMaster] getWidth]]
set gram_height [um [[$gram getMaster] getHeight]]
set gram_x [expr {$core_right - $gram_width}]
set gram_y [expr {floor(($core_top - $gram_height) / 0.048) * 0.048}]
place_macro -macro_name [$gram getName] -location [list $gram_x $gram_y] -orientation R0

# CG SRAM
# Midway between the capture SRAMs and the Gram SRAM, with the term generator to its west
# and the solver and lane to its east, which its pins face.
set cg [find_macro fakeregfile_128x64 u_cg_ram]
set cg_width [um [[$cg getMaster] getWidth]]
set cg_height [um [[$cg getMaster] getHeight]]
set free_left [expr {$rescap_x + $capture_width}]
set cg_x [expr {round((($free_left + $gram_x) / 2 - $cg_width / 2) / 0.054) * 0.054}]
set cg_y [expr {floor(($core_top - $cg_height) / 0.048) * 0.048}]
place_macro -macro_name [$cg getName] -location [list $cg_x $cg_y] -orientation MY

foreach macro [list $txcap $rescap $gram $cg] {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    puts [format "%-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$macro getName] [$macro getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ROWS AND TAPS
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

save_stage 2_2_place_macros.odb

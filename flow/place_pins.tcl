source flow/common.tcl
load_stage 2_2_place_macros.odb

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set halo $::env(MACRO_HALO)

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# DFE BUS
# Input and output bits sit at the same heights on M6, centred in the bus band. Two M6 tracks
# between pins leave the band's other tracks for the bus wires themselves. place_pin centres a
# pin on its location, so each stands half its length inside the die edge.
lassign [bus_band] band_bottom band_top
set bus_inputs [concat dl_in_valid [bus_bits dl_in_data 256]]
set bus_outputs [concat dl_out_valid [bus_bits dl_out_data 256]]
set bus_pitch 0.128
set pin_length 0.2
set inset [expr {$pin_length / 2}]
set bus_span [expr {([llength $bus_inputs] - 1) * $bus_pitch}]
if {$bus_span > $band_top - $band_bottom} {
    error "bus pins need $bus_span um, band holds [expr {$band_top - $band_bottom}] um"
}
set first_y [expr {($band_bottom + $band_top - $bus_span) / 2}]
set first_y [expr {0.016 + round(($first_y - 0.016) / 0.064) * 0.064}]
foreach input $bus_inputs output $bus_outputs {
    place_pin -pin_name $input -layer M6 -location [list $inset $first_y] -pin_size [list $pin_length 0.032]
    place_pin -pin_name $output -layer M6 -location [list [expr {$die_width - $inset}] $first_y] \
        -pin_size [list $pin_length 0.032]
    set first_y [expr {$first_y + $bus_pitch}]
}

# SCAN
# Core chain i is stitched in the i-th of 15 columns, so its pins sit under that column.
# The fabric chain lies in the register port, east of the AHB pins.
set core_width [expr {$core_right - $core_left}]
for {set chain 0} {$chain < $::env(CORE_CHAINS)} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $core_width / $::env(CORE_CHAINS)}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.48}] $inset] \
        -pin_size [list 0.024 $pin_length]
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.48}] $inset] \
        -pin_size [list 0.024 $pin_length]
}
set fabric_chain $::env(CORE_CHAINS)
set x [expr {0.012 + round(($core_left + $core_width / 2 + 36) / 0.048) * 0.048}]
place_pin -pin_name "scan_in\[$fabric_chain\]" -layer M5 -location [list $x $inset] -pin_size [list 0.024 $pin_length]
place_pin -pin_name "scan_out\[$fabric_chain\]" -layer M5 -location [list [expr {$x + 0.96}] $inset] \
    -pin_size [list 0.024 $pin_length]

# EDGE REGIONS
set middle [expr {$die_width / 2}]
set low_top [expr {$band_bottom - 2}]
set tx_pins [concat [bus_bits tx_tdata 32] tx_tvalid tx_tready]
set cancel_pins [concat [bus_bits cancel_tdata 32] cancel_tvalid cancel_tready]
set rx_pins [concat [bus_bits rx_tdata 32] rx_tvalid rx_tready]
set ahb_pins [concat hsel [bus_bits haddr 12] [bus_bits htrans 2] hwrite [bus_bits hsize 3] [bus_bits hburst 3] \
    [bus_bits hprot 4] [bus_bits hwdata 32] hready [bus_bits hrdata 32] hreadyout hresp irq]
set control_pins {core_clk fabric_clk core_rst_n fabric_rst_n scan_en}
set rx_left [expr {[um [[[find_macro fakeram7_256x32 u_rescap_ram] getBBox] xMax]] + $halo}]

set_io_pin_constraint -pin_names $tx_pins -region left:[expr {$core_bottom + 2}]-$low_top -group -order
set_io_pin_constraint -pin_names $cancel_pins -region right:[expr {$core_bottom + 2}]-$low_top -group -order
set_io_pin_constraint -pin_names $rx_pins -region top:$rx_left-[expr {$rx_left + 30}] -group -order
set_io_pin_constraint -pin_names $control_pins -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names $ahb_pins -region bottom:[expr {$middle - 32}]-[expr {$middle + 32}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_place_pins.odb

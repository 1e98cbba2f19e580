source flow/views_common.tcl
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
set sdc $::env(VIEW_CHECK_SDC)
load_final $sdc

# SAMPLE
# The first, middle and last bit of the stream, DFE and scan buses, some bits of each AHB-Lite bus,
# every single-bit data port, and the resets.
set sample {
    tx_tdata[0] tx_tdata[15] tx_tdata[31] tx_tvalid tx_tready
    rx_tdata[0] rx_tdata[16] rx_tdata[31] rx_tvalid rx_tready
    cancel_tdata[0] cancel_tdata[15] cancel_tdata[31] cancel_tvalid cancel_tready
    dl_in_data[0] dl_in_data[128] dl_in_data[255] dl_in_valid
    dl_out_data[0] dl_out_data[128] dl_out_data[255] dl_out_valid
    hsel haddr[0] haddr[11] htrans[1] hwrite hsize[2] hburst[0] hprot[3] hwdata[0] hwdata[31] hready
    hrdata[0] hrdata[16] hrdata[31] hreadyout hresp irq
    scan_in[0] scan_in[7] scan_in[15] scan_out[0] scan_out[7] scan_out[15]
    core_rst_n fabric_rst_n
}

# BLOCK TIMING
# First with the SDC's derates, as sign-off times the block, then without, as the timing model is
# written. Only the second is held to the views.
set derated {}
foreach name $sample {
    dict set derated $name [port_arcs [get_ports $name]]
}
unset_timing_derate

if {![regexp -line {^set_load (\S+) \[all_outputs\]$} [exec cat $sdc] -> load]} {
    error "no output load in $sdc"
}
set file [open $::env(VIEW_ARCS).tmp w]
puts $file "load $load"
foreach clock [all_clocks] {
    puts $file "clock [get_name $clock] [sta::time_sta_ui [$clock period]]"
}
foreach name $sample {
    set port [get_ports $name]
    set direction [get_property $port direction]
    puts $file [list port $name $direction]
    dict for {key value} [port_arcs $port] {
        if {![dict exists $derated $name $key]} {
            error "$name $key is timed without derates only"
        }
        puts $file [list arc $name $direction {*}$key [ps $value] [ps [dict get $derated $name $key]]]
    }
}
close $file
file rename -force $::env(VIEW_ARCS).tmp $::env(VIEW_ARCS)

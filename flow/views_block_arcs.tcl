source flow/views_common.tcl
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
set sdc $::env(VIEW_CHECK_SDC)
load_final $sdc

# SAMPLE
# Every output, since each has a wire of its own to its pin. Of the inputs, the first, middle and last
# bit of the stream, DFE and scan buses, some bits of each AHB-Lite bus, every single-bit data input,
# and the resets.
set sample {
    tx_tdata[0] tx_tdata[15] tx_tdata[31] tx_tvalid
    rx_tdata[0] rx_tdata[16] rx_tdata[31] rx_tvalid
    cancel_tready
    dl_in_data[0] dl_in_data[128] dl_in_data[255] dl_in_valid
    hsel haddr[0] haddr[11] htrans[1] hwrite hsize[2] hburst[0] hprot[3] hwdata[0] hwdata[31] hready
    scan_in[0] scan_in[7] scan_in[15]
    core_rst_n fabric_rst_n
}
foreach port [all_outputs] {
    lappend sample [get_full_name $port]
}

# BLOCK TIMING
# With the SDC's derates, as sign-off times the block and as the models are written.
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
        puts $file [list arc $name $direction {*}$key [ps $value]]
    }
}

# SLOW EDGES
# The same ports with the slowest edge of the port budget's driver on the data inputs, on the clock
# pins, and on both. The check reports how far the models, timed at ideal edges, stand from these.
set slow_edge $::env(VIEW_SLOW_EDGE_PS)
set clock_names [clock_port_names]
set clock_ports {}
set data_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_names} { lappend clock_ports $port } else { lappend data_ports $port }
}
foreach case {data clock both} data_slew [list $slow_edge 0 $slow_edge] clock_slew [list 0 $slow_edge $slow_edge] {
    set_input_transition $data_slew $data_ports
    set_input_transition $clock_slew $clock_ports
    foreach name $sample {
        set port [get_ports $name]
        dict for {key value} [port_arcs $port] {
            puts $file [list slow $case $slow_edge $name {*}$key [ps $value]]
        }
    }
}
close $file
file rename -force $::env(VIEW_ARCS).tmp $::env(VIEW_ARCS)

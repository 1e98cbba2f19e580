# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 120 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# CLOCK SLEW
# Sign-off holds clock pins to 60 ps at TT. Clock nets are wire-dominated and the kit has one
# extraction for all corners, so slew at SS is never below TT, and the tree is built and read
# against the same 60 ps at SS.
set_max_transition -clock_path 60 [all_clocks]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en high, which selects every chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they carry a 10% derate in place of the 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# TRANSMIT IN
set tx_inputs [get_ports {tx_tdata[*] tx_tvalid}]
set_input_delay {*}$core_outside -max 400 $tx_inputs
set_input_delay {*}$core_outside -min 0 $tx_inputs
set_output_delay {*}$core_outside -max 400 [get_ports tx_tready]
set_output_delay {*}$core_outside -min 0 [get_ports tx_tready]

# RECEIVE RESIDUAL IN
set rx_inputs [get_ports {rx_tdata[*] rx_tvalid}]
set_input_delay {*}$core_outside -max 500 $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max 500 [get_ports rx_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_tready]

# CANCELLATION OUT
set cancel_outputs [get_ports {cancel_tdata[*] cancel_tvalid}]
set_output_delay {*}$core_outside -max 450 $cancel_outputs
set_output_delay {*}$core_outside -min 0 $cancel_outputs
set_input_delay {*}$core_outside -max 450 [get_ports cancel_tready]
set_input_delay {*}$core_outside -min 0 [get_ports cancel_tready]

# DFE BUS
set bus_inputs [get_ports {dl_in_data[*] dl_in_valid}]
set_input_delay {*}$core_outside -max 400 $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs
set bus_outputs [get_ports {dl_out_data[*] dl_out_valid}]
set_output_delay {*}$core_outside -max 400 $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric_outside -max 1800 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$fabric_outside -max 1800 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SCAN
# Chains 0 to 14 hold core flops and chain 15 the fabric flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports [format {scan_in[%d]} $chain]]
    lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous inputs into the reset synchronizers of either domain, and into the
# gating of ready and valid outputs.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
# The reset wires are bounded to 1.0 ns, so assertion reaches every synchronizer within a core cycle.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Hold does not apply to an asynchronous input.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# The AHB bridge crosses from fabric_clk to core_clk through two-flop synchronizers, with the payload
# held stable until the acknowledge. A bound of 1.0 ns keeps every payload bit well inside the two
# core cycles that the request takes through its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Acknowledge, reset copies and the interrupt cross from core_clk to fabric_clk through two-flop
# synchronizers, and register read data is held until the acknowledge arrives. The same 1.0 ns bound
# keeps the read data settled before the acknowledge leaves its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

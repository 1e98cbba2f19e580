set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : "16"}]
set vt [expr {[info exists ::env(VT)] ? $::env(VT) : "RVT"}]

foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
}
read_liberty $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
if {$vt ne "RVT"} {
    # The clock gate wrapper names the RVT gate.
    read_liberty $platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}
# The estimate netlist has no wires, so a path that fails here fails in
# the layout too.
read_verilog build/cancel/netlist_$tag.v
link_design sic_cancel_path

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_input_delay 400 -clock core_clk [get_ports {tx_tdata* tx_tvalid}]
set_input_delay 450 -clock core_clk [get_ports cancel_tready]
set_input_delay 200 -clock core_clk [get_ports {term_mask* coef_write* coef_swap active_read_term* register_read_term* register_read_shadow}]
set_input_delay 0 -clock core_clk [get_ports {reset scan_en}]
set_output_delay 400 -clock core_clk [get_ports {tx_tready}]
set_output_delay 450 -clock core_clk [get_ports {cancel_tdata* cancel_tvalid}]
set_load 5 [all_outputs]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 0
report_tns
report_wns

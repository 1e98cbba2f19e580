source flow/common.tcl

# CORNERS
load_corners_stage 4_1_cts.odb

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# An overflowing route still writes its database and congestion report, for the congestion map.
pin_access
set congestion_report $reports_dir/5_1_global_route.congestion.rpt
if {[catch { global_route -congestion_report_file $congestion_report -verbose } message]} {
    write_db $results_dir/5_1_global_route.failed.odb
    error $message
}

# REPAIR
estimate_parasitics -global_routing
repair_design_with_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_global_route.repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_global_route.repair_setup.rpt

foreach sdc [list $::env(SHIFT_SDC_FILE) $::env(SDC_FILE)] {
    read_sdc $sdc
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_global_route.repair_timing.rpt
check_placement -verbose

save_stage 5_1_global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_clock_arrivals
report_corner_slacks 5_1_global_route
report_stage 5_1_global_route

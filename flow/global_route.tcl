source flow/common.tcl

# CORNERS
# The views carry the platform's release dates, since the FF folder also holds a later SIMPLE RVT
# view whose arcs differ from the SS one.
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
foreach corner {slow fast} process {SS FF} {
    foreach vt {L R SL} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${process}_nldm_{211120,220122,220123}.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach name $::env(MACRO_NAMES) {
        read_liberty -corner $corner $lib_dir/$name.lib
    }
}
read_db $results_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)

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
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_global_route.repair_design.rpt

foreach sdc [list $::env(SHIFT_SDC_FILE) $::env(SDC_FILE)] {
    read_sdc $sdc
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_global_route.repair_timing.rpt
check_placement -verbose

save_stage 5_1_global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -setup -scenes slow
report_clock_latency -scenes slow
foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
        set total 0.0
        foreach path $paths { set total [expr {$total + [$path slack]}] }
        set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
        puts [format "%s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $corner $delay \
            [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] [llength $paths]]
    }
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 \
        > $reports_dir/5_1_global_route.$corner.hold.txt
}
report_stage 5_1_global_route

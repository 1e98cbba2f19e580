source flow/common.tcl
load_stage 5_1_global_route.odb

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $reports_dir/5_2_detail_route.drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# A repair adds diodes or jumpers, whose nets are routed again.
if {[repair_antennas]} {
    detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $reports_dir/5_2_detail_route.antennas.txt

report_design_area
save_stage 5_2_detail_route.odb

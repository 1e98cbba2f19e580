source flow/common.tcl
load_stage 5_1_global_route.odb

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $reports_dir/5_2_detail_route.drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# No antenna repair or check follows. ASAP7's technology LEF carries no antenna rules and the
# kit has no diode cell, so both found nothing and took 25 minutes on one thread.

report_design_area
save_stage 5_2_detail_route.odb

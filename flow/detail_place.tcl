source flow/common.tcl
source flow/mirroring.tcl
load_stage 3_2_scan_stitch.odb

# SPARE CELLS
source flow/spare_cells.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# LEGALIZE
# improve_placement is left out, since it moves the bus stage flops out of their regions.
detailed_placement
optimize_mirroring_apart 3_3_detail_place
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_detail_place
save_stage 3_3_detail_place.odb

source flow/common.tcl
load_stage 2_5_scan_swap.odb

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
lassign [bus_band] band_bottom band_top

# BUS STAGE COLUMNS
# Stage 1 flops take their D straight from a dl_in port, and stage 2 flops take it from stage 1.
# Each stage is fenced into a column across the bus band, at one and two thirds of the width.
set bus_paths [module_paths sic_bus_stages]
set stage_flops {1 {} 2 {}}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![under_any [$inst getName] $bus_paths]} continue
    set from_port [llength [[[$inst findITerm D] getNet] getBTerms]]
    dict lappend stage_flops [expr {$from_port ? 1 : 2}] $inst
}
set half_width [expr {$::env(BUS_COLUMN_WIDTH) / 2}]
foreach stage {1 2} {
    set centre [expr {$core_left + $stage * ($core_right - $core_left) / 3}]
    set region [odb::dbRegion_create $block bus_stage$stage]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu [expr {$centre - $half_width}]] [dbu $band_bottom] \
        [dbu [expr {$centre + $half_width}]] [dbu $band_top]
    set group [odb::dbGroup_create $region bus_stage$stage]
    foreach inst [dict get $stage_flops $stage] { $group addInst $inst }
    puts "bus stage $stage: [llength [dict get $stage_flops $stage]] flops in a column at x = [format %.1f $centre] um"
}

# PORT BUFFERS
# scan_en is held by case analysis, which buffer_ports skips, so its buffer is inserted here.
# insert_buffer crashes on a flat database unless the buffer and its net are named.
buffer_ports
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_buffer -net_name scan_en_buffered

# PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement
estimate_parasitics -placement

# CHECKS
# An SDC line that matches nothing, a register without a clock, a loop, an illegal cell or macro
# and a cell off the supply grid each stop the stage. The SI pins stay open until the scan stitch
# stage, which checks the endpoints once they are connected.
require_clean "SDC" { read_sdc $::env(SDC_FILE) }
require_clean "timing setup" {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_stage 3_1_global_place
save_stage 3_1_global_place.odb

source flow/common.tcl

# NETLIST
read_libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $::env(MACRO_NAMES) {
    read_lef $platform_dir/lef/$name.lef
}
read_verilog $results_dir/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core holds the synthesized cells with their growth allowance, the spare cells, the macros
# and the taps at the target utilization. The die is core plus margin on every side, with
# width = ratio x height.
set spare_area $::env(SPARE_AREA)
set core_target [expr {($cell_area * (1 + $::env(CELL_GROWTH) / 100.0) + $spare_area + $macro_area) \
    / (($::env(CORE_UTILIZATION) - $::env(TAP_SHARE)) / 100.0)}]
set ratio $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set b [expr {-2 * $margin * (1 + $ratio)}]
set c [expr {4 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $ratio * $c)) / (2 * $ratio)}]
set die_height [expr {ceil($die_height / 0.54) * 0.54}]
set die_width [expr {round($ratio * $die_height / 0.054) * 0.054}]
puts [format "synthesized cells %.1f um2, spares %.1f um2, macros %.1f um2, core target %.1f um2" \
    $cell_area $spare_area $macro_area $core_target]
puts [format "die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# TIE CELLS
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

set report [open $reports_dir/2_1_floorplan.txt w]
puts $report [format "synthesized_cell_area_um2 %.3f" $cell_area]
puts $report [format "spare_area_um2 %.3f" $spare_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_target_um2 %.3f" $core_target]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
close $report

save_stage 2_1_floorplan.odb

source flow/common.tcl
load_corners_stage 5_3_eco.unrouted.odb
set block [ord::get_db_block]

# ACCESS
# Nets on the cells near a pin that an earlier attempt found without access lose their wires.
set distance [dbu $::env(ECO_ACCESS_DISTANCE)]
foreach name [split $::env(ECO_ROUTE_CELLS) \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco route: no cell $name" }
    set box [$inst getBBox]
    set freed 0
    foreach near [$block getInsts] {
        set other [$near getBBox]
        if {[$other xMax] < [$box xMin] - $distance || [$other xMin] > [$box xMax] + $distance \
                || [$other yMax] < [$box yMin] - $distance || [$other yMin] > [$box yMax] + $distance} continue
        foreach iterm [$near getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    puts "eco route: $freed nets near $name lose their wires"
}

# ROUTE
detailed_route -output_drc $reports_dir/5_3_eco.drc.rpt -verbose 1
save_stage 5_3_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_undated_spef $results_dir/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/5_3_eco.spef
}
report_corner_slacks 5_3_eco
report_stage 5_3_eco

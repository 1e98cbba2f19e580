source flow/common.tcl

# CORNERS
# Hold is repaired at the slow and the fast corner together. The SRAMs have typical views only,
# which serve both corners. The cell views are picked by the platform's release dates, since the
# FF folder also holds a later SIMPLE RVT view whose arcs differ from the SS one.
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
read_db $results_dir/3_3_detail_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M5 and above at 19.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would clock the SRAMs from a macro tree of their own, well ahead of the flops
# that exchange data with them. Their clock pins are taken off before the tree and hung on the
# leaf net of their nearest flop after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[wr]?clk$} [[$iterm getMTerm] getName]]} continue
        lappend sram_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# TREE
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)

# The leaf nets under a net of the tree, each with the flops that it clocks.
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set flops {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
        if {[llength $flops]} { lappend leaves $net $flops }
    }
    return $leaves
}

foreach pin $sram_clock_pins {
    lassign $pin iterm root
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set nearest ""
    foreach {net flops} [clock_leaves $root] {
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set leaf $net
            }
        }
    }
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName], [format %.1f [um $nearest]] um from its flop"
}

# LEGALIZE
estimate_parasitics -placement
detailed_placement

# HOLD REPAIR
# Port budgets count from the clock arrival at the registers, so the SDCs are read again once the
# tree is built. Shift goes first for its scan port budgets. Func is read last, and it times the scan
# inputs too, behind clock gates that shift leaves untimed.
set ::clock_tree_built 1
foreach sdc [list $::env(SHIFT_SDC_FILE) $::env(SDC_FILE)] {
    read_sdc $sdc
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_1_cts.odb

# REPORTS
estimate_parasitics -placement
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
        > $reports_dir/4_1_cts.$corner.hold.txt
}
report_stage 4_1_cts

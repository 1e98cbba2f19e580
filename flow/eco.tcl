source flow/common.tcl
load_corners_stage 5_2_detail_route.odb
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Only cells that the ECO adds or resizes may move.
proc lock_placement {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} { $inst setPlacementStatus $status }
    }
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PARASITICS
# The repairs read parasitics extracted from the routed wires, in a session of their own, since
# extraction drops the router's patches from the wires that it reads. The kit has one set of RC
# rules, which is read for both corners.
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/5_2_detail_route.spef
}
lock_placement LOCKED
global_route -start_incremental

# SRAM CLOCK PINS
# The tree stage gives each SRAM clock pin a buffer of its own. A pin that still sees more than
# the SDC's clock-path limit at SS on the routed wires gets a further buffer beside the SRAM.
set clock_slew_limit [clock_path_slew_limit]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set by_net [dict create]
    foreach iterm [$inst getITerms] {
        if {![regexp {^[wr]?clk$} [[$iterm getMTerm] getName]]} continue
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    dict for {net iterms} $by_net {
        set pins [lmap iterm $iterms { get_pins "[$inst getName]/[[$iterm getMTerm] getName]" }]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        if {$slew <= $clock_slew_limit} continue
        lassign [[lindex $iterms 0] getAvgXY] -> x y
        incr sram_buffers
        insert_buffer -net $net -load_pins $pins -buffer_cell $::env(CTS_ROOT_BUFFER) \
            -location [list [um $x] [um $y]] -buffer_name sram_clock_$sram_buffers -net_name sram_clock_${sram_buffers}_net
        puts "[$inst getName]: clock pins at [format %.1f $slew] ps on $net, buffered"
    }
}

# ELECTRICAL
# Slew, capacitance and fanout on the extracted parasitics.
repair_design_with_scan_enable

# SETUP
repair_timing -setup -setup_margin 0 -verbose

# HOLD
# Shift and then func, at both corners. The margin leaves room for hold at the top level,
# which reads a few ps worse than the block alone.
foreach sdc [list $::env(SHIFT_SDC_FILE) $::env(SDC_FILE)] {
    read_sdc $sdc
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# LEGALIZE
# New and resized cells move, the rest stay where they were routed.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}
detailed_placement
lock_placement PLACED
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed, or whose cells moved or were resized, loses its wires and is routed
# again. So does every net on a cell within ECO_NEIGHBOUR_DISTANCE of a new, moved or resized
# cell: the first ECO route stopped with DRT-1231 on an untouched neighbour's pin, whose access
# the new cell had taken. Every other net keeps its detailed route.
set changed_cells {}
foreach inst [$block getInsts] {
    set key [$inst getName]
    if {![dict exists $cells_before $key] \
            || [dict get $cells_before $key] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed_cells $inst
    }
}

set distance [dbu $::env(ECO_NEIGHBOUR_DISTANCE)]
set bin [dbu 5.0]
set near [dict create]
foreach inst $changed_cells {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $distance) / $bin}]} {$x <= ([$box xMax] + $distance) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $distance) / $bin}]} {$y <= ([$box yMax] + $distance) / $bin} {incr y} {
            dict lappend near $x,$y [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
        }
    }
}

set neighbours [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    if {![dict exists $near $key]} continue
    foreach area [dict get $near $key] {
        lassign $area left bottom right top
        if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
            dict set neighbours [$inst getName] 1
            break
        }
    }
}
puts "eco: [llength $changed_cells] new, moved or resized cells, [dict size $neighbours] cells beside them"

set after [net_pins]
set touched_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $neighbours [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        lappend touched_nets $net
    }
}
puts "eco: [llength $touched_nets] nets lose their wires"

global_route -end_incremental -congestion_report_file $reports_dir/5_3_eco.congestion.rpt

# DETAILED ROUTE
# The route runs in a session of its own (flow/eco_route.tcl), from the database saved here. It
# can stop with DRT-1231 when a pin of a rerouted net finds no access point among the wires that
# stay (run 13, the SE pin of a Gram read data flop). A second route in the same session then
# kept 510 violations through 64 repair passes, so each attempt starts a new session. It adds
# the cell of the pin to ECO_ROUTE_CELLS, and the next attempt frees every net on the cells
# within ECO_ACCESS_DISTANCE of those cells before it routes.
save_stage 5_3_eco.unrouted.odb
set cells {}
for {set attempt 1} {1} {incr attempt} {
    set ::env(ECO_ROUTE_CELLS) [join $cells \n]
    set log $::env(LOG_DIR)/5_3_eco.route_$attempt.log
    set failed [catch {exec openroad -exit -no_init -no_splash -threads [thread_count] flow/eco_route.tcl >& $log}]
    if {!$failed} break
    set stop ""
    catch {set stop [exec grep -h -o -m 1 {Pin \S* does not have access point} $log]}
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![regexp {^Pin (\S+)/[^/\s]+ does} $stop -> name]} {
        puts [exec tail -n 20 $log]
        error "eco: route attempt $attempt failed"
    }
    lappend cells $name
    puts "eco: route attempt $attempt stopped on a pin of $name"
}
file delete $results_dir/5_3_eco.unrouted.odb
puts "eco: routed in attempt $attempt"

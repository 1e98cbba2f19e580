# The chains were stitched by location before the tree was built, so consecutive flops often sit
# on different clock branches, and each such hop needs 30 to 40 ps of hold delay at its scan
# input. Here every chain is stitched again in clock order: the flops of one leaf net in a row,
# sibling leaves of one tree buffer next to each other, and the branches of one clock gate
# together. Chain lengths and the synchronizer units stay as before.

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The clock gate above a leaf net, or the clock port for an ungated leaf.
proc leaf_branch {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        set net [net_of $driver A]
    }
    return ""
}

# The net above a leaf's driver, which sibling leaves share.
proc leaf_parent {net} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return [$net getName] }
    return [[net_of $driver A] getName]
}

# CHAIN ENDS
# Each chain keeps its input net and its output buffer, which stands beside its port.
set chain_inputs {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend chain_inputs [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set output_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$output_buffer eq "NULL"} { error "scan_out_buffer_$chain is missing" }
    lappend chain_outputs $output_buffer
}

# CLOCK ORDER
# Units are keyed by branch centre, parent centre and leaf centre, west to east, and taken in
# nearest-neighbour order within a leaf.
proc clock_order {units} {
    set leaves [dict create]
    foreach unit $units {
        dict lappend leaves [net_of [lindex $unit 0] CLK] $unit
    }
    set groups [dict create]
    dict for {leaf members} $leaves {
        dict lappend groups [leaf_branch $leaf] [list [leaf_parent $leaf] $leaf $members]
    }
    set keyed {}
    dict for {branch entries} $groups {
        set branch_x 0.0
        set parent_x [dict create]
        set parent_count [dict create]
        set count 0
        foreach entry $entries {
            lassign $entry parent leaf members
            foreach unit $members {
                set x [lindex [center [lindex $unit 0]] 0]
                set branch_x [expr {$branch_x + $x}]
                dict incr parent_count $parent
                if {![dict exists $parent_x $parent]} { dict set parent_x $parent 0.0 }
                dict set parent_x $parent [expr {[dict get $parent_x $parent] + $x}]
                incr count
            }
        }
        set branch_x [expr {$branch_x / $count}]
        foreach entry $entries {
            lassign $entry parent leaf members
            set leaf_x 0.0
            foreach unit $members { set leaf_x [expr {$leaf_x + [lindex [center [lindex $unit 0]] 0]}] }
            set leaf_x [expr {$leaf_x / [llength $members]}]
            set mean_parent [expr {[dict get $parent_x $parent] / [dict get $parent_count $parent]}]
            lappend keyed [list $branch_x $branch $mean_parent $parent $leaf_x $members]
        }
    }
    set keyed [lsort -real -index 4 $keyed]
    set keyed [lsort -index 3 $keyed]
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort -real -index 0 $keyed]

    set order {}
    set here {0 0}
    foreach entry $keyed {
        set left [lindex $entry 5]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            for {set i 0} {$i < [llength $left]} {incr i} {
                lassign [center [lindex [lindex $left $i] 0]] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $unit
            set here [center [lindex $unit end]]
        }
    }
    return $order
}

set units [scan_units]
set chains [lmap chain [cut_chains [clock_order [dict get $units core_clk]] \
    [clock_order [dict get $units fabric_clk]]] {concat {*}$chain}]
check_chain_balance $chains

# RESTITCH
foreach flops $chains {
    foreach inst $flops { [$inst findITerm SI] disconnect }
}

set report [open $reports_dir/4_1_cts.scan_order.txt w]
set hops 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [lindex $chain_inputs $chain]
    set previous_leaf ""
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of $inst QN]
        set leaf [net_of $inst CLK]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops }
        set previous_leaf $leaf
    }
    set output_buffer [lindex $chain_outputs $chain]
    [$output_buffer findITerm A] connect $previous
    place_beside_port $output_buffer "scan_out\[$chain\]"
    puts $report "chain $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
puts $report "leaf changes along the chains: $hops"
close $report
puts "scan order: $hops leaf changes along the chains"

# UNLOADED BUFFERS
# Buffers that repair put on the old scan nets now drive nothing and are removed.
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
        }
        incr removed
        incr dropped
    }
}
puts "scan order: $dropped unloaded buffers removed"

source flow/common.tcl
source flow/scan_units.tcl
load_stage 3_1_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set units [scan_units]

# Each chain goes up the west half of its column and comes down the east half, so that it
# starts and ends at the south edge beside its ports.
proc snake {units} {
    set placed [lmap unit $units { list {*}[center [lindex $unit 0]] $unit }]
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    set order {}
    foreach entry [concat $up $down] { lappend order {*}[lindex $entry 2] }
    return $order
}

# CHAINS
# Core units are sorted west to east and cut into CORE_CHAINS columns of equal flop count.
set core_units [lsort -integer -index 0 -command {apply {{a b} {
    expr {[lindex [center [lindex $a 0]] 0] - [lindex [center [lindex $b 0]] 0]}
}}} [dict get $units core_clk]]
set chains [lmap column [cut_chains $core_units [dict get $units fabric_clk]] {snake $column}]

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $reports_dir/3_2_scan_stitch.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of $inst QN]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low. The tie is dropped and a buffer beside the last flop drives the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            break
        }
    }
    if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
global_connect

# BALANCE
check_chain_balance $chains

estimate_parasitics -placement

# ENDPOINTS
require_constrained_endpoints

report_stage 3_2_scan_stitch
save_stage 3_2_scan_stitch.odb

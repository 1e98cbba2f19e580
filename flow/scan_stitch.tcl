source flow/common.tcl
load_stage 3_1_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [net_of $driver CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [net_of $driver A]
        } else {
            return ""
        }
    }
    return ""
}

# The net that a load reaches from this net directly or through one inverter or buffer.
proc reaches {net target} {
    if {$net eq $target} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        if {[net_of $inst Y] eq $target} { return 1 }
    }
    return 0
}

# SCAN UNITS
# A synchronizer's two flops travel as one unit, first stage then second, so that a first stage
# feeds nothing but its own second stage and never ends a chain.
set sync_paths [module_paths sic_sync]
set in_sync {}
set units {core_clk {} fabric_clk {}}
foreach path $sync_paths {
    set flops {}
    foreach inst [insts_under $path] {
        if {[is_flop $inst]} { lappend flops $inst }
    }
    if {[llength $flops] != 2} { error "$path holds [llength $flops] flops, not two" }
    lassign $flops a b
    if {[reaches [net_of $a QN] [net_of $b D]]} {
        set pair [list $a $b]
    } elseif {[reaches [net_of $b QN] [net_of $a D]]} {
        set pair [list $b $a]
    } else {
        error "$path: no stage feeds the other"
    }
    set domain [clock_port [net_of $a CLK]]
    dict lappend units $domain $pair
    lappend in_sync {*}[lmap inst $pair {$inst getName}]
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [$inst getName] in $in_sync} continue
    set domain [clock_port [net_of $inst CLK]]
    if {![dict exists $units $domain]} { error "[$inst getName] is clocked from '$domain'" }
    dict lappend units $domain [list $inst]
}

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
set core_total 0
foreach unit $core_units { incr core_total [llength $unit] }
set chains {}
set column {}
set filled 0
set chain 0
foreach unit $core_units {
    lappend column $unit
    incr filled [llength $unit]
    if {$filled >= round(($chain + 1) * double($core_total) / $::env(CORE_CHAINS))} {
        lappend chains [snake $column]
        set column {}
        incr chain
    }
}
if {[llength $column]} { lappend chains [snake $column] }
lappend chains [snake [dict get $units fabric_clk]]
if {[llength $chains] != $::env(SCAN_CHAINS)} { error "built [llength $chains] chains" }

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
set lengths [lmap flops [lrange $chains 0 end-1] {llength $flops}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "core chains: $lengths"
puts "fabric chain: [llength [lindex $chains end]]"
if {$longest - $shortest > 0.05 * $longest} {
    error "core chains differ by more than 5%: $shortest to $longest"
}

estimate_parasitics -placement
report_stage 3_2_scan_stitch
save_stage 3_2_scan_stitch.odb

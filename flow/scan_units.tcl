proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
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
# feeds nothing but its own second stage and never ends a chain. The units are returned by the
# clock port that reaches them.
proc scan_units {} {
    set block [ord::get_db_block]
    set in_sync {}
    set units {core_clk {} fabric_clk {}}
    foreach path [module_paths sic_sync] {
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
    # Spare flops stay off the chains until a metal change puts one on.
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [$inst getName] in $in_sync} continue
        if {[string match spare_* [$inst getName]]} continue
        set domain [clock_port [net_of $inst CLK]]
        if {![dict exists $units $domain]} { error "[$inst getName] is clocked from '$domain'" }
        dict lappend units $domain [list $inst]
    }
    return $units
}

# Core chains hold equal shares of the core flops, cut between units, and the last chain holds
# the fabric flops.
proc cut_chains {core_units fabric_units} {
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
            lappend chains $column
            set column {}
            incr chain
        }
    }
    if {[llength $column]} { lappend chains $column }
    lappend chains $fabric_units
    if {[llength $chains] != $::env(SCAN_CHAINS)} { error "built [llength $chains] chains" }
    return $chains
}

proc check_chain_balance {chains} {
    set lengths [lmap flops [lrange $chains 0 end-1] {llength $flops}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "core chains: $lengths"
    puts "fabric chain: [llength [lindex $chains end]]"
    if {$longest - $shortest > 0.05 * $longest} {
        error "core chains differ by more than 5%: $shortest to $longest"
    }
}

# An instance on the core's edge nearest the port, level with the port's pin. A buffer that drives
# a port from there leaves the long route to the chain's last flop on its input, which the port
# budget does not see.
proc place_beside_port {inst port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "port $port not found" }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

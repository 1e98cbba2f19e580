# The tree builder takes each clock gate for a macro sink and delays the ungated registers to
# match the gates' estimated insertion. It counts the chain to the root of the register tree
# only, so the ungated registers come out about 150 ps after the gated branches, and no setting
# of the builder changes that. Here the chain is shortened, early gated branches get buffers
# ahead of their gate and late gates move up the tree, from measured arrivals at the slow
# corner, until every branch's mean arrival lies within CLOCK_BRANCH_TOLERANCE of the
# sink-weighted mean of all branches.

# Flops clocked from a net through buffers and inverters, stopping at clock gates.
proc branch_flops {net} {
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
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
    }
    return $flops
}

# Mean clock arrival at up to 60 evenly spaced flops of a branch.
proc mean_arrival {flops} {
    set step [expr {max(1, [llength $flops] / 60)}]
    set total 0.0
    set count 0
    for {set i 0} {$i < [llength $flops]} {incr i $step} {
        set pin [get_pins "[[lindex $flops $i] getName]/CLK"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} { error "no flop in a clock branch" }
    return [expr {$total / $count}]
}

# Branches of one clock: the ungated registers, and one for each clock gate.
proc clock_branches {root} {
    set branches [dict create ungated [branch_flops $root]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[clock_root [[$inst findITerm CLK] getNet]] ne $root} continue
        set flops [branch_flops [[$inst findITerm GCLK] getNet]]
        if {[llength $flops]} { dict set branches $inst $flops }
    }
    return $branches
}

proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc report_branches {clock branches} {
    set weighted 0.0
    set sinks 0
    set means [dict create]
    dict for {branch flops} $branches {
        set mean [mean_arrival $flops]
        dict set means $branch $mean
        set weighted [expr {$weighted + $mean * [llength $flops]}]
        incr sinks [llength $flops]
    }
    set target [expr {$weighted / $sinks}]
    dict for {branch mean} $means {
        set name [expr {$branch eq "ungated" ? "ungated" : [$branch getName]}]
        puts [format "%s branch %-58s %5d flops, mean arrival %6.1f ps (%+.1f)" $clock $name \
            [llength [dict get $branches $branch]] $mean [expr {$mean - $target}]]
    }
    return [list $target $means]
}

# The builder's delay chain, which starts on the clock port's net or behind the port's root
# buffer.
proc delay_chain {clock} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq "${clock}_root_buffer"} { set net [[[$iterm getInst] getFirstOutput] getNet] }
    }
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match delaybuf_* [$inst getName]]} { set next $inst }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next getFirstOutput] getNet]
    }
    return $chain
}

set tolerance $::env(CLOCK_BRANCH_TOLERANCE)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set buffer_count 0
set advanced {}
set delayed {}
foreach clock {core_clk fabric_clk} {
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    set branches [clock_branches $root]

    # Each round takes a buffer out of the delay chain while the ungated registers are late, and
    # puts one ahead of each early clock gate.
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        lassign [report_branches $clock $branches] target means
        set early {}
        set late_gates {}
        dict for {branch mean} $means {
            if {$branch eq "ungated"} continue
            if {$mean < $target - $tolerance && $branch ni $advanced} {
                lappend early $branch
            } elseif {$mean > $target + $tolerance && $branch ni $delayed} {
                lappend late_gates $branch
            }
        }
        set chain [delay_chain $clock]
        set late [expr {[llength $chain] && [dict get $means ungated] > $target + $tolerance}]
        if {!$late && [llength $early] == 0 && [llength $late_gates] == 0} break

        # remove_buffers strips every buffer when it is given none, so it gets exactly one here.
        if {$late} {
            set name [[lindex $chain end] getName]
            puts "$clock: round $round, $name taken out"
            remove_buffers [get_cells $name]
        }
        # A late gate moves up one tree level a round, onto the input net of the buffer that drives
        # it. A gate is either moved up or delayed, never both, so that rounds cannot undo each other.
        set moved 0
        foreach gate $late_gates {
            set gate_clock [$gate findITerm CLK]
            set driver ""
            foreach iterm [[$gate_clock getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
            $gate_clock connect [[$driver findITerm A] getNet]
            if {$gate ni $advanced} { lappend advanced $gate }
            incr moved
        }
        if {$moved} { puts "$clock: round $round, $moved late clock gates moved up one level" }

        # The buffers go in by odb, like the moves. insert_buffer on a gate left alone on its net
        # by a move ignores -net and leaves the parasitics inconsistent (EST-0104).
        foreach gate $early {
            lappend delayed $gate
            incr buffer_count
            set name clock_balance_$buffer_count
            set gate_clock [$gate findITerm CLK]
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set delayed_net [odb::dbNet_create $block ${name}_net]
            $delayed_net setSigType CLOCK
            [$buffer findITerm A] connect [$gate_clock getNet]
            [$buffer findITerm Y] connect $delayed_net
            $gate_clock connect $delayed_net
            set location [$gate getLocation]
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
        }
        puts "$clock: round $round, a buffer ahead of [llength $early] early clock gates"
    }
}
global_connect

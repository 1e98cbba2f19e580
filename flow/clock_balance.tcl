# The tree builder takes each clock gate for a macro sink and delays the ungated registers to
# match the gates' estimated insertion. It counts the chain to the root of the register tree
# only, so the ungated registers come out about 150 ps after the gated branches, and no setting
# of the builder changes that. Here the chain is shortened, early gated branches get buffers
# ahead of their gate and late gates move up the tree or lose such a buffer, from measured
# arrivals at the slow corner, until every branch's mean arrival lies within
# CLOCK_BRANCH_TOLERANCE of the sink-weighted mean of all branches, or of the branch above it for
# a gate inside another gate's branch.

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

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# Branches of one clock: the ungated registers, and one for each clock gate, a gate clocked
# from another gate's branch included.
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

# The term generator's history gate hangs on the lane gate's branch. Until run 14 the root was
# traced through buffers only, so that gate was no branch and no part of one, and in run 13 its
# flops were clocked 12 ps after the lane flops that launch into them.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [clock_driver $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return $net
}

# The gate whose branch clocks a gate, or empty for a gate on the clock's own tree
proc parent_gate {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![regexp {^(BUF|INV)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# A clock buffer that a move left without loads goes at once, with its net, since it would still
# load the net above it while the next rounds measure. Run 13 had none left at the end of the stage.
proc remove_idle_clock_buffer {buffer} {
    set net [[$buffer getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return 1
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

# Mean delay of the balance buffers in place, from input to output arrival
proc balance_buffer_delay {} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_balance_* [$inst getName]]} continue
        lappend delays [expr {[pin_arrival [$inst getName]/Y] - [pin_arrival [$inst getName]/A]}]
    }
    if {![llength $delays]} { return "" }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# The buffers go in by odb, like the moves. insert_buffer on a gate left alone on its net by a
# move ignores -net and leaves the parasitics inconsistent (EST-0104).
set balance_buffer_count 0
proc delay_gate {gate} {
    set block [ord::get_db_block]
    incr ::balance_buffer_count
    set name clock_balance_$::balance_buffer_count
    set gate_clock [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)] $name]
    set delayed_net [odb::dbNet_create $block ${name}_net]
    $delayed_net setSigType CLOCK
    [$buffer findITerm A] connect [$gate_clock getNet]
    [$buffer findITerm Y] connect $delayed_net
    $gate_clock connect $delayed_net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}

# Each round measures every branch and acts on those outside the tolerance. The ungated
# registers, when late, lose the last buffer of the delay chain. A late gate loses the balance
# buffer ahead of it, or moves up one level onto the input net of the buffer that drives it,
# with a balance buffer ahead of it where the move alone would overshoot. An early gate gets one
# more balance buffer. Each step is taken only where the arrival that it was measured to give
# brings the branch mean nearer the target. Run 11 moved gates without that test, and the MAC 1
# gate ended 31 ps early.
proc balance_clock {clock rounds} {
    set tolerance $::env(CLOCK_BRANCH_TOLERANCE)
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    set branches [clock_branches $root]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [report_branches $clock $branches] target means
        set buffer_delay [balance_buffer_delay]
        set chain [delay_chain $clock]
        set late [expr {[llength $chain] && [dict get $means ungated] > $target + $tolerance}]
        set actions [dict create]
        dict for {gate mean} $means {
            if {$gate eq "ungated"} continue
            # A gate inside another gate's branch is held to that branch, whose flops launch into
            # its own. Held to the common mean, the history branch could stand 12 ps late while
            # the lane branch stood 10 ps early, and their hold paths took buffers again.
            set parent [parent_gate $gate]
            set nested [expr {$parent ne "" && [dict exists $means $parent]}]
            set error [expr {$mean - ($nested ? [dict get $means $parent] : $target)}]
            if {abs($error) <= $tolerance} continue
            set gate_clock [$gate findITerm CLK]
            set driver [clock_driver [$gate_clock getNet]]
            # A gate behind the chain buffer that goes out this round moves up with it.
            if {$late && $driver eq [lindex $chain end]} continue
            set action ""
            if {$error < 0} {
                if {$buffer_delay eq "" || abs($error + $buffer_delay) < abs($error)} { set action delay }
            } elseif {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
                set gain [expr {[pin_arrival [$gate getName]/CLK] - [pin_arrival [$driver getName]/A]}]
                if {abs($error - $gain) < abs($error)} {
                    set action [expr {[string match clock_balance_* [$driver getName]] ? "undelay" : "move"}]
                } elseif {$buffer_delay ne "" && ![string match clock_balance_* [$driver getName]]
                        && abs($error - $gain + $buffer_delay) < abs($error)} {
                    set action "move delay"
                }
            }
            if {$action eq ""} {
                puts [format "%s: round %d, %s stays at %+.1f ps%s" $clock $round [$gate getName] $error \
                    [expr {$nested ? " from the branch above it" : ""}]]
                continue
            }
            dict set actions $gate [list $action $driver]
        }

        # A gate inside the branch of a gate that acts this round waits, since its arrival moves
        # with its parent's.
        dict for {gate entry} $actions {
            for {set parent [parent_gate $gate]} {$parent ne ""} {set parent [parent_gate $parent]} {
                if {![dict exists $actions $parent]} continue
                puts [format "%s: round %d, %s waits for %s" $clock $round [$gate getName] [$parent getName]]
                dict unset actions $gate
                break
            }
        }
        if {!$late && ![dict size $actions]} break

        # remove_buffers strips every buffer when it is given none, so it gets exactly one at a
        # time. Removals go ahead of the edits by odb, since after them the parasitics are
        # inconsistent for it (EST-0104).
        if {$late} {
            set name [[lindex $chain end] getName]
            puts "$clock: round $round, $name taken out"
            remove_buffers [get_cells $name]
        }
        set counts [dict create move 0 delay 0 undelay 0 removed 0]
        dict for {gate entry} $actions {
            lassign $entry action driver
            if {$action ne "undelay"} continue
            dict incr counts undelay
            remove_buffers [get_cells [$driver getName]]
        }
        dict for {gate entry} $actions {
            lassign $entry action driver
            foreach step $action {
                switch $step {
                    move {
                        [$gate findITerm CLK] connect [[$driver findITerm A] getNet]
                        if {[remove_idle_clock_buffer $driver]} { dict incr counts removed }
                    }
                    delay { delay_gate $gate }
                    undelay continue
                }
                dict incr counts $step
            }
        }
        puts [format "%s: round %d, %d gates moved up, %d delayed, %d balance buffers taken back, %d idle buffers removed%s" \
            $clock $round [dict get $counts move] [dict get $counts delay] [dict get $counts undelay] [dict get $counts removed] \
            [expr {$buffer_delay eq "" ? "" : [format ", buffer delay %.1f ps" $buffer_delay]}]]
    }
    global_connect
}

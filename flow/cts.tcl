source flow/common.tcl
source flow/mirroring.tcl
source flow/scan_units.tcl

# CORNERS
read_corners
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
# The tree's nets keep the default routing rule. With the builder's double spacing they
# extracted at 0.12 to 0.14 fF/um against the 0.19 that global route estimates. Routed, the
# lane branch then arrived 60 ps earlier than at global route and its launching flops only
# 30 ps earlier, which turned +5 ps of setup into -21 ps.
# The builder's dummy loads, some 1,000 buffers and inverters of 100 um2 in run 10, only even
# out the leaves' loads, and the branch balance below measures arrivals as built. They are left
# out for the area that the 52% outline lacks.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)

# TRUNK SINKS
# The builder can hang a flop on a trunk net, one that drives two or more buffers of the tree.
# Run 10 had one 60 um from its driver, at 82 ps of clock slew at SS. Each such flop moves to the
# nearest leaf under the same top net, before any repair sees its arrival. A leaf net that starts
# one chain of delay buffers is no trunk, and its flops stay.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_clock_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc buffer_tree_top {net} {
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![is_clock_buffer $driver]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

proc buffer_tree_nets {top} {
    set nets {}
    set pending [list $top]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $nets
}

proc net_sinks {net} {
    set flops {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} { lappend flops $iterm }
        if {[is_clock_buffer $inst]} { incr buffers }
    }
    return [list $flops $buffers]
}

set moved_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [net_sinks $net] flops buffers
    if {![llength $flops] || $buffers < 2} continue
    set leaves {}
    foreach candidate [buffer_tree_nets [buffer_tree_top $net]] {
        lassign [net_sinks $candidate] leaf_flops leaf_buffers
        if {[llength $leaf_flops] && $leaf_buffers < 2} { lappend leaves $candidate }
    }
    if {![llength $leaves]} continue
    foreach iterm $flops {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        foreach leaf $leaves {
            lassign [[clock_driver $leaf] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set target $leaf
            }
        }
        $iterm connect $target
        incr moved_sinks
        puts "[[$iterm getInst] getName] moved from trunk [$net getName] to leaf [$target getName], [format %.1f [um $nearest]] um from its driver"
    }
}
puts "trunk sinks moved to leaves: $moved_sinks"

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

# Each SRAM clock pin gets a buffer of its own beside it, a sibling of the nearest flop's leaf
# buffer, so that the pin sees the leaf's arrival without the leaf's load and slew.
set clock_buffer_count 0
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
    set leaf_driver ""
    foreach leaf_iterm [$leaf getITerms] {
        if {[$leaf_iterm isOutputSignal]} { set leaf_driver [$leaf_iterm getInst] }
    }
    if {$leaf_driver ne "" && [regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
        set master [$leaf_driver getMaster]
        set source [[$leaf_driver findITerm A] getNet]
    } else {
        set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
        set source $leaf
    }
    set name "sram_clock_buffer_$clock_buffer_count"
    incr clock_buffer_count
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block "${name}_net"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] behind $name ([$master getName]) on [$source getName], [format %.1f [um $nearest]] um from its flop"
}
global_connect

# LEGALIZE
estimate_parasitics -placement
detailed_placement

# TREE AS BUILT
# Port budgets count from the clock arrival at the registers, so the SDC is read again once the
# tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_arrivals
report_corner_slacks 4_1_cts.built

# CLOCK SLEW REPAIR
# The builder leaves a clock gate's output alone. A gate of the smallest size drove the lane
# branch's two root buffers 55 um apart at 188 ps of slew at SS. A driver with a pin over the
# SDC's clock-path limit grows a size at a time, before the branches are balanced. A clock port
# whose net is over gets a root buffer beside its pin.
set clock_slew_limit [clock_path_slew_limit]

proc clock_pin_slews {} {
    set block [ord::get_db_block]
    set tops {}
    foreach port {core_clk fabric_clk} { lappend tops [[$block findBTerm $port] getNet] }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend tops [[$inst findITerm GCLK] getNet] }
    }
    set pins [dict create]
    foreach top $tops {
        foreach net [buffer_tree_nets $top] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm }
            }
        }
    }
    set slews {}
    dict for {name iterm} $pins {
        lappend slews [list $name [get_property [get_pins $name] slew_max] $iterm]
    }
    return [lsort -real -decreasing -index 1 $slews]
}

proc clock_pins_over {slews limit} {
    return [lmap entry $slews { if {[lindex $entry 1] > $limit} { set entry } else continue }]
}

set clock_driver_sizes {
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

# A buffer at the largest size splits its loads with a twin on the same input net, at the same
# level of the tree, so that the loads keep their arrival. The loads are cut in two halves along
# their wider spread, and the twin stands at the centroid of its half. The half with the next
# delay chain buffer stays on the original driver, so that the balance still finds the chain.
# The original driver keeps its place. Moved to the centroid of its own half, a chain buffer
# stretched its input net, and in a run 14 trial five splits ran up the delay chain that way and
# left delaybuf_4_core_clk/A at 60.9 ps.
set clock_split_count 0
proc split_clock_driver {driver} {
    set block [ord::get_db_block]
    set net [[$driver getFirstOutput] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] < 2} { return 0 }
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $loads]
    set half [expr {[llength $ordered] / 2}]
    set kept [lrange $ordered 0 [expr {$half - 1}]]
    set moved [lrange $ordered $half end]
    foreach iterm $moved {
        if {[string match delaybuf_* [[$iterm getInst] getName]]} {
            lassign [list $moved $kept] kept moved
            break
        }
    }

    incr ::clock_split_count
    set name "clock_split_$::clock_split_count"
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $moved { $iterm connect $twin_net }
    $twin setLocation {*}[centroid $moved]
    $twin setPlacementStatus PLACED
    puts "clock slew: [llength $moved] of [llength $loads] loads of [$driver getName] on twin $name ([[$driver getMaster] getName])"
    return 1
}

# A clock gate at the largest size gets a buffer beside it that takes over its loads. The lane
# gate as ICGx5 drove the history gate's buffer 55 um away at 54.4 ps on the tree stage's
# estimate in run 13, which the repair left, and sign-off's extraction read 57.6 ps.
set clock_gate_buffer_count 0
proc buffer_clock_gate {gate} {
    set block [ord::get_db_block]
    set gate_net [[$gate findITerm GCLK] getNet]
    incr ::clock_gate_buffer_count
    set name "clock_gate_buffer_$::clock_gate_buffer_count"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
    set buffered [odb::dbNet_create $block "${name}_net"]
    $buffered setSigType CLOCK
    foreach load [$gate_net getITerms] {
        if {[$load isInputSignal]} { $load connect $buffered }
    }
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}

# One pass grows each driver with a pin over the target, or splits it at the largest size, and
# buffers a clock port or a gate at the largest size. Splits and moves change the input nets above, so passes repeat until
# none changes anything.
proc repair_clock_slews {target} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 4} {incr pass} {
        set repaired {}
        set changed 0
        foreach entry [clock_pins_over [clock_pin_slews] $target] {
            lassign $entry name slew iterm
            # A repair earlier in the pass can have mended this pin already.
            set slew [get_property [get_pins $name] slew_max]
            if {$slew <= $target} continue
            set net [$iterm getNet]
            set driver [clock_driver $net]
            if {$driver eq "" && [llength [$net getBTerms]]} {
                set port [[lindex [$net getBTerms] 0] getName]
                if {[$block findInst "${port}_root_buffer"] ne "NULL"} {
                    puts [format "clock slew: %s at %.1f ps behind the root buffer of %s, left" $name $slew $port]
                    continue
                }
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] "${port}_root_buffer"]
                set buffered [odb::dbNet_create $block "${port}_root_net"]
                $buffered setSigType CLOCK
                foreach load [$net getITerms] { $load connect $buffered }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $buffered
                place_beside_port $buffer $port
                estimate_parasitics -placement
                lappend repaired $port
                incr changed
                puts [format "clock slew: %s buffered at its port for %s at %.1f ps, now %.1f ps" $port $name $slew \
                    [get_property [get_pins $name] slew_max]]
                continue
            }
            if {$driver eq "" || $driver in $repaired} continue
            lappend repaired $driver
            set master [[$driver getMaster] getName]
            set position [lsearch $::clock_driver_sizes $master]
            if {$position < 0} {
                puts [format "clock slew: %s at %.1f ps behind %s (%s), which has no larger size here" $name $slew [$driver getName] $master]
                continue
            }
            set now $slew
            foreach larger [lrange $::clock_driver_sizes [expr {$position + 1}] end] {
                if {[string range $larger 0 2] ne [string range $master 0 2]} break
                replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$larger] 0]
                estimate_parasitics -placement
                incr changed
                set now [get_property [get_pins $name] slew_max]
                puts [format "clock slew: %s from %s to %s for %s at %.1f ps, now %.1f ps" [$driver getName] $master $larger $name $slew $now]
                if {$now <= $target} break
            }
            if {$now <= $target} continue
            if {[string match BUF* [[$driver getMaster] getName]] && [split_clock_driver $driver]} {
                estimate_parasitics -placement
                incr changed
                continue
            }
            if {[string match ICG* [[$driver getMaster] getName]]} {
                buffer_clock_gate $driver
                estimate_parasitics -placement
                incr changed
                puts [format "clock slew: %s at %.1f ps behind %s (%s), its loads on clock_gate_buffer_%d, now %.1f ps" $name $now \
                    [$driver getName] [[$driver getMaster] getName] $::clock_gate_buffer_count [get_property [get_pins $name] slew_max]]
                continue
            }
            puts [format "clock slew: %s at %.1f ps behind %s (%s), left" $name $now [$driver getName] [[$driver getMaster] getName]]
        }
        detailed_placement
        estimate_parasitics -placement
        if {!$changed} break
    }
}

# TARGET FROM THE ESTIMATE'S ERROR
# Placement estimates read clock pins low against extraction of the routed wires. On run 11 the
# worst pin of each clock net estimated at 40 ps or more read up to 1.154 times its estimate
# (make clock-slew-error), so the pins are repaired to the limit over 1.16.
set clock_slew_target [expr {$clock_slew_limit / (1.0 + $::env(CLOCK_SLEW_ESTIMATE_ERROR))}]
puts [format "clock slew target %.1f ps, limit %.0f ps" $clock_slew_target $clock_slew_limit]
repair_clock_slews $clock_slew_target

# BRANCH BALANCE
# Gates that move up the tree load the nets above them, so the slews are repaired once more,
# and the branches are measured again after that repair.
source flow/clock_balance.tcl
foreach clock {core_clk fabric_clk} {
    balance_clock $clock 8
}
detailed_placement
estimate_parasitics -placement
repair_clock_slews $clock_slew_target
foreach clock {core_clk fabric_clk} {
    balance_clock $clock 3
}
detailed_placement
estimate_parasitics -placement
repair_clock_slews $clock_slew_target
foreach clock {core_clk fabric_clk} {
    report_branches $clock [clock_branches [[$block findBTerm $clock] getNet]]
}
report_clock_arrivals
report_corner_slacks 4_1_cts.balanced

# SCAN ORDER
source flow/scan_order.tcl
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement

# PORT STEMS
# Hold repair delays the first driver on a path whose loads miss hold, which for an input is its
# port net, ahead of the port buffer and all its loads. In run 10 that put two hold buffers for
# the input stage's flops in front of the array's fetch gate enables, which then missed setup by
# 2.8 ps. Where a port buffer feeds both, its setup-critical loads move to a twin buffer on the
# port net, so that hold delay goes on the other branch only.
set stem_setup_limit 100.0
set stem_twins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set port_net [$bterm getNet]
    set port_loads [$port_net getITerms]
    if {[llength $port_loads] != 1} continue
    set buffer [[lindex $port_loads 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
    set hold_loads {}
    set setup_loads {}
    foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slack_max] < $stem_setup_limit} {
            lappend setup_loads $iterm
        } elseif {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
            lappend hold_loads $iterm
        }
    }
    if {![llength $hold_loads] || ![llength $setup_loads]} continue
    set name "[$buffer getName]_setup"
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    [$twin findITerm A] connect $port_net
    [$twin findITerm Y] connect $twin_net
    foreach iterm $setup_loads { $iterm connect $twin_net }
    lassign [$buffer getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr stem_twins
    puts "[$bterm getName]: [llength $setup_loads] setup-critical loads on $name, [llength $hold_loads] loads missing hold stay on [$buffer getName]"
}
puts "port stems split: $stem_twins"
global_connect
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# Shift goes first for its scan port budgets. Func is read last, and it times the scan inputs
# too, behind clock gates that shift leaves untimed.
foreach sdc [list $::env(SHIFT_SDC_FILE) $::env(SDC_FILE)] {
    read_sdc $sdc
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}

detailed_placement
optimize_mirroring_apart 4_1_cts
check_placement -verbose

save_stage 4_1_cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_arrivals
report_corner_slacks 4_1_cts
report_stage 4_1_cts

# Clock pin slew against the SDC's clock-path limit, worst over both corners.
set slews [clock_pin_slews]
puts [format "clock pins: %d, worst slew %.1f ps at %s, %d over the %.1f ps target, %d over %.0f ps" [llength $slews] \
    [lindex $slews 0 1] [lindex $slews 0 0] [llength [clock_pins_over $slews $clock_slew_target]] $clock_slew_target \
    [llength [clock_pins_over $slews $clock_slew_limit]] $clock_slew_limit]
foreach entry [lrange $slews 0 9] { puts [format "  %-64s %.1f ps" {*}[lrange $entry 0 1]] }

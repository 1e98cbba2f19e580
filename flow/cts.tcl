source flow/common.tcl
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
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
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

# BRANCH BALANCE
source flow/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
report_clock_arrivals
report_corner_slacks 4_1_cts.balanced

# SCAN ORDER
source flow/scan_order.tcl
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement

# HOLD REPAIR
# Shift goes first for its scan port budgets. Func is read last, and it times the scan inputs
# too, behind clock gates that shift leaves untimed.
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
report_clock_arrivals
report_corner_slacks 4_1_cts
report_stage 4_1_cts

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set failures 0

proc um {dbu} { return [expr {double($dbu) / $::scale}] }

proc verdict {ok what} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $what]
    if {!$ok} { incr ::failures }
}

proc macro {master key} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && $key in [split [$inst getName] /]} { return $inst }
    }
    error "no $master under $key"
}

proc box {object} {
    if {[catch {$object getBBox} b]} { set b $object }
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top

# OUTLINE AND UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set synthesized [exec awk {/^synthesized_cell_area_um2/ {print $2}} $::env(FLOORPLAN_REPORT)]
set spares [exec awk {/^spare_area_um2/ {print $2}} $::env(FLOORPLAN_REPORT)]
set rule_area [expr {($synthesized * (1 + $::env(CELL_GROWTH) / 100.0) + $spares + $macro_area) \
    / (($::env(CORE_UTILIZATION) - $::env(TAP_SHARE)) / 100.0)}]
set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
verdict [expr {$::env(CORE_UTILIZATION) == 52 && $::env(CORE_ASPECT_RATIO) == 1.6 && $spares > 0}] \
    "settings: utilization $::env(CORE_UTILIZATION)%, growth $::env(CELL_GROWTH)%, taps $::env(TAP_SHARE)%, spares $spares um2, ratio $::env(CORE_ASPECT_RATIO)"
verdict [expr {abs($core_area - $rule_area) <= 0.02 * $rule_area}] \
    [format "core %.0f um2 against %.0f um2 by the rule" $core_area $rule_area]
verdict [expr {abs($ratio - 1.6) <= 0.01}] [format "outline %.2f x %.2f um, width/height %.3f" \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $ratio]
verdict [expr {abs($utilization - 52) <= 5}] [format "placed utilization %.1f%%" $utilization]

# MACROS
set txcap [macro fakeram7_256x32 u_txcap_ram]
set rescap [macro fakeram7_256x32 u_rescap_ram]
set cg [macro fakeregfile_128x64 u_cg_ram]
set gram [macro fakeram_256x128 u_gram_ram]
foreach inst [list $txcap $rescap $cg $gram] expected {MY MY MY R0} {
    verdict [expr {[$inst getOrient] eq $expected && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
        "[$inst getName] orientation [$inst getOrient], [$inst getPlacementStatus]"
    lassign [box $inst] x0 y0 x1 y1
    verdict [expr {$y1 <= $core_top && $y1 > $core_top - 0.1}] "[$inst getName] top at the north core edge"
}
lassign [box $gram] x0 y0 x1 y1
verdict [expr {$x1 <= $core_right && $x1 > $core_right - 0.1}] "u_gram_ram flush with the east core edge"
set channels [list [expr {[lindex [box $rescap] 0] - [lindex [box $txcap] 2]}] \
    [expr {[lindex [box $cg] 0] - [lindex [box $rescap] 2]}]]
verdict [expr {[tcl::mathfunc::min {*}$channels] >= 10}] "channels east of the capture SRAMs: [lmap width $channels {format %.2f $width}] um"

set halo $::env(MACRO_HALO)
set intruders 0
foreach inst [list $txcap $rescap $cg $gram] {
    lassign [box $inst] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] \
        [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
    foreach row [$block getRows] {
        if {[overlaps [box $row] $keepout]} { incr intruders }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        if {[overlaps [box $cell] $keepout]} { incr intruders }
    }
}
verdict [expr {$intruders == 0}] "rows and cells within the $halo um macro halo: $intruders"

# PINS
proc side {bterm} {
    lassign [box $bterm] x0 y0 x1 y1
    if {$x0 <= $::die_left} { return west }
    if {$x1 >= $::die_right} { return east }
    if {$y0 <= $::die_bottom} { return south }
    if {$y1 >= $::die_top} { return north }
    return inside
}
set expected_sides {
    tx_* west dl_in_* west cancel_* east dl_out_* east rx_* north
    h* south irq south core_* south fabric_* south scan_* south
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found ""
    foreach {pattern edge} $expected_sides {
        if {[string match $pattern $name]} { set found $edge; break }
    }
    if {$found eq "" || [side $bterm] ne $found} { lappend misplaced "$name:[side $bterm]" }
}
verdict [expr {![llength $misplaced]}] "pin sides, misplaced: [lrange $misplaced 0 5]"

set band_bottom [expr {$core_bottom + $::env(BUS_BAND_BOTTOM)}]
set band_top [expr {[tcl::mathfunc::min {*}[lmap inst [list $txcap $rescap $cg] {lindex [box $inst] 1}]] - $halo}]
set unmatched 0
for {set i -1} {$i < 256} {incr i} {
    set input [expr {$i < 0 ? "dl_in_valid" : "dl_in_data\[$i\]"}]
    set output [expr {$i < 0 ? "dl_out_valid" : "dl_out_data\[$i\]"}]
    lassign [box [$block findBTerm $input]] - in_y0 - in_y1
    lassign [box [$block findBTerm $output]] - out_y0 - out_y1
    if {abs($in_y0 - $out_y0) > 0.001 || $in_y0 < $band_bottom || $in_y1 > $band_top} { incr unmatched }
}
verdict [expr {$unmatched == 0}] "bus pins at matching heights inside the band [format %.1f-%.1f $band_bottom $band_top] um, off: $unmatched"
set high 0
foreach bterm [$block getBTerms] {
    if {![string match tx_* [$bterm getName]] && ![string match cancel_* [$bterm getName]]} continue
    if {[lindex [box $bterm] 3] > $band_bottom} { incr high }
}
verdict [expr {$high == 0}] "transmit and cancellation pins below the bus band, above it: $high"

# LAYERS
set routing_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7" && $::env(SUPPLY_LAYERS) eq "M8 M9"}]
verdict $routing_ok "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply mesh on $::env(SUPPLY_LAYERS)"
set high_signal 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pin_layers $layer
            } elseif {$layer ni {M2 M3 M4 M5 M6 M7}} {
                incr high_signal
            }
        }
    }
}
verdict [expr {$high_signal == 0}] "signal pins on M2 to M7, others: $high_signal"
verdict [expr {[lsort -unique $supply_pin_layers] eq "M9"}] "supply pins on [lsort -unique $supply_pin_layers]"
# A supply shape under 1 um long is a patch that the grid generator puts at a via stack, not a strap.
# Run 13's grid has one on M7, 32 by 70 nm.
set strap_layers {}
set patches {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {max([$shape getDX], [$shape getDY]) < $scale} {
                lappend patches $layer
            } else {
                lappend strap_layers $layer
            }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
verdict [expr {"M8" in $strap_layers && "M9" in $strap_layers && "M7" ni $strap_layers}] "grid layers: $strap_layers"
puts "note  supply patches under 1 um: [llength $patches] on [lsort -unique $patches]"

# SCAN CHAINS
source flow/scan_units.tcl

# The next scan flop, or the scan_out port, that a net reaches through buffers and inverters.
proc scan_successor {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set next [scan_successor [net_of $inst Y]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}

set sync_first {}
set map [open $::env(MODULE_MAP)]
while {[gets $map line] >= 0} {
    lassign [split $line \t] path module
    if {$module ne "sic_sync"} continue
    foreach inst [$block getInsts] {
        if {[string match $path/meta_q* [$inst getName]]} { lappend sync_first [$inst getName] }
    }
}
close $map

set chained {}
set lengths {}
set chain_errors {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set next [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set flops {}
    while {[lindex $next 0] eq "flop" && [llength $flops] < 100000} {
        set inst [lindex $next 1]
        lappend flops $inst
        set next [scan_successor [net_of $inst QN]]
    }
    if {$next ne [list port "scan_out\[$chain\]"]} { lappend chain_errors "chain $chain ends at '$next'" }
    set domains [lsort -unique [lmap inst $flops {clock_port [net_of $inst CLK]}]]
    set want [expr {$chain < $::env(CORE_CHAINS) ? "core_clk" : "fabric_clk"}]
    if {$domains ne $want} { lappend chain_errors "chain $chain clocked by $domains" }
    if {[llength $flops] && [[lindex $flops end] getName] in $sync_first} {
        lappend chain_errors "chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths [llength $flops]
    foreach inst $flops { dict set chained [$inst getName] $chain }
}
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
set core_lengths [lrange $lengths 0 [expr {$::env(CORE_CHAINS) - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
verdict [expr {![llength $chain_errors]}] "chains from scan_in to scan_out in one domain each: [lrange $chain_errors 0 3]"
verdict [expr {$longest > 0 && $longest - $shortest <= 0.05 * $longest}] "core chains $shortest to $longest flops"
verdict [expr {![llength $off_chain]}] "scan flops on no chain: [llength $off_chain]"
verdict [expr {[llength $sync_first] > 0}] "synchronizer first stages found: [llength $sync_first]"

puts "chain lengths: $lengths"
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"

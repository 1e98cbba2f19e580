set failures 0

proc verdict {ok what} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $what]
    if {!$ok} { incr ::failures }
}

proc note {what} {
    puts [format "%-5s %s" "note" $what]
}

proc finish {} {
    if {$::failures} {
        puts "DESIGN FIGURES FAIL: $::failures"
        exit 1
    }
    puts "DESIGN FIGURES PASS"
    exit 0
}

# Anything that cannot be read ends the run as a failure.
proc unreadable {what} {
    verdict 0 $what
    finish
}

if {![info exists ::env(DESIGN_DB)] || ![file exists $::env(DESIGN_DB)]} {
    unreadable "database '[expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : {}}]' not found"
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
puts "database $::env(DESIGN_DB)"

proc um {dbu} { return [expr {double($dbu) / $::scale}] }

proc box {object} {
    if {[catch {$object getBBox} b]} { set b $object }
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

lassign [box [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]

# STAGE
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set tree_nets 0
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} { incr tree_nets }
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
puts "stage: [expr {$routed ? "routed" : "not routed"}], [expr {$tree_nets ? "clock tree of $tree_nets nets" : "no clock tree"}], $unplaced unplaced instances"
if {$unplaced} { unreadable "$unplaced instances are not placed, so no placement figure can be read" }

# CELL CLASSES
# Taps, fill and decap are physical cells. The rest are the standard cells that the Vt
# share counts.
proc cell_class {master} {
    if {[$master isBlock]} { return macro }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [$master getType] in {CORE_WELLTAP ENDCAP}} { return tap }
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} { return fill }
    return cell
}

set count [dict create L 0 R 0 SL 0]
set area [dict create macro 0.0 tap 0.0 fill 0.0 cell 0.0]
set unknown_vt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    dict set area $class [expr {[dict get $area $class] + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$class ne "cell"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr count $vt
    } else {
        lappend unknown_vt [$master getName]
    }
}

# SLVT SHARE
set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {[llength $unknown_vt]} { unreadable "cells of no known Vt: [lrange [lsort -unique $unknown_vt] 0 5]" }
if {$cells == 0} { unreadable "no standard cells" }
set slvt_share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "standard cells %d: LVT %d, RVT %d, SLVT %d" $cells [dict get $count L] [dict get $count R] [dict get $count SL]]
verdict [expr {$slvt_share <= 25.0}] [format "SLVT share %.1f%% of standard cells (limit 25%%)" $slvt_share]

# UTILIZATION
# The target is judged on the routed layout. Before routing the figure is reported only, since
# repair and the clock tree still add cells.
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set figure [format "utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2; target 52%% within one point)" \
    $utilization [dict get $area cell] [dict get $area tap] [dict get $area macro] $core_area]
if {$routed} {
    verdict [expr {abs($utilization - 52.0) <= 1.0}] $figure
} else {
    note "$figure, reported only before routing"
}

# OUTLINE
note [format "die %.3f x %.3f um, width/height %.4f; the 1.6 ratio is held by scripts/check_floorplan.tcl" \
    $die_width [expr {$die_top - $die_bottom}] [expr {$die_width / ($die_top - $die_bottom)}]]

# MACROS
# Orientation, the north and east edges and the capture channels are held by
# scripts/check_floorplan.tcl. Here the order along the north edge and the side that each
# SRAM's signal pins face are read from the layout.
proc find_macro {master key} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && $key in [split [$inst getName] /]} { lappend found $inst }
    }
    if {[llength $found] != 1} { unreadable "expected one $master under $key, found [llength $found]" }
    return [lindex $found 0]
}

# The mean x of the signal pin shapes, in the master's frame, is mirrored by the orientation.
proc pin_side {inst} {
    set master [$inst getMaster]
    set sum_x 0.0
    set shapes 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set sum_x [expr {$sum_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
                incr shapes
            }
        }
    }
    if {$shapes == 0} { unreadable "[$inst getName] has no signal pin shapes" }
    set position [expr {$sum_x / $shapes / [$master getWidth]}]
    switch [$inst getOrient] {
        R0 - MX { }
        MY - R180 { set position [expr {1 - $position}] }
        default { unreadable "[$inst getName] is turned [$inst getOrient]" }
    }
    return [expr {$position > 0.5 ? "east" : "west"}]
}

set txcap [find_macro fakeram7_256x32 u_txcap_ram]
set rescap [find_macro fakeram7_256x32 u_rescap_ram]
set cg [find_macro fakeregfile_128x64 u_cg_ram]
set gram [find_macro fakeram_256x128 u_gram_ram]
set order {}
set placed [lmap inst [list $txcap $rescap $cg $gram] key {u_txcap_ram u_rescap_ram u_cg_ram u_gram_ram} {
    list $key [lindex [box $inst] 0]
}]
foreach entry [lsort -real -index 1 $placed] { lappend order [lindex $entry 0] }
verdict [expr {$order eq {u_txcap_ram u_rescap_ram u_cg_ram u_gram_ram}}] "north SRAMs from west to east: $order"
foreach inst [list $txcap $rescap $gram] expected {east east west} {
    set side [pin_side $inst]
    verdict [expr {$side eq $expected}] "[$inst getName] ([$inst getOrient]) pins face $side, plan $expected"
}
note "[$cg getName] ([$cg getOrient]) pins face [pin_side $cg]"

# BUS STAGE COLUMNS
# Stage 1 lies near one third of the core width and stage 2 near two thirds, each within
# 5% of the die width.
foreach stage {1 2} {
    set target [expr {$core_left + $stage * ($core_right - $core_left) / 3}]
    set flops 0
    set far 0
    foreach inst [$block getInsts] {
        if {![string match u_bus/stage${stage}_* [$inst getName]]} continue
        incr flops
        lassign [box $inst] x0 - x1 -
        if {abs(($x0 + $x1) / 2 - $target) > 0.05 * $die_width} { incr far }
    }
    if {$flops == 0} { unreadable "no u_bus/stage${stage}_* flops" }
    verdict [expr {$far == 0}] [format "bus stage %d: %d flops near x = %.1f um, %d farther" $stage $flops $target $far]
}

# PIN PLACES
# Sides are held by scripts/check_floorplan.tcl. Here the receive pins must lie on the north
# edge beside the residual capture SRAM, that is between it and the CG SRAM, and the AHB-Lite
# pins around the middle of the south edge.
lassign [box $rescap] - - rescap_right -
lassign [box $cg] cg_left - - -
set outside {}
set ahb_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [box $bterm] x0 - x1 -
    if {[string match rx_* $name] && ($x0 < $rescap_right || $x1 > $cg_left)} { lappend outside $name }
    if {[regexp {^(h[a-z]+|irq)} $name]} { lappend ahb_x [expr {($x0 + $x1) / 2}] }
}
verdict [expr {![llength $outside]}] [format "rx_ pins between x = %.1f and %.1f um, outside: %d %s" \
    $rescap_right $cg_left [llength $outside] [lrange $outside 0 3]]
if {![llength $ahb_x]} { unreadable "no AHB-Lite pins" }
set ahb_mean [expr {[tcl::mathop::+ {*}$ahb_x] / [llength $ahb_x]}]
verdict [expr {abs($ahb_mean - $die_width / 2) <= 0.1 * $die_width}] \
    [format "AHB-Lite pins centred at x = %.1f um, die middle %.1f um" $ahb_mean [expr {$die_width / 2}]]

# ROUTING LAYERS
# Signals route on M1 to M7 and the supply straps stand on M8 and M9. Every wire
# path of the signal nets is read, and the supply nets' special wires by layer.
if {$routed} {
    set signal_layers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                dict incr signal_layers [[$decoder getLayer] getName]
            }
        }
    }
    set allowed {M1 M2 M3 M4 M5 M6 M7}
    set above [lmap layer [dict keys $signal_layers] { if {$layer ni $allowed} { set layer } else continue }]
    set counts [lmap layer [lsort [dict keys $signal_layers]] { format "%s %d" $layer [dict get $signal_layers $layer] }]
    verdict [expr {![llength $above]}] "signal wire paths by layer: [join $counts {, }]; outside M1 to M7: [llength $above] layers $above"

    set supply_layers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} { dict incr supply_layers [[$shape getTechLayer] getName] }
            }
        }
    }
    set counts [lmap layer [lsort [dict keys $supply_layers]] { format "%s %d" $layer [dict get $supply_layers $layer] }]
    verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
        "supply wires by layer: [join $counts {, }]; straps on M8 and M9"
} else {
    note "routing layers are read on the routed database only"
}

# CLOCK TREE
# Insertion delay is read by scripts/clock_insertion.tcl, in one session a corner with the
# extracted parasitics, as the timing models are written.
if {!$tree_nets} { note "no clock tree yet" }
finish

proc stop {what} {
    puts "HOLD CLASSES FAIL: $what"
    exit 1
}

foreach name {HOLD_DB HOLD_SPEF HOLD_FUNC_SDC HOLD_SHIFT_SDC} {
    if {![info exists ::env($name)]} { stop "$name not given" }
    if {$name eq "HOLD_SPEF" && $::env($name) eq "estimate"} continue
    if {![file exists $::env($name)]} { stop "$name $::env($name) not found" }
}
source scripts/common.tcl
if {[catch {read_corner_views FF} message]} { stop $message }
read_db $::env(HOLD_DB)
set ::clock_tree_built 1

# PARASITICS
# The tree stage is read on its own placement estimates, with its clock wire layer.
if {$::env(HOLD_SPEF) eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $::env(HOLD_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# The unit of an instance is the first two levels of its hierarchy path, and a port is its own.
proc unit {pin} {
    set path [split [get_full_name $pin] /]
    if {[llength $path] == 1} { return port }
    set levels [lrange $path 0 end-2]
    if {![llength $levels]} { return top }
    return [join [lrange $levels 0 1] /]
}

proc endpoint_class {pin} {
    if {[llength [split [get_full_name $pin] /]] == 1} { return other }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { return "SRAM input" }
    switch [get_property $pin lib_pin_name] {
        SI { return "scan SI" }
        D { return "functional D" }
    }
    return other
}

proc median {values} {
    if {![llength $values]} { return 0.0 }
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Distance between the centres of two instances, empty where either pin is a port
proc distance {from to} {
    set centres {}
    foreach pin [list $from $to] {
        if {[llength [split [get_full_name $pin] /]] == 1} { return "" }
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lassign $centres x1 y1 x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

# HOLD CELLS BY MASTER
set hold_cells [dict create]
set by_master [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} continue
    set master [$inst getMaster]
    dict set hold_cells $cell [master_area $master]
    if {![dict exists $by_master [$master getName]]} { dict set by_master [$master getName] {0 0.0} }
    lassign [dict get $by_master [$master getName]] count area
    dict set by_master [$master getName] [list [incr count] [expr {$area + [master_area $master]}]]
}
set total_area 0.0
dict for {cell area} $hold_cells { set total_area [expr {$total_area + $area}] }
puts [format "HOLD CELLS: %d, %.1f um2 in %s, parasitics %s" [dict size $hold_cells] $total_area $::env(HOLD_DB) $::env(HOLD_SPEF)]
puts "  by master"
foreach {name figures} [lsort -stride 2 -index {1 0} -integer -decreasing $by_master] {
    puts [format "    %-26s %6d cells %8.1f um2" $name {*}$figures]
}

# TIGHTEST HOLD PATH
# Each hold cell protects the endpoint of the tightest hold path through it at FF, in whichever
# mode that path is tighter. Skew is the capture clock's arrival less the arrival at the
# startpoint, which for a port is its reference register's clock arrival plus the input delay.
# The data delay runs from the startpoint to the endpoint, hold cells included.
set worst [dict create]
foreach mode {shift func} sdc [list $::env(HOLD_SHIFT_SDC) $::env(HOLD_FUNC_SDC)] {
    read_sdc $sdc
    set traced 0
    dict for {cell area} $hold_cells {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        set path_end [lindex [find_timing_paths -path_delay min -through $pin -sort_by_slack -group_path_count 1] 0]
        if {$path_end eq ""} continue
        incr traced
        set slack [get_property $path_end slack]
        if {[dict exists $worst $cell] && [lindex [dict get $worst $cell] 0] <= $slack} continue
        set launch [get_property [lindex [get_property $path_end points] 0] arrival]
        set capture [sta::time_sta_ui [[$path_end target_clk_path] arrival]]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set hold_time [sta::time_sta_ui [$path_end margin]]
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        dict set worst $cell [list $slack $mode $start $end [expr {$capture - $launch}] [distance $start $end] \
            [expr {$arrival - $launch}] $hold_time]
    }
    puts "  $mode: $traced hold cells with a hold path through them"
}

# BY ENDPOINT CLASS
set untraced {}
set classes [dict create]
set units [dict create]
dict for {cell area} $hold_cells {
    if {![dict exists $worst $cell]} {
        lappend untraced [get_full_name $cell]
        continue
    }
    lassign [dict get $worst $cell] slack mode start end skew span delay hold_time
    set class [endpoint_class $end]
    dict lappend classes $class [list $area [get_full_name $end] $mode $skew $span $delay $hold_time]
    if {$class eq "functional D"} {
        dict lappend units "[unit $start] -> [unit $end]" [list $area [get_full_name $end] $skew $delay]
    }
}

puts "  by class of the endpoint protected, tightest path at FF, medians over the hold cells"
puts [format "    %-14s %6s %9s %9s %6s %6s %10s %10s %10s %10s" class cells um2 endpoints shift func skew \
    "hold time" "data delay" span]
foreach class {"scan SI" "SRAM input" "functional D" other} {
    if {![dict exists $classes $class]} {
        puts [format "    %-14s %6d %9.1f %9d %6d %6d %10s %10s %10s %10s" $class 0 0.0 0 0 0 - - - -]
        continue
    }
    set entries [dict get $classes $class]
    set area 0.0
    foreach entry $entries { set area [expr {$area + [lindex $entry 0]}] }
    set endpoints [llength [lsort -unique [lmap entry $entries { lindex $entry 1 }]]]
    set shift [llength [lsearch -all -exact -index 2 $entries shift]]
    set spans [lmap entry $entries { if {[lindex $entry 4] eq ""} continue; lindex $entry 4 }]
    set span [expr {[llength $spans] ? [format "%7.1f um" [median $spans]] : "-"}]
    puts [format "    %-14s %6d %9.1f %9d %6d %6d %7.1f ps %7.1f ps %7.1f ps %10s" $class [llength $entries] $area \
        $endpoints $shift [expr {[llength $entries] - $shift}] [median [lmap entry $entries { lindex $entry 3 }]] \
        [median [lmap entry $entries { lindex $entry 6 }]] [median [lmap entry $entries { lindex $entry 5 }]] $span]
}

puts "  functional D endpoints by launching and capturing unit"
set ranked [lsort -integer -decreasing -index 1 [lmap {pair entries} $units { list $pair [llength $entries] $entries }]]
foreach entry $ranked {
    lassign $entry pair count entries
    set area 0.0
    foreach item $entries { set area [expr {$area + [lindex $item 0]}] }
    set endpoints [llength [lsort -unique [lmap item $entries { lindex $item 1 }]]]
    puts [format "    %-54s %5d cells %6.1f um2 %4d endpoints, median skew %6.1f ps, data delay %6.1f ps" $pair \
        $count $area $endpoints [median [lmap item $entries { lindex $item 2 }]] [median [lmap item $entries { lindex $item 3 }]]]
}

# VERDICT
# A hold cell without a hold path through it in either mode cannot be given a cause.
foreach name [lsort $untraced] {
    puts "FAIL  $name: no hold path through it in either mode"
}
if {[llength $untraced]} { stop "[llength $untraced] of [dict size $hold_cells] hold cells reach no hold endpoint" }
puts [format "HOLD CLASSES PASS: %d hold cells, %.1f um2, each traced to the endpoint that it protects" \
    [dict size $hold_cells] $total_area]

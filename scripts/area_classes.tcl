proc stop {what} {
    puts "AREA CLASSES FAIL: $what"
    exit 1
}

foreach name {AREA_RESULTS} {
    if {![info exists ::env($name)] || ![file isdirectory $::env($name)]} { stop "$name not given or not a folder" }
}
set results $::env(AREA_RESULTS)
set stages {3_3_detail_place 4_1_cts 5_1_global_route 5_2_detail_route 5_3_eco 6_final}
foreach stage $stages {
    if {![file exists $results/$stage.odb]} { stop "$results/$stage.odb not found" }
}

# CLASS RULES
# Names as the tools give them: the spare cells of the detail placement stage, the tree builder,
# the SRAM clock buffers, branch balance, twins and root buffer of the tree stage, hold and setup
# repair, repair_design and buffer_ports, and the scan stitch. Repair puts its cells into the scope
# of the net that it buffers, so a rule may match the leaf name.
set class_rules {
    spare       {^spare_}
    clock       {^(clkbuf|clkinv|clkload|delaybuf_|sram_clock_|clock_balance_|clock_split_|clock_gate_buffer_|core_clk_root_buffer)}
    hold        {^hold[0-9]+$}
    electrical  {^(wire|max_cap|max_length|max_fanout|slew|load_slew|input|output)[0-9]+$}
    timing      {^(rebuffer|split|clone|gate_clone)[0-9]+$|_setup$}
    scan        {^(scan_out_buffer_|scan_en_buffer$)}
}
set classes {clock hold electrical timing scan spare}

proc cell_class {name master} {
    if {[string match TAPCELL* $master]} { return tap }
    if {[regexp {^(FILLER|DECAP)} $master]} { return fill }
    set leaf [lindex [split $name /] end]
    foreach {class rule} $::class_rules {
        if {[regexp $rule $name] || [regexp $rule $leaf]} { return $class }
    }
    return rest
}

# Name prefix for the tallies, digits folded. A tool's own prefix counts whole, else the leaf name.
proc name_prefix {name} {
    if {[regexp {^([^/0-9]+)[0-9]} $name -> head]} { return ${head}N }
    set leaf [lindex [split $name /] end]
    regsub -all {[0-9]+} $leaf N leaf
    return $leaf
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Scan flops count their extra area over the plain flop of the same threshold voltage.
proc scan_extra {db master} {
    set name [$master getName]
    if {![regexp {^SDF[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$} $name -> vt]} { return 0.0 }
    if {![dict exists $::plain_flop $vt]} {
        set plain [$db findMaster DFFHQNx1_ASAP7_75t_$vt]
        if {$plain eq "NULL"} { stop "no DFFHQNx1_ASAP7_75t_$vt to weigh $name against" }
        dict set ::plain_flop $vt [master_area $plain]
    }
    return [expr {[master_area $master] - [dict get $::plain_flop $vt]}]
}

# STAGES
set placed_area [dict create]
set rows {}
foreach stage $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db $results/$stage.odb
    set block [[$db getChip] getBlock]
    set ::dbu [$block getDbUnitsPerMicron]
    set ::plain_flop [dict create]

    set area [dict create]
    set count [dict create]
    foreach class [concat $classes rest tap fill sram] {
        dict set area $class 0.0
        dict set count $class 0
    }
    set scan_flops 0
    set scan_extra_area 0.0
    set resize 0.0
    set new_rest [dict create]
    set class_prefixes [dict create]
    set seen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set cell_area [master_area $master]
        if {[$master isBlock]} {
            set class sram
        } else {
            set class [cell_class $name [$master getName]]
        }
        dict set area $class [expr {[dict get $area $class] + $cell_area}]
        dict incr count $class
        if {$class in {tap fill sram}} continue
        if {$class ne "rest"} {
            set key "$class [name_prefix $name]"
            if {![dict exists $class_prefixes $key]} { dict set class_prefixes $key {0 0.0} }
            lassign [dict get $class_prefixes $key] n a
            dict set class_prefixes $key [list [incr n] [expr {$a + $cell_area}]]
        }
        set extra [expr {$class eq "rest" ? [scan_extra $db $master] : 0.0}]
        if {$extra != 0.0} {
            incr scan_flops
            set scan_extra_area [expr {$scan_extra_area + $extra}]
        }
        if {$stage eq "3_3_detail_place"} {
            dict set placed_area $name $cell_area
        } elseif {[dict exists $placed_area $name]} {
            dict set seen $name 1
            set resize [expr {$resize + $cell_area - [dict get $placed_area $name]}]
        } elseif {$class eq "rest"} {
            set prefix [name_prefix $name]
            if {![dict exists $new_rest $prefix]} { dict set new_rest $prefix {0 0.0} }
            lassign [dict get $new_rest $prefix] n a
            dict set new_rest $prefix [list [incr n] [expr {$a + $cell_area}]]
        }
    }

    # The scan extra moves from the rest, where the flops stand, to scan.
    dict set area scan [expr {[dict get $area scan] + $scan_extra_area}]
    dict set area rest [expr {[dict get $area rest] - $scan_extra_area}]

    set removed 0
    set removed_area 0.0
    if {$stage ne "3_3_detail_place"} {
        dict for {name cell_area} $placed_area {
            if {![dict exists $seen $name]} {
                incr removed
                set removed_area [expr {$removed_area + $cell_area}]
            }
        }
    }

    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $::dbu / $::dbu}]
    set standard 0.0
    foreach class [concat $classes rest] {
        set standard [expr {$standard + [dict get $area $class]}]
    }
    set placed_cells [expr {$standard + [dict get $area tap]}]
    # Utilization as the outline target counts it, SRAMs included.
    set utilization [expr {100.0 * ($placed_cells + [dict get $area sram]) / $core_area}]

    puts "STAGE $stage: core [format %.1f $core_area] um2, SRAM [format %.1f [dict get $area sram]] um2 in [dict get $count sram] macros"
    foreach class [concat $classes rest tap fill] {
        puts [format "  %-10s %6d cells %10.1f um2" $class [dict get $count $class] [dict get $area $class]]
    }
    foreach class $classes {
        set tally [lsort -real -decreasing -index 2 [lmap {key figures} $class_prefixes {
            if {[lindex $key 0] ne $class} continue
            list [lindex $key 1] {*}$figures
        }]]
        if {[llength $tally]} {
            puts "  $class names: [join [lmap entry [lrange $tally 0 5] { format {%s %d (%.1f um2)} {*}$entry }] {, }]"
        }
    }
    puts [format "  scan flops %d, %.1f um2 over plain flops, counted in scan" $scan_flops $scan_extra_area]
    if {$stage ne "3_3_detail_place"} {
        puts [format "  cells kept from placement grew by %.1f um2 in resizing, %d placed cells (%.1f um2) are gone" $resize $removed $removed_area]
        set ranked [lsort -real -decreasing -index 2 [lmap {prefix figures} $new_rest { list $prefix {*}$figures }]]
        puts "  unclassified cells added after placement, by name prefix:"
        if {![llength $ranked]} { puts "    none" }
        foreach entry [lrange $ranked 0 14] {
            lassign $entry prefix n a
            puts [format "    %-40s %6d cells %9.1f um2" $prefix $n $a]
        }
    }
    lappend rows [list $stage {*}[lmap class [concat $classes rest] { dict get $area $class }] $resize \
        $standard [expr {$standard - [dict get $area spare]}] [dict get $area tap] [dict get $area fill] $utilization]
    odb::dbDatabase_destroy $db
}

# SYNTHESIZED NETLIST
# The netlist keeps the hierarchy, so each module counts once for every instance of it. Cell areas
# come from the masters of the placed database.
set synth_area ""
if {[file exists $results/1_synth.v]} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $results/3_3_detail_place.odb
    set ::dbu [[[$db getChip] getBlock] getDbUnitsPerMicron]
    set module_cells [dict create]
    set module_children [dict create]
    set module ""
    set handle [open $results/1_synth.v]
    while {[gets $handle line] >= 0} {
        if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
            dict set module_cells $module {0 0.0}
            dict set module_children $module {}
            continue
        }
        if {[regexp {^endmodule} $line]} { set module ""; continue }
        if {$module eq "" || ![regexp {^\s+(\S+)\s+\S+\s*\(} $line -> type]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $type]} {
            set master [$db findMaster $type]
            if {$master eq "NULL"} { stop "1_synth.v uses $type, which the library does not hold" }
            lassign [dict get $module_cells $module] n a
            dict set module_cells $module [list [incr n] [expr {$a + [master_area $master]}]]
        } elseif {![string match fake* $type]} {
            dict lappend module_children $module $type
        }
    }
    close $handle

    proc module_total {module} {
        if {![dict exists $::module_cells $module]} { stop "1_synth.v instantiates $module, which it does not define" }
        lassign [dict get $::module_cells $module] n a
        foreach child [dict get $::module_children $module] {
            lassign [module_total $child] child_n child_a
            set n [expr {$n + $child_n}]
            set a [expr {$a + $child_a}]
        }
        return [list $n $a]
    }
    lassign [module_total sic_top] synth_cells synth_area
    if {!$synth_cells} { stop "no standard cells read from $results/1_synth.v" }
    puts [format "STAGE 1_synth: %d standard cells in %d modules, %.1f um2" $synth_cells [dict size $module_cells] $synth_area]
    odb::dbDatabase_destroy $db
} else {
    puts "STAGE 1_synth: not read, $results/1_synth.v not found"
}

# TABLE
set header [list stage {*}$classes rest resized "std cells" "no spare" taps fill "util %"]
puts ""
puts [format "%-18s %9s %9s %10s %9s %9s %9s %10s %9s %10s %10s %8s %9s %7s" {*}$header]
if {$synth_area ne ""} {
    puts [format "%-18s %9s %9s %10s %9s %9s %9s %10s %9s %10.1f %10s %8s %9s %7s" 1_synth - - - - - - - - $synth_area - - - -]
}
foreach row $rows {
    puts [format "%-18s %9.1f %9.1f %10.1f %9.1f %9.1f %9.1f %10.1f %+9.1f %10.1f %10.1f %8.1f %9.1f %7.1f" {*}$row]
}

# SLACK AT SS
# Cells whose every output sees more than 100 ps of setup slack in functional mode at SS, and the
# area that the smallest drive of each cell's function that the flow may use would save. Clock
# tree, taps and fill are left out.
if {![info exists ::env(AREA_SPEF)] || $::env(AREA_SPEF) eq ""} {
    puts "SLACK: not measured, no AREA_SPEF given"
    puts "AREA CLASSES DONE"
    exit 0
}
foreach name {AREA_SPEF AREA_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { stop "$name not given or not found" }
}
source scripts/common.tcl
if {[catch {read_corner_views SS} message]} { stop $message }
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(AREA_SDC)
read_spef $::env(AREA_SPEF)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Smallest master of each function that the flow may use, by name without its drive strength
if {![info exists ::env(FLOW_DONT_USE)]} { stop "FLOW_DONT_USE not given" }
set smallest [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![regexp {^(.+?)x[0-9p]+(_ASAP7_75t_(?:L|R|SL))$} [$master getName] -> base vt]} continue
        set excluded 0
        foreach pattern $::env(FLOW_DONT_USE) {
            if {[string match $pattern [$master getName]]} { set excluded 1 }
        }
        if {$excluded} continue
        set function $base$vt
        set cell_area [master_area $master]
        if {![dict exists $smallest $function] || $cell_area < [dict get $smallest $function]} {
            dict set smallest $function $cell_area
        }
    }
}

set slack_limit 100.0
set slack_area [dict create]
set slack_saving [dict create]
set slack_count [dict create]
set untimed 0
set untimed_area 0.0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set class [cell_class [$inst getName] [$master getName]]
    if {$class in {clock tap fill}} continue
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $pin] in {"" NULL}} continue
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} continue
    set cell_area [master_area $master]
    if {$worst > 1e20} {
        incr untimed
        set untimed_area [expr {$untimed_area + $cell_area}]
        continue
    }
    if {$worst <= $slack_limit} continue
    set saving 0.0
    if {[regexp {^(.+?)x[0-9p]+(_ASAP7_75t_(?:L|R|SL))$} [$master getName] -> base vt] && [dict exists $smallest $base$vt]} {
        set saving [expr {max(0.0, $cell_area - [dict get $smallest $base$vt])}]
    }
    dict incr slack_count $class
    dict set slack_area $class [expr {([dict exists $slack_area $class] ? [dict get $slack_area $class] : 0.0) + $cell_area}]
    dict set slack_saving $class [expr {([dict exists $slack_saving $class] ? [dict get $slack_saving $class] : 0.0) + $saving}]
}
puts ""
puts "SLACK 6_final, func at SS: cells with more than $slack_limit ps of setup slack at every output"
set total_area 0.0
set total_saving 0.0
foreach class [concat $classes rest] {
    if {![dict exists $slack_count $class]} continue
    puts [format "  %-10s %6d cells %9.1f um2, %8.1f um2 at the smallest drive" $class \
        [dict get $slack_count $class] [dict get $slack_area $class] [dict get $slack_saving $class]]
    set total_area [expr {$total_area + [dict get $slack_area $class]}]
    set total_saving [expr {$total_saving + [dict get $slack_saving $class]}]
}
puts [format "  all        %9.1f um2, %.1f um2 at the smallest drive" $total_area $total_saving]
puts [format "  %d cells (%.1f um2) have no timed output path in this mode" $untimed $untimed_area]
puts "AREA CLASSES DONE"

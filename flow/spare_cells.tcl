set spare_block [ord::get_db_block]
set spare_reach [dbu [expr {$::env(SPARE_FLOP_DISTANCE) - $::env(SPARE_PLACEMENT_MARGIN)}]]
lassign [lmap value [core_box] {dbu $value}] spare_left spare_bottom spare_right spare_top

# KEEP-OUTS
# Macros with their halo, where no row runs, and the bus stage regions, which take only their
# own flops.
set spare_keepouts {}
set halo [dbu $::env(MACRO_HALO)]
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$spare_block getRegions] {
    foreach box [$region getBoundaries] {
        lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_keepout_at {x y} {
    foreach box $::spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $box }
    }
    return ""
}

proc spare_in_core {x y} {
    return [expr {$x >= $::spare_left && $x <= $::spare_right && $y >= $::spare_bottom && $y <= $::spare_top}]
}

proc spare_near {x y points limit} {
    foreach point $points {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $limit} { return 1 }
    }
    return 0
}

# GRID
# Manhattan circles of radius r around the points of a staggered grid, pitch r with every other
# point left out, tile the plane, so every point of the core lies within r of a grid point. Grid
# points outside the core move onto its edge, which only brings them nearer to the core's cells.
set spare_points {}
set columns [expr {int(ceil(double($spare_right - $spare_left) / $spare_reach)) + 1}]
set rows [expr {int(ceil(double($spare_top - $spare_bottom) / $spare_reach)) + 1}]
for {set row -1} {$row <= $rows} {incr row} {
    for {set column -1} {$column <= $columns} {incr column} {
        if {($row + $column) % 2} continue
        set grid_x [expr {$spare_left + $column * $spare_reach}]
        set grid_y [expr {$spare_bottom + $row * $spare_reach}]
        set x [expr {min(max($grid_x, $spare_left), $spare_right)}]
        set y [expr {min(max($grid_y, $spare_bottom), $spare_top)}]
        if {abs($x - $grid_x) + abs($y - $grid_y) >= $spare_reach} continue
        lappend spare_points [list $x $y]
    }
}

# A point in a keep-out moves to the nearest free spot beside it, when that is within half a pitch,
# and is dropped otherwise. A point within half a pitch of one already kept is dropped too.
set kept {}
set step [dbu 0.54]
foreach point $spare_points {
    lassign $point x y
    set box [spare_keepout_at $x $y]
    if {$box ne ""} {
        lassign $box x0 y0 x1 y1
        set best ""
        foreach candidate [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
            [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]] {
            lassign $candidate cx cy
            if {![spare_in_core $cx $cy] || [spare_keepout_at $cx $cy] ne ""} continue
            set moved [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $moved < [lindex $best 0]} { set best [list $moved $cx $cy] }
        }
        if {$best eq "" || [lindex $best 0] > $spare_reach / 2} continue
        lassign $best -> x y
    }
    if {[spare_near $x $y $kept [expr {$spare_reach / 2}]]} continue
    lappend kept [list $x $y]
}
set spare_points $kept

# COVERAGE
# The rows are sampled every SPARE_SAMPLE_STEP. A sample beyond the reach of every point gets a
# point of its own, moved out of a bus stage column if it falls in one, until every sample is
# covered. This closes the gaps that moved and dropped points leave along macros and columns.
set sample_step [dbu $::env(SPARE_SAMPLE_STEP)]
set samples {}
set last_y ""
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$spare_block getRows]] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$last_y ne "" && $y - $last_y < $sample_step && $y != $last_y} continue
    set last_y $y
    for {set x [$box xMin]} {$x < [$box xMax] + $sample_step} {incr x $sample_step} {
        lappend samples [list [expr {min($x, [$box xMax])}] $y]
    }
}
set uncovered [lmap sample $samples {
    if {[spare_near {*}$sample $spare_points $spare_reach]} continue
    set sample
}]
set added 0
while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] x y
    set box [spare_keepout_at $x $y]
    if {$box ne ""} {
        lassign $box x0 y0 x1 y1
        set x [expr {$x - $x0 < $x1 - $x ? $x0 - $step : $x1 + $step}]
    }
    lappend spare_points [list $x $y]
    incr added
    set uncovered [lmap sample $uncovered {
        if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $spare_reach} continue
        set sample
    }]
}
puts [format "spare cells: pitch %.2f um, %d groups, %d added for coverage, %d row samples" \
    [um $spare_reach] [llength $spare_points] $added [llength $samples]]

# GROUPS
# Each group's cells stand in three rows around its point, the first of the mix (the flop) at the
# centre, so that legalizing moves them little. Every input is tied to one of the group's tie cells, SPARE_TIE_FANOUT
# inputs to a tie, and no output is connected.
set db [ord::get_db]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pin [[lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set mterm } else continue
}] 0] getName]
regexp {^[A-Z]+} $::env(SPARE_TIE_CELL) tie_function
set tie_function [string tolower $tie_function]
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_cells {}

proc spare_tie_net {group} {
    set count [llength [dict get $::group_ties $group]]
    set tie [odb::dbInst_create $::spare_block $::tie_master "spare_${group}_${::tie_function}_$count"]
    set net [odb::dbNet_create $::spare_block "spare_${group}_tie_$count"]
    [$tie findITerm $::tie_pin] connect $net
    dict lappend ::group_ties $group $tie
    return $net
}

set group_ties [dict create]
set group_centres {}
for {set index 0} {$index < [llength $spare_points]} {incr index} {
    set group [format g%03d $index]
    lassign [lindex $spare_points $index] x y
    dict set group_ties $group {}
    set members {}
    foreach {function master_name count} $::env(SPARE_MIX) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare master $master_name not found" }
        for {set n 0} {$n < $count} {incr n} {
            lappend members [odb::dbInst_create $spare_block $master "spare_${group}_${function}_$n"]
        }
    }

    set net ""
    set loads 0
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$net eq "" || $loads == $::env(SPARE_TIE_FANOUT)} {
                set net [spare_tie_net $group]
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
    }
    set members [concat $members [dict get $group_ties $group]]

    set row_y [expr {$spare_bottom + (($y - $spare_bottom) / $row_height) * $row_height}]
    set widths {0 0 0}
    set lines {{} {} {}}
    foreach inst $members {
        set line [lsearch $widths [tcl::mathfunc::min {*}$widths]]
        lset lines $line [concat [lindex $lines $line] $inst]
        lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
    }
    foreach line {0 1 2} offset {0 1 -1} {
        if {![llength [lindex $lines $line]]} continue
        set cell_y [expr {min(max($row_y + $offset * $row_height, $spare_bottom), $spare_top - $row_height)}]
        set order {}
        foreach inst [lindex $lines $line] {
            set order [expr {[llength $order] % 2 ? [linsert $order 0 $inst] : [concat $order $inst]}]
        }
        set cell_x [expr {$x - [[[lindex $lines $line 0] getMaster] getWidth] / 2}]
        foreach inst [lrange $order 0 [lsearch $order [lindex $lines $line 0]]-1] {
            set cell_x [expr {$cell_x - [[$inst getMaster] getWidth]}]
        }
        foreach inst $order {
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {min(max($cell_x, $spare_left), $spare_right - $width)}] $cell_y
            $inst setPlacementStatus PLACED
            set cell_x [expr {$cell_x + $width}]
        }
    }
    foreach inst $members { lappend spare_cells [list $inst $group] }
    lappend group_centres [lindex $members 0] $x $y
}
global_connect

# LEGALIZE AND FIX
# FIRM keeps them through every later legalization. The ECO stage turns LOCKED cells back to
# PLACED after its repair, so LOCKED would not survive it. Gates, ties and tie nets are dont_touch
# against repair and buffering. Flops stay free of it, since the tree builder stops on a
# dont_touch flop (ODB-0370); their clock and data are tied, so no tree, chain or repair reaches
# them.
detailed_placement
set record [open $reports_dir/3_3_detail_place.spare_cells.txt w]
foreach entry $spare_cells {
    lassign $entry inst group
    $inst setPlacementStatus FIRM
    if {![is_flop $inst]} {
        $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
        }
    }
    lassign [$inst getLocation] x y
    puts $record [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $group]
}
close $record
set displacement 0
foreach {inst x y} $group_centres {
    set box [$inst getBBox]
    set displacement [expr {max($displacement, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
}
puts "spare cells: [llength $spare_cells] cells in [llength $spare_points] groups"
puts [format "spare cells: first cells of the groups at most %.2f um from their points" [um $displacement]]

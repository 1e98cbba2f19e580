read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
# A cell belongs to the first unit whose hierarchy prefix starts its name. Clock tree and repair
# buffers, port buffers and the refit control logic carry no unit prefix, so they count as other.
set units {
    input "input stage" #CC79A7 {u_cancel/u_input}
    basis "basis" #E69F00 {u_cancel/u_basis}
    array "array" #56B4E9 {u_cancel/u_array}
    gram "capture and Gram" #009E73 {u_refit/u_capture u_refit/u_gram u_refit/u_term_generator u_refit/u_lane u_refit/u_select}
    solver "solver" #0072B2 {u_refit/u_solver}
    registers "register port and gating control" #D55E00 {u_registers u_core_reset u_fabric_reset}
    bus "bus stages" #F0E442 {u_bus}
    other "other (clock tree, port and repair buffers, refit control)" #C8C8C8 {}
}
set prefixes {}
foreach {unit label colour unit_prefixes} $units {
    set cells($unit) 0
    foreach prefix $unit_prefixes { lappend prefixes $prefix $unit }
}

# CELLS BY TILE
# Each tile of four rows square takes the colour of the unit with the most cell area in it.
set tile [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set macros {}
set spare_groups [dict create]
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue

    set name [$inst getName]
    if {[regexp {^spare_(g[0-9]+)_} $name -> group]} {
        set box [$inst getBBox]
        dict lappend spare_groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        incr spare_cells
        continue
    }
    set unit other
    foreach {prefix candidate} $prefixes {
        if {[string match $prefix* $name]} {
            set unit $candidate
            break
        }
    }
    incr cells($unit)

    set box [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2 / $tile}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
    dict incr tiles($column,$row) $unit [expr {[$box getDX] * [$box getDY]}]
}

foreach {unit label colour unit_prefixes} $units {
    if {$unit ne "other" && $cells($unit) == 0} { error "no cell matches the unit $label" }
}
if {[llength $macros] != 4} { error "[llength $macros] macros found, not the four SRAMs" }

# PICTURE GEOMETRY
# The outline is drawn 1,600 pixels wide, with the legend below it.
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
set margin 24
set scale [expr {1600.0 / ($die_right - $die_left)}]
set die_height [expr {round(($die_top - $die_bottom) * $scale)}]
set legend_top [expr {$margin + $die_height + 40}]
set width [expr {1600 + 2 * $margin}]
set height [expr {$legend_top + 220}]

proc x_pixel {x} { return [expr {$::margin + round(($x - $::die_left) * $::scale)}] }
proc y_pixel {y} { return [expr {$::margin + round(($::die_top - $y) * $::scale)}] }

set drawing [open $::env(PICTURE_DRAWING) w]
puts $drawing "viewbox 0 0 $width $height"
puts $drawing "fill white"
puts $drawing "rectangle 0,0 [expr {$width - 1}],[expr {$height - 1}]"

# UNIT REGIONS
# Runs of equal tiles along a row are drawn as one rectangle.
set columns [expr {($die_right - 1) / $tile + 1}]
set rows [expr {($die_top - 1) / $tile + 1}]
foreach {unit label colour unit_prefixes} $units { set colours($unit) $colour }
for {set row 0} {$row < $rows} {incr row} {
    set run_unit ""
    set run_start 0
    for {set column 0} {$column <= $columns} {incr column} {
        set unit ""
        if {[info exists tiles($column,$row)]} {
            set most 0
            dict for {candidate area} $tiles($column,$row) {
                if {$area > $most} {
                    set most $area
                    set unit $candidate
                }
            }
        }
        if {$unit eq $run_unit} continue
        if {$run_unit ne ""} {
            set x0 [x_pixel [expr {$run_start * $tile}]]
            set x1 [expr {[x_pixel [expr {min($column * $tile, $die_right)}]] - 1}]
            set y0 [y_pixel [expr {min(($row + 1) * $tile, $die_top)}]]
            set y1 [expr {[y_pixel [expr {$row * $tile}]] - 1}]
            puts $drawing "fill '$colours($run_unit)'"
            puts $drawing "rectangle $x0,$y0 $x1,$y1"
        }
        set run_unit $unit
        set run_start $column
    }
}

# OUTLINE AND PINS
# Pins are marked outside the outline on the edge that they sit on, so they hide no cells.
puts $drawing "fill none"
puts $drawing "stroke black"
puts $drawing "stroke-width 1"
puts $drawing "rectangle [x_pixel $die_left],[y_pixel $die_top] [x_pixel $die_right],[y_pixel $die_bottom]"
puts $drawing "stroke none"
puts $drawing "fill black"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [x_pixel [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [y_pixel [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distances [list [expr {[$box xMin] - $die_left}] [expr {$die_right - [$box xMax]}] \
            [expr {[$box yMin] - $die_bottom}] [expr {$die_top - [$box yMax]}]]
        switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set mark "[expr {$x - 9}],$y [expr {$x - 2}],$y" }
            1 { set mark "[expr {$x + 2}],$y [expr {$x + 9}],$y" }
            2 { set mark "$x,[expr {$y + 2}] $x,[expr {$y + 9}]" }
            3 { set mark "$x,[expr {$y - 9}] $x,[expr {$y - 2}]" }
        }
        puts $drawing "rectangle $mark"
    }
}

# SPARE GROUPS
# Spare cells take no part in the shading. Each group is marked by a ring at the centre of its cells.
puts $drawing "fill none"
puts $drawing "stroke black"
puts $drawing "stroke-width 2"
dict for {group points} $spare_groups {
    set x 0
    set y 0
    foreach {px py} $points {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    set cx [x_pixel [expr {$x / $count}]]
    set cy [y_pixel [expr {$y / $count}]]
    puts $drawing "circle $cx,$cy [expr {$cx + 5}],$cy"
}
puts $drawing "stroke none"

# SRAMS
# Each SRAM is named by its wrapper instance and its macro, written along its long side.
puts $drawing "font DejaVu-Sans"
puts $drawing "font-size 16"
puts $drawing "text-anchor middle"
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [x_pixel [$box xMin]]
    set y0 [y_pixel [$box yMax]]
    set x1 [x_pixel [$box xMax]]
    set y1 [y_pixel [$box yMin]]
    puts $drawing "fill white"
    puts $drawing "stroke black"
    puts $drawing "stroke-width 2"
    puts $drawing "rectangle $x0,$y0 $x1,$y1"
    puts $drawing "stroke none"
    puts $drawing "fill black"
    puts $drawing "push graphic-context"
    puts $drawing "translate [expr {($x0 + $x1) / 2}],[expr {($y0 + $y1) / 2}]"
    puts $drawing "rotate -90"
    puts $drawing "text 0,-4 '[lindex [split [$inst getName] /] end-1]'"
    puts $drawing "text 0,16 '[[$inst getMaster] getName]'"
    puts $drawing "pop graphic-context"
}

# LEGEND
set design_width [expr {double($die_right - $die_left) / $dbu}]
set design_height [expr {double($die_top - $die_bottom) / $dbu}]
set tile_size [expr {double($tile) / $dbu}]
puts $drawing "text-anchor start"
puts $drawing "font-size 18"
puts $drawing "text $margin,$legend_top '[$block getName] from [file tail $::env(PICTURE_DB)] by make layout_picture,\
    [format "%.2f x %.2f um" $design_width $design_height], each [format "%.2f um" $tile_size] tile shaded by the unit\
    with the most cell area in it'"
set entry 0
foreach {unit label colour unit_prefixes} $units {
    set x [expr {$margin + ($entry % 2) * 800}]
    set y [expr {$legend_top + 16 + ($entry / 2) * 30}]
    puts $drawing "fill '$colour'"
    puts $drawing "rectangle $x,$y [expr {$x + 20}],[expr {$y + 20}]"
    puts $drawing "fill black"
    set count [regsub -all {\d(?=(\d{3})+$)} $cells($unit) {&,}]
    puts $drawing "text [expr {$x + 30}],[expr {$y + 17}] '$label, $count cells'"
    incr entry
}
set y [expr {$legend_top + 16 + ($entry / 2) * 30}]
puts $drawing "fill white"
puts $drawing "stroke black"
puts $drawing "stroke-width 2"
puts $drawing "rectangle $margin,$y [expr {$margin + 20}],[expr {$y + 20}]"
puts $drawing "stroke none"
puts $drawing "fill black"
puts $drawing "text [expr {$margin + 30}],[expr {$y + 17}] 'SRAM, named by its wrapper instance and macro'"
set x [expr {$margin + 800}]
puts $drawing "rectangle [expr {$x + 6}],[expr {$y + 4}] [expr {$x + 6}],[expr {$y + 16}]"
puts $drawing "text [expr {$x + 30}],[expr {$y + 17}] 'block pin, marked outside the outline'"
set y [expr {$y + 30}]
puts $drawing "fill none"
puts $drawing "stroke black"
puts $drawing "stroke-width 2"
puts $drawing "circle [expr {$margin + 10}],[expr {$y + 10}] [expr {$margin + 15}],[expr {$y + 10}]"
puts $drawing "stroke none"
puts $drawing "fill black"
set count [regsub -all {\d(?=(\d{3})+$)} $spare_cells {&,}]
puts $drawing "text [expr {$margin + 30}],[expr {$y + 17}] 'spare group, [dict size $spare_groups] groups of $count spare cells in all'"
close $drawing

foreach {unit label colour unit_prefixes} $units {
    puts [format "%-50s %7d cells" $label $cells($unit)]
}
puts [format "%-50s %7d cells" "spare cells in [dict size $spare_groups] groups" $spare_cells]

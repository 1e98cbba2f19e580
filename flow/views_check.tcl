source flow/views_common.tcl
set corner $::env(VIEW_CORNER)
set model_side $::env(VIEW_SIDE)
set bound $::env(VIEWS_ARC_BOUND_PS)
set failures 0

proc verdict {ok what} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $what]
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts "views-check $::corner $::model_side: [expr {$::failures ? "$::failures failed" : "passed"}]"
    exit [expr {$::failures ? 1 : 0}]
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)
set master [[ord::get_db] findMaster sic_top]
set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]

# LEF PINS
# Each signal pin must lie inside the outline, on the edge that the floorplan gives its interface.
set edges {
    tx_* west dl_in_* west cancel_* east dl_out_* east rx_* north
    h* south irq south *_clk south *_rst_n south scan_* south
}
set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
set supplies {}
set misplaced {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set sides {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                lappend sides outside
            }
            if {[$box xMin] == 0} { lappend sides west }
            if {[$box xMax] == $width} { lappend sides east }
            if {[$box yMin] == 0} { lappend sides south }
            if {[$box yMax] == $height} { lappend sides north }
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$mterm getSigType] [lsort -unique $layers]]
        continue
    }
    dict set lef_pins $name [list [string tolower [$mterm getIoType]] [lsort -unique $layers]]
    set planned [lindex [dict values [dict filter $edges script {pattern side} {string match $pattern $name}]] 0]
    if {[lsort -unique $sides] ne $planned} { lappend misplaced "$name ([lsort -unique $sides])" }
}
verdict [expr {[lsort -stride 2 $supplies] eq {VDD {POWER M9} VSS {GROUND M9}}}] "LEF supply pins: $supplies"
set obstructions {}
foreach box [$master getObstructions] { dict incr obstructions [[$box getTechLayer] getName] }
verdict [expr {[lsort [dict keys $obstructions]] eq {M1 M2 M3 M4 M5 M6 M7 M8}}] "obstructions on [dict keys $obstructions]"
set off_layers [dict keys [dict filter $lef_pins script {name pin} {
    expr {[llength [lindex $pin 1]] != 1 || [lindex $pin 1 0] ni {M2 M3 M4 M5 M6 M7}}
}]]
verdict [expr {[llength $off_layers] == 0}] "[dict size $lef_pins] signal pins, [llength $off_layers] not on one layer of M2 to M7 $off_layers"
verdict [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off their planned edges [lrange $misplaced 0 9]"
puts [format "outline %.3f x %.3f um" [expr {double($width) / $scale}] [expr {double($height) / $scale}]]

# LIBERTY PINS
set lib_pins {}
set lib_buses {}
set lib_supplies {}
set iterator [[lindex [get_lib_cells */sic_top] 0] liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
        lappend lib_supplies [$port name]
        continue
    }
    if {![$port is_bus]} {
        dict set lib_pins [$port name] [get_property $port direction]
        continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} {
        set bit [$members next]
        dict set lib_pins [$bit name] [get_property $bit direction]
        dict incr lib_buses [$port name]
    }
    $members finish
}
$iterator finish
verdict [expr {[lsort $lib_supplies] eq [lsort [dict keys $supplies]]}] "Liberty supply pins: $lib_supplies"

# LEF AGAINST LIBERTY
set before $failures
set lef_buses {}
dict for {name pin} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        verdict 0 "pin $name: in the LEF, not in the Liberty"
        continue
    }
    if {[lindex $pin 0] ne [dict get $lib_pins $name]} {
        verdict 0 "pin $name: direction [lindex $pin 0] in the LEF, [dict get $lib_pins $name] in the Liberty"
    }
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict incr lef_buses $bus }
}
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} { verdict 0 "pin $name: in the Liberty, not in the LEF" }
}
dict for {bus width} $lib_buses {
    if {![dict exists $lef_buses $bus] || [dict get $lef_buses $bus] != $width} {
        verdict 0 "bus $bus: $width bits in the Liberty, [expr {[dict exists $lef_buses $bus] ? [dict get $lef_buses $bus] : 0}] in the LEF"
    }
}
set pin_failures [expr {$failures - $before}]
verdict [expr {$pin_failures == 0}] "pins: [dict size $lib_pins] in the Liberty, [dict size $lef_pins] in the LEF, [dict size $lib_buses] buses"
if {$pin_failures} {
    puts "arcs not compared, since the pins disagree"
    finish
}

# BLOCK ARCS
set arcs_file [open $::env(VIEW_ARCS)]
set block_arcs {}
set slow_arcs {}
set sample {}
while {[gets $arcs_file line] >= 0} {
    switch [lindex $line 0] {
        load { set load [lindex $line 1] }
        clock { dict set periods [lindex $line 1] [lindex $line 2] }
        port { dict set sample [lindex $line 1] {} }
        arc {
            lassign $line - name direction kind edge clock value
            dict set sample $name [lsort -unique [concat [dict get $sample $name] $clock]]
            dict set block_arcs [list $name $kind $edge $clock] $value
        }
        slow {
            lassign $line - case slow_edge name kind edge clock value
            dict set slow_arcs [list $name $kind $edge $clock] $case $value
        }
        default { error "unknown line in $::env(VIEW_ARCS): $line" }
    }
}
close $arcs_file

# WRAPPER
# A top with the block's ports, the block inside, and each port timed against the clocks that the
# block's own timing found behind it.
set ports {}
set buses {}
dict for {name pin} $lef_pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    } else {
        dict set ports $name [lindex $pin 0]
    }
}
set wrapper $::env(VIEW_WRAPPER)
set file [open $wrapper w]
puts $file "module sic_views_top ([join [concat [dict keys $ports] [dict keys $buses]] {, }]);"
dict for {name direction} $ports { puts $file "  $direction $name;" }
dict for {bus bits} $buses {
    set direction [lindex [dict get $lef_pins "$bus\[[lindex $bits 0]\]"] 0]
    puts $file "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
}
puts $file "  sic_top u_block ([join [lmap name [concat [dict keys $ports] [dict keys $buses]] {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design sic_views_top

dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]
dict for {name clocks} $sample {
    set add {}
    foreach clock $clocks {
        if {[get_property [get_ports $name] direction] eq "input"} {
            set_input_delay 0 -clock $clock {*}$add [get_ports $name]
        } else {
            set_output_delay 0 -clock $clock {*}$add [get_ports $name]
        }
        set add -add_delay
    }
}

# MODEL AGAINST BLOCK
# Both models are held to the block's derated timing within the bound at every arc: the late one in its
# setup and hold values and its longest clock to output, the early one in the same setup and hold values
# and its shortest clock to output. The bound of 5 ps is below the hold uncertainty of either clock
# (8 ps), so no error in the views can eat a hold margin that the SoC timing allows for.
set output_kind [dict get {late clock_to_output early clock_to_output_min} $model_side]
set model_arcs {}
dict for {name clocks} $sample {
    dict for {key value} [port_arcs [get_ports $name]] {
        dict set model_arcs [list $name {*}$key] [ps $value]
    }
}

set largest {}
set compared 0
dict for {key block} $block_arcs {
    set kind [lindex $key 1]
    if {$kind ni [list setup hold $output_kind]} continue
    if {![dict exists $model_arcs $key]} {
        verdict 0 "arc [join $key]: $block ps in the block, none in the model"
        continue
    }
    set model [dict get $model_arcs $key]
    set difference [expr {abs($model - $block)}]
    if {$difference > $bound} {
        verdict 0 [format "arc %s: %.2f ps in the model, %.2f ps in the block" [join $key] $model $block]
    }
    if {![dict exists $largest $kind] || $difference > [lindex [dict get $largest $kind] 0]} {
        dict set largest $kind [list $difference $key $model $block]
    }
    incr compared
}
dict for {key value} $model_arcs {
    if {![dict exists $block_arcs $key]} { verdict 0 "arc [join $key]: $value ps in the model, none in the block" }
}

# REPORT
puts "corner $corner, $model_side model, [dict size $sample] ports, $compared arcs compared, bound $bound ps"
foreach kind [list setup hold $output_kind] {
    if {![dict exists $largest $kind]} {
        verdict 0 "no $kind arc compared"
        continue
    }
    lassign [dict get $largest $kind] difference key model block
    puts [format "largest %s difference %.2f ps at %s (model %.2f, block %.2f)" $kind $difference [join $key] $model $block]
}

# SLOW EDGES
# How far the block moves from the ideal edges at which the models are timed, with the port budget's
# slowest edge on the data inputs, the clock pins or both. Reported both ways, and held to no bound.
foreach kind [list setup hold $output_kind] {
    set shifts {}
    dict for {key cases} $slow_arcs {
        if {[lindex $key 1] ne $kind || ![dict exists $block_arcs $key]} continue
        dict for {case value} $cases {
            lappend shifts [list [expr {$value - [dict get $block_arcs $key]}] [join $key] $case]
        }
    }
    if {![llength $shifts]} {
        verdict 0 "no $kind arc timed with slow edges"
        continue
    }
    set shifts [lsort -real -index 0 $shifts]
    puts [format "slow edges of %s ps: %s from %+.2f ps (%s, slow %s) to %+.2f ps (%s, slow %s)" $slow_edge $kind \
        {*}[lindex $shifts 0] {*}[lindex $shifts end]]
}
finish

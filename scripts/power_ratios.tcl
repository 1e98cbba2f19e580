proc stop {what} {
    puts "POWER FAIL: $what"
    exit 1
}

foreach name {POWER_DB POWER_MODULES POWER_SAIF POWER_SCOPE POWER_RUN POWER_WINDOW POWER_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name not set" }
}
foreach name {POWER_DB POWER_MODULES POWER_SAIF} {
    if {![file exists $::env($name)]} { stop "$::env($name) not found" }
}

# LIBRARIES AT TT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_TT_nldm_*.lib*]] { read_liberty $lib }
}
foreach name {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$name.lib
}

# DESIGN
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set tree_built 0
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} { set tree_built 1; break }
}
set ::clock_tree_built $tree_built
read_sdc constraints/sic_top.func.sdc
source $platform_dir/setRC.tcl

# PARASITICS
# Every driver that has a load must have its extracted network.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file exists $::env(POWER_SPEF)]} { stop "$::env(POWER_SPEF) not found" }
    read_spef $::env(POWER_SPEF)
    with_output_to_variable parasitic_report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
            $parasitic_report -> unannotated_drivers driver_list partial_drivers]} {
        stop "parasitic annotation report not understood"
    }
    set loaded_drivers {}
    foreach driver [lsearch -all -inline -not [lmap line [split $driver_list \n] {string trim $line}] {}] {
        set port [$block findBTerm $driver]
        if {$port ne "NULL"} {
            set net [$port getNet]
        } elseif {[regexp {^(.+)/([^/]+)$} $driver -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        } else {
            stop "unannotated driver $driver not found in the database"
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend loaded_drivers $driver
        }
    }
    puts "SPEF: $unannotated_drivers drivers without parasitics, [llength $loaded_drivers] of them with a load,\
        $partial_drivers partially annotated"
    if {[llength $loaded_drivers] > 0 || $partial_drivers > 0} {
        stop "[llength $loaded_drivers] drivers with a load have no parasitics (first [lindex $loaded_drivers 0])\
            and $partial_drivers are partially annotated in $::env(POWER_SPEF)"
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}
puts "database $::env(POWER_DB), [expr {$tree_built ? "clock tree built" : "ideal clocks, no tree"}], parasitics $parasitics"

# ACTIVITY
# The share is counted from OpenSTA's list of unannotated pins, because its summary line
# subtracts counts of two pin sets that are filtered differently.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
if {![regexp {saif\s+(\d+)} $annotation -> saif_pins] || ![regexp {Unannotated pins:\n(.*)$} $annotation -> missing]} {
    stop "activity annotation report not understood"
}
if {[regexp {(vcd|input)\s+\d+} $annotation]} { stop "activity annotated from a source other than the SAIF" }
set missing [lsearch -all -inline -not [lmap line [split $missing \n] {string trim $line}] {}]
set total_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr total_pins }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { incr total_pins }
    }
}
set annotated_pins [expr {$total_pins - [llength $missing]}]
if {$annotated_pins != $saif_pins} {
    stop "$saif_pins pins annotated from the SAIF, but $total_pins pins less [llength $missing] unannotated leave $annotated_pins"
}
set annotated_pct [format %.2f [expr {100.0 * $annotated_pins / $total_pins}]]
set missing_file [file rootname $::env(POWER_RESULT)].unannotated.txt
set handle [open $missing_file w]
puts $handle [join $missing \n]
close $handle
puts "activity from SAIF on $annotated_pins of $total_pins pins ($annotated_pct%), the others listed in $missing_file"

# UNITS
# Each unit is found by its module in the map that synthesis wrote.
set unit_modules {
    sic_cancel_path cancel_path
    sic_lane refit/lane
    sic_solver refit/solver
    sic_capture refit/capture
    sic_term_generator refit/term_generator
    sic_gram refit/gram
    sic_refit refit/control
    sic_register_port register_port
    sic_bus_stages bus
}
set unit_paths [dict create]
set map [open $::env(POWER_MODULES)]
while {[gets $map line] >= 0} {
    lassign [split $line \t] path module
    if {[dict exists $unit_modules $module]} { dict set unit_paths $path [dict get $unit_modules $module] }
}
close $map
dict for {module unit} $unit_modules {
    if {$unit ni [dict values $unit_paths]} { stop "no instance of $module in $::env(POWER_MODULES)" }
}

proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] /]
    for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
        set path [join [lrange $parts 0 [expr {$depth - 1}]] /]
        if {[dict exists $::unit_paths $path]} { return [dict get $::unit_paths $path] }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc pin_net {inst output} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $net }
    }
    return ""
}

# CLOCK TREE
# The tree is walked from the clock ports through buffers, inverters and clock gates. Each
# cell keeps the count of bus stage flops and of other registers below it. A dummy load has
# no output and belongs to the net that it sits on.
proc walk_clock {net} {
    set below {0 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            set output [pin_net $inst 1]
            if {$output eq ""} {
                lappend ::dummy_loads($net) $inst
                continue
            }
            if {![info exists ::tree_below($inst)]} { set ::tree_below($inst) [walk_clock $output] }
            lassign $::tree_below($inst) bus others
            set below [list [expr {[lindex $below 0] + $bus}] [expr {[lindex $below 1] + $others}]]
        } elseif {[unit_of [$inst getName]] eq "bus"} {
            lset below 0 [expr {[lindex $below 0] + 1}]
        } else {
            lset below 1 [expr {[lindex $below 1] + 1}]
        }
    }
    return $below
}

array set tree_below {}
array set dummy_loads {}
foreach port {core_clk fabric_clk} {
    walk_clock [[$block findBTerm $port] getNet]
}
set clock_cells [dict create]
foreach inst [array names tree_below] {
    if {[is_buffer $inst]} { dict set clock_cells $inst 1 }
}
foreach {net dummies} [array get dummy_loads] {
    foreach inst $dummies { dict set clock_cells $inst 1 }
}

# BUS CLOCK BUFFERS
# From the clock pin of each bus stage flop the tree is traced upward to the first cell that
# also clocks other registers. The cells passed on the way, and the dummy loads on the nets
# that they drive, serve the bus stages alone.
set bus_clock [dict create]
set shared [dict create]
set bus_flops 0
foreach inst [$block getInsts] {
    if {[unit_of [$inst getName]] ne "bus" || ![is_flop $inst]} continue
    incr bus_flops
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { stop "bus stage flop [$inst getName] has no CLK pin" }
    set net [$clock_pin getNet]
    while {$net ne "NULL" && $net ne ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![is_buffer $cell] || ![info exists tree_below($cell)] || [lindex $tree_below($cell) 1] > 0} {
            dict set shared $cell 1
            break
        }
        if {[dict exists $bus_clock $cell]} break
        dict set bus_clock $cell buffer
        if {[info exists dummy_loads($net)]} {
            foreach dummy $dummy_loads($net) { dict set bus_clock $dummy dummy }
        }
        set net [pin_net $cell 0]
    }
}
set bus_buffers [llength [lsearch -all [dict values $bus_clock] buffer]]
set bus_dummies [llength [lsearch -all [dict values $bus_clock] dummy]]
puts "bus stages: $bus_flops flops, clocked through $bus_buffers buffers and $bus_dummies dummy loads of their own\
    below [dict size $shared] shared tree cells"

# BUS PATH
# The port and repair buffers between the bus pins and the bus stage flops stay in the figures.
# They are summed apart as well, so that the neighbour's share of them can be seen. Clock, scan
# enable and scan input pins are not followed.
proc data_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        lappend nets [$iterm getNet]
    }
    return $nets
}

set bus_path [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
    if {[string match dl_* [$bterm getName]]} { lappend frontier [$bterm getNet] }
}
foreach inst [$block getInsts] {
    if {[unit_of [$inst getName]] eq "bus"} { lappend frontier {*}[data_nets $inst] }
}
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $bus_path $inst] || [dict exists $clock_cells $inst]} continue
        if {[unit_of [$inst getName]] ne "" || ![is_buffer $inst]} continue
        dict set bus_path $inst 1
        lappend frontier {*}[data_nets $inst]
    }
}

# GROUPS
proc port_connected {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 1 }
    }
    return 0
}

proc group_of {inst} {
    if {[[$inst getMaster] isBlock]} { return sram }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { return physical }
    if {[dict exists $::bus_clock $inst]} { return bus_clock }
    if {[dict exists $::clock_cells $inst]} { return clock_tree }
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} { return $unit }
    if {[is_buffer $inst]} { return [expr {[port_connected $inst] ? "other/port_buffers" : "other/repair_buffers"}] }
    return other/remaining
}

# POWER
set corner [sta::cmd_scene]
set groups [dict create]
set bus_path_power {0.0 0.0 0.0 0.0}
set macros [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set group [group_of $inst]
    set power [sta::instance_power $cell $corner]
    if {[llength $power] != 4} { stop "no power for [get_full_name $cell]" }
    if {![dict exists $groups $group]} { dict set groups $group {0 0.0 0.0 0.0 0.0} }
    set sums [dict get $groups $group]
    dict set groups $group [concat [expr {[lindex $sums 0] + 1}] [lmap sum [lrange $sums 1 end] value $power {expr {$sum + $value}}]]
    if {[dict exists $bus_path $inst]} {
        set bus_path_power [lmap sum $bus_path_power value $power {expr {$sum + $value}}]
    }
    if {$group eq "sram"} { dict incr macros [[$inst getMaster] getName] }
}

# Every instance must be counted once, so the groups add up to the design's total, within the
# rounding of its single precision sums.
set design [lrange [sta::design_power $corner] 0 3]
set all {0.0 0.0 0.0 0.0}
dict for {group sums} $groups {
    set all [lmap sum $all value [lrange $sums 1 end] {expr {$sum + $value}}]
}
if {abs([lindex $all 3] - [lindex $design 3]) > 1e-4 * abs([lindex $design 3])} {
    stop "instance powers add up to [lindex $all 3] W, the design to [lindex $design 3] W"
}
set counted {0.0 0.0 0.0 0.0}
dict for {group sums} $groups {
    if {$group in {sram bus bus_clock physical}} continue
    set counted [lmap sum $counted value [lrange $sums 1 end] {expr {$sum + $value}}]
}

# RESULT
# Powers are in mW, in the order internal, switching, leakage, total.
proc milliwatts {values} {
    return [lmap value $values {format %.6f [expr {$value * 1e3}]}]
}

lassign [milliwatts $counted] internal switching leakage total
puts [format "POWER %s: %.4f mW (internal %.4f, switching %.4f, leakage %.4f), activity on %s%% of pins" \
    $::env(POWER_RUN) $total $internal $switching $leakage $annotated_pct]
set result [open $::env(POWER_RESULT) w]
puts $result "run $::env(POWER_RUN)"
puts $result "window_ns $::env(POWER_WINDOW)"
puts $result "parasitics $parasitics"
puts $result "clock_tree [expr {$tree_built ? "built" : "ideal"}]"
puts $result "pins $total_pins $annotated_pins $annotated_pct"
puts $result "standard_cells [milliwatts $counted]"
dict for {group sums} $groups {
    puts $result "group $group [lindex $sums 0] [milliwatts [lrange $sums 1 end]]"
}
puts $result "bus_path [dict size $bus_path] [milliwatts $bus_path_power]"
puts $result "bus_stages $bus_flops [dict size $shared]"
dict for {master count} $macros {
    puts $result "macro $master $count"
}
close $result

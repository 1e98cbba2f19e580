proc stop {what} {
    puts "POWER FAIL: $what"
    exit 1
}

foreach name {POWER_DB POWER_SAIF POWER_SCOPE POWER_RUN POWER_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name not set" }
}
foreach name {POWER_DB POWER_SAIF} {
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
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file exists $::env(POWER_SPEF)]} { stop "$::env(POWER_SPEF) not found" }
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "database $::env(POWER_DB), [expr {$tree_built ? "clock tree built" : "ideal clocks, no tree"}], parasitics $parasitics"

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set origins [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin pins]} { dict set origins $origin $pins }
}
if {![dict exists $origins saif] || ![dict exists $origins unannotated]} {
    stop "activity annotation report not understood"
}
set annotated_pct [format %.2f [expr {100.0 * [dict get $origins saif] / [tcl::mathop::+ {*}[dict values $origins]]}]]
with_output_to_variable missing { report_activity_annotation -report_unannotated }
set missing_file [file rootname $::env(POWER_RESULT)].unannotated.txt
set handle [open $missing_file w]
puts $handle $missing
close $handle
puts "activity from SAIF on $annotated_pct% of pins, the others listed in $missing_file"

# BUS CLOCK BUFFERS
# A clock buffer or inverter whose sinks all lie under u_bus serves only the bus stages.
proc is_clock_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc bus_only {net visited} {
    upvar $visited seen
    set all_bus 1
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            if {[info exists seen([$inst getName])]} continue
            set output ""
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set output [$out getNet] }
            }
            if {$output eq ""} continue
            lassign [bus_only $output seen] branch_bus branch_sinks
            set seen([$inst getName]) [expr {$branch_bus && $branch_sinks > 0 && [is_clock_buffer $inst]}]
            set all_bus [expr {$all_bus && $branch_bus}]
            incr sinks $branch_sinks
        } else {
            incr sinks
            if {![string match u_bus/* [$inst getName]]} { set all_bus 0 }
        }
    }
    return [list $all_bus $sinks]
}

array set served {}
foreach port {core_clk fabric_clk} {
    bus_only [[$block findBTerm $port] getNet] served
}
set bus_buffers {}
foreach {name only} [array get served] {
    if {$only} { lappend bus_buffers $name }
}

# SELECTED CELLS
set left_out [dict create]
set macros 0
set bus_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        dict set left_out $name macro
        incr macros
    } elseif {[string match u_bus/* $name]} {
        dict set left_out $name bus
        incr bus_cells
    } elseif {$name in $bus_buffers} {
        dict set left_out $name bus_clock
    }
}

# POWER
# Every instance is reported, and the rows of the cells left out are dropped by name, so that
# a name that does not match shows up as a count that does not add up.
with_output_to_variable table { report_power -instances [get_cells *] -digits 9 }
set sums {0.0 0.0 0.0 0.0}
set rows 0
set dropped 0
foreach line [split $table \n] {
    if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
        incr rows
        if {[dict exists $left_out $name]} {
            incr dropped
            continue
        }
        set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
    } elseif {[regexp {[0-9]} $line]} {
        stop "unparsed power line: $line"
    }
}
if {$rows == 0} { stop "empty power report" }
if {$dropped != [dict size $left_out]} {
    stop "[dict size $left_out] cells to leave out, but $dropped rows matched them"
}
puts "power rows $rows, counted [expr {$rows - $dropped}], left out: $macros macros, $bus_cells cells under u_bus, [llength $bus_buffers] clock buffers serving only u_bus"
lassign [lmap value $sums {expr {$value * 1e3}}] internal switching leakage total
puts [format "POWER %s: %.4f mW (internal %.4f, switching %.4f, leakage %.4f), activity on %s%% of pins" \
    $::env(POWER_RUN) $total $internal $switching $leakage $annotated_pct]
set result [open $::env(POWER_RESULT) w]
puts $result [list $::env(POWER_RUN) $total $internal $switching $leakage $annotated_pct $parasitics]
close $result

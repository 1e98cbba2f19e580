proc stop {what} {
    puts "TREE FIGURES FAIL: $what"
    exit 1
}

foreach name {TREE_DB TREE_CORNER TREE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name not set" }
}
foreach name {TREE_DB TREE_SDC} {
    if {![file exists $::env($name)]} { stop "$::env($name) not found" }
}
set corner $::env(TREE_CORNER)

# LIBRARIES AND DESIGN
source scripts/common.tcl
if {[catch {read_corner_views $corner} message]} { stop $message }
read_db $::env(TREE_DB)
set ::clock_tree_built 1

# PARASITICS
# The tree stage's placement estimates, with its clock wire layer
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $::env(TREE_SDC)
set block [ord::get_db_block]

proc is_register {inst} {
    return [regexp {^(DFFHQN|SDFH|DFFASRHQN|DFFLQN|SDFL)} [[$inst getMaster] getName]]
}

# Arrival at a register clock pin, midway between early and late as the port budgets count it
proc arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found core_clk]} { return "" }
    return [sta::time_sta_ui [lindex [dict values [dict get $found core_clk]] 0]]
}

proc clock_pin {inst} {
    return [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc spread {label values reference} {
    if {![llength $values]} { stop "$label: no register found" }
    set offsets [lmap value $values { expr {$value - $reference} }]
    puts [format "%s %s: %d registers, arrival less the mean %+.1f to %+.1f ps, median %+.1f ps" $::corner $label \
        [llength $values] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [median $offsets]]
}

# MEAN ARRIVAL
set mean [mean_clock_arrival core_clk]
if {$mean == 0.0} { stop "core_clk has no propagated arrival" }
puts [format "%s core_clk mean arrival %.1f ps" $corner $mean]

# HISTORY BRANCH
# The flops behind the term generator's history gate, against the flops that launch into them.
set gate [$block findInst u_refit/u_term_generator/u_history_clock_gate/u_icg]
if {$gate eq "NULL"} { stop "history clock gate not found" }
set history {}
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend history $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
}
set captured [lmap inst $history { arrival [clock_pin $inst] }]
set names [lmap inst $history { $inst getName }]
set launching [dict create]
foreach inst $history {
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
        if {[llength [split [get_full_name $start] /]] == 1} continue
        set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
        if {[$start_inst getName] in $names} continue
        dict set launching [$start_inst getName] [arrival [clock_pin $start_inst]]
    }
}
spread "history branch" $captured $mean
spread "registers launching into it" [dict values $launching] $mean
puts [format "%s history branch less its launching registers, medians: %+.1f ps" $corner \
    [expr {[median $captured] - [median [dict values $launching]]}]]

# BUS STAGES
set bus_first [lsort -unique [lmap pin [get_fanout -from [get_ports {dl_in_data[*] dl_in_valid}] -endpoints_only -flat] {
    sta::sta_to_db_inst [get_cells -of_objects $pin]
}]]
spread "bus stage 1" [lmap inst $bus_first { arrival [clock_pin $inst] }] $mean
set bus_last [lsort -unique [lmap pin [get_fanin -to [get_ports {dl_out_data[*] dl_out_valid}] -startpoints_only -flat] {
    sta::sta_to_db_inst [get_cells -of_objects $pin]
}]]
spread "bus stage 2" [lmap inst $bus_last { arrival [clock_pin $inst] }] $mean

# FLOP SPREAD
set flops {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set pin [clock_pin $inst]
    if {[llength $pin] != 1} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend flops [list $time [$inst getName]] }
}
set flops [lsort -real -index 0 $flops]
if {![llength $flops]} { stop "no flop with a core_clk arrival" }
puts [format "%s core_clk flops %d, earliest %+.1f ps (%s), latest %+.1f ps (%s), spread %.1f ps" $corner [llength $flops] \
    [expr {[lindex $flops 0 0] - $mean}] [lindex $flops 0 1] [expr {[lindex $flops end 0] - $mean}] [lindex $flops end 1] \
    [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]

# SRAM CLOCK PINS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [clock_pin $inst] {
        set time [arrival $pin]
        if {$time eq ""} { stop "[get_full_name $pin] has no core_clk arrival" }
        puts [format "%s SRAM clock pin %s: arrival less the mean %+.1f ps" $corner [get_full_name $pin] [expr {$time - $mean}]]
    }
}

# SKEW
# Between the flops of each flop endpoint's worst setup path, SRAMs apart as in the mean arrival.
# Sign-off reads every timed pair, so this is a lower bound of its figure.
set worst 0.0
set worst_pair ""
set pairs 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[llength [split [get_full_name $pin] /]] == 1} break
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![is_register $inst]} break
        lappend ends [clock_pin $inst]
    }
    if {[llength $ends] != 2 || [llength [lindex $ends 0]] != 1 || [llength [lindex $ends 1]] != 1} continue
    lassign [lmap pin $ends { arrival $pin }] launch capture
    if {$launch eq "" || $capture eq ""} continue
    incr pairs
    if {abs($capture - $launch) > abs($worst)} {
        set worst [expr {$capture - $launch}]
        set worst_pair "[get_full_name [lindex $ends 0]] to [get_full_name [lindex $ends 1]]"
    }
}
if {!$pairs} { stop "no register pair timed" }
puts [format "%s core_clk skew over %d worst setup paths: %+.1f ps, %s" $corner $pairs $worst $worst_pair]

# CLOCK PIN SLEW
set worst_slew 0.0
set worst_pin ""
set pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        incr pins
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
    }
}
if {!$pins} { stop "no clock pin found" }
puts [format "%s clock pins %d, worst slew %.1f ps at %s" $corner $pins $worst_slew $worst_pin]

# SLACK
puts [format "%s setup %+.1f ps, hold %+.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "TREE FIGURES DONE: $corner"

# Clock pin slews at SS on one database, from placement estimates as the tree stage makes them or
# from a SPEF. Each line gives pin, net and slew in ps.
proc stop {what} {
    puts "CLOCK SLEW ESTIMATE FAIL: $what"
    exit 1
}

foreach name {ESTIMATE_DB ESTIMATE_SDC ESTIMATE_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name not set" }
}
foreach name {ESTIMATE_DB ESTIMATE_SDC} {
    if {![file exists $::env($name)]} { stop "$::env($name) not found" }
}

# LIBRARIES
source scripts/common.tcl
if {[catch {read_corner_views SS} message]} { stop $message }

# DESIGN
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)

# PARASITICS
# The tree stage's settings, including its clock wire layer
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
    if {![file exists $::env(ESTIMATE_SPEF)]} { stop "$::env(ESTIMATE_SPEF) not found" }
    read_spef $::env(ESTIMATE_SPEF)
    set source $::env(ESTIMATE_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimates"
}

# CLOCK NETS
set count 0
set table [open $::env(ESTIMATE_TABLE) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {![string is double -strict $slew]} { stop "no slew at $name" }
        puts $table [format "%s %s %.2f" $name [$net getName] $slew]
        incr count
    }
}
close $table
if {$count == 0} { stop "no clock net in $::env(ESTIMATE_DB)" }
puts "$count clock pins of $::env(ESTIMATE_DB) with $source written to $::env(ESTIMATE_TABLE)"

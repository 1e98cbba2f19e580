proc stop {what} {
    puts "CLOCK SLEW FAIL: $what"
    exit 1
}

proc fault {what} {
    puts "FAIL  $what"
    incr ::failures
}

source scripts/common.tcl

foreach name {SLEW_MODE SLEW_CORNER SLEW_SDC SLEW_DB SLEW_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name not set" }
}
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set sdc $::env(SLEW_SDC)
if {$corner ni {SS TT FF}} { stop "corner $corner is not SS, TT or FF" }
foreach name {SLEW_SDC SLEW_DB SLEW_SPEF} {
    if {![file exists $::env($name)]} { stop "$::env($name) not found" }
}

# LIMITS IN THE SDC
# Files that the SDC sources are read too, since a limit could stand in one of them.
proc read_limits {path} {
    set limits {}
    set handle [open $path]
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {![file exists $sourced]} { stop "$path line $line_number sources $sourced, which is not found" }
            lappend limits {*}[read_limits $sourced]
            continue
        }
        if {![regexp {^\s*set_max_transition\M} $line]} continue
        if {[string first -clock_path $line] < 0} continue
        if {![regexp {^\s*set_max_transition\s+((?:-\w+\s+)*)([0-9.]+|\$\w+)\s+(.+?)\s*$} $line -> options value objects]} {
            stop "$path line $line_number not understood: $line"
        }
        lappend limits [list $value $objects "$path:$line_number"]
    }
    close $handle
    return $limits
}

set limits [read_limits $sdc]
if {![llength $limits]} {
    stop "$sdc and the files it sources set no set_max_transition -clock_path, so mode $mode has no clock slew limit to hold the layout to"
}

# LIBRARIES
if {[catch {read_corner_views $corner} message]} { stop $message }

# DESIGN
# The parasitics come in through a SPEF, since extract_parasitics alone leaves the timer without
# them. On the final database of run 10 the worst clock pin then read 16.9 ps at TT, not 75.1 ps.
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SLEW_SPEF)
puts "database $::env(SLEW_DB), parasitics $::env(SLEW_SPEF), constraints $sdc, mode $mode, corner $corner"

# LIMITS BY CLOCK
# Every clock of the mode needs a limit. Where two limits name one clock, the lower one holds.
set clock_limits [dict create]
foreach limit $limits {
    lassign $limit value objects place
    if {[catch {uplevel #0 [list subst $value]} value] || ![string is double -strict $value]} { stop "$place: limit $value is not a number" }
    if {[catch {uplevel #0 [list subst $objects]} clocks]} { stop "$place: $clocks" }
    foreach clock $clocks {
        if {[catch {get_name $clock} name] || [get_clocks -quiet $name] eq ""} { stop "$place: $clock is not a clock" }
        if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
            dict set clock_limits $name $value
        }
    }
}
foreach clock [all_clocks] {
    if {![dict exists $clock_limits [get_name $clock]]} { stop "clock [get_name $clock] has no clock-path slew limit in mode $mode" }
}

# CLOCK NETWORK
# Every pin on a net reached from the clock's source through buffers, inverters and clock gates
proc clock_pins {source} {
    set pins {}
    set nets [list [[$source term] net]]
    if {$nets eq "NULL"} { stop "clock source [get_full_name $source] has no net" }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [get_pins -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} continue
            if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
            # Dummy loads leave their outputs open, and the open pin still carries the clock.
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                set out_net [get_nets -quiet -of_objects $out]
                if {$out_net in {"" NULL}} { lappend pins $out } else { lappend nets $out_net }
            }
        }
    }
    return [lsort -unique $pins]
}

# The timer's own view of the network, to hold the walk above to
set timer_pins [dict create]
foreach pin [get_pins -hierarchical *] {
    foreach clock [get_property $pin clocks] {
        dict lappend timer_pins [get_name $clock] $pin
    }
}

set text [report_text "report_parasitic_annotation -report_unannotated"]
set unannotated [dict create]
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set unannotated $name 1 }
}

# SLEW AGAINST EACH LIMIT
set failures 0
set over 0
set measured 0
dict for {name value} $clock_limits {
    set clock [get_clocks $name]
    set sources [get_property $clock sources]
    if {![llength $sources]} { stop "clock $name has no source" }
    set pins {}
    foreach source $sources {
        if {[get_ports -quiet [get_full_name $source]] eq ""} { stop "clock $name: source [get_full_name $source] is not a port" }
        lappend pins {*}[clock_pins $source]
    }
    set by_name [lsort -index 0 [lmap pin [lsort -unique $pins] { list [get_full_name $pin] $pin }]]
    set pins [lmap entry $by_name { lindex $entry 1 }]
    set walked [dict create]
    foreach pin $pins { dict set walked $pin 1 }

    # Completeness against the register clock pins and the timer's clock network
    set registers [all_registers -clock $clock -clock_pins]
    set register_pins 0
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} { incr register_pins }
    }
    set missing {}
    foreach pin $registers {
        if {![dict exists $walked $pin]} { lappend missing [get_full_name $pin] }
    }
    if {$register_pins != [llength $registers] || [llength $missing]} {
        fault "$name: $register_pins register clock pins on the network, [llength $registers] as the timer finds them, missing [lrange [lsort $missing] 0 9]"
    }
    set outside {}
    if {[dict exists $timer_pins $name]} {
        foreach pin [dict get $timer_pins $name] {
            if {![dict exists $walked $pin]} { lappend outside [get_full_name $pin] }
        }
    }
    if {[llength $outside]} {
        fault "$name: [llength $outside] pins carry the clock in the timer but lie off the network, [lrange [lsort $outside] 0 9]"
    }

    # Parasitics on every net of the network
    set bare {}
    set net_names [dict create]
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        dict set net_names $pin [expr {$net in {"" NULL} ? "none" : [get_full_name $net]}]
        if {[get_property $pin direction] eq "output" && $net ni {"" NULL} && [dict exists $unannotated [get_full_name $pin]]} {
            lappend bare [get_full_name $pin]
        }
    }
    if {[llength $bare]} {
        fault "$name: [llength $bare] network nets without parasitics, driven from [lrange [lsort $bare] 0 9]"
    }

    set worst 0.0
    set worst_pin ""
    set worst_sink 0.0
    set worst_sink_pin ""
    set clock_over 0
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} {
            stop "no slew at $pin_name"
        }
        incr measured
        if {$slew > $worst} { set worst $slew; set worst_pin $pin_name }
        if {$slew > $worst_sink && [get_property $pin is_register_clock]} { set worst_sink $slew; set worst_sink_pin $pin_name }
        if {$slew > $value} {
            incr clock_over
            if {$clock_over <= 200} {
                puts [format "over  %-60s %.1f ps, limit %s ps, net %s" $pin_name $slew $value [dict get $net_names $pin]]
            }
        }
    }
    if {$clock_over > 200} { puts "over  and [expr {$clock_over - 200}] more pins of $name" }
    incr over $clock_over
    puts [format "SLEW %s %s %s %d pins, worst %.1f ps at %s, limit %s ps" \
        $mode $corner $name [llength $pins] $worst $worst_pin $value]
    puts [format "SLEW %s %s %s %d register clock pins, worst %.1f ps at %s" \
        $mode $corner $name $register_pins $worst_sink $worst_sink_pin]
}
if {$over} { fault "$over clock pins over their limit in mode $mode at $corner" }
if {$failures} { stop "$failures in mode $mode at $corner" }
puts "CLOCK SLEW PASS: $measured pin readings within the limits, mode $mode, corner $corner"

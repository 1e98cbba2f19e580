proc stop {what} {
    puts "CLOCK SLEW FAIL: $what"
    exit 1
}

foreach name {SLEW_MODE SLEW_CORNER SLEW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name not set" }
}
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set sdc $::env(SLEW_SDC)
if {$corner ni {SS TT FF}} { stop "corner $corner is not SS, TT or FF" }
if {![file exists $sdc]} { stop "$sdc not found" }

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
        if {![regexp {^\s*set_max_transition\s+((?:-\w+\s+)*)([0-9.]+)\s+(.+?)\s*$} $line -> options value objects]} {
            stop "$path line $line_number not understood: $line"
        }
        lappend limits [list $value $objects "$path:$line_number"]
    }
    close $handle
    return $limits
}

set limits [read_limits $sdc]
if {![llength $limits]} {
    puts "$sdc and the files it sources set no set_max_transition -clock_path, so the clock slew of mode $mode has no limit of its own to measure at $corner"
    puts "CLOCK SLEW: no limit set, nothing measured"
    exit 0
}

proc routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

# DESIGN AT THE CORNER
foreach name {SLEW_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { stop "database [expr {[info exists ::env($name)] ? $::env($name) : {}}] not found" }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] { read_liberty $lib }
}
foreach name {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$name.lib
}
read_db $::env(SLEW_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
    if {![file exists $::env(SLEW_SPEF)]} { stop "$::env(SLEW_SPEF) not found" }
    read_spef $::env(SLEW_SPEF)
    puts "parasitics from $::env(SLEW_SPEF)"
} elseif {[routed $block]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    puts "parasitics extracted from $::env(SLEW_DB)"
} elseif {[info exists ::env(SLEW_ALLOW_PLACED)] && $::env(SLEW_ALLOW_PLACED) eq "1"} {
    estimate_parasitics -placement
    puts "NOTE: parasitics estimated from placement, not extracted from the final layout"
} else {
    stop "$::env(SLEW_DB) is not routed"
}
puts "database $::env(SLEW_DB), mode $mode, corner $corner"

# CLOCK NETWORK
# Every pin on a net reached from the clock's source through buffers, inverters and clock gates.
proc clock_pins {net} {
    set pins {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return [lsort -unique $pins]
}

# SLEW AGAINST EACH LIMIT
set over 0
set measured 0
foreach limit $limits {
    lassign $limit value objects place
    if {[catch {uplevel #0 [list subst $objects]} clocks]} { stop "$place: $clocks" }
    foreach clock $clocks {
        set name [get_name $clock]
        set sources [get_property $clock sources]
        if {![llength $sources]} { stop "clock $name has no source" }
        foreach source $sources {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} { stop "clock $name: source [get_full_name $source] is not a port" }
            set pins [clock_pins [$bterm getNet]]
            set worst 0.0
            set worst_pin ""
            foreach pin_name $pins {
                set pin [get_pins $pin_name]
                if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} {
                    stop "no slew at $pin_name"
                }
                incr measured
                if {$slew > $worst} { set worst $slew; set worst_pin $pin_name }
                if {$slew > $value} {
                    incr over
                    if {$over <= 20} { puts [format "over  %-60s %.1f ps, limit %s ps" $pin_name $slew $value] }
                }
            }
            puts [format "%s: %d clock network pins, worst %.1f ps at %s, limit %s ps" $name [llength $pins] $worst $worst_pin $value]
        }
    }
}
if {$over} { stop "$over clock pins over their limit in mode $mode at $corner" }
puts "CLOCK SLEW PASS: $measured pin readings within the limits, mode $mode, corner $corner"

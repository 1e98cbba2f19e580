set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)

proc read_libraries {} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt {L R SL} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
    foreach name $::env(MACRO_NAMES) {
        read_liberty $lib_dir/$name.lib
    }
}

# Slow and fast corners in one session, for repair. The views carry the platform's release dates,
# since the FF folder also holds a later SIMPLE RVT view whose arcs differ from the SS one. The
# SRAMs have typical views only, which serve both corners.
proc read_corners {} {
    define_corners slow fast
    set lib_dir $::platform_dir/lib/NLDM
    foreach corner {slow fast} process {SS FF} {
        foreach vt {L R SL} {
            foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${process}_nldm_{211120,220122,220123}.lib*]] {
                read_liberty -corner $corner $lib
            }
        }
        foreach name $::env(MACRO_NAMES) {
            read_liberty -corner $corner $lib_dir/$name.lib
        }
    }
}

proc load_corners_stage {odb} {
    read_corners
    read_db $::results_dir/$odb
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(FLOW_DONT_USE)
}

# Worst and total slack with the failing endpoint count, for each corner and delay, and the ten
# worst hold paths of each corner.
proc report_corner_slacks {stage} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
            set total 0.0
            foreach path $paths { set total [expr {$total + [$path slack]}] }
            set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
            puts [format "%s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $corner $delay \
                [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] [llength $paths]]
        }
        report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 \
            > $::reports_dir/$stage.$corner.hold.txt
    }
}

# Clock arrival at the sinks of each clock at the slow corner, and the skew between timed pairs.
proc report_clock_arrivals {} {
    foreach clock {core_clk fabric_clk} {
        report_clock_latency -clocks [get_clocks $clock] -scenes slow -digits 1
    }
    report_clock_skew -setup -scenes slow -digits 1
}

# repair_design leaves a net under case analysis alone, and both modes hold scan_en. The case is
# lifted for the repair, so that the enable's net of some 8,800 loads gets its buffer tree with
# every other net. The SDC is read again afterwards.
proc repair_design_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    read_sdc $::env(SDC_FILE)
}

proc load_stage {odb} {
    read_libraries
    read_db $::results_dir/$odb
    read_sdc $::env(SDC_FILE)
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(FLOW_DONT_USE)
}

proc save_stage {odb} {
    write_db $::results_dir/$odb.tmp
    file rename -force $::results_dir/$odb.tmp $::results_dir/$odb
}

# The extraction date is cleared, so that one database gives one checksum.
proc write_undated_spef {path} {
    write_spef $path
    exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $path
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# The macro whose master is given and one of whose path components is the key, such as u_gram_ram.
proc find_macro {master key} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {$key in [split [$inst getName] /]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $key, found [llength $found]"
    }
    return [lindex $found 0]
}

# The DFE bus band: from BUS_BAND_BOTTOM above the core's bottom edge to the halo of the
# lowest north-band SRAM.
proc bus_band {} {
    lassign [core_box] left bottom right top
    foreach key {u_txcap_ram u_rescap_ram u_cg_ram} master {fakeram7_256x32 fakeram7_256x32 fakeregfile_128x64} {
        set top [expr {min($top, [um [[[find_macro $master $key] getBBox] yMin]])}]
    }
    return [list [expr {$bottom + $::env(BUS_BAND_BOTTOM)}] [expr {$top - $::env(MACRO_HALO)}]]
}

# Run a check whose report must be empty, and stop the stage with it otherwise.
# The script runs in the caller's frame, since OpenSTA's with_output_to_variable runs its body
# in a frame of its own and swallows its errors.
proc require_clean {what script} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $script } result options]
    set text [string trim [sta::redirect_string_end]]
    if {$failed} {
        puts $text
        return -options $options $result
    }
    if {$text ne ""} {
        puts $text
        error "$what is not clean"
    }
    puts "$what: clean"
}

# Unconstrained endpoints stop the stage. check_setup does not credit a set_max_delay bound that
# names no -to pins, and so lists the reset synchronizers' first D pins, which the SDC bounds from
# the reset ports. An endpoint whose worst max path ends on such a bound passes. A listed name that
# the timer does not find stops the stage too, since long listings read through a redirect can
# come back with a pin name garbled.
proc require_constrained_endpoints {} {
    sta::redirect_string_begin
    set failed [catch { check_setup -verbose -unconstrained_endpoints } result options]
    set text [string trim [sta::redirect_string_end]]
    if {$failed} {
        puts $text
        return -options $options $result
    }
    set lines [lrange [split $text \n] 1 end]
    if {$text ne "" && (![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} $text -> count]
            || [llength $lines] != $count)} {
        puts $text
        error "unconstrained endpoint report not understood"
    }
    set bounded {}
    set unconstrained {}
    foreach line $lines {
        set name [string trim $line]
        set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
        set endpoint [get_pins -quiet $pattern]
        if {[llength $endpoint] == 0} { set endpoint [get_ports -quiet $pattern] }
        if {[llength $endpoint] != 1} {
            error "the unconstrained endpoint report names no pin or port: $name"
        }
        set ends [find_timing_paths -to $endpoint -path_delay max]
        if {[llength $ends] == 1 && [[lindex $ends 0] is_path_delay]} {
            lappend bounded $name
        } else {
            lappend unconstrained $name
        }
    }
    foreach name $bounded { puts "endpoint bounded by set_max_delay only: $name" }
    if {[llength $unconstrained]} {
        foreach name $unconstrained { puts "unconstrained endpoint: $name" }
        error "[llength $unconstrained] unconstrained endpoints"
    }
    puts "endpoints: none unconstrained, [llength $bounded] bounded by set_max_delay only"
}

# The clock-path slew limit of the func SDC, in ps. The tree and ECO stages repair clock pins
# against it, so that they hold the layout to the figure that sign-off and the SDC give.
proc clock_path_slew_limit {} {
    set handle [open $::env(SDC_FILE)]
    set lines [split [read $handle] \n]
    close $handle
    set limits [lsearch -all -inline -regexp $lines {^\s*set_max_transition\s.*-clock_path\M}]
    if {[llength $limits] != 1
        || ![regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]\s*$} [lindex $limits 0] -> limit]} {
        error "$::env(SDC_FILE): expected one set_max_transition -clock_path VALUE \[all_clocks\], found [llength $limits] lines"
    }
    return $limit
}

proc is_flop {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(DFFHQN|SDFH|DFFASRHQN|DFFLQN|SDFL)} $master]
}

# Paths of the kept instances of a module, from the map that synthesis wrote.
proc module_paths {module} {
    set paths {}
    set map [open $::results_dir/1_synth.modules]
    while {[gets $map line] >= 0} {
        lassign [split $line \t] path name
        if {$name eq $module} { lappend paths $path }
    }
    close $map
    return $paths
}

proc under_any {name prefixes} {
    foreach prefix $prefixes {
        if {[string match $prefix/* $name]} { return 1 }
    }
    return 0
}

# Instances under a hierarchy path that the synthesized netlist kept.
proc insts_under {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix/* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc report_stage {name} {
    set report $::reports_dir/$name
    report_design_area
    set counts {L 0 R 0 SL 0}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
    set vt_report [open $report.vt.txt w]
    dict for {vt count} $counts {
        puts $vt_report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
    }
    close $vt_report
    puts "cells $cells, threshold voltages: $counts"
    report_tns > $report.tns.txt
    report_worst_slack -max > $report.wns.txt
    foreach clock {core_clk fabric_clk} {
        report_checks -path_delay max -group_path_count 20 -to [get_clocks $clock] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $report.$clock.paths.txt
    }
    puts "[exec cat $report.wns.txt]"
    puts "[exec cat $report.tns.txt]"
}

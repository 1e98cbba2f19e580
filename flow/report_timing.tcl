source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_libraries
read_db $results_dir/$stage.odb
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report [open $reports_dir/$stage.$mode.timing.txt w]
puts $report "mode $mode, slow corner, placement parasitics"

# SLACK BY CLOCK
foreach clock {core_clk fabric_clk} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
        set slack [$path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    set wns ""
    foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$wns eq "" || $slack < $wns} { set wns $slack }
    }
    puts $report [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $wns \
        [sta::time_sta_ui $total] $failing]
}

# FAILING ENDPOINTS BY UNIT
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0] {
    set pin [get_full_name [$path_end pin]]
    set pins [lreverse [[$path_end path] pins]]
    set start [get_full_name [lindex $pins 0]]
    # The launching register is the last clock pin along the path, after any clock gates.
    foreach path_pin $pins {
        if {[regexp {^(.*)/(CLK|clk|rclk|wclk)$} [get_full_name $path_pin] -> register]} {
            set start $register
        }
    }
    set unit [join [lrange [split $pin /] 0 1] /]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 $slack $start $pin]
    }
    lassign [dict get $units $unit] count total worst worst_start worst_end
    if {$slack < $worst} { lassign [list $slack $start $pin] worst worst_start worst_end }
    dict set units $unit [list [incr count] [expr {$total + $slack}] $worst $worst_start $worst_end]
}
puts $report ""
puts $report [format "%-34s %8s %10s %8s  %s" unit failing "TNS ps" "WNS ps" "worst path"]
foreach entry [lsort -real -index 3 [lmap {unit values} $units {list $unit {*}$values}]] {
    lassign $entry unit count total worst start end
    puts $report [format "%-34s %8d %10.1f %8.1f  %s -> %s" $unit $count $total $worst $start $end]
}
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports_dir/$stage.$mode.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/$stage.$mode.hold.txt
puts [exec cat $reports_dir/$stage.$mode.timing.txt]

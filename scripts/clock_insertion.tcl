set failures 0

proc verdict {ok what} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $what]
    if {!$ok} { incr ::failures }
}

proc finish {} {
    if {$::failures} {
        puts "CLOCK INSERTION FAIL: $::failures"
        exit 1
    }
    puts "CLOCK INSERTION PASS"
    exit 0
}

source scripts/common.tcl

foreach name {INSERTION_CORNER INSERTION_DB INSERTION_SPEF INSERTION_SDC} {
    if {![info exists ::env($name)] || ($name ne "INSERTION_CORNER" && ![file exists $::env($name)])} {
        verdict 0 "$name not given or not found"
        finish
    }
}
set corner $::env(INSERTION_CORNER)

# LIBRARIES
if {[catch {read_corner_views $corner} message]} {
    verdict 0 $message
    finish
}

# DESIGN
read_db $::env(INSERTION_DB)
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
read_spef $::env(INSERTION_SPEF)
puts "corner $corner, database $::env(INSERTION_DB), parasitics $::env(INSERTION_SPEF), constraints $::env(INSERTION_SDC)"

# The figures are the nominal arrivals that the Liberty models carry. The block's 5% derates
# widen each end of the range by 18 to 25 ps at SS.
unset_timing_derate

# ANNOTATION
# Every leaf net of the clock trees must carry extracted parasitics. Without them the
# arrivals came out 90 to 140 ps early at SS.
set text [report_text "report_parasitic_annotation -report_unannotated"]
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set unannotated $name 1 }
}
set sinks {}
foreach pin [get_pins -quiet {*/CLK */clk */rclk */wclk}] {
    if {[get_property $pin is_register_clock]} { lappend sinks $pin }
}
set bare 0
foreach pin $sinks {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $driver]]} { incr bare }
    }
}
verdict [expr {$bare == 0}] "[llength $sinks] flop and SRAM clock pins, $bare on leaf nets without parasitics"

# INSERTION DELAY
# Rising edge at the clock port to the flop and SRAM clock pins, as the Liberty models'
# clock tree paths measure it. Clock gate pins are not sinks.
set text [report_text "report_clock_latency -clocks \[get_clocks {core_clk fabric_clk}\] -digits 1"]
foreach clock {core_clk fabric_clk} {
    set first [string first "Clock $clock\nrise -> rise\n" $text]
    set last [string first "\n\n" $text $first]
    if {$first < 0 || $last < 0} {
        verdict 0 "$clock: no rising-edge latency in the report"
        continue
    }
    set block [string range $text $first $last]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) source latency$} $block -> source_early source_late]
        || ![regexp -line {^\s*[-0-9.]+\s+network latency (\S+)$} $block -> earliest_pin]
        || ![regexp -line {^\s{8,}[-0-9.]+ network latency (\S+)$} $block -> latest_pin]
        || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $block -> earliest latest]} {
        verdict 0 "$clock: unreadable latency report"
        puts $block
        continue
    }
    verdict [expr {$source_early == 0 && $source_late == 0}] "$clock: source latency $source_early and $source_late ps"
    puts [format "INSERTION %s %s %.1f %.1f" $clock $corner $earliest $latest]
    puts [format "note  %s %s insertion delay %.1f to %.1f ps (earliest %s, latest %s)" \
        $clock $corner $earliest $latest $earliest_pin $latest_pin]

    # The spread bounds the skew of any timed pair of sinks. report_clock_skew is no help here,
    # since it counts the clock gating checks and the uncertainty in.
    puts [format "SPREAD %s %s %.1f" $clock $corner [expr {$latest - $earliest}]]
}
finish

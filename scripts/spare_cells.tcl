set failures 0

proc verdict {ok what} {
    puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] [string trimright $what]]
    if {!$ok} { incr ::failures }
}

proc conclude {} {
    if {$::failures} {
        puts "SPARE CELLS FAIL: $::failures"
        exit 1
    }
    puts "SPARE CELLS PASS"
    exit 0
}

# Anything that cannot be read ends the run as a failure.
proc stop {what} {
    verdict 0 $what
    conclude
}

proc first {items} {
    return [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]
}

foreach name {SPARE_DB SPARE_RECORD} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { stop "$name not given or not found" }
}
foreach name {SPARE_FLOP_DISTANCE SPARE_MIX SPARE_TIE_CELL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name not given" }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
puts "database $::env(SPARE_DB), insertion record $::env(SPARE_RECORD)"

proc um {dbu} { return [expr {double($dbu) / $::scale}] }

# INSERTION RECORD
set record [dict create]
set handle [open $::env(SPARE_RECORD)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[llength $line] != 5 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        stop "insertion record line $number not understood: $line"
    }
    lassign $line name master x y group
    dict set record $name [list $master [expr {round($x * $scale)}] [expr {round($y * $scale)}] $group]
}
close $handle
if {![dict size $record]} { stop "insertion record is empty" }

# SPARES IN THE DATABASE
set spares [dict create]
set misnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group function]} {
        lappend misnamed $name
        continue
    }
    dict set spares $name [list $inst $group $function]
}
verdict [expr {![llength $misnamed]}] "spare names as spare_<group>_<function>_<n>: [llength $misnamed] otherwise [first $misnamed]"

proc is_tie {name} { return [regexp {^spare_g[0-9]+_tie(lo|hi)_[0-9]+$} $name] }
proc is_spare_flop {inst} { return [regexp {^SDF} [[$inst getMaster] getName]] }

# COUNTS
set by_master [dict create]
set by_group [dict create]
set group_functions [dict create]
dict for {name entry} $spares {
    lassign $entry inst group function
    dict incr by_master [[$inst getMaster] getName]
    dict incr by_group $group
    dict lappend group_functions $group $function
}
puts "spare cells: [dict size $spares] in [dict size $by_group] groups"
foreach master [lsort [dict keys $by_master]] {
    puts [format "  %-24s %5d" $master [dict get $by_master $master]]
}
set sizes [lsort -integer [dict values $by_group]]
if {[llength $sizes]} {
    puts "cells a group: [lindex $sizes 0] to [lindex $sizes end]"
}
set short {}
dict for {group functions} $group_functions {
    foreach {function master count} $::env(SPARE_MIX) {
        if {[llength [lsearch -all -exact $functions $function]] != $count} { lappend short $group }
    }
}
set short [lsort -unique $short]
verdict [expr {[dict size $spares] > 0 && ![llength $short]}] \
    "groups with the whole mix: [expr {[dict size $by_group] - [llength $short]}] of [dict size $by_group] [first $short]"

# AGAINST THE INSERTION RECORD
set missing {}
set added {}
set resized {}
set moved {}
set loose {}
dict for {name figures} $record {
    if {![dict exists $spares $name]} { lappend missing $name }
}
dict for {name entry} $spares {
    set inst [lindex $entry 0]
    if {![dict exists $record $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $record $name] master x y
    if {[[$inst getMaster] getName] ne $master} { lappend resized "$name [[$inst getMaster] getName] for $master" }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        lappend moved [format "%s by %.3f um" $name [um [expr {abs($now_x - $x) + abs($now_y - $y)}]]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose "$name [$inst getPlacementStatus]" }
}
verdict [expr {![llength $missing] && ![llength $added]}] \
    "spares against the record: [llength $missing] missing, [llength $added] not recorded [first [concat $missing $added]]"
verdict [expr {![llength $resized]}] "spares resized since insertion: [llength $resized] [first $resized]"
verdict [expr {![llength $moved]}] "spares moved since insertion: [llength $moved] [first $moved]"
verdict [expr {![llength $loose]}] "spares not FIRM or LOCKED: [llength $loose] [first $loose]"

# TIES AND OUTPUTS
# Every input of a spare goes to a tie cell of its own group, and the tie nets carry nothing else.
# A spare's output drives no net with another pin on it.
set untied {}
set loaded {}
set clocked {}
set chained {}
foreach name [dict keys $spares] {
    lassign [dict get $spares $name] inst group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clocked $pin }
        if {[$iterm isInputSignal]} {
            set tied 0
            if {$net ne "NULL" && ![llength [$net getBTerms]]} {
                set drivers [lmap other [$net getITerms] { if {[$other isOutputSignal]} { $other getInst } else continue }]
                set tied [expr {[llength $drivers] == 1 && [is_tie [[lindex $drivers 0] getName]]
                    && [string match spare_${group}_* [[lindex $drivers 0] getName]]}]
            }
            if {!$tied} {
                lappend untied $pin
                if {[is_spare_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} { lappend clocked $pin }
                if {[is_spare_flop $inst] && [[$iterm getMTerm] getName] in {SI SE}} { lappend chained $pin }
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {[is_tie $name]} {
                foreach other [$net getITerms] {
                    if {$other ne $iterm && ![string match spare_${group}_* [[$other getInst] getName]]} {
                        lappend loaded "$pin to [[$other getInst] getName]"
                    }
                }
                if {[llength [$net getBTerms]]} { lappend loaded "$pin to a port" }
            } elseif {$others} {
                lappend loaded "$pin to [$net getName]"
                if {[is_spare_flop $inst]} { lappend chained $pin }
            }
        }
    }
}
verdict [expr {![llength $untied]}] "spare inputs not tied to a tie of their group: [llength $untied] [first $untied]"
verdict [expr {![llength $loaded]}] "spare outputs loaded: [llength $loaded] [first $loaded]"
verdict [expr {![llength $clocked]}] "spare pins on a clock net or clock pins off their tie: [llength $clocked] [first $clocked]"
verdict [expr {![llength $chained]}] "spare flops with scan pins off their tie or QN loaded: [llength $chained] [first $chained]"

# DONT_TOUCH
# Gates, ties and tie nets carry it, and flops do not, since the tree builder stops on them.
set wrong {}
dict for {name entry} $spares {
    set inst [lindex $entry 0]
    set want [expr {![is_spare_flop $inst]}]
    if {[$inst isDoNotTouch] != $want} { lappend wrong "$name [expr {$want ? {without} : {with}}] dont_touch" }
    if {[is_tie $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} { lappend wrong "[$net getName] without dont_touch" }
        }
    }
}
verdict [expr {![llength $wrong]}] "dont_touch on spare gates, ties and tie nets, none on spare flops: [llength $wrong] wrong [first $wrong]"

# DISTANCE
# Manhattan distance from the centre of every other standard cell to the centre of the nearest
# spare flop. Flops are sorted into square buckets as wide as the bound, so a flop within the
# bound lies in the cell's bucket or one beside it.
set limit [expr {round($::env(SPARE_FLOP_DISTANCE) * $scale)}]
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set buckets [dict create]
set flops {}
dict for {name entry} $spares {
    set inst [lindex $entry 0]
    if {![is_spare_flop $inst]} continue
    lassign [centre $inst] x y
    lappend flops [list $x $y]
    dict lappend buckets [list [expr {$x / $limit}] [expr {$y / $limit}]] [list $x $y]
}
if {![llength $flops]} { stop "no spare flops to measure from" }
set worst -1
set worst_cell ""
set over 0
set measured 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[dict exists $spares [$inst getName]]} continue
    lassign [centre $inst] x y
    set bx [expr {$x / $limit}]
    set by [expr {$y / $limit}]
    set nearest ""
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {![dict exists $buckets $key]} continue
            foreach flop [dict get $buckets $key] {
                set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
        }
    }
    if {$nearest eq "" || $nearest > $limit} {
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        incr over
    }
    incr measured
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
if {!$measured} { stop "no standard cells to measure" }
verdict [expr {!$over}] [format "largest distance from %d standard cells to a spare flop: %.2f um at %s, %d over %.1f um" \
    $measured [um $worst] $worst_cell $over $::env(SPARE_FLOP_DISTANCE)]
conclude

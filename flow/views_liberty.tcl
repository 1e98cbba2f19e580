source flow/views_common.tcl
set corner $::env(VIEW_CORNER)
set late $::env(VIEW_LIBERTY)
set early $::env(VIEW_EARLY_LIBERTY)

# Each corner is written in a session of its own. With several corners loaded, every view gets the
# slow corner's clock to output.
read_corner_libraries $corner
load_final $::env(VIEW_MODEL_SDC)

# TIMING MODEL
# write_timing_model gives the pins, buses, clock tree paths and the set of arcs. It sets the derates
# aside, keeps the longest clock to output only, and builds the clock-to-output tables from the
# driver cell's own table, as if each load hung on the buffer and not at the end of the block's wire.
# Only its frame and clock tree paths are kept. Every arc is timed again below.
write_timing_model -library_name sic_top_$corner -cell_name sic_top $late.model
set file [open $late.model]
set model [read $file]
close $file
file delete $late.model

if {![regexp {\n  lu_table_template\(template_1\) \{\n[^\n]*\n    index_1\("([^"]*)"\);} $model -> index]} {
    error "no load axis in the timing model"
}
set loads [lmap value [split $index ,] { string trim $value }]

# SETUP AND HOLD
# With the SDC's derates, as sign-off times the block: setup takes late data against the early
# capturing clock, hold early data against the late clock. Both models carry the same values, the
# worst of each.
set clock_names [clock_port_names]
set arcs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_names} {
        dict set arcs $name [dict map {key value} [input_arcs $port] { sta::time_sta_ui $value }]
    }
}

# CLOCK TO OUTPUT
# Each output is timed with each load of the table axis hung on its pin, so that the tables hold the
# block's own wire to the pin, wherever its output buffer stands. The late model takes the longest
# path with late derates, the early one the shortest with early derates. The pin itself then has no
# capacitance of its own. OpenSTA reduces a net's parasitics once, and a load set later counts only
# once the net is read again, so the output nets are read again from a copy of the SPEF that holds
# them alone.
set outputs [all_outputs]
set block [ord::get_db_block]
set output_nets [lmap port $outputs { [[$block findBTerm [get_full_name $port]] getNet] getName }]
set output_spef $late.outputs.spef
if {$::env(VIEWS_PARASITICS) eq "spef"} {
    set file [open $output_spef.nets w]
    puts $file [join $output_nets \n]
    close $file
    exec awk {
        FNR == NR { keep[$1] = 1; next }
        /^\*NAME_MAP/ { names = 1 }
        /^\*PORTS/ { names = 0 }
        names && /^\*[0-9]+ / { name[$1] = $2 }
        /^\*D_NET / { started = 1; inside = ($2 in name) ? (name[$2] in keep) : ($2 in keep) }
        !started || inside { print }
        /^\*END/ { inside = 0 }
    } $output_spef.nets $::env(VIEWS_SPEF) > $output_spef
    set nets [exec grep -c {^\*D_NET } $output_spef]
    if {$nets != [llength [lsort -unique $output_nets]]} {
        error "the output SPEF holds $nets nets for [llength [lsort -unique $output_nets]] output nets"
    }
}

proc reload_outputs {load} {
    set_load $load [all_outputs]
    if {$::env(VIEWS_PARASITICS) eq "spef"} {
        read_spef $::output_spef
    } else {
        estimate_parasitics -placement
    }
}

set tables {}
foreach load $loads {
    reload_outputs $load
    foreach port $outputs {
        set name [get_full_name $port]
        dict for {key value} [output_arcs $port] {
            dict set tables $name $key $load [sta::time_sta_ui $value]
        }
        foreach side {max min} {
            foreach edge {rise fall} {
                dict set tables $name [list slew_$side $edge] $load [get_property $port slew_${side}_$edge]
            }
        }
    }
}
reload_outputs 0
file delete -force $output_spef $output_spef.nets

# LIBERTY TEXT
# The frame is filled line by line: each values line takes the arc of the pin, related pin, timing
# type and table above it. Every arc of the frame must be timed, and every timed arc used.
proc fill_model {text side} {
    set kind [expr {$side eq "late" ? "clock_to_output" : "clock_to_output_min"}]
    set slew [expr {$side eq "late" ? "slew_max" : "slew_min"}]
    set used {}
    set lines {}
    set direction ""
    foreach line [split $text \n] {
        if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
            set related ""
            set type ""
            set direction ""
        }
        regexp {^      direction : (\S+);$} $line -> direction
        if {$direction eq "output" && [regexp {^(      capacitance : )\S+;$} $line -> head]} {
            set line "${head}0.0000;"
        }
        regexp {^        related_pin : "(.*)";$} $line -> related
        regexp {^        timing_type : (\S+);$} $line -> type
        regexp {^        (\w+)\(\S+\) \{$} $line -> table
        if {![regexp {^( +)values\("([^"]*)"\);$} $line -> indent old]} {
            lappend lines $line
            continue
        }
        set edge [expr {[string match rise* $table] || [string match *_rise $table] ? "rise" : "fall"}]
        switch -glob -- $type/$table {
            *_clock_tree_path/* {
                lappend lines $line
                continue
            }
            setup_rising/*_constraint - hold_rising/*_constraint {
                set check [lindex [split $type _] 0]
                set key [list $check $edge $related]
                if {![dict exists $::arcs $pin $key]} { error "$pin $check $edge $related: not timed" }
                set values [list [dict get $::arcs $pin $key]]
            }
            rising_edge/cell_* {
                set key [list $kind $edge $related]
                if {![dict exists $::tables $pin $key]} { error "$pin $kind $edge $related: not timed" }
                set values [lmap load $::loads { dict get $::tables $pin $key $load }]
            }
            rising_edge/*_transition {
                set key [list $slew $edge]
                set values [lmap load $::loads { dict get $::tables $pin $key $load }]
            }
            default {
                error "$pin: unknown table $table of $type"
            }
        }
        dict set used [list $pin {*}$key] 1
        lappend lines "${indent}values(\"[join [lmap value $values { format %.5f $value }] ,]\");"
    }
    dict for {pin pin_arcs} $::arcs {
        foreach key [dict keys $pin_arcs] {
            if {![dict exists $used [list $pin {*}$key]]} { error "$pin [join $key]: timed, not in the model" }
        }
    }
    dict for {pin pin_tables} $::tables {
        foreach key [dict keys $pin_tables [list $kind *]] {
            if {![dict exists $used [list $pin {*}$key]]} { error "$pin [join $key]: timed, not in the model" }
        }
    }
    return [join $lines \n]
}

# SUPPLY PINS
# The model declares the supplies as plain inputs. They are made supply pins at the corner's voltage,
# so that a top connects them to its grid and not to a signal.
if {![regexp {\n  nom_voltage +: ([0-9.]+);} $model -> voltage]} {
    error "no nominal voltage in the timing model"
}
set supplies "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"
regsub {\n  nom_voltage +: [0-9.]+;} $model "&$supplies" model
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pin "\n    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
    set pg_pin "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {[string first $pin $model] < 0} {
        error "no plain input $name in the timing model"
    }
    set model [string map [list $pin $pg_pin] $model]
}

# GENERATOR
set parasitics [expr {$::env(VIEWS_PARASITICS) eq "placement" ? "placement estimates" : "extracted parasitics"}]
foreach side {late early} liberty [list $late $early] library [list sic_top_$corner sic_top_${corner}_early] {
    set text [fill_model $model $side]
    set comment "Generated by make views with flow/views_liberty.tcl from 6_final.odb and its $parasitics, corner $corner, $side paths with derates."
    if {[regsub {\n  comment +: "";} $text "\n  comment : \"$comment\";" text] != 1} {
        error "no comment attribute in the timing model"
    }
    if {[regsub "^library \\(sic_top_$corner\\)" $text "library ($library)" text] != 1} {
        error "no library name in the timing model"
    }
    set file [open $liberty.tmp w]
    puts -nonewline $file $text
    close $file
    file rename -force $liberty.tmp $liberty
    puts "$side model: [dict size $arcs] inputs, [dict size $tables] outputs, written to $liberty"
}

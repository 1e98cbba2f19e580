lassign $argv fault source target
set file [open $source]
set text [read $file]
close $file

# Every value of one table in one timing group of a pin, moved by delta
proc shift_table {text pin type table delta} {
    set start [string first "\n    pin(\"$pin\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set group [string first "timing_type : $type;" $text $start]
    set table_start [string first "$table\(" $text $group]
    set values [string first "values(\"" $text $table_start]
    if {$start < 0 || $group < 0 || ($end >= 0 && $group > $end) || $table_start < 0 || $values < 0} {
        return [list 0 $text]
    }
    set first [expr {$values + 8}]
    set last [expr {[string first "\"" $text $first] - 1}]
    set shifted [lmap value [split [string range $text $first $last] ,] { format %.5f [expr {$value + $delta}] }]
    return [list 1 [string replace $text $first $last [join $shifted ,]]]
}

switch $fault {
    direction {
        # tx_tvalid turned into an output
        set edits [regsub {(pin\("tx_tvalid"\) \{\n +direction : )input;} $text {\1output;} text]
    }
    clock_to_output {
        # The rising clock to output of cancel_tdata[0] 50 ps later at every load
        lassign [shift_table $text {cancel_tdata[0]} rising_edge cell_rise 50] edits text
    }
    setup {
        # The rising setup value of tx_tdata[0] 50 ps short
        lassign [shift_table $text {tx_tdata[0]} setup_rising rise_constraint -50] edits text
    }
    hold {
        # The rising hold value of tx_tdata[0] 50 ps short
        lassign [shift_table $text {tx_tdata[0]} hold_rising rise_constraint -50] edits text
    }
    default {
        error "unknown fault $fault"
    }
}
if {$edits != 1} {
    error "the $fault fault found nothing to change in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file

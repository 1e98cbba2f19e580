lassign $argv fault source target
set file [open $source]
set text [read $file]
close $file

switch $fault {
    direction {
        # tx_tvalid turned into an output
        set edits [regsub {(pin\("tx_tvalid"\) \{\n +direction : )input;} $text {\1output;} text]
    }
    shift {
        # The rising clock to output of cancel_tdata[0] 50 ps later at every load
        set edits 0
        if {[regexp -indices {pin\("cancel_tdata\[0\]"\)} $text pin]
                && [regexp -indices -start [lindex $pin 0] {cell_rise\([^)]*\) \{\n[^\n]*index_1[^\n]*\n +values\("([^"]*)"\)} \
                    $text -> values]} {
            set shifted [lmap value [split [string range $text {*}$values] ,] { format %.5f [expr {$value + 50}] }]
            set text [string replace $text {*}$values [join $shifted ,]]
            set edits 1
        }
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

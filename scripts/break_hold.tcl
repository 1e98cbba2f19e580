read_db $::env(HOLD_DB)

# HOLD CELLS CUT FROM THEIR LOADS
# The first three hold cells by name lose their output net. The hold cells before them in a chain
# lose their paths too.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} { lappend names [$inst getName] }
}
foreach name [lrange [lsort $names] 0 2] {
    [[[ord::get_db_block] findInst $name] getFirstOutput] disconnect
    puts "$name cut from its loads"
}

write_db $::env(BROKEN_DB)

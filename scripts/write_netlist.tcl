read_db $::env(NETLIST_DB)

# PHYSICAL CELLS
# Fill and tap cells have no signal pins. They are left out, since a filled database holds
# some 500,000 of them.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
        if {![$master isBlock] && [llength $signal_pins] == 0} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST_FILE)

# INSTANCE NAMES
# The simulator loses the escapes in these names, which the power script needs to restore.
if {[info exists ::env(NETLIST_NAMES)]} {
    set handle [open $::env(NETLIST_NAMES) w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $handle [$inst getName]
    }
    close $handle
}

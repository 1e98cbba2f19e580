read_db $::env(MIRROR_DB)
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set handle [open $::env(MIRROR_ORIENTATIONS) w]
foreach inst [$block getInsts] {
    if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
        puts $handle "[list [$inst getName]] [$inst getOrient]"
    }
}
close $handle

# optimize_mirroring visits nets in the order of a hash on their addresses, which the memory
# layout of a session with several threads moves from run to run. Run 13's tree stage and its
# clean rebuild mirrored one cell apart. The mirroring therefore runs in a new session at one
# thread on the database as saved, and its orientations are applied here.
proc optimize_mirroring_apart {stage} {
    set database $::results_dir/$stage.mirroring.odb
    set orientations $::results_dir/$stage.mirroring.txt
    write_db $database
    set ::env(MIRROR_DB) $database
    set ::env(MIRROR_ORIENTATIONS) $orientations
    exec openroad -exit -no_init -no_splash -threads 1 flow/mirror.tcl >& $::env(LOG_DIR)/$stage.mirroring.log
    set block [ord::get_db_block]
    set handle [open $orientations]
    set mirrored 0
    while {[gets $handle line] >= 0} {
        lassign $line name orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "mirroring: no cell $name" }
        $inst setLocationOrient $orient
        incr mirrored
    }
    close $handle
    file delete $database $orientations
    puts "mirroring: $mirrored cells mirrored in a session of their own"
}

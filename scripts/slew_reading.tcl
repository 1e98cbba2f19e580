# Pins over the slew limit, read the way the ECO stage reads them: the corners of SLEW_CORNERS in
# one session, SLEW_SPEF read for each, and with SLEW_REPAIR set, once more after repair_design.
foreach name {SLEW_DB SLEW_SPEF SLEW_CORNERS SLEW_SDC SLEW_OUT} {
    if {![info exists ::env($name)]} {
        puts "slew reading: $name not given"
        exit 1
    }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corners $::env(SLEW_CORNERS)

# CORNERS
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {L R SL} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${process}_nldm_{211120,220122,220123}.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach name {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$name.lib
    }
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
source $platform_dir/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(SLEW_SPEF)
}

proc count_pins {label} {
    foreach corner $::corners {
        set file $::env(SLEW_OUT).$label.$corner.txt
        report_check_types -max_slew -violators -corner $corner > $file
        set handle [open $file]
        set over [regexp -all VIOLATED [read $handle]]
        close $handle
        puts "$label $corner: $over pins over"
        report_check_types -max_slew -corner $corner
    }
}

# READINGS
count_pins read
if {[info exists ::env(SLEW_REPAIR)]} {
    repair_design
    count_pins repaired
}

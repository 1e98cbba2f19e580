# The reports go through a scratch file, since they print past with_output_to_variable.
proc report_text {command} {
    close [file tempfile scratch]
    uplevel 1 "$command > $scratch"
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    file delete $scratch
    return $text
}

# The corner's cell views by the release dates that the views use, since the FF folder also
# holds a later SIMPLE RVT view. The SRAMs have typical views only.
proc read_corner_views {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {L R SL} {
        set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_{211120,220122,220123}.lib*]]
        if {[llength $libs] != 5} { error "expected the five $corner ${vt}VT cell views, found [llength $libs]" }
        foreach lib $libs {
            read_liberty $lib
        }
    }
    foreach name {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
        read_liberty $lib_dir/$name.lib
    }
}
